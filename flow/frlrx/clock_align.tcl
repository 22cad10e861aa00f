# The twin spines are balanced at the tree stage on estimated wires, and routed they come apart:
# on the trial top of run 027 each scan_clk pin arrived 21 to 35 ps after its partition's
# core_clk pin at FF in shift, because the router took the scan spine's trunk on M5 and the core
# spine's on M7. On the routed top, with extracted parasitics, the scan spine's delay chain
# loses buffers while a scan_clk pin is late, and each scan_clk pin that is then early gets
# buffers of its own in front of it, until every scan_clk pin leads its core_clk pin as in the
# partition's sign-off. There a BUFx2 drives each port, and the partition's views give each clock
# port's delay under it for the corner (flow/common/abstract.tcl).

source $::env(FLOW_COMMON)/clock.tcl

proc pin_arrival { name } {
  get_property [get_pins $name] arrival_max_rise
}

# core_clk pin arrival less scan_clk pin arrival, by partition
proc pin_gaps {} {
  set gaps [dict create]
  foreach pin [get_pins u_lane*/core_clk] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    dict set gaps $lane [expr { [pin_arrival $lane/core_clk] - [pin_arrival $lane/scan_clk] }]
  }
  return $gaps
}

proc report_pin_gaps { label } {
  dict for {lane gap} [pin_gaps] {
    utl::info FLW 996 [format "%s: %s scan_clk %.1f ps, core_clk %.1f ps, core_clk less scan_clk %.1f ps" $label $lane \
      [pin_arrival $lane/scan_clk] [pin_arrival $lane/core_clk] $gap]
  }
}

set align_tolerance 2.0
set port_file $::env(PARTITION_DIR)/frl_lane_${corner}.clock_ports
if { ![file exists $port_file] } {
  utl::error FLW 996 "$port_file not found"
}
set channel [open $port_file]
set port_delays [dict create {*}[read $channel]]
close $channel
set lead [expr { [dict get $port_delays core_clk] - [dict get $port_delays scan_clk] }]
utl::info FLW 996 [format "the partitions' sign-off leads each scan_clk port by %.1f ps at %s" $lead $corner]

report_pin_gaps "before alignment"
set gaps [pin_gaps]
set latest [tcl::mathfunc::min {*}[dict values $gaps]]

# chain trim
# Taking off the last m buffers of the chain moves every scan_clk pin earlier by the arrival at
# the spine's root less the arrival at the input of the first buffer taken off. The fewest that
# bring the latest pin to its lead, within the tolerance, are taken off.
set block [ord::get_db_block]
set chain {}
for { set index 0 } { [$block findInst scan_clk_spine_delay$index] != "NULL" } { incr index } {
  lappend chain [$block findInst scan_clk_spine_delay$index]
}
set root_input [[$block findInst scan_clk_spine_root] findITerm A]
set root_arrival [pin_arrival scan_clk_spine_root/A]
set trim 0
set saving 0.0
while { $latest + $saving < $lead - $align_tolerance && $trim < [llength $chain] } {
  incr trim
  set first [lindex $chain end-[expr { $trim - 1 }]]
  set saving [expr { $root_arrival - [pin_arrival [$first getName]/A] }]
}
if { $trim > 0 } {
  set source_net [[[lindex $chain end-[expr { $trim - 1 }]] findITerm A] getNet]
  foreach inst [lrange $chain end-[expr { $trim - 1 }] end] {
    set output_net [[$inst findITerm Y] getNet]
    utl::info FLW 997 "scan_clk spine: [$inst getName] taken off"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  $root_input connect $source_net
}
utl::info FLW 997 [format "scan_clk spine: %d of %d chain buffers taken off, pins %.1f ps earlier" $trim [llength $chain] $saving]
if { $latest + $saving < $lead - $align_tolerance } {
  utl::warn FLW 997 [format "scan_clk spine: the latest scan_clk pin stays %.1f ps short of its lead" [expr { $lead - $latest - $saving }]]
}

# pin buffers
# Each cell is tried alone in front of the pin, read without wires on the new net since the
# buffer stands at the pin, and the set of at most four whose delays add up nearest to what the
# pin lacks is put in front of it.
set pin_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
proc cell_sets { cells size } {
  if { $size == 0 || ![llength $cells] } {
    return [list {}]
  }
  set sets [cell_sets [lrange $cells 1 end] $size]
  foreach rest [cell_sets $cells [expr { $size - 1 }]] {
    lappend sets [concat [list [lindex $cells 0]] $rest]
  }
  return $sets
}

set added 0
dict for {lane gap} $gaps {
  set remaining [expr { $gap + $saving - $lead }]
  set pin [$block findITerm $lane/scan_clk]
  set box [$pin getBBox]
  set x [expr { [$box xMax] + [$block micronsToDbu 1.0] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set input_net [$pin getNet]
  set before [pin_arrival $lane/scan_clk]
  foreach cell $pin_cells {
    set name [unique_name $block ${lane}_scan_clk_align]
    set output_net [add_buffer $cell $name $input_net $x $y]
    move_loads [list $pin] $output_net
    dict set cell_delay $cell [expr { [pin_arrival $lane/scan_clk] - $before }]
    move_loads [list $pin] $input_net
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $output_net
  }
  set best {}
  set best_error [expr { abs($remaining) }]
  foreach cells [cell_sets $pin_cells 4] {
    set error [expr { abs($remaining - [::tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $cell_delay $cell }]]) }]
    if { $error < $best_error - 0.1 } {
      set best $cells
      set best_error $error
    }
  }
  foreach cell $best {
    set name [unique_name $block ${lane}_scan_clk_align]
    move_loads [list $pin] [add_buffer $cell $name [$pin getNet] $x $y]
    incr added
  }
  utl::info FLW 998 [format "%s/scan_clk: %.1f ps short of its lead, %s added, %.1f ps left" $lane $remaining \
    [expr { [llength $best] ? [join $best {, }] : {nothing} }] [expr { $remaining - [::tcl::mathop::+ 0.0 {*}[lmap cell $best { dict get $cell_delay $cell }]] }]]
}
utl::info FLW 998 "scan_clk pins: $added buffers added"
report_pin_gaps "after alignment, before routing"
