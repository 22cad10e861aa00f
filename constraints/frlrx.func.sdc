# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
# cfg_clk is defined on the buffer after the divider flop, because the tree builder fails on a
# clock defined at a register output
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_cfg_clk_buf/Y]
# cfg_clk_out forwards cfg_clk to the fabric
create_generated_clock -name cfg_clk_out -source [get_pins u_cfg_clk_buf/Y] -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$lane -period 3000 [get_ports rx_clk$lane]
}
foreach port {0 1} {
  create_clock -name pix_clk$port -period 3367 [get_ports pix_clk$port]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup 90 [get_clocks rx_clk*]
set_clock_uncertainty -setup 101 [get_clocks pix_clk*]
set_clock_uncertainty -hold 10 [all_clocks]

# test pins held off, so every root mux passes its functional clock and the clock gates follow their enables
set_case_analysis 0 [get_ports {test_mode scan_en}]
# scan_clk also runs straight to the partitions' own root muxes, which the partition views do not show
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] frlrx.common.sdc]
source /opt/signoff/sdc.tcl

# lane inputs, against rx_clk at the pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_clk$lane -max 1350 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 60 [get_ports rx_data$lane*]
}

# pixel outputs
foreach port {0 1} {
  set pix [at_mean_arrival pix_clk$port]
  set_output_delay {*}$pix -max 1680 [get_ports vid$port*]
  set_output_delay {*}$pix -min -40 [get_ports vid$port*]
}

# AXI4-Lite and cfg_phase
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 1100 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 1100 [concat $axi_outputs [get_ports cfg_phase]]
set_output_delay {*}$cfg -min 0 [concat $axi_outputs [get_ports cfg_phase]]

# south outputs
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 400 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# scan inputs
# scan data is not selected in this mode, but the scan inputs of the flops keep their checks
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# scan outputs
# each chain ends on its partition's rx chain, and nothing samples scan_out in this mode, so it is
# bounded like an asynchronous output. The bound holds the partition's own 1500 ps from its rx
# registers, the 350 ps of its insertion ahead of them and the top's wire to the pin
set_max_delay 2000 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks rx_clk*] -to [get_ports scan_out*]

# lockups into the rx chains
# the last lockup of each chain is clocked by core_clk and feeds the partition's rx chain, a
# crossing that carries scan data only. One core period bounds it, as in the partition
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_lane*/scan_in[0]}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_lane*/scan_in[0]}]

# resets
# core_rst_n and pix_rst_n are asynchronous and reach only reset synchronizers in the core and
# pixel domains. One core period keeps their routes short
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n pix_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n*}]
# rx_rst_n goes straight to the partition beside its pin, whose own constraints bound the rest
set_max_delay 500 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]
set_false_path -hold -to [get_pins u_lane*/rx_rst_n]

# core and pixel crossings
# pixel fifo Gray pointers and entries, the underflow toggle, the locked level and the timing
# handover. One core period keeps the skew between pointer bits below the write side's update
# interval, and the timing copy arrives well before the two pixel clocks of its ready synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk*] -to [get_clocks core_clk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk*]
set_false_path -hold -from [get_clocks pix_clk*] -to [get_clocks core_clk]

# cfg to pixel scan hops
# the only cfg_clk paths into the pixel domains are lockup latches on cfg_clk that hand a chain
# over to a pixel tree. Each feeds only a scan input, which its register takes only with scan_en
# high in shift. One cfg period keeps the route short
set_max_delay 2000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk*]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk*]
