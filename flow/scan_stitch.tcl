# SCAN CHAINS
# Run after the first global placement. Scan flops are ordered along a serpentine through the
# core and cut into the chains of scan_chains, each from scan_in[i] to scan_out[i].
if {![info exists ::scan_twins]} {
    uplevel #0 [list source [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]/tech.tcl]
}
if {![info exists ::scan_chain_report]} {
    set ::scan_chain_report build/layout/scan_chains.tsv
}

namespace eval ::scan {}

proc ::scan::driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates, and whether
# the edge arrives inverted.
proc ::scan::clock_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        lassign [::scan::driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $inverted]
        }
        if {$kind ne "cell"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return {}
}

proc ::scan::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Takes away a buffer or tie cell whose outputs drive nothing, and what only fed it.
proc ::scan::remove_unloaded {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf_|conb_)} $master]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            lassign [::scan::driver_of $net] kind driver
            if {$kind eq "cell"} {
                ::scan::remove_unloaded [$driver getInst]
            }
        }
    }
}

# The stitch runs in a scope of its own, so that the calling stage keeps its variables.
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chains $::scan_chains
    set band_height [ord::microns_to_dbu 20]

    # SCAN FLOPS BY DOMAIN
    set scan_masters [lmap {plain scan} $::scan_twins { set scan }]
    set flops {}
    set stray {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_\d+$} $master -> base] || $base ni $scan_masters} {
            continue
        }
        set source [::scan::clock_source [[$inst findITerm CLK] getNet]]
        if {![llength $source] || ![dict exists $chains [lindex $source 0]]} {
            lappend stray [$inst getName]
            continue
        }
        lassign $source clock inverted
        if {[string match *rtn* $base]} {
            set inverted [expr {!$inverted}]
        }
        dict lappend flops $clock [list $inst $inverted]
    }
    if {[llength $stray]} {
        error "scan_stitch: [llength $stray] scan flops are on no chain clock: [lrange $stray 0 9]"
    }

    # FIRST STAGES OF SYNCHRONIZERS
    # A flop whose data comes from a port or from another domain is the first stage of a
    # synchronizer, and must not end a chain.
    set domain_of {}
    dict for {clock members} $flops {
        foreach member $members {
            dict set domain_of [lindex $member 0] $clock
        }
    }
    set first_stage {}
    dict for {clock members} $flops {
        foreach member $members {
            set inst [lindex $member 0]
            lassign [::scan::driver_of [[$inst findITerm D] getNet]] kind driver
            if {$kind eq "port"} {
                set foreign [expr {$driver ni {scan_en test_mode}}]
            } elseif {$kind eq "cell"} {
                set from [$driver getInst]
                set foreign [expr {[dict exists $domain_of $from] && [dict get $domain_of $from] ne $clock}]
            } else {
                set foreign 0
            }
            if {$foreign || [string match {*stage1$*} [$inst getName]]} {
                dict set first_stage $inst 1
            }
        }
    }

    # ORDER AND STITCH
    set report [open $::scan_chain_report w]
    puts $report "chain\tclock\tlength\tfirst\tlast"
    dict for {clock ports} $chains {
        if {![dict exists $flops $clock]} {
            error "scan_stitch: no scan flops on $clock"
        }

        # Serpentine through bands of the core. Falling-edge flops lead, so that no rising-edge
        # flop feeds one within the same cycle.
        set keyed {}
        foreach member [dict get $flops $clock] {
            lassign $member inst inverted
            lassign [$inst getLocation] x y
            set band [expr {$y / $band_height}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list [expr {!$inverted}] $band $along [$inst getName] $inst]
        }
        set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {
            lindex $item 4
        }]

        set count [llength $ports]
        set total [llength $ordered]
        set index 0
        foreach port $ports {
            set start [expr {$index * $total / $count}]
            set end [expr {($index + 1) * $total / $count - 1}]
            set chain [lrange $ordered $start $end]

            # Move the last flop that is no first stage to the end.
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![dict exists $first_stage [lindex $chain $last]]} {
                    break
                }
            }
            if {$last < 0} {
                error "scan_stitch: chain $port holds only first stages"
            }
            set tail [lindex $chain $last]
            set chain [concat [lreplace $chain $last $last] [list $tail]]

            # scan_in to the first flop, each flop to the next.
            set input [$block findBTerm "scan_in\[$port\]"]
            set net [$input getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$port\]"]
                $input connect $net
            }
            foreach inst $chain {
                set scan_data [$inst findITerm SCD]
                if {[$scan_data getNet] ne "NULL"} {
                    $scan_data disconnect
                }
                $scan_data connect $net
                set net [::scan::output_net $inst Q]
            }

            # The last flop drives scan_out through the buffer that held it low.
            set output [$block findBTerm "scan_out\[$port\]"]
            set port_net [$output getNet]
            lassign [::scan::driver_of $port_net] kind driver
            set buffer ""
            if {$kind eq "cell"} {
                set held [$driver getInst]
                if {[string match *__buf_* [[$held getMaster] getName]]} {
                    set buffer $held
                } else {
                    $driver disconnect
                    ::scan::remove_unloaded $held
                }
            }
            if {$buffer eq ""} {
                set buffer [odb::dbInst_create $block [$db findMaster $::port_buffer] "scan_out_buffer_$port"]
                [$buffer findITerm X] connect $port_net
            } else {
                set old [[$buffer findITerm A] getNet]
                [$buffer findITerm A] disconnect
                lassign [::scan::driver_of $old] old_kind old_driver
                if {$old_kind eq "cell" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                    ::scan::remove_unloaded [$old_driver getInst]
                }
            }
            [$buffer findITerm A] connect $net
            $buffer setLocation {*}[$tail getLocation]
            $buffer setPlacementStatus PLACED

            puts $report "$port\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[$tail getName]"
            incr index
        }
    }
    close $report
    global_connect
    puts "scan_stitch: chains written to $::scan_chain_report"
}}
