# Arrival of each partition's clock ports at their first loads in shift, on the top's and the
# partition's netlists and parasitics, as flat timing reads them. Run by the top's alignment.

set corner $::env(PINS_CORNER)
set tag [dict get { slow SS typical TT fast FF } $corner]
set platform $::env(PLATFORM_DIR)

foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(PINS_LANE_NETLIST)
read_verilog $::env(PINS_TOP_NETLIST)
if { ![link_design frlrx] } {
  puts "PINS_ERROR the top and partition netlists do not link"
  exit 1
}
# the top's parasitics first, so that the nets across a partition's edge keep both parts
# (scripts/flat_timing.tcl)
set lanes [lsort -unique [lmap pin [get_pins u_lane*/core_clk] { get_full_name [get_cells -of_objects $pin] }]]
read_spef $::env(PINS_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(PINS_LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)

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
