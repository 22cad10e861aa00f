source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The view session reads the partition's own constraints with liberty_view set: no driving
# cell on the clock ports, test pins free. One corner is loaded, so each view gets its own
# clock-to-output.
set ::liberty_view 1
source $::env(LAYER_PARASITICS_FILE)

# A routed source brings its extracted parasitics and a built tree, so that the views carry
# the tree's latency and the port delays count from the registers' mean arrival.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(ABSTRACT_SDC)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef

# minimum-delay view
# A view gives each output one clock-to-output arc, which follows the longer paths: at FF on the
# routed partition the arcs lay 3.4 to 25.0 ps above the shortest path of the partition's own
# netlist and parasitics (run 025), so the top read hold from a partition output better than
# flat timing did. With ABSTRACT_MIN_VIEW = 1 (the partition's routed views) the session also
# writes a view for minimum delays, whose output arcs are shifted to the shortest path's arrival
# at this session's output load, read without the early derate that the top applies to the view
# again. The top's ECO reads it with read_liberty -min. The top's own views get none: its
# outputs are also timed from generated clocks, which its view relates to no port.
if { [info exists ::env(ABSTRACT_MIN_VIEW)] && $::env(ABSTRACT_MIN_VIEW) == 1 } {
  if { ![file exists $spef] } {
    utl::error FLW 992 "a minimum-delay view needs a routed source with parasitics, and $spef is missing"
  }
  set_timing_derate -early 1.0
  set load 5.0
  set_load $load [all_outputs]
  set lines {}
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      tee -variable text -quiet [list report_checks -path_delay min -from $clock -to $port -unconstrained -format full]
      if { [regexp {\n\s+\S+\s+(\S+)\s+[\^v]\s+\S+\s+\(out\)} $text -> arrival] } {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        lappend lines [format "%s %s %s %s" [get_full_name $port] $source $arrival $load]
      }
    }
  }
  set arrivals $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}_min.arrivals
  set channel [open $arrivals w]
  puts $channel [join $lines \n]
  close $channel
  exec python3 $::env(PROJECT_DIR)/scripts/min_view.py $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib $arrivals \
    $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}_min.lib
  utl::info FLW 989 "minimum-delay view: [llength $lines] clock-to-output arcs"

  # clock ports as sign-off drives them
  # Sign-off drives every port by a BUFx2. On the partition the core_clk port's net loads about
  # 15 fF and the scan_clk port's only its pin buffer, so under that driver the core_clk edge
  # enters 16 to 20 ps later at FF, and the hold between the partition's two trees is repaired
  # with that lead of scan_clk. The session writes each clock port's delay under the driver,
  # read at the port's first load against the port without a driver, and that load, for the
  # top's alignment of its clock pins.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_ports -quiet [get_full_name $source]] ne "" } {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  foreach port $clock_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set first_load($port) [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
    set ideal($port) [get_property $first_load($port) arrival_max_rise]
  }
  # the hand-off session keeps the command under another name (flow/common/handoff_views.tcl)
  set driving_cell [expr { [llength [info commands handoff_set_driving_cell]] ? "handoff_set_driving_cell" : "set_driving_cell" }]
  $driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports $clock_ports]
  set lines {}
  foreach port $clock_ports {
    lappend lines [format "%s %.1f %s" $port [expr { [get_property $first_load($port) arrival_max_rise] - $ideal($port) }] \
      [get_full_name $first_load($port)]]
  }
  set channel [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}.clock_ports w]
  puts $channel [join $lines \n]
  close $channel
  utl::info FLW 999 "clock ports under the port driver: [join $lines {, }]"
}
