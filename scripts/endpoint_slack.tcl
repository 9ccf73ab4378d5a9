# Setup slack of every constrained endpoint at the slow corner, one line each.
proc write_endpoint_slack {path} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -corner slow]
  set channel [open $path w]
  puts $channel "endpoint\tslack_ns"
  foreach timing_path $paths {
    set slack [get_property $timing_path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    puts $channel "[get_full_name [get_property $timing_path endpoint]]\t[format %.4f $slack]"
  }
  close $channel
  puts "ENDPOINTS [llength $paths] written to $path"
}
