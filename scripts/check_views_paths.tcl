# Figures in ps of the worst paths through a port, by clock and by the port's transition, as a timing model states
# them. Setup is the data delay from the port less the capture clock latency plus the setup time, and hold the
# capture clock latency less the data delay plus the hold time, each the largest over the port's register paths.
proc input_figures {port check scene} {
  set figures {}
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay [dict get {setup max hold min} $check] \
      -scenes $scene -group_path_count 200]
    foreach end $ends {
      if {![$end is_check]} continue
      set clock [get_name [$end target_clk]]
      set path [$end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {$check eq "setup"} {
        set value [expr {1e12 * ($data - $latency + [$end margin])}]
      } else {
        set value [expr {1e12 * ($latency - $data + [$end margin])}]
      }
      if {![dict exists $figures $clock $rf] || $value > [dict get $figures $clock $rf]} {
        dict set figures $clock $rf $value
      }
    }
  }
  return $figures
}

# arrival at an output port after the launching clock edge, in ps
proc output_figures {port scene} {
  set figures {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -scenes $scene] {
      set tag [[$end path] tag]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock edge]} {
        error "check_views: no launching clock in the path tag at $port: $tag"
      }
      set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
      set value [expr {1e12 * ([[$end path] arrival] - $edge_time)}]
      if {![dict exists $figures $clock $rf] || $value > [dict get $figures $clock $rf]} {
        dict set figures $clock $rf $value
      }
    }
  }
  return $figures
}
