# Setup slack of every constrained endpoint at the slow corner, one line each, with the
# arrival at the path's first pin (the launch clock's latency and the clock-to-output delay)
# and at the endpoint, so that a change of slack can be split into clock and data parts.
proc write_endpoint_slack {path} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -corner slow]
  set channel [open $path w]
  puts $channel "endpoint\tslack_ns\tstartpoint\tlaunch_ns\tarrival_ns\tpins"
  foreach timing_path $paths {
    set slack [get_property $timing_path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set points [get_property $timing_path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    puts $channel [format "%s\t%.4f\t%s\t%.4f\t%.4f\t%d" [get_full_name [get_property $timing_path endpoint]] \
      $slack [get_full_name [get_property $timing_path startpoint]] $launch $arrival [llength $points]]
  }
  close $channel
  puts "ENDPOINTS [llength $paths] written to $path"
}
