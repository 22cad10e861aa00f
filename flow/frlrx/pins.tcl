source $::env(FLOW_COMMON)/pins.tcl

# Pins go in after the grid, so that pins on the strap layers fall between the straps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }
}

set lane_right 0
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    frl_lane { set lane_right [expr { max($lane_right, [[$inst getBBox] xMax]) }] }
    fakeram_256x128 { lappend rams $inst }
  }
}

# Puts a buffer between a port and the logic behind it, fixed at x y in a row of the given
# orientation, and keeps the buffer and the port's net from repair. An output's net from the logic
# stays open to change, since the scan outputs are joined to their chains after placement.
proc buffer_port { bterm master x y orient } {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  set port_net [$bterm getNet]
  set inner [odb::dbNet_create $block "port_buffer_${name}_inner"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
    $inner setDoNotTouch 1
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
  }
  $port_net setDoNotTouch 1
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  # global_connect passes over a cell kept from repair
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
  return $buffer
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# lane inputs
# Each lane pin sits on the west edge opposite the partition pin that it feeds, on the same M4
# track. Its buffer sits in the strip's row that holds that track, so the wire runs straight east
# through the buffer to the partition. rx_clk and rx_data take the same cell, so that the 60 ps
# input hold at the pin holds at the partition's capture flops.
set lane_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set column_left [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "frl_lane" } {
    set column_left [expr { min($column_left, [[$inst getBBox] xMin]) }]
  }
}
array set strip_orient {}
foreach row [$block getRows] {
  if { [[$row getBBox] xMax] <= $column_left } {
    set strip_orient([[$row getBBox] yMin]) [$row getOrient]
  }
}

# The buffers stand one buffer's width back from the column, to give the output's vias room
# beside the partition's own obstruction.
set buffer_x [expr { $column_left - 2 * [$lane_buffer getWidth] }]
set buffer_x [expr { [$core xMin] + ($buffer_x - [$core xMin]) / $site_width * $site_width }]

set aligned 0
array set taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "frl_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match {rx_*} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    set bterms [expr { $net eq "NULL" ? {} : [$net getBTerms] }]
    if { [llength $bterms] != 1 || [llength [$net getITerms]] != 1 } {
      utl::error FLW 951 "[$inst getName]/[[$iterm getMTerm] getName] is not wired to one port alone"
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [expr { [$box yMax] - [$box yMin] }]
    set depth [expr { max(3 * $width, int(ceil(double([$layer getArea]) * $dbu * $dbu / $width))) }]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer [$layer getName] \
      -location [list [um [$die xMin]] [um $centre]] \
      -pin_size [list [um $depth] [um $width]] -force_to_die_boundary

    set row_y [expr { [$core yMin] + ($centre - [$core yMin]) / $row_height * $row_height }]
    if { ![info exists strip_orient($row_y)] || [info exists taken($row_y)] } {
      utl::error FLW 953 "no free strip row for [$inst getName]/[[$iterm getMTerm] getName] at y [um $centre]"
    }
    set taken($row_y) 1
    buffer_port [lindex $bterms 0] $lane_buffer $buffer_x $row_y $strip_orient($row_y)
    incr aligned
  }
}
utl::info FLW 952 "$aligned lane pins aligned with their partitions and buffered in the strip"

# pixel outputs, each port beside its SRAM pair, its clock and reset in the middle of the group
foreach port {0 1} {
  set low {}
  set high {}
  foreach inst $rams {
    if { [string match "u_port$port.*" [$inst getName]] } {
      lappend low [[$inst getBBox] yMin]
      lappend high [[$inst getBBox] yMax]
    }
  }
  set data [ports_matching vid${port}_data*]
  set group [concat [lrange $data 0 59] [ports_matching [list vid${port}_de vid${port}_hsync pix_clk$port \
    pix_rst_n$port vid${port}_vsync]] [lrange $data 60 end]]
  place_edge_pins east M6 $group [um [tcl::mathfunc::min {*}$low]] [um [tcl::mathfunc::max {*}$high]]
}

# register port along the east region's north edge
set east_region_left [expr { [um $lane_right] + 1.0 }]
set north [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* cfg_phase cfg_clk_out}]
place_edge_pins north M5 $north $east_region_left [um [$die xMax]]

# south edge, with core_clk beside the partition column where the clock spine starts
place_edge_pins south M5 core_clk $east_region_left [expr { $east_region_left + 2.0 }]
set south [ports_matching {
  core_rst_n test_mode scan_en scan_clk scan_in* scan_out*
  status_lane_up* status_link_up* fsyn1* fsyn0*
}]
place_edge_pins south M5 $south [expr { $east_region_left + 3.0 }] [um [$die xMax]]

# scan outputs, and any other port that meets only partition pins
# The chains join each scan output to its partition's rx chain after placement, and the flow's
# port buffering passes over a port that meets only a block, so these are buffered here, in the
# free sites nearest their pins.
set near_pin {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" } {
    continue
  }
  set masters [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]]
  if { [string match {scan_out*} [$bterm getName]] || $masters eq "frl_lane" } {
    lappend near_pin $bterm
  }
}

array set occupied {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set buffer_width [$lane_buffer getWidth]
foreach bterm $near_pin {
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr { max([$box xMin], min([$box xMax] - $buffer_width, $pin_x - $buffer_width / 2)) }]
    set x [expr { [$box xMin] + ($x - [$box xMin]) / $site_width * $site_width }]
    lappend spots [list [expr { abs([$box yMin] - $pin_y) + abs($x - $pin_x) }] $row $x]
  }
  set placed 0
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance row x
    set box [$row getBBox]
    set y [$box yMin]
    for { set step 0 } { $step < 40 && !$placed } { incr step } {
      set candidate [expr { $x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width }]
      if { $candidate < [$box xMin] || $candidate + $buffer_width > [$box xMax] } {
        continue
      }
      set free 1
      foreach span [expr { [info exists occupied($y)] ? $occupied($y) : {} }] {
        if { $candidate < [lindex $span 1] && $candidate + $buffer_width > [lindex $span 0] } {
          set free 0
          break
        }
      }
      if { $free } {
        buffer_port $bterm $lane_buffer $candidate $y [$row getOrient]
        lappend occupied($y) [list $candidate [expr { $candidate + $buffer_width }]]
        set placed 1
      }
    }
    if { $placed } {
      break
    }
  }
  if { !$placed } {
    utl::error FLW 954 "no free site for the buffer of [$bterm getName]"
  }
}
utl::info FLW 955 "[llength $near_pin] ports buffered beside their pins: [lmap bterm $near_pin { $bterm getName }]"

global_connect
