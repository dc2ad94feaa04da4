# Port figures that a timing model must reproduce, in ps

# The worst figure over the paths from or to one port, and its endpoint.
# setup: data delay from the port, less the capture clock latency, plus the
# setup time. hold: capture clock latency, less the data delay, plus the hold
# time. output: arrival at the port after the clock edge at the clock port.
# These are the model's setup and hold constraints and its clock-to-output
# delay at the port's load. Input delays drop out, so the block and its model
# can be timed with the same constraints.
proc port_figure {check port edge} {
  set side [expr {$check eq "hold" ? "min" : "max"}]
  set way [expr {$check eq "output" ? "to" : "from"}]
  set ends [find_timing_paths -${edge}_$way [get_ports $port] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set path [$end path]
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    switch $check {
      setup { set figure [expr {$data - [$end target_clk_delay] + [$end margin]}] }
      hold { set figure [expr {[$end target_clk_delay] - $data + [$end margin]}] }
      output { set figure [$end data_arrival_time] }
    }
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# one line a port and edge: group, check, port, edge, figure, endpoint
proc write_figures {file} {
  set groups {
    pixel_setup setup {pix_data[*]}
    record_output output {rec_data[*]}
    ahb_hold hold {hwdata[*] haddr[*]}
  }
  set out [open $file w]
  foreach {group check pattern} $groups {
    foreach port [get_ports $pattern] {
      foreach edge {rise fall} {
        set worst [port_figure $check [get_full_name $port] $edge]
        if {$worst eq ""} continue
        lassign $worst figure endpoint
        puts $out [join [list $group $check [get_full_name $port] $edge \
          [format %.3f [sta::time_sta_ui $figure]] $endpoint] \t]
      }
    }
  }
  close $out
}
