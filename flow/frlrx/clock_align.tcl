# An alignment session at SS moves the top's own core_clk registers against the partitions'
# (the core_clk band, below); the sessions at the other corners align the scan_clk ports.
#
# The twin spines are balanced at the tree stage on estimated wires, and routed they come apart:
# on the trial top of run 027 each scan_clk pin arrived 21 to 35 ps after its partition's
# core_clk pin at FF in shift, because the router took the scan spine's trunk on M5 and the core
# spine's on M7. On the routed top, with extracted parasitics, the scan spine's delay chain
# loses buffers while a scan_clk pin is late, and each scan_clk pin that is then early gets
# buffers of its own in front of it, until every scan_clk port leads its core_clk port as in the
# partition's sign-off. There a BUFx2 drives each port, and the partition's views give each clock
# port's delay under it at its first load for the corner (flow/common/abstract.tcl).
#
# The arrivals at those first loads are read on both netlists and their parasitics, as flat
# timing reads them (flow/frlrx/clock_pins.tcl). The partition's view puts the core_clk net's
# 15 fF on the pin, and read the core_clk pins 11 to 13 ps later at TT than flat timing does on
# the trial top, which left the scan_clk ports that much short of their lead. The effect of each
# edit is still estimated on the views, where the edited nets have no wires until they are routed.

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
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port delay load
  dict set port_delays $port $delay
}
close $channel

# core_clk less scan_clk arrival at the first loads, by partition, read by flat timing on the
# database as it stands and the given parasitics
proc flat_gaps { spef } {
  set netlist $::env(OBJECTS_DIR)/[file rootname [file tail $::output]]_pins.v
  write_verilog $netlist -remove_cells [find_physical_only_masters]
  set ::env(PINS_CORNER) $::corner
  set ::env(PINS_TOP_NETLIST) $netlist
  set ::env(PINS_TOP_SPEF) $spef
  set ::env(PINS_LANE_NETLIST) $::env(PARTITION_DIR)/frl_lane.v
  set ::env(PINS_LANE_SPEF) $::env(PARTITION_DIR)/frl_lane.spef
  set ::env(PINS_SDC) $::env(PROJECT_DIR)/constraints/frlrx.shift.sdc
  set ::env(PINS_PORTS) $::port_file
  if { [catch { exec sta -no_splash -exit $::env(BLOCK_DIR)/clock_pins.tcl 2>@1 } text] } {
    utl::error FLW 996 "flat arrivals at the clock ports failed: [lindex [split $text \n] end]"
  }
  set arrivals [dict create]
  foreach { line lane port arrival } [regexp -all -inline -line {^PINS (\S+) (\S+) (\S+)$} $text] {
    dict set arrivals $lane $port $arrival
  }
  set gaps [dict create]
  foreach lane [lmap pin [get_pins u_lane*/core_clk] { get_full_name [get_cells -of_objects $pin] }] {
    if { ![dict exists $arrivals $lane core_clk] || ![dict exists $arrivals $lane scan_clk] } {
      utl::error FLW 996 "flat arrivals at the clock ports of $lane not read"
    }
    dict set gaps $lane [expr { [dict get $arrivals $lane core_clk] - [dict get $arrivals $lane scan_clk] }]
  }
  return $gaps
}

proc report_flat_gaps { label gaps } {
  dict for {lane gap} $gaps {
    utl::info FLW 996 [format "%s: %s core_clk less scan_clk %.1f ps at the first loads, aim %.1f ps" $label $lane $gap $::aim]
  }
}
# Each scan_clk port is aimed 5 ps later than the partition's lead. On run 030, aimed at the lead,
# the hops from each partition's rx tree into its core tree read -0.8 to +5.3 ps of hold at FF in
# shift by flat timing, and those into the rx tree +15.5 ps, so the rx tree can move later.
set lead [expr { [dict get $port_delays core_clk] - [dict get $port_delays scan_clk] }]
set aim [expr { $lead - 5.0 }]
utl::info FLW 996 [format "the partitions' sign-off leads each scan_clk port by %.1f ps at %s, aimed at %.1f ps" $lead $corner $aim]

report_pin_gaps "before alignment"
set block [ord::get_db_block]

# core_clk band (the session at SS)
# The tree stage aims the top's own core_clk registers at the partitions' registers by the
# latency that the partition's slow view gives, 208.8 to 269.4 ps at SS on run 028, where the
# partition's own closure reads 266.7 to 316.9 ps after its pin, and on its placement estimate.
# Read flat on run 028's routed top, the top's registers arrived at 467.0 to 541.7 ps at SS and
# the partitions' at 537.5 to 593.1 ps, 126.1 ps of skew through the hierarchy against 100 ps.
# The session at SS reads both bands flat in func at SS, TT and FF on the routed database and
# puts delay buffers in front of the first buffer of the top's own tree chain (the tree stage's
# core_clk_tree chain), which moves only the top's own registers. The delay is sized at SS: each
# corner's need counts in SS picoseconds by the ratio of the top registers' mean arrivals. The
# smallest delay brings the top's earliest register within 90 ps of the partitions' latest at
# every corner; the largest keeps its latest register within 585 ps and within 90 ps of the
# partitions' earliest; the session aims midway between the two. Where the partitions' latest
# register is itself too late, the partitions' spine loses delay first (spine trim, below).
set band_margin 10.0
set band_corners {slow typical fast}
set band_tags { slow SS typical TT fast FF }

proc flat_band { spef band_corner } {
  set netlist $::env(OBJECTS_DIR)/[file rootname [file tail $::output]]_pins.v
  write_verilog $netlist -remove_cells [find_physical_only_masters]
  set ::env(PINS_BAND) 1
  set ::env(PINS_CORNER) $band_corner
  set ::env(PINS_TOP_NETLIST) $netlist
  set ::env(PINS_TOP_SPEF) $spef
  set ::env(PINS_LANE_NETLIST) $::env(PARTITION_DIR)/frl_lane.v
  set ::env(PINS_LANE_SPEF) $::env(PARTITION_DIR)/frl_lane.spef
  set ::env(PINS_SDC) $::env(PROJECT_DIR)/constraints/frlrx.func.sdc
  set failed [catch { exec sta -no_splash -exit $::env(BLOCK_DIR)/clock_pins.tcl 2>@1 } text]
  unset ::env(PINS_BAND)
  if { $failed } {
    utl::error FLW 993 "flat core_clk band at $band_corner failed: [lindex [split $text \n] end]"
  }
  set top {}
  set lanes {}
  foreach { line group earliest latest mean count } [regexp -all -inline -line {^BAND (\S+) (\S+) (\S+) (\S+) (\d+)$} $text] {
    if { $group eq "top" } {
      set top [list $earliest $latest $mean]
    } else {
      lappend lanes [list $earliest $latest]
    }
  }
  if { ![llength $top] || [llength $lanes] != 8 } {
    utl::error FLW 993 "flat core_clk band at $band_corner not read: [llength $lanes] partitions"
  }
  list {*}$top [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 0 }]] \
    [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 1 }]]
}

proc report_band { label spef } {
  foreach band_corner $::band_corners {
    lassign [flat_band $spef $band_corner] top_min top_max top_mean lane_min lane_max
    utl::info FLW 993 [format "%s at %s: the top's registers %.1f to %.1f ps, the partitions' %.1f to %.1f ps, through the hierarchy %.1f ps" \
      $label [dict get $::band_tags $band_corner] $top_min $top_max $lane_min $lane_max \
      [expr { max($top_max, $lane_max) - min($top_min, $lane_min) }]]
  }
}

if { $corner eq "slow" } {
  set lower 0.0
  set upper 1e9
  set bands [dict create]
  foreach band_corner $band_corners {
    dict set bands $band_corner [flat_band [file rootname $input].spef $band_corner]
    lassign [dict get $bands $band_corner] top_min top_max top_mean lane_min lane_max
    utl::info FLW 993 [format "before alignment at %s: the top's registers %.1f to %.1f ps (mean %.1f), the partitions' %.1f to %.1f ps, through the hierarchy %.1f ps" \
      [dict get $band_tags $band_corner] $top_min $top_max $top_mean $lane_min $lane_max \
      [expr { max($top_max, $lane_max) - min($top_min, $lane_min) }]]
  }
  set slow_mean [lindex [dict get $bands slow] 2]

  # spine trim
  # The tree stage keeps the partition pins within the insertion limit by the view's latency
  # (at most 269.4 ps at SS on run 028) where the partition's latest register is 316.9 ps after
  # its pin, so its chain can leave the partitions' latest register at the limit (593.1 ps at
  # SS on run 028). While that register is later than the limit less the margin at SS, the
  # core_clk spine's delay chain loses its last buffers, fewest first, as the scan_clk spine's
  # does below; the scan_clk ports then follow in the sessions at TT. The saving is read at SS
  # and counts at the other corners by the ratio of the top registers' mean arrivals.
  set lane_latest [lindex [dict get $bands slow] 4]
  set spine_chain {}
  for { set index 0 } { [$block findInst core_clk_spine_delay$index] != "NULL" } { incr index } {
    lappend spine_chain [$block findInst core_clk_spine_delay$index]
  }
  set spine_root_input [[$block findInst core_clk_spine_root] findITerm A]
  set spine_root_arrival [pin_arrival core_clk_spine_root/A]
  set spine_trim 0
  set spine_saving 0.0
  while { $lane_latest - $spine_saving > 595.0 - $band_margin && $spine_trim < [llength $spine_chain] } {
    incr spine_trim
    set first [lindex $spine_chain end-[expr { $spine_trim - 1 }]]
    set spine_saving [expr { $spine_root_arrival - [pin_arrival [$first getName]/A] }]
  }
  if { $spine_trim > 0 } {
    set source_net [[[lindex $spine_chain end-[expr { $spine_trim - 1 }]] findITerm A] getNet]
    foreach inst [lrange $spine_chain end-[expr { $spine_trim - 1 }] end] {
      set output_net [[$inst findITerm Y] getNet]
      utl::info FLW 993 "core_clk spine: [$inst getName] taken off"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    $spine_root_input connect $source_net
  }
  utl::info FLW 993 [format "core_clk spine: %d of %d chain buffers taken off, partition pins %.1f ps earlier at SS" \
    $spine_trim [llength $spine_chain] $spine_saving]
  dict for {band_corner band} $bands {
    lassign $band top_min top_max top_mean lane_min lane_max
    set scale [expr { $top_mean / $slow_mean }]
    dict set bands $band_corner [list $top_min $top_max $top_mean \
      [expr { $lane_min - $spine_saving * $scale }] [expr { $lane_max - $spine_saving * $scale }]]
  }

  dict for {band_corner band} $bands {
    lassign $band top_min top_max top_mean lane_min lane_max
    set ratio [expr { $slow_mean / $top_mean }]
    set need [expr { ($lane_max - (100.0 - $band_margin) - $top_min) * $ratio }]
    set room [expr { min((595.0 - $band_margin) - $top_max, $lane_min + (100.0 - $band_margin) - $top_max) * $ratio }]
    utl::info FLW 993 [format "less the spine trim at %s: the partitions' %.1f to %.1f ps; the top's registers want %.1f to %.1f ps at SS" \
      [dict get $band_tags $band_corner] $lane_min $lane_max $need $room]
    set lower [expr { max($lower, $need) }]
    set upper [expr { min($upper, $room) }]
  }
  if { $lower > $upper } {
    utl::warn FLW 993 [format "core_clk band: the top's registers want at least %.1f ps and at most %.1f ps at SS, so both margins are shared" $lower $upper]
  }
  set wanted [expr { $lower > 0.0 ? ($lower + $upper) / 2.0 : 0.0 }]

  # The buffers go in front of the chain's first buffer, so that the chain's last buffer still
  # drives the tree and each new buffer drives a short net to the next.
  set first [$block findInst core_clk_tree_delay0]
  if { $first == "NULL" } {
    utl::error FLW 993 "core_clk_tree_delay0 not found: the top's tree has no delay chain to lengthen"
  }
  set load [$first findITerm A]
  # The session times shift, where scan_clk drives the same chain, so the sinks are found in the
  # database: the register clock pins below the chain's first buffer, through buffers (the
  # registers behind clock gates, which OpenSTA leaves without an arrival in shift, are not).
  set sinks {}
  foreach net [register_leaf_nets [[$first findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  utl::info FLW 993 "core_clk band: [llength $sinks] register clock pins below core_clk_tree_delay0"
  lassign [$first getLocation] x y
  set band_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  set input_net [$load getNet]
  set before [mean_arrival $sinks]
  foreach cell $band_cells {
    set name [unique_name $block core_clk_tree_align]
    set output_net [add_buffer $cell $name $input_net $x [expr { $y - [$block micronsToDbu 0.27] }]]
    move_loads [list $load] $output_net
    dict set band_delay $cell [expr { [mean_arrival $sinks] - $before }]
    move_loads [list $load] $input_net
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $output_net
  }
  # sets of up to six buffers, a cell used more than once
  proc cell_bags { cells size } {
    if { $size == 0 || ![llength $cells] } {
      return [list {}]
    }
    set bags [cell_bags [lrange $cells 1 end] $size]
    foreach rest [cell_bags $cells [expr { $size - 1 }]] {
      lappend bags [concat [list [lindex $cells 0]] $rest]
    }
    return $bags
  }
  set best {}
  set best_error [expr { abs($wanted) }]
  foreach cells [cell_bags $band_cells 6] {
    set error [expr { abs($wanted - [::tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $band_delay $cell }]]) }]
    if { $error < $best_error - 0.1 } {
      set best $cells
      set best_error $error
    }
  }
  set index 0
  foreach cell $best {
    set name [unique_name $block core_clk_tree_align]
    move_loads [list $load] [add_buffer $cell $name [$load getNet] \
      [expr { $x + round(($index % 8) * 0.6 * [$block getDbUnitsPerMicron]) }] \
      [expr { $y - round((1 + $index / 8) * 0.27 * [$block getDbUnitsPerMicron]) }]]
    incr index
  }
  utl::info FLW 993 [format "core_clk band: %.1f ps wanted at SS (%.1f to %.1f), %s added in front of core_clk_tree_delay0, %.1f ps by the estimate (the top's registers' mean %.1f ps before)" \
    $wanted $lower $upper [expr { [llength $best] ? [join $best {, }] : {nothing} }] \
    [expr { [mean_arrival $sinks] - $before }] $before]

  # The ECO closes an alignment session with report_flat_gaps on flat_gaps of its new
  # parasitics (flow/common/eco.tcl); in the band session both give the band instead.
  proc flat_gaps { spef } {
    return $spef
  }
  proc report_flat_gaps { label spef } {
    report_band $label $spef
  }
  return
}

# buffers in front of each scan_clk pin from an earlier alignment, pin side first
proc earlier_buffers { block lane } {
  set buffers {}
  set driver [[[$block findITerm $lane/scan_clk] getNet] getFirstOutput]
  while { $driver != "NULL" && [string match ${lane}_scan_clk_align* [[$driver getInst] getName]] } {
    lappend buffers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $buffers
}

# Each gap counts as if the pin's earlier buffers were off, since they come off below.
set gaps [flat_gaps [file rootname $input].spef]
report_flat_gaps "before alignment" $gaps
dict for {lane gap} $gaps {
  set earlier [earlier_buffers $block $lane]
  if { [llength $earlier] } {
    dict set gaps $lane [expr { $gap + [pin_arrival $lane/scan_clk] - [pin_arrival [[lindex $earlier end] getName]/A] }]
  }
}
set latest [tcl::mathfunc::min {*}[dict values $gaps]]

# chain trim
# Taking off the last m buffers of the chain moves every scan_clk pin earlier by the arrival at
# the spine's root less the arrival at the input of the first buffer taken off. The fewest that
# bring the latest pin to its aim, within the tolerance, are taken off.
set chain {}
for { set index 0 } { [$block findInst scan_clk_spine_delay$index] != "NULL" } { incr index } {
  lappend chain [$block findInst scan_clk_spine_delay$index]
}
set root_input [[$block findInst scan_clk_spine_root] findITerm A]
set root_arrival [pin_arrival scan_clk_spine_root/A]
set trim 0
set saving 0.0
while { $latest + $saving < $aim - $align_tolerance && $trim < [llength $chain] } {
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
if { $latest + $saving < $aim - $align_tolerance } {
  utl::warn FLW 997 [format "scan_clk spine: the latest scan_clk pin stays %.1f ps short of its aim" [expr { $aim - $latest - $saving }]]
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
  set remaining [expr { $gap + $saving - $aim }]
  set pin [$block findITerm $lane/scan_clk]
  set box [$pin getBBox]
  set x [expr { [$box xMax] + [$block micronsToDbu 1.0] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set earlier [earlier_buffers $block $lane]
  if { [llength $earlier] } {
    set upstream [[[lindex $earlier end] findITerm A] getNet]
    foreach inst $earlier {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    $pin connect $upstream
    utl::info FLW 998 "$lane/scan_clk: [llength $earlier] buffers of an earlier alignment taken off"
  }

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
  utl::info FLW 998 [format "%s/scan_clk: %.1f ps of delay wanted for its aim, %s added, %.1f ps left" $lane $remaining \
    [expr { [llength $best] ? [join $best {, }] : {nothing} }] [expr { $remaining - [::tcl::mathop::+ 0.0 {*}[lmap cell $best { dict get $cell_delay $cell }]] }]]
}
utl::info FLW 998 "scan_clk pins: $added buffers added"
report_pin_gaps "after alignment, before routing"
