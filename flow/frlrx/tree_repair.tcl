source $::env(FLOW_COMMON)/clock.tcl

attach_macro_clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
set cfg_net [[[$block findInst u_cfg_clk_mux.u_mux] findITerm Y] getNet]

# the roots of the built trees, before anything else joins their nets
proc tree_loads { net } {
  lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }
}
set core_tree_loads [tree_loads $root_net]
set cfg_tree_loads [tree_loads $cfg_net]

$::divider_clock_pin connect $root_net
utl::info FLW 943 "[[$::divider_clock_pin getInst] getName]/CLK on [$root_net getName]"
# The partitions' scan_clk pins come off the scan_clk net here and go on a spine of their own
# below, so that repair buffers only the net to the root muxes. This comes before the
# parasitics are estimated, which a later change of a net's pins would leave inconsistent.
set ::partition_scan_pins {}
foreach iterm $::partition_clock_pins {
  set scan_iterm [[$iterm getInst] findITerm scan_clk]
  lappend ::partition_scan_pins $scan_iterm
  utl::info FLW 980 "[[$iterm getInst] getName]/scan_clk taken off [[$scan_iterm getNet] getName]"
  $scan_iterm disconnect
}

# Port delays count from the registers' mean clock arrival, which exists only now.
delete_clock [get_clocks cfg_clk_tree]
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_clk runs from its south pin to the root muxes of the top and of every partition, which
# the tree builder left as one wire. This comes ahead of the spine, whose nets must keep the
# buffers placed for them.
repair_clock_nets

# root buffers
# The tree builder puts its first buffer at the middle of its sinks, so each root mux drove a
# long wire on its own, and the divider's clock arrived 394 ps after the pin at SS. A strong
# buffer beside each mux now drives its tree's trunk, and the core mux also feeds the divider
# and the partition spine beside it.
lassign [[$block findInst u_core_clk_mux.u_mux] getLocation] root_x root_y
set core_trunk_net [add_buffer BUFx24_ASAP7_75t_L core_clk_root_buffer $root_net \
  [expr { $root_x + round(2.0 * $dbu) }] [expr { $root_y + round(1.08 * $dbu) }]]
move_loads $core_tree_loads $core_trunk_net
lassign [[$block findInst u_cfg_clk_mux.u_mux] getLocation] cfg_x cfg_y
set cfg_trunk_net [add_buffer BUFx16f_ASAP7_75t_SL cfg_clk_root_buffer $cfg_net \
  [expr { $cfg_x + round(2.0 * $dbu) }] [expr { $cfg_y + round(1.08 * $dbu) }]]
move_loads $cfg_tree_loads $cfg_trunk_net

# trunk repeaters
# The cfg_clk tree's first buffer stands at the middle of its registers in the north band,
# 220 um from its root buffer. repair_clock_nets had put a BUFx6f and a BUFx12f on that trunk,
# which with the root buffer took 94 ps at SS (run 019). Those are taken out, and SLVT BUFx24
# repeaters at most 60 um apart carry it, since its insertion limit leaves no room. The
# core_clk trunk keeps the repair's buffers and gets LVT BUFx24 repeaters where it is long.
proc repeat_trunk { label net master spacing take_out } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads [tree_loads $net]
  while { $take_out && [llength $loads] == 1 && [regexp {^wire} [[[lindex $loads 0] getInst] getName]] } {
    set buffer [[lindex $loads 0] getInst]
    set next_net [[$buffer findITerm Y] getNet]
    move_loads [tree_loads $next_net] $net
    utl::info FLW 974 "$label: [$buffer getName] taken out"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $next_net
    set loads [tree_loads $net]
  }
  if { [llength $loads] != 1 } {
    return $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x0 y0
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  set length [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
  set count [expr { int($length / $spacing) }]
  set input_net $net
  for { set index 1 } { $index <= $count } { incr index } {
    set fraction [expr { double($index) / ($count + 1) }]
    set input_net [add_buffer $master ${label}_repeater$index $input_net \
      [expr { round($x0 + $fraction * ($x1 - $x0)) }] [expr { round($y0 + $fraction * ($y1 - $y0)) }]]
  }
  move_loads $loads $input_net
  utl::info FLW 966 [format "%s: %d repeaters over %.0f um" $label $count $length]
  return $input_net
}
# The tree builder's own repair put wire buffers on the root nets, so the trees' first loads
# are read again where the trunks end.
set cfg_end_net [repeat_trunk cfg_clk_trunk $cfg_trunk_net BUFx24_ASAP7_75t_SL 60.0 1]
set cfg_tree_loads [tree_loads $cfg_end_net]
repeat_trunk core_clk_trunk $core_trunk_net BUFx24_ASAP7_75t_L 80.0 0

# cfg_clk_out
# The port buffer of the forwarded clock stands at its pin in the north-east corner. Fed from the
# cfg mux, its 360 um wire loaded the mux with 16 fF (52 ps at SS). It now takes the clock at
# the trunk's north end, where the fabric also sees it closer to the registers' own latency.
$::forward_buffer_pin connect $cfg_end_net
utl::info FLW 947 "[[$::forward_buffer_pin getInst] getName] on [$cfg_end_net getName]"

# cfg_clk tree in SLVT
# Every buffer of the built cfg_clk tree takes the SLVT cell of the same drive, which has the
# same footprint. About 40 cells, against 596 registers and a Vt mix far under its limit.
set swapped 0
set pending [list $cfg_trunk_net]
while { $pending != {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if { ![is_clock_buffer $inst] } {
      continue
    }
    set name [[$inst getMaster] getName]
    if { [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster] } {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr swapped
    }
    # the tree builder's dummy loads drive nothing
    set output_net [[$inst findITerm Y] getNet]
    if { $output_net != "NULL" } {
      lappend pending $output_net
    }
  }
}
utl::info FLW 975 "cfg_clk tree: $swapped buffers in SLVT"

# far sinks
# Sink clustering left the cfg_phase flop, beside its north pin, on a leaf whose other
# registers sit 110 um further south, and its clock pin's slew was 98 ps at TT against 60 ps
# (run 016). A sink more than 40 um from its leaf buffer moves to a copy of that buffer beside
# it, fed from the same parent net. Far sinks within 40 um of one another share a copy: one copy
# for all of a leaf's far sinks stood between sinks far apart and drove 100 ps edges (trial on
# placed partition views). Leaves that clock only clock gates count too: one of them gave a
# parser's gate 90 ps at TT in that trial.
proc clock_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_sink 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_buffer $inst] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set clocks_sink 1
      }
    }
    if { $clocks_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc isolate_far_sinks { root limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [clock_leaf_nets $root] {
    set driver [leaf_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] x0 y0
    # far sinks in groups: each joins the first group whose first sink is within the limit
    set groups {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [is_clock_buffer [$iterm getInst]] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $x0) + abs($y - $y0) <= $limit * $dbu } {
        continue
      }
      set placed 0
      for { set index 0 } { $index < [llength $groups] } { incr index } {
        lassign [lindex $groups $index 0] gx gy
        if { abs($x - $gx) + abs($y - $gy) <= $limit * $dbu } {
          lset groups $index [concat [lindex $groups $index] [list $iterm]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list [list $x $y] $iterm]
      }
    }
    set parent [[$driver findITerm A] getNet]
    set number 0
    foreach group $groups {
      set far [lrange $group 1 end]
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name [string map {\\ {} . _ [ _ ] _} [$driver getName]]_far
      if { $number > 0 } {
        append name $number
      }
      set far_net [add_buffer [[$driver getMaster] getName] $name $parent \
        [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]]
      move_loads $far $far_net
      utl::info FLW 976 "[llength $far] sinks of [$net getName] moved to $name"
      incr number
    }
  }
}
isolate_far_sinks $cfg_trunk_net 40.0
isolate_far_sinks $core_trunk_net 40.0

# partition spines
# The eight core_clk pins are fed by a balanced tree of four levels that runs beside the
# partition column: one buffer at the root mux, one at the column's middle, one for each half
# and one for each pair of partitions. Every pin then sees the same wire length from the root.
# The scan_clk pins get a twin of it, fed from the core mux's scan input: over one long net with
# a delay chain at each pin, they arrived at 281.4 to 384.7 ps at SS in shift against 331.2 to
# 333.2 ps at the core_clk pins (run 024), while each partition is signed off with both pins on
# one edge, and flat timing failed hold between the partitions' rx and core trees (-108 ps at FF).
proc mean_y { items } {
  set sum 0
  foreach item $items {
    incr sum [lindex $item end]
  }
  expr { $sum / [llength $items] }
}

proc pin_places { iterms } {
  set pins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend pins [list $iterm [$box xMax] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lsort -integer -index 2 $pins
}

proc build_spine { label input_net iterms x root_x root_y } {
  set pins [pin_places $iterms]
  set trunk_net [add_buffer BUFx24_ASAP7_75t_L ${label}_root $input_net $root_x $root_y]
  set middle_net [add_buffer BUFx16f_ASAP7_75t_L ${label}_middle $trunk_net $x [mean_y $pins]]
  foreach half {0 1} {
    set half_pins [lrange $pins [expr { 4 * $half }] [expr { 4 * $half + 3 }]]
    set half_net [add_buffer BUFx12f_ASAP7_75t_L ${label}_half$half $middle_net $x [mean_y $half_pins]]
    foreach pair {0 1} {
      set pair_pins [lrange $half_pins [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]]
      set pair_net [add_buffer BUFx12f_ASAP7_75t_L ${label}_pair[expr { 2 * $half + $pair }] $half_net \
        $x [mean_y $pair_pins]]
      foreach pin $pair_pins {
        [lindex $pin 0] connect $pair_net
        utl::info FLW 960 "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName] on [$pair_net getName]"
      }
    }
  }
}

set pins [pin_places $::partition_clock_pins]
set spine_x [expr { [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] + round(1.5 * $dbu) }]
build_spine core_clk_spine $root_net $::partition_clock_pins $spine_x $root_x [expr { $root_y + round(1.08 * $dbu) }]
set scan_source [[[$block findInst u_core_clk_mux.u_mux] findITerm B1] getNet]
utl::info FLW 979 "scan_clk spine fed from [$scan_source getName], the core mux's scan input"
# its buffers stand 4 um east of their twins
build_spine scan_clk_spine $scan_source $::partition_scan_pins [expr { $spine_x + round(4.0 * $dbu) }] \
  [expr { $root_x + round(4.0 * $dbu) }] [expr { $root_y + round(1.08 * $dbu) }]
detailed_placement
estimate_parasitics -placement

# delay chains
# The top's core_clk registers must sit in the partitions' leaf band, the pin's arrival plus
# the partition's own latency, which its slow view gives as the clock tree path of core_clk.
# The cfg_clk registers must lead them by 100 to 150 ps. Each built tree gets a chain of
# buffers between its root and its first buffer, one buffer at a time until its registers'
# mean arrival reaches the target.
proc clock_tree_path { lib_file pin_name } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set unit 1.0
  if { [regexp {time_unit\s*:\s*"?1ns"?} $text] } {
    set unit 1000.0
  }
  if { ![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text pin_at] } {
    utl::error FLW 961 "$pin_name not found in $lib_file"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp -indices -start [lindex $pin_at 1] "timing_type\\s*:\\s*\"?$type" $text type_at]
      || ![regexp -start [lindex $type_at 1] {values\s*\(\s*"([^"]*)"} $text -> row] } {
      utl::error FLW 962 "$type of $pin_name not found in $lib_file"
    }
    set numbers [split [string map {" " ""} $row] ","]
    lappend values [expr { [lindex $numbers [expr { [llength $numbers] / 2 }]] * $unit }]
  }
  return $values
}


proc top_register_pins { clock } {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master ne "frl_lane" && ![string match fakeram* $master] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc delay_chain { label loads target sinks } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_net [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach iterm [$input_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set count 0
  set arrival [mean_arrival $sinks]
  set batch 1
  set step 30.0
  while { $arrival < $target - $step / 2.0 && $count < 40 } {
    for { set index 0 } { $index < $batch } { incr index } {
      set output_net [add_buffer BUFx4_ASAP7_75t_L ${label}_delay$count $input_net \
        [expr { $x + round((2 + $count % 8) * 0.6 * $dbu) }] [expr { $y + round((2 + $count / 8) * 0.27 * $dbu) }]]
      move_loads $loads $output_net
      set input_net $output_net
      incr count
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $sinks]
    set step [expr { max(10.0, ($arrival - $previous) / $batch) }]
    set batch [expr { min(40 - $count, max(1, int(($target - $arrival) / $step))) }]
  }
  utl::info FLW 964 [format "%s: %d delay buffers, registers' mean arrival %.1f ps for a target of %.1f ps" \
    $label $count $arrival $target]
  return $count
}

# A chain stops within half a buffer's delay of its target. Its last buffer then takes the drive
# strength that brings the sinks' mean arrival nearest to the target.
proc tune_chain { label count target sinks } {
  if { $count == 0 } {
    return
  }
  set block [ord::get_db_block]
  set inst [$block findInst ${label}_delay[expr { $count - 1 }]]
  set best_master [[$inst getMaster] getName]
  set best [expr { abs([mean_arrival $sinks] - $target) }]
  foreach size {2 3 4 4f 5 6f 8 10 12f} {
    $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set error [expr { abs([mean_arrival $sinks] - $target) }]
    if { $error < $best } {
      set best $error
      set best_master BUFx${size}_ASAP7_75t_L
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  utl::info FLW 981 [format "%s: last buffer %s, sinks' mean arrival %.1f ps for a target of %.1f ps" \
    $label $best_master [mean_arrival $sinks] $target]
}

# The cfg_clk tree reaches the register file at the north edge from a divider at the south
# root, so it can be later than the partitions allow. The core target then moves later, and the
# spine takes a chain of its own to keep the partitions' leaves with the top's registers.
# Arrivals are measured with the functional clocks alone: with test_mode free, a pin's latest
# arrival was scan_clk's, over its own long net.
set_case_analysis 0 [get_ports test_mode]

# leaf balance
# The tree builder left the top's own core_clk registers 100 ps apart at SS on the routed top of
# run 026: the north leaves, farthest from the root, latest, and port 1's gated leaves earliest.
# Each leaf whose registers arrive more than 8 ps before the leaves' 95th percentile gets buffers
# ahead of its driver until they reach it, and the chains below then move the whole tree to its
# target (flat timing on the trial top of run 027: 69.4 ps at SS against 94.8 ps).
proc leaf_groups { pins } {
  set groups [dict create]
  foreach pin $pins {
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [leaf_driver $net]
    if { $driver != "NULL" && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
      dict lappend groups [$driver getName] $pin
    }
  }
  return $groups
}

set leaf_groups [leaf_groups [top_register_pins core_clk]]
set leaf_means [lsort -real [lmap {name pins} $leaf_groups { mean_arrival $pins }]]
set leaf_target [lindex $leaf_means [expr { int(0.95 * ([llength $leaf_means] - 1)) }]]
set balance_width [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]
set balance_count [dict create]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set inserted 0
  dict for {name pins} $leaf_groups {
    set arrival [mean_arrival $pins]
    if { $arrival >= $leaf_target - 8.0 } {
      continue
    }
    set driver [$block findInst $name]
    set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    lassign [$driver getLocation] x y
    set count [expr { $pass == 0 ? max(1, int(($leaf_target - $arrival) / 20.0)) : 1 }]
    for { set index 0 } { $index < $count } { incr index } {
      set number [expr { [dict exists $balance_count $name] ? [dict get $balance_count $name] : 0 }]
      dict set balance_count $name [expr { $number + 1 }]
      set label [string map {\\ {} . _ [ _ ] _} $name]_balance$number
      set output_net [add_buffer BUFx2_ASAP7_75t_L $label [$input getNet] [expr { $x - ($number + 1) * $balance_width }] $y]
      move_loads [list $input] $output_net
      incr inserted
    }
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
set leaf_after [lsort -real [lmap {name pins} $leaf_groups { mean_arrival $pins }]]
utl::info FLW 983 [format "leaf balance: %d leaves from %.1f to %.1f ps, target %.1f ps, %d buffers, now %.1f to %.1f ps" \
  [dict size $leaf_groups] [lindex $leaf_means 0] [lindex $leaf_means end] $leaf_target \
  [::tcl::mathop::+ 0 {*}[dict values $balance_count]] [lindex $leaf_after 0] [lindex $leaf_after end]]
detailed_placement
estimate_parasitics -placement

lassign [clock_tree_path $::env(PARTITION_DIR)/frl_lane_slow.lib core_clk] partition_min partition_max
set partition_latency [expr { ($partition_min + $partition_max) / 2.0 }]
set partition_pin [mean_arrival [get_pins u_lane*/core_clk]]
set cfg_natural [mean_arrival [top_register_pins cfg_clk]]
# The partition pins may move no later than the 595 ps insertion limit allows, less 15 ps.
set pin_limit [expr { 595.0 - 15.0 - $partition_max }]
set core_target [expr { min(max($partition_pin + $partition_latency, $cfg_natural + 125.0), \
  max($partition_pin, $pin_limit) + $partition_latency) }]
utl::info FLW 965 [format "partition pins %.1f ps, partition latency %.1f to %.1f ps, cfg_clk registers %.1f ps" \
  $partition_pin $partition_min $partition_max $cfg_natural]
delay_chain core_clk_spine [list [[$block findInst core_clk_spine_root] findITerm A]] \
  [expr { $core_target - $partition_latency }] [get_pins u_lane*/core_clk]
delay_chain core_clk_tree $core_tree_loads $core_target [top_register_pins core_clk]
# The cfg_clk registers lead the core_clk registers by 125 ps where their 420 ps insertion
# limit allows it with 20 ps to spare, and by more where it does not.
set cfg_latest [tcl::mathfunc::max {*}[lmap pin [top_register_pins cfg_clk] { get_property $pin arrival_max_rise }]]
set cfg_target [expr { min($core_target - 125.0, 400.0 - ($cfg_latest - $cfg_natural)) }]
utl::info FLW 977 [format "cfg_clk registers latest %.1f ps, target mean %.1f ps" $cfg_latest $cfg_target]
delay_chain cfg_clk_tree $cfg_tree_loads $cfg_target [top_register_pins cfg_clk]
detailed_placement
estimate_parasitics -placement

# SRAM clocks
# Each rate-buffer SRAM takes its clock from a copy of the nearest leaf buffer, which put its
# clock pin 96 ps after its write-data registers at FF on the tree of run 015, against a 50 ps
# hold window at its inputs: 487 write-data pins then needed 25 ns of hold delay in all. The
# copy's input climbs the tree a buffer at a time while the SRAM's clock arrives more than 10 ps
# after the earliest register that drives its inputs. Setup at those inputs keeps most of the
# cycle, and the SRAM's own clock-to-output delay covers hold on its read side.
proc input_registers { inst_name } {
  set inputs [lmap pin [get_pins $inst_name/*] {
    expr { [get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue] }
  }]
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $pin is_clock] } {
      lappend pins $pin
    }
  }
  return $pins
}

foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
  set clock_pin [get_pins [$inst getName]/clk]
  set earliest [tcl::mathfunc::min {*}[lmap pin [input_registers [$inst getName]] { get_property $pin arrival_max_rise }]]
  set target [expr { $earliest + 10.0 }]
  set levels 0
  while { [get_property $clock_pin arrival_max_rise] > $target } {
    set parent [[[$buffer findITerm A] getNet] getFirstOutput]
    if { $parent == "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]] } {
      break
    }
    set grandparent [[[$parent getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $grandparent
    incr levels
    estimate_parasitics -placement
  }
  utl::info FLW 968 [format "%s: clock buffer %d levels up, arrival %.1f ps, earliest input register %.1f ps" \
    [$inst getName] $levels [get_property $clock_pin arrival_max_rise] $earliest]
}

# shift alignment
# In shift every root mux passes scan_clk. It reaches the cfg mux without the divider and the
# pixel muxes over nets of their own, and the partitions' scan_clk pins over one long net, which
# on the tree of run 015 gave arrivals of 21 to 219 ps at FF at those pins against 183 ps at the
# partitions' core_clk pins. The partitions were signed off with both pins on one clock edge, and
# in shift every functional path between two trees is timed. Each mux's scan input, and each
# partition's scan_clk pin, gets a delay chain until its registers or its pin arrive with the
# core_clk registers or the partition's core_clk pin.
set shift_groups {}
foreach {clock mux} {cfg_clk u_cfg_clk_mux.u_mux pix_clk0 u_pix_clk_mux0.u_mux pix_clk1 u_pix_clk_mux1.u_mux} {
  lappend shift_groups $clock [top_register_pins $clock] [[$block findInst $mux] findITerm B1]
}
set core_registers [top_register_pins core_clk]
set_case_analysis 1 [get_ports test_mode]
set core_shift [mean_arrival $core_registers]
foreach {clock registers scan_input} $shift_groups {
  delay_chain ${clock}_scan_leg [list $scan_input] $core_shift $registers
}
set scan_chain [delay_chain scan_clk_spine [list [[$block findInst scan_clk_spine_root] findITerm A]] \
  [mean_arrival [get_pins u_lane*/core_clk]] [get_pins u_lane*/scan_clk]]
tune_chain scan_clk_spine $scan_chain [mean_arrival [get_pins u_lane*/core_clk]] [get_pins u_lane*/scan_clk]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
source $::env(BLOCK_DIR)/tree_report.tcl
unset_case_analysis [get_ports test_mode]

# The built tree goes on without hold repair, which runs after this session one mode and one
# corner at a time (flow/common/hold_repair.tcl).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
