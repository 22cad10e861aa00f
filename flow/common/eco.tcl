source $::env(SCRIPTS_DIR)/util.tcl

# One mode and one corner a session, as sign-off times them. With several corners loaded, the
# divided cfg_clk mixes the corners' latencies, and the top's hop from u_axi to u_bridge read
# -42.8 ps at FF where sign-off reads -40.0 ps (run 019). One corner reads it as sign-off does.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 960 "an ECO session loads exactly one corner, not '$corner'"
}
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set session [file rootname [file tail $output]]
set started [clock seconds]

source $::env(PROJECT_DIR)/scripts/flat_read.tcl

suppress_message STA 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty [ungated_library $library $::env(OBJECTS_DIR)/eco_liberty]
}
# The partitions' minimum-delay views (flow/common/abstract.tcl) give hold repair the shortest
# clock-to-output paths, which the views themselves read 3 to 25 ps longer at FF (run 025).
if { [info exists ::env(ECO_MIN_VIEWS)] } {
  foreach library $::env(ECO_MIN_VIEWS) {
    if { ![file exists $library] } {
      utl::error FLW 990 "minimum-delay view $library not found"
    }
    read_liberty -min $library
    utl::info FLW 991 "$library read for minimum delays"
  }
}

read_db $input
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# The platform bars every xp cell, the HB delay cells among them. At FF, HB4xp67 gives about
# twice a BUFx2's delay for its area, so hold repair is let take them to stay within the
# hold-buffer share of cell area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# port nets released for hold repair
# The nets from the top's strip buffers to the partitions' lane inputs are kept from repair so
# that placement cannot move their drivers. In shift, the partitions' rx_data inputs missed
# hold by up to 22 ps at FF against scan_clk (run 022), and delay there only widens the 60 ps
# input hold in func, so the ECO may buffer them. rx_clk's nets stay kept.
if { [info exists ::env(ECO_RELEASE_PORTS)] } {
  foreach bterm [$block getBTerms] {
    set released 0
    foreach pattern $::env(ECO_RELEASE_PORTS) {
      if { [string match $pattern [$bterm getName]] } {
        set released 1
      }
    }
    if { !$released } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set driver [[$iterm getInst] findITerm Y]
      if { $driver != "NULL" && [$driver getNet] != "NULL" } {
        [$driver getNet] setDoNotTouch 0
      }
    }
  }
}

# nets that an earlier attempt of this session named
# The router cannot be run twice in one session, so an attempt that fails writes down the nets
# in its way, and the second attempt of the session reads them.
set blocked_file $::env(OBJECTS_DIR)/${session}_blocked.txt
set second_attempt [file exists $blocked_file]
set attempt [expr { [info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : ($second_attempt ? 2 : 1) }]
if { $second_attempt } {
  set channel [open $blocked_file]
  foreach name [split [read -nonewline $channel] \n] {
    set blocked($name) 1
  }
  close $channel
}

proc write_blocked { names } {
  if { [info exists ::blocked] } {
    lappend names {*}[array names ::blocked]
  }
  set channel [open $::blocked_file w]
  puts -nonewline $channel [join [lsort -unique $names] \n]
  close $channel
}

proc unreached_pins { route_log } {
  set pins {}
  foreach { line pin } [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  return $pins
}

# Extraction drops the router's patches from the database in memory, so it runs only after the
# session's database is written.
proc write_extracted_spef { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# last route
# The router checks no corner spacing between its own wires and special wiring, so the
# sessions' routes leave such markers against held wires (159 on the partition, found by
# sign-off's routing check). One plain route of the whole block at the end repairs them. Every
# net then has wires, so its first three passes only find the markers.
# A pin left without access (DRT-1231) stops the router, which cannot run twice in a session.
# The nets on that pin's cell and on the cells within a micron of it are written down, and the
# second attempt takes their wires off before it routes. On the top (run 024) the second attempt
# stopped on another pin, so a third takes every signal wire off and routes the whole block
# again on its guides, with a global route first where a net has none.
if { $mode eq "route" } {
  if { $attempt >= 3 } {
    set unguided 0
    set cleared 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
        incr unguided
      }
    }
    utl::info FLW 967 "last route, attempt $attempt: wires of $cleared nets taken off, $unguided nets without guides"
    if { $unguided > 0 } {
      source $::env(FASTROUTE_TCL)
      global_route -verbose
    }
  } else {
    foreach name [array names blocked] {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/${session}_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set route_log ""
  if { [catch { tee -variable route_log [list detailed_route {*}$route_args] } message] } {
    set names {}
    set reach [$block micronsToDbu 1.0]
    foreach pin [unreached_pins $route_log] {
      set term [$block findITerm $pin]
      if { $term == "NULL" } {
        continue
      }
      set cell [[$term getInst] getBBox]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if { [$box xMax] < [$cell xMin] - $reach || [$box xMin] > [$cell xMax] + $reach
             || [$box yMax] < [$cell yMin] - $reach || [$box yMin] > [$cell yMax] + $reach } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
            lappend names [[$iterm getNet] getName]
          }
        }
      }
    }
    if { $attempt < 3 && [llength $names] } {
      write_blocked $names
    }
    utl::error FLW 962 "last route stopped: $message"
  }
  set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
  if { $markers ne "" && $markers > 0 } {
    utl::warn FLW 966 "last route: $markers router markers at the end"
  } else {
    utl::info FLW 963 "last route: no router marker at the end"
  }
  write_db $output

  # the SPEF, for a session after the last route
  write_extracted_spef [file rootname $output].spef
  utl::info FLW 955 [format "last route took %.1f min" [expr { ([clock seconds] - $started) / 60.0 }]]
  exit
}

# parasitics, then constraints
# Extraction drops the router's patches from the database in memory, so a session routes only
# a database that it has not extracted. It reads the SPEF that the session before it wrote.
read_spef [file rootname $input].spef
set ::clock_tree_built 1
# An alignment session (ECO_ALIGN_TCL) edits the clock tree in shift before any repair.
set aligning [expr { $mode eq "align" }]
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).[expr { $aligning ? "shift" : $mode }].sdc

proc endpoint_slack { delay } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set failing 0
  foreach path $paths {
    if { [get_property $path slack] < 0 } {
      incr failing
    }
  }
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set slack [expr { $worst eq "" ? "none" : [format %.1f [get_property $worst slack]] }]
  return [list $slack $failing]
}

proc electrical_misses {} {
  expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }
}

proc report_misses { label } {
  lassign [endpoint_slack max] setup setup_failing
  lassign [endpoint_slack min] hold hold_failing
  set electrical [electrical_misses]
  utl::info FLW 951 "$label $::mode $::corner: setup $setup ps ($setup_failing failing),\
    hold $hold ps ($hold_failing failing), $electrical pins over slew or capacitance limits"
  return [list $setup_failing $hold_failing $electrical]
}

# Scan ports that meet a flop with no buffer between. The chains are stitched after the
# flow buffered the ports, and the stitching removes the buffer of a port that it rewires.
proc bare_scan_ports { block } {
  set bare_ports {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend bare_ports $bterm
        break
      }
    }
  }
  return $bare_ports
}

# clock slew
# Sign-off holds every clock pin's slew to 60 ps at TT. Repair buffers no clock net, and after
# the top's ECO one leaf below a pixel FIFO entry's clock gate gave its registers 62.9 ps (run
# 024). In the typical sessions each clock net whose sinks read over ECO_CLOCK_SLEW_PS (the top
# sets 54 ps) gets a second driver: where the leaf buffer's own input is slow, its parent net is
# split and the farther half of the parent's loads goes to a copy of the parent's driver; else
# the leaf net is split so.
set clock_slew_limit [expr { [info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 0 }]
# Only the clock pins of registers, clock gates and latches count, as in sign-off's check (7,005
# pins on the top of run 024). A partition's scan_clk pin reads about 80 ps, since the pin's net
# runs on inside the partition to its rx clock mux; splitting the scan_clk spine for it put the
# partitions' scan_clk pins out of step with their core_clk pins (first trial of run 026).
proc clock_sink_pin { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
    return ""
  }
  if { [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
    return CLK
  }
  return ""
}

proc pin_slew { inst_name pin_name } {
  set pin [get_pins $inst_name/$pin_name]
  expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }
}

# clock nets whose sinks read over the limit, with their worst sink slew
proc slow_clock_nets { limit } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set name [clock_sink_pin $iterm]
      if { $name eq "" } {
        continue
      }
      set slew [pin_slew [$inst getName] $name]
      set net [[$iterm getNet] getName]
      if { $slew > $limit && (![dict exists $nets $net] || [dict get $nets $net] < $slew) } {
        dict set nets $net $slew
      }
    }
  }
  return $nets
}

# The net's loads are split at the median along the longer side of their box, and the half
# farther from the driver goes to a copy of the driver placed at that half's centre.
proc split_clock_net { net } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set inst [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set half [expr { [llength $loads] / 2 }]
  lassign [$inst getLocation] dx dy
  set low [lrange $loads 0 [expr { $half - 1 }]]
  set high [lrange $loads $half end]
  set d [expr { $axis == 1 ? $dx : $dy }]
  set far [expr { abs([lindex $low 0 $axis] - $d) > abs([lindex $high end $axis] - $d) ? $low : $high }]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set name [unique_name $block clock_split_]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  $copy setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $copy setPlacementStatus PLACED
  utl::info FLW 984 "[$net getName]: [llength $far] of [llength $loads] loads moved to $name"
  return 1
}

proc repair_clock_slew { limit } {
  set block [ord::get_db_block]
  set split {}
  dict for {name slew} [slow_clock_nets $limit] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set target $net
    set input [[$driver getInst] findITerm A]
    if { $input != "NULL" && [pin_slew [[$driver getInst] getName] A] > $limit } {
      set target [$input getNet]
    }
    if { [lsearch -exact $split [$target getName]] < 0 } {
      utl::info FLW 985 [format "%s: sinks at %.1f ps, %s split" $name $slew [$target getName]]
      if { [split_clock_net $target] } {
        lappend split [$target getName]
      }
    }
  }
  return [llength $split]
}

# hold between a partition's two trees
# In shift both clock pins of a partition carry scan_clk, over two spines at the top that share
# no path below the top's scan_clk pin, so flat timing derates each spine on its own: 5% of a
# pin's arrival on either side, 23 ps at FF and 35 ps at SS on the top of run 027. A partition
# alone sees both pins on one edge. Paths from one of its trees to the other therefore keep the
# hold margin that ECO_CROSS_HOLD_MARGIN gives for the corner, which also covers the top's
# alignment of the two pins.
# The clock ports behind a register, found up through the tree's buffers, gates and muxes. The
# timer's fanin stops at a register's clock pin.
proc clock_ports { iterm } {
  set ports {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach input [[$driver getInst] getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      if { [regexp {^(BUF|HB|INV|AO22)} $master] || ([string match ICG* $master] && [[$input getMTerm] getName] eq "CLK") } {
        lappend pending [$input getNet]
      }
    }
  }
  return $ports
}

proc register_tree { cell } {
  set name [get_full_name $cell]
  if { ![info exists ::register_trees($name)] } {
    set tree ""
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if { $clock_pin != "NULL" } {
      set ports [clock_ports $clock_pin]
      if { "core_clk" in $ports } {
        set tree core
      } elseif { "scan_clk" in $ports || "rx_clk" in $ports } {
        set tree rx
      }
    }
    set ::register_trees($name) $tree
  }
  return $::register_trees($name)
}

proc cross_tree_short { margin } {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [$start is_top_level_port] || [$end is_top_level_port] } {
      continue
    }
    set from [register_tree [get_cells -of_objects $start]]
    set to [register_tree [get_cells -of_objects $end]]
    if { $from ne "" && $to ne "" && $from ne $to } {
      lappend short [get_full_name $end]
    }
  }
  return $short
}

# outputs against the flat reference
# In shift every output's delay counts from the scan_clk register nearest the registers' mean
# arrival. Read flat, with the partitions' registers among them, that register arrives later
# than the one chosen here on the views: at FF on run 042, 30.0 ps later, and vid1_data[114] met
# hold by 19.1 ps here and missed it by 11.0 ps in flat timing. Where ECO_PORT_HOLD_MARGIN names
# the corner, each output under that hold slack in shift gets one more buffer a pass in front of
# its port buffer.
proc short_outputs { margin } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set short {}
  foreach port [all_outputs] {
    if { [get_full_name $port] in $clock_sources } {
      continue
    }
    set path [find_timing_paths -path_delay min -to $port]
    if { [llength $path] && [get_property $path slack] < $margin } {
      lappend short [get_full_name $port]
    }
  }
  return $short
}

set port_margin ""
set port_short {}
if { $mode eq "shift" && [info exists ::env(ECO_PORT_HOLD_MARGIN)] && [dict exists $::env(ECO_PORT_HOLD_MARGIN) $corner] } {
  set port_margin [dict get $::env(ECO_PORT_HOLD_MARGIN) $corner]
  set port_short [short_outputs $port_margin]
  utl::info FLW 956 "$mode $corner: [llength $port_short] outputs under $port_margin ps of hold: [join $port_short {, }]"
}

# partition inputs against flat timing
# A partition's view gives each input one hold arc, read under the partition's own drive of its
# clock port. At FF on run 043 the ECO read hold at u_lane3/reg_req as +12.9 ps and flat timing
# as -0.9 ps, since the partition's register there is its tree's latest. Where
# ECO_LANE_HOLD_MARGIN names the corner, each partition input under that hold slack gets one
# more buffer a pass in front of it.
proc short_lane_inputs { margin } {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if { [$end is_top_level_port] || [get_property $end direction] ne "input" } {
      continue
    }
    if { [string match u_lane* [get_full_name [get_cells -of_objects $end]]] } {
      lappend short [get_full_name $end]
    }
  }
  return $short
}

set lane_margin ""
set lane_short {}
if { [info exists ::env(ECO_LANE_HOLD_MARGIN)] && [dict exists $::env(ECO_LANE_HOLD_MARGIN) $corner] && $mode ne "align" } {
  set lane_margin [dict get $::env(ECO_LANE_HOLD_MARGIN) $corner]
  set lane_short [short_lane_inputs $lane_margin]
  utl::info FLW 957 "$mode $corner: [llength $lane_short] partition inputs under $lane_margin ps of hold: [join $lane_short {, }]"
}

set cross_margin ""
set cross_short {}
if { $mode eq "shift" && [info exists ::env(ECO_CROSS_HOLD_MARGIN)] } {
  set cross_margin [dict get $::env(ECO_CROSS_HOLD_MARGIN) $corner]
  set cross_short [cross_tree_short $cross_margin]
  utl::info FLW 994 "$mode $corner: [llength $cross_short] endpoints between the two trees under $cross_margin ps of hold"
}

lassign [report_misses before] setup_failing hold_failing electrical
set bare_ports [bare_scan_ports $block]
set clock_slew_nets 0
if { $corner eq "typical" && $clock_slew_limit > 0 } {
  set clock_slew_nets [dict size [slow_clock_nets $clock_slew_limit]]
  utl::info FLW 986 "$mode $corner: $clock_slew_nets clock nets with sinks over $clock_slew_limit ps"
}
if { $aligning } {
  lassign {0 0 0 0} setup_failing hold_failing electrical clock_slew_nets
  set bare_ports {}
} elseif { $setup_failing + $hold_failing + $electrical + [llength $bare_ports] + $clock_slew_nets + [llength $cross_short]
           + [llength $port_short] + [llength $lane_short] == 0 } {
  # the copy takes the time of its writing, so that a stopped ECO does not run this session again
  utl::info FLW 953 "no miss in $mode at $corner, the database is passed on unchanged"
  file copy -force $input $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  file mtime $output [clock seconds]
  exit
}

# placement and connections before the repair
proc unique_name { block prefix } {
  set index 0
  while { [$block findInst $prefix$index] != "NULL" || [$block findNet $prefix$index] != "NULL" } {
    incr index
  }
  return $prefix$index
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

if { $aligning } {
  source $::env(ECO_ALIGN_TCL)
}

# port buffers
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm $bare_ports {
  set outer [$bterm getNet]
  set buffer [odb::dbInst_create $block $master [unique_name $block port_buffer_]]
  set inner [odb::dbNet_create $block [unique_name $block port_net_]]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$outer getITerms] {
      $iterm connect $inner
    }
  } else {
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 "[$bterm getName] buffered by [$buffer getName]"
}

# far loads
# Resizing does not mend a load far from its driver, which keeps the long wire's slow edge: the
# divider's scan enable, 120 um from its buffer, read 324.7 ps at SS against 320 ps after the
# ECO of run 026, and 15 scan enable pins of the partition's count crossing, 100 um from theirs,
# read 360 ps after the first pass of run 028. The far loads over the slew limit on one net get
# one buffer, halfway between the driver and their centre. The report names pins as the timer
# does, so they are found through it.
if { $electrical && [sta::max_slew_violation_count] } {
  set report ""
  tee -variable report {report_check_types -max_slew -violators -no_line_splits}
  set dbu [$block getDbUnitsPerMicron]
  set far_loads [dict create]
  set read_lines 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    incr read_lines
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      utl::warn FLW 993 "$name, over the slew limit, is not a pin of an instance"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL"
         || [[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getNet] getFirstOutput] == "NULL" } {
      continue
    }
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    if { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) >= 40.0 } {
      dict lappend far_loads [[$iterm getNet] getName] [list $name $x1 $y1]
    }
  }
  if { $read_lines < [sta::max_slew_violation_count] } {
    utl::warn FLW 993 "$read_lines of [sta::max_slew_violation_count] pins over the slew limit read from the report"
  }
  dict for {net_name loads} $far_loads {
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    lassign [$driver getLocation] x0 y0
    set x1 [expr { [::tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]) }]
    set y1 [expr { [::tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]) }]
    # insert_buffer makes the names unique itself, so the buffer is found from a load
    insert_buffer -buffer_cell [get_lib_cells */BUFx4_ASAP7_75t_R] -load_pins [get_pins [lmap load $loads { lindex $load 0 }]] \
      -location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]] \
      -buffer_name slew_repeater -net_name slew_repeater_net
    set buffer_name [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0 0]]] -filter "direction == output"] 0]]]
    utl::info FLW 993 [format "%s: %d loads %.0f um from its driver on average, buffered halfway by %s" $net_name [llength $loads] \
      [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }] $buffer_name]
  }
  set electrical [electrical_misses]
}

# repair
# Slew is repaired to a margin below sign-off's limit. Setup repair removes no buffer, so that
# it cannot undo the hold buffers of an earlier session.
if { $electrical } {
  repair_design -slew_margin 15 -verbose
}
if { $setup_failing } {
  if { [catch { repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose } message] } {
    utl::warn FLW 958 "$mode $corner: setup repair stopped: $message"
  }
}
set margin $::env(ECO_HOLD_MARGIN)
if { $hold_failing } {
  if { [catch { repair_timing -hold -setup_margin 0 -hold_margin $margin -verbose } message] } {
    utl::warn FLW 958 "$mode $corner: hold repair stopped: $message"
  }
}

# Hold repair can leave a few endpoints short (RSZ-0064). Each gets a buffer of its own in
# front of it, up to three deep.
# A pin on a net kept from repair (the lane ports' nets in the top's strip) cannot take one,
# and stays short.
set hold_cell [get_lib_cells */BUFx2_ASAP7_75t_R]
set unmended {}
for { set pass 0 } { !$aligning && $pass < 3 } { incr pass } {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { [get_property $path slack] < 0 && ![$pin is_top_level_port] && $name ni $unmended } {
      lappend short $name
    }
  }
  if { ![llength $short] } {
    break
  }
  foreach pin $short {
    set name [unique_name $block hold_mend_]
    if { [catch { insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net } message] } {
      utl::warn FLW 969 "$pin left short: $message"
      lappend unmended $pin
      continue
    }
    utl::info FLW 961 "$pin mended by $name"
  }
}

# Each pin that the finder gives gets one more buffer a pass, until none is left short.
proc buffer_short_pins { finder margin prefix passes } {
  set block [ord::get_db_block]
  set buffers 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set short [$finder $margin]
    if { ![llength $short] } {
      break
    }
    foreach pin $short {
      set name [unique_name $block $prefix]
      if { [catch { insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net } message] } {
        utl::warn FLW 969 "$pin left short: $message"
        continue
      }
      incr buffers
    }
  }
  return $buffers
}

# endpoints between the trees
if { $cross_margin ne "" } {
  set cross_buffers [buffer_short_pins cross_tree_short $cross_margin cross_hold_ 8]
  set left [llength [cross_tree_short $cross_margin]]
  utl::info FLW 995 "$mode $corner: $cross_buffers buffers between the two trees, $left endpoints still under $cross_margin ps"
}

if { $port_margin ne "" } {
  set port_buffers 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set short [short_outputs $port_margin]
    if { ![llength $short] } {
      break
    }
    foreach port $short {
      set driver [[[$block findBTerm $port] getNet] getFirstOutput]
      set inputs [lmap iterm [expr { $driver == "NULL" ? {} : [[$driver getInst] getITerms] }] {
        expr { [$iterm isInputSignal] && [$iterm getNet] != "NULL" ? $iterm : [continue] }
      }]
      if { [llength $inputs] != 1 } {
        utl::warn FLW 956 "$port left short: its driver is not a one-input port buffer"
        continue
      }
      set input [lindex $inputs 0]
      set name [unique_name $block port_hold_]
      if { [catch { insert_buffer -buffer_cell $hold_cell -load_pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] \
                      -buffer_name $name -net_name ${name}_net } message] } {
        utl::warn FLW 956 "$port left short: $message"
        continue
      }
      incr port_buffers
    }
  }
  set left [short_outputs $port_margin]
  utl::info FLW 956 "$mode $corner: $port_buffers buffers in front of outputs, [llength $left] still under $port_margin ps"
}

# partition inputs
if { $lane_margin ne "" } {
  set lane_buffers [buffer_short_pins short_lane_inputs $lane_margin lane_hold_ 4]
  set left [short_lane_inputs $lane_margin]
  utl::info FLW 957 "$mode $corner: $lane_buffers buffers in front of partition inputs, [llength $left] still under $lane_margin ps"
}

if { $clock_slew_nets } {
  utl::info FLW 987 "$mode $corner: [repair_clock_slew $clock_slew_limit] clock nets split"
}

# Only new and resized cells move. Every other cell is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed($name)] && [$inst getPlacementStatus] eq "PLACED"
       && $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# These are new nets and nets whose pins changed, moved or were resized. Every other net keeps
# its wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists placed($name)]
       || $placed($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    set moved($name) 1
    incr changed
  }
}
set touched {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set is_touched [expr { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [info exists moved([[$iterm getInst] getName])] } {
      set is_touched 1
      break
    }
  }
  if { $is_touched } {
    lappend touched $net
  }
}
if { !$changed && ![llength $touched] } {
  utl::warn FLW 957 "$mode $corner: the repair changed nothing, the database is passed on unchanged"
  file copy -force $input $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  file mtime $output [clock seconds]
  exit
}
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "$changed cells new, resized or moved, [llength $touched] nets routed again"
set repaired [clock seconds]

global_route -end_incremental

# held wiring
# Every net that keeps its wires is made special for the detailed router, its wires, vias and
# patches copied as special wiring, so that the router takes them as fixed shapes. Left as
# plain nets with wires, they cost a whole pass over the block in every iteration (19 minutes
# on the partition at four threads). The patches are read from a DEF, since odb gives them to
# Tcl only there.
proc read_patches { def_file } {
  set patches [dict create]
  set channel [open $def_file]
  set in_nets 0
  set net ""
  while { [gets $channel line] >= 0 } {
    if { !$in_nets } {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if { [regexp {^END NETS} $line] } {
      break
    }
    if { [regexp {^\s*-\s+(\S+)} $line -> name] } {
      set net $name
    } elseif { [regexp {(?:NEW|ROUTED|FIXED)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                  $line -> layer x y x1 y1 x2 y2] } {
      dict lappend patches $net [list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
    }
  }
  close $channel
  return $patches
}

proc hold_net { net patches } {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set name [$net getName]
  if { [dict exists $patches $name] } {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }

  # The guides go with the wires, since the router rejects a guide on a special net.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set ::held_guides($name) $guides
  $net clearGuides

  # The router takes off the wires of every net when it writes its result, so the held wires
  # are detached from their nets until it is done.
  set ::held_wires($name) [$net getWire]
  $::held_wires($name) detach
  $net setSpecial
}

proc release_net { net } {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $::held_wires([$net getName]) attach $net
  foreach saved $::held_guides([$net getName]) {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  unset ::held_guides([$net getName]) ::held_wires([$net getName])
}

# A net that an earlier attempt of this session named is routed again instead of held.
set def_file $::env(OBJECTS_DIR)/${session}_held.def
write_def $def_file
set patches [read_patches $def_file]
file delete $def_file
set held {}
set freed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { [info exists blocked([$net getName])] } {
    odb::dbWire_destroy [$net getWire]
    incr freed
    continue
  }
  hold_net $net $patches
  lappend held $net
}
utl::info FLW 964 "[llength $held] nets held as fixed wiring, $freed more routed again"

proc wiring_over { held cell } {
  set nets {}
  foreach net $held {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMax] >= [$cell xMin] && [$box xMin] <= [$cell xMax]
             && [$box yMax] >= [$cell yMin] && [$box yMin] <= [$cell yMax] } {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# The router cannot be run a second time in one session, since it keeps the held nets special
# from its first run. A held net that takes part in a marker after four iterations, or that
# runs over a pin left without access (DRT-1231), is written down, and the session fails. Its
# second attempt routes those nets too, with every iteration of the flow. The markers left on
# held wiring did not clear in later iterations, and the router's widened search around them
# grew to 14 GB.
set route_args [list -output_drc $::env(REPORTS_DIR)/${session}_drc.rpt -verbose 1]
if { !$second_attempt } {
  lappend route_args -droute_end_iter 4
} elseif { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set route_log ""
set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
if { $failed } {
  utl::warn FLW 965 "$mode $corner: detailed route returned: $message"
}
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if { $markers eq "" } {
  set markers 0
}

set names {}
if { $failed } {
  foreach pin [unreached_pins $route_log] {
    set term [$block findITerm $pin]
    if { $term == "NULL" } {
      lappend names [[[$block findBTerm $pin] getNet] getName]
      continue
    }
    lappend names [[$term getNet] getName]
    foreach net [wiring_over $held [[$term getInst] getBBox]] {
      lappend names [$net getName]
    }
  }
} elseif { $markers > 0 } {
  set channel [open $::env(REPORTS_DIR)/${session}_drc.rpt]
  set report [read $channel]
  close $channel
  foreach { line sources } [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.+)$} $source -> name] && [info exists ::held_guides($name)] } {
        lappend names $name
      }
    }
  }
}
if { ($failed || $markers > 0) && !$second_attempt } {
  write_blocked $names
  set count [llength [lsort -unique $names]]
  utl::error FLW 962 "$mode $corner: $markers markers after four iterations, $count held nets in the way"
}
if { $failed } {
  utl::error FLW 962 "$mode $corner: detailed route stopped: $message"
}
utl::info FLW 963 "$mode $corner: $markers router markers at the end"
foreach net $held {
  release_net $net
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $output
set routed [clock seconds]

# the new SPEF, for this session's report and the next session
write_extracted_spef [file rootname $output].spef
read_spef [file rootname $output].spef
report_misses after
if { $aligning } {
  report_pin_gaps "after alignment"
  report_flat_gaps "after alignment" [flat_gaps [file rootname $output].spef]
}
if { $corner eq "typical" && $clock_slew_limit > 0 } {
  set slow [slow_clock_nets $clock_slew_limit]
  utl::info FLW 988 "after $mode $corner: [dict size $slow] clock nets with sinks over $clock_slew_limit ps[expr { [dict size $slow] ? [format {, worst %.1f ps} [tcl::mathfunc::max {*}[dict values $slow]]] : {} }]"
}
utl::info FLW 955 [format "%s %s: round took %.1f min, %.1f of them in routing" $mode $corner \
  [expr { ([clock seconds] - $started) / 60.0 }] [expr { ($routed - $repaired) / 60.0 }]]
