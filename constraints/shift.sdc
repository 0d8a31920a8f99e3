# clocks
# the tester drives both clock pins at the shift rate, in phase, so paths between them are timed as synchronous
create_clock -name dsp_clk -period 10000 -waveform {0 5000} [get_ports dsp_clk]
create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {dsp_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]
# shift mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they get twice the margin of the cells
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl

# receive interface, dsp_clk
set dsp_outside [at_mean_arrival dsp_clk]
set rx_inputs [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$dsp_outside -max 400 $rx_inputs
set_input_delay {*}$dsp_outside -min 0 $rx_inputs

# channel output, dsp_clk
set ch_outputs [get_ports {ch_valid ch_i[*] ch_q[*] ch_num[*]}]
set_output_delay {*}$dsp_outside -max 500 $ch_outputs
set_output_delay {*}$dsp_outside -min 0 $ch_outputs

# host interface, hclk
# hresetn is the slave's synchronous reset and is timed like the bus
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$host_outside -max 1800 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1600 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# test ports, dsp_clk
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$dsp_outside -max 400 $test_inputs
set_input_delay {*}$dsp_outside -min 0 $test_inputs
set_output_delay {*}$dsp_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {scan_out[*]}]

# dsp reset
# the zero input delay only makes the port a start point for the bound below
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
# dsp_rst_n is asynchronous and enters through its own synchronizer, so only its wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports dsp_rst_n]
# an asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports dsp_rst_n]

# hclk to dsp_clk
# in shift every flip-flop takes its scan input, and no chain links an hclk flip-flop straight to a dsp_clk one, so
# the functional paths from hclk's flip-flops into dsp_clk registers carry nothing whose hold matters; the chain that
# comes back from hclk passes a lockup latch, which is left out here and keeps its hold check, as scan_out does
set_false_path -hold -from [all_registers -clock hclk -edge_triggered] -to [all_registers -clock dsp_clk]
