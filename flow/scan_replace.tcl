# SCAN FLOPS
# Run after the floorplan. Every flop becomes its scan twin under the same name, with its scan
# enable on the port scan_enable_port. Scan data pins stay open until the chains are stitched
# after placement.
if {![info exists ::scan_twins]} {
    uplevel #0 [list source [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]/tech.tcl]
}

# The work runs in a scope of its own, so that the calling stage keeps its variables.
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm $::scan_enable_port] getNet]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master_name -> base size]} {
            continue
        }
        if {![dict exists $::scan_twins $base]} {
            # A plain flop or latch without a scan twin would break a chain.
            if {[regexp {^sky130_fd_sc_hd__(e?df|dl[rx])} $base]} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        set twin [$db findMaster "[dict get $::scan_twins $base]_$size"]
        if {$twin eq "NULL"} {
            set twin [$db findMaster "[dict get $::scan_twins $base]_1"]
        }

        # Take the connections, then build the twin in the flop's place.
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
        incr swapped
    }

    if {[llength $kept]} {
        error "scan_replace: [llength $kept] flops or latches have no scan twin: [lrange $kept 0 9]"
    }

    # CLOCK GATES
    # Every integrated clock gate must open for shift through its test enable, which synthesis
    # may have reached through buffers and inverter pairs of scan_en.
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        set inverted 0
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {__(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} {
                    set driver [$iterm getInst]
                    set inverted [expr {$inverted ^ ($kind eq "inv")}]
                }
            }
            set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
        }
        if {$net eq "NULL" || $inverted} {
            error "scan_replace: the test enable of clock gate [$inst getName] is not on scan_en"
        }
    }

    global_connect
    puts "scan_replace: $swapped flops swapped for scan flops"
}}
