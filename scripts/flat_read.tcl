# The top with its eight partitions flat, in one corner: each level's netlist and extracted
# parasitics, and the registers' clock latencies. Sourced by flat timing (scripts/flat_timing.tcl)
# and by the top's clock alignment (flow/frlrx/clock_pins.tcl), so that both read alike.

# OpenSTA passes no edge through an ICG whose enable or test pin is held at 1, so in shift
# mode the gated registers lost their clock (993 on the partition) and the registers' mean
# arrival moved. The ICG clock arcs are read without their condition, as sign-off reads them.
proc ungated_library { library dir } {
  set channel [open $library]
  if { [file extension $library] eq ".gz" } {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if { ![regexp {cell\s*\(\s*"?ICG} $text] } {
    return $library
  }

  set lines {}
  set cell ""
  set in_timing 0
  foreach line [split $text \n] {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set cell $name
    } elseif { [regexp {^\s*timing\s*\(\s*\)} $line] } {
      set in_timing 1
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line] } {
      set in_timing 0
    }
    if { $in_timing && [string match ICG* $cell] && [regexp {^\s*when\s*:} $line] } {
      continue
    }
    lappend lines $line
  }
  file mkdir $dir
  set copy $dir/[file rootname [file tail $library]]
  if { [file extension $copy] ne ".lib" } {
    append copy .lib
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return $copy
}

# standard-cell and macro libraries of one corner (tag SS, TT or FF), the ICG cells ungated
# into dir
proc flat_libraries { platform tag dir } {
  set libraries {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        lappend libraries [ungated_library $library $dir]
      }
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  return $libraries
}

# The partition is linked as its own netlist, so each copy reads the partition's parasitics
# under its instance name. The top's parasitics come first. Read after the partitions', they
# took the place of the partitions' part of every net that crosses a partition's edge: a spine
# buffer driving two core_clk pins saw 8.6 fF of load against 35.8 fF, and a partition output's
# hold at FF read -2.3 ps against +30.2 ps (run 028). Gives the partition instances, or nothing
# when the netlists do not link.
proc flat_link { top_netlist top_spef lane_netlist lane_spef } {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  if { ![link_design frlrx] } {
    return {}
  }
  set lanes [lsort -unique [lmap pin [get_pins u_lane*/core_clk] { get_full_name [get_cells -of_objects $pin] }]]
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  return $lanes
}

# clock arrivals
# A register's latency is taken midway between its early and late arrival, so that the
# derates do not count as skew. Macro clock pins are not registers, and the cfg_clk divider
# is clocked at the root on purpose, so both are left out.
proc register_behind { pin } {
  for { set step 0 } { $step < 4 } { incr step } {
    set cell [get_cells -of_objects $pin]
    if { [get_pins -quiet [get_full_name $cell]/CLK] ne "" } {
      return [get_full_name $cell]
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    if { $pin eq "" } {
      break
    }
  }
  return ""
}

# the registers behind the generated clocks' sources
proc clock_dividers {} {
  set dividers {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach source [get_property $clock sources] {
        set divider [register_behind $source]
        if { $divider ne "" } {
          lappend dividers $divider
        }
      }
    }
  }
  lsort -unique $dividers
}

proc latency { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
}
proc clocked { pin } {
  expr { abs([get_property $pin arrival_max_rise]) < 1e6 && abs([get_property $pin arrival_min_rise]) < 1e6 }
}

# register latencies of one clock, grouped by partition instance, the top's own as "top"
proc register_latencies { clock dividers } {
  set found {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if { [string match fake* [get_property $cell ref_name]] || [get_full_name $cell] in $dividers || ![clocked $pin] } {
      continue
    }
    if { [regexp {^(u_lane[0-7])/} [get_full_name $pin] -> group] } {
      dict lappend found $group [latency $pin]
    } else {
      dict lappend found top [latency $pin]
    }
  }
  return $found
}

# earliest, latest, mean and count
proc spread { times } {
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  list [lindex $times 0] [lindex $times end] [expr { $sum / [llength $times] }] [llength $times]
}
