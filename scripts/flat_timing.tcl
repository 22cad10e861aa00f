# Timing of the top with all eight partitions flat, one corner and one mode a session:
#   FLAT_CORNER=slow|typical|fast FLAT_MODE=func|shift sta -no_splash -exit scripts/flat_timing.tcl
# Each level's netlist and parasitics are sign-off's own where a sign-off run has written both,
# else the final ones of the level's flow variant (FLAT_VARIANT, default eco).

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set variant [expr { [info exists ::env(FLAT_VARIANT)] ? $::env(FLAT_VARIANT) : "eco" }]
set platform [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7" }]

set failed 0
proc judge { ok text } {
  if { !$ok } {
    set ::failed 1
  }
  puts "[expr { $ok ? {PASS} : {FAIL} }] flat $::mode $::corner: $text"
}
proc give_up { text } {
  judge 0 $text
  exit 1
}

# inputs
set corner_tags { slow SS typical TT fast FF }
if { ![dict exists $corner_tags $corner] || $mode ni {func shift} } {
  give_up "unknown corner $corner or mode $mode"
}
set tag [dict get $corner_tags $corner]

proc level_files { level } {
  set signoff $::root/build/signoff/$level
  if { [file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$::tag.spef] } {
    return [list $signoff/layout/final.v $signoff/parasitics/$::tag.spef]
  }
  set results $::root/build/flow/$level/results/asap7/$level/$::variant
  return [list $results/6_final.v $results/6_final.spef]
}
lassign [level_files frlrx] top_netlist top_spef
lassign [level_files frl_lane] lane_netlist lane_spef
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef] {
  if { ![file exists $file] } {
    give_up "$file not found"
  }
}
puts "flat $mode $corner: top $top_netlist, $top_spef"
puts "flat $mode $corner: partition $lane_netlist, $lane_spef"

source $root/scripts/flat_read.tcl
foreach library [flat_libraries $platform $tag $root/build/frlrx/flat/liberty] {
  read_liberty $library
}
if { ![llength [flat_link $top_netlist $top_spef $lane_netlist $lane_spef]] } {
  give_up "the top and partition netlists do not link"
}

set ::clock_tree_built 1
read_sdc $root/constraints/frlrx.$mode.sdc

# partition exceptions
# The top's constraints see a partition as a cell. Its own crossings are restated here for each
# copy, as the partition's constraints give them: rx_clk against core_clk bounded by one core
# period, with no hold check, and rx_rst_n into its synchronizer likewise.
if { $mode eq "func" } {
  foreach lane {0 1 2 3 4 5 6 7} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  }
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n*]
  set_false_path -hold -from [get_ports rx_rst_n*]
}

if { [info exists ::env(FLAT_EDIT)] } {
  source $::env(FLAT_EDIT)
}

# slack across the hierarchy
proc worst { delay } {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if { $path eq "" } {
    return ""
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
lassign [worst min] hold hold_from hold_to
if { $hold eq "" } {
  give_up "no hold path"
}
judge [expr { $hold >= 0 }] [format "hold worst slack %.1f ps (%s to %s)" $hold $hold_from $hold_to]
if { $corner eq "slow" } {
  lassign [worst max] setup setup_from setup_to
  judge [expr { $setup >= 0 }] [format "setup worst slack %.1f ps (%s to %s)" $setup $setup_from $setup_to]
}

if { $mode ne "func" } {
  exit $failed
}

# clock arrivals, midway between early and late (scripts/flat_read.tcl)
set dividers [clock_dividers]
puts "flat $mode $corner: dividers left out: $dividers"

set core [register_latencies core_clk $dividers]
set all_core {}
foreach group [lsort [dict keys $core]] {
  lassign [spread [dict get $core $group]] earliest latest mean count
  puts [format "flat %s %s: core_clk %-7s %5d registers, %6.1f to %6.1f ps, mean %6.1f ps" \
    $mode $corner $group $count $earliest $latest $mean]
  lappend all_core {*}[dict get $core $group]
}
set copies [llength [lsearch -all -regexp [dict keys $core] {^u_lane}]]
judge [expr { $copies == 8 && [dict exists $core top] }] "core_clk registers found in $copies partitions and the top"
lassign [spread $all_core] earliest latest core_mean
judge [expr { $latest <= 595 }] [format "core_clk insertion %.1f ps at the latest register, limit 595 ps" $latest]
judge [expr { $latest - $earliest <= 100 }] \
  [format "core_clk skew through the hierarchy %.1f ps (%.1f to %.1f ps), limit 100 ps" [expr { $latest - $earliest }] $earliest $latest]
lassign [spread [dict get $core top]] earliest latest
judge [expr { $latest - $earliest <= 80 }] \
  [format "core_clk skew at the top's own registers %.1f ps (%.1f to %.1f ps), limit 80 ps" [expr { $latest - $earliest }] $earliest $latest]

set cfg [register_latencies cfg_clk $dividers]
if { ![dict exists $cfg top] } {
  give_up "cfg_clk reaches no register"
}
lassign [spread [dict get $cfg top]] earliest latest cfg_mean count
judge [expr { $latest <= 420 }] [format "cfg_clk insertion %.1f ps over %d registers, limit 420 ps" $latest $count]
judge [expr { $latest - $earliest <= 80 }] \
  [format "cfg_clk skew %.1f ps (%.1f to %.1f ps), limit 80 ps" [expr { $latest - $earliest }] $earliest $latest]
# The lead follows from the two trees' limits and is paid for by hold delay on the
# cfg_clk / core_clk hops, whose hold and setup are judged with the other paths below.
puts [format "flat %s %s: cfg_clk leads the core_clk registers by %.1f ps (means)" $mode $corner [expr { $core_mean - $cfg_mean }]]

foreach clock {pix_clk0 pix_clk1} {
  set pix [register_latencies $clock $dividers]
  if { ![dict exists $pix top] } {
    give_up "$clock reaches no register"
  }
  lassign [spread [dict get $pix top]] earliest latest
  judge [expr { $latest - $earliest <= 80 }] \
    [format "%s skew %.1f ps (%.1f to %.1f ps), limit 80 ps" $clock [expr { $latest - $earliest }] $earliest $latest]
}

exit $failed
