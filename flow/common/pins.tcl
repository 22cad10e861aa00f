# Port names in the order of the patterns, bus bits in ascending order within each.
proc ports_matching { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} } {
        lappend matched $name
      }
    }
    if { $matched == {} } {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads pins evenly over part of one die edge, on free tracks of one layer. Tracks within
# reach of a supply wire on that layer are skipped, so pins can share a layer with straps. The
# reach is the spacing that the layer's table gives the strap's own width, since a wide strap
# needs more room than the layer's minimum (0.072 um against 0.032 um beside an M6 strap).
proc place_edge_pins { side layer_name names low_um high_um } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set width [$layer getWidth]
  set depth [expr { max(3 * $width, int(ceil(double([$layer getArea]) * $dbu * $dbu / $width))) }]

  set grid [$block findTrackGrid $layer]
  set tracks [expr { $side in {west east} ? [$grid getGridY] : [$grid getGridX] }]

  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] ne $layer } {
          continue
        }
        set span [expr { $side in {west east} ? [list [$wire yMin] [$wire yMax]] : [list [$wire xMin] [$wire xMax]] }]
        set strap_width [expr { [lindex $span 1] - [lindex $span 0] }]
        set reach [expr { $width / 2 + [$layer getSpacing [expr { max($strap_width, $width) }]] }]
        lappend blocked [list {*}$span $reach]
      }
    }
  }

  set low [expr { round($low_um * $dbu) }]
  set high [expr { round($high_um * $dbu) }]
  set free {}
  foreach track $tracks {
    if { $track - $width < $low || $track + $width > $high } {
      continue
    }
    set usable 1
    foreach span $blocked {
      lassign $span span_low span_high reach
      if { $track + $reach > $span_low && $track - $reach < $span_high } {
        set usable 0
        break
      }
    }
    if { $usable } {
      lappend free $track
    }
  }

  set count [llength $names]
  if { $count > [llength $free] } {
    utl::error FLW 912 "$count pins need more than the [llength $free] free $layer_name tracks on the $side edge"
  }
  set index 0
  foreach name $names {
    set track [lindex $free [expr { int(($index + 0.5) * [llength $free] / $count) }]]
    switch $side {
      west  { set location [list 0 $track]; set size [list $depth $width] }
      east  { set location [list [$die xMax] $track]; set size [list $depth $width] }
      south { set location [list $track 0]; set size [list $width $depth] }
      north { set location [list $track [$die yMax]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [lmap value $location { expr { double($value) / $dbu } }] \
      -pin_size [lmap value $size { expr { double($value) / $dbu } }] -force_to_die_boundary
    incr index
  }
}
