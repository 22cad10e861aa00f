# clock arrivals at the slow corner, by group of sinks

proc arrival_spread { label pins } {
  set times {}
  set named {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if { abs($time) < 1e6 } {
      lappend times $time
      lappend named [list [get_full_name $pin] $time]
    }
  }
  if { $times == {} } {
    utl::warn FLW 944 "$label: no clocked sink"
    return
  }
  set early [lrange [lsort -real -index 1 $named] 0 2]
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  utl::info FLW 945 [format "%-24s %5d sinks, arrival %6.1f to %6.1f ps, mean %6.1f ps" $label [llength $times] \
    [lindex $times 0] [lindex $times end] [expr { $sum / [llength $times] }]]
  if { [llength $times] > 8 } {
    utl::info FLW 950 "$label earliest: [join [lmap item $early { format {%s %.1f} {*}$item }] {, }]"
  }
}

proc register_clock_pins { clock } {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match frl_lane $master] && ![string match fakeram* $master] } {
      lappend pins $pin
    }
  }
  return $pins
}

foreach lane {0 1 2 3 4 5 6 7} {
  arrival_spread "u_lane$lane/core_clk" [get_pins u_lane$lane/core_clk]
}
arrival_spread "partition core_clk pins" [get_pins u_lane*/core_clk]
arrival_spread "rate-buffer SRAM clk" [get_pins u_port*.u_rate_buffer.u_bank*.u_macro/clk]
foreach clock {core_clk cfg_clk pix_clk0 pix_clk1} {
  arrival_spread "$clock registers" [register_clock_pins $clock]
}

# in shift, each partition's scan_clk pin against its core_clk pin
set_case_analysis 1 [get_ports test_mode]
foreach lane {0 1 2 3 4 5 6 7} {
  set scan [get_property [get_pins u_lane$lane/scan_clk] arrival_max_rise]
  set core [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise]
  utl::info FLW 982 [format "shift: u_lane%d scan_clk %.1f ps, core_clk %.1f ps, apart %.1f ps" $lane $scan $core \
    [expr { $scan - $core }]]
}
set_case_analysis 0 [get_ports test_mode]
