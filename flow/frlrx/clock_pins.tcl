# Arrival of each partition's clock ports at their first loads in shift, on the top's and the
# partition's netlists and parasitics, as flat timing reads them (scripts/flat_read.tcl). Run by
# the top's alignment. With PINS_BAND = 1 it gives instead the core_clk registers' latencies,
# the top's own and each partition's, as flat timing reads its skew, under the constraints that
# PINS_SDC names.

source $::env(PROJECT_DIR)/scripts/flat_read.tcl
set corner $::env(PINS_CORNER)
set tag [dict get { slow SS typical TT fast FF } $corner]

foreach library [flat_libraries $::env(PLATFORM_DIR) $tag $::env(OBJECTS_DIR)/flat_liberty] {
  read_liberty $library
}
set lanes [flat_link $::env(PINS_TOP_NETLIST) $::env(PINS_TOP_SPEF) $::env(PINS_LANE_NETLIST) $::env(PINS_LANE_SPEF)]
if { ![llength $lanes] } {
  puts "PINS_ERROR the top and partition netlists do not link"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)

if { [info exists ::env(PINS_BAND)] && $::env(PINS_BAND) == 1 } {
  set core [register_latencies core_clk [clock_dividers]]
  foreach group [concat top $lanes] {
    if { ![dict exists $core $group] } {
      puts "PINS_ERROR no core_clk register in $group"
      exit 1
    }
    puts [format "BAND %s %.2f %.2f %.2f %d" $group {*}[spread [dict get $core $group]]]
  }
  exit 0
}

# first loads, as the partition's views name them
set channel [open $::env(PINS_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port delay load
  set first_load($port) $load
}
close $channel

foreach lane $lanes {
  foreach port {core_clk scan_clk} {
    set pin [get_pins -quiet $lane/$first_load($port)]
    if { $pin eq "" } {
      puts "PINS_ERROR $lane/$first_load($port) not found"
      exit 1
    }
    puts [format "PINS %s %s %.2f" $lane $port [get_property $pin arrival_max_rise]]
  }
}
exit 0
