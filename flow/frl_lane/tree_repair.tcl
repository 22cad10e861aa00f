source $::env(FLOW_COMMON)/clock.tcl

attach_macro_clocks

# Port delays count from the registers' mean clock arrival, which exists only now. The flow
# read the SDC as written at placement, with ideal clocks.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches
# The tree builder balances a clock gate's registers against the free ones only coarsely. On
# the routed partition of run 020 the Berlekamp-Massey and syndrome gates' registers arrived
# 256 to 270 ps at SS, against 275 to 316 ps for the rest, which took all but 0.1 ps of the
# 60 ps skew share. Each gate whose registers arrive early gets buffers ahead of its clock pin,
# beside the gate, until their mean arrival reaches the free registers' mean. Arrivals are
# taken with test_mode low, since scan_clk's own net gave a pin its latest arrival otherwise.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports test_mode]

proc sta_clock_pins { nets } {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

set gates {}
set gated_names {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pins [sta_clock_pins [register_leaf_nets [[$inst findITerm GCLK] getNet]]]
  if { $pins == {} } {
    continue
  }
  lappend gates $inst $pins
  foreach pin $pins {
    lappend gated_names [get_full_name $pin]
  }
}
set free {}
foreach pin [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins]] {
  if { [get_full_name $pin] ni $gated_names } {
    lappend free $pin
  }
}
set target [mean_arrival $free]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach {gate pins} $gates {
  set clock_iterm [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set arrival [mean_arrival $pins]
  set before $arrival
  set count 0
  while { $arrival < $target - 6.0 && $count < 6 } {
    set name [string map {\\ {} . _ [ _ ] _} [$gate getName]]_delay$count
    set output_net [add_buffer BUFx2_ASAP7_75t_L $name [$clock_iterm getNet] \
      [expr { $x - ($count + 1) * [$buffer_master getWidth] }] $y]
    move_loads [list $clock_iterm] $output_net
    incr count
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  utl::info FLW 971 [format "%s: %d delay buffers, %d registers from %.1f to %.1f ps, free registers %.1f ps" \
    [$gate getName] $count [llength $pins] $before $arrival $target]
}

# scan_clk in shift
# scan_clk enters at the east edge and runs the length of the partition to the rx root mux, while
# core_clk meets its first buffer at its pin. With the pin's own driver on that wire, the rx tree
# came 36 ps later behind sign-off's BUFx2 at FF than behind the top's spine, and the top's views
# showed the wire as a lumped load, so flat timing in shift failed hold by 65.9 ps between the two
# trees (run 026). A strong buffer at the pin now drives the wire, and delay buffers ahead of it
# bring the rx registers' mean arrival in shift to the core registers', so that hops between the
# trees hold when the top sends both pins together.
set_case_analysis 1 [get_ports test_mode]
set scan_net [$block findNet scan_clk]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend scan_loads $iterm
  }
}
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set east [[$block getDieArea] xMax]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_x [expr { $east - 2 * $dbu - [$driver_master getWidth] }]
set driver_net [add_buffer BUFx12f_ASAP7_75t_L scan_clk_pin_buffer $scan_net $driver_x $pin_y]
move_loads $scan_loads $driver_net
set first_input [[$block findInst scan_clk_pin_buffer] findITerm A]

set rx_root [[[$block findInst u_rx_clock_mux.u_mux] findITerm Y] getNet]
set rx_pins [sta_clock_pins [register_leaf_nets $rx_root]]
set core_pins [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins]]
estimate_parasitics -placement
set target [mean_arrival $core_pins]
set arrival [mean_arrival $rx_pins]
set before $arrival
set count 0
set x $driver_x
while { $arrival < $target - 5.0 && $count < 24 } {
  set x [expr { $x - [$buffer_master getWidth] }]
  set delay_net [add_buffer BUFx2_ASAP7_75t_L scan_clk_delay$count $scan_net $x $pin_y]
  move_loads [list $first_input] $delay_net
  set first_input [[$block findInst scan_clk_delay$count] findITerm A]
  incr count
  estimate_parasitics -placement
  set arrival [mean_arrival $rx_pins]
}
utl::info FLW 972 [format "scan_clk: pin buffer and %d delay buffers, %d rx registers from %.1f to %.1f ps, core registers %.1f ps" \
  $count [llength $rx_pins] $before $arrival $target]

unset_case_analysis [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
