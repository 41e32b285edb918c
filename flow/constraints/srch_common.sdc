# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# drivers and loads
if {![info exists srch_driver]} {
  set srch_driver sg13g2_buf_4
}
set_driving_cell -lib_cell $srch_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
# Every macro has slow, typical and fast views, so the 5% derate of the
# cells covers the SRAMs too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival hclk]

# clk_core ports: samples and soft symbols (west)
set_input_delay {*}$core_clock -max 3.8 [get_ports {smp_1x_data* smp_1x_valid smp_do_data* smp_do_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_1x_data* smp_1x_valid smp_do_data* smp_do_valid}]
set_input_delay {*}$core_clock -max 3.4 [get_ports {dec_in_data* dec_in_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {dec_in_data* dec_in_valid}]

# clk_core ports: soft symbols and peak link (east)
set_output_delay {*}$core_clock -max 3.4 [get_ports {dec_out_data* dec_out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_out_data* dec_out_valid}]
set_output_delay {*}$core_clock -max 3.8 [get_ports {pk_data* pk_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pk_data* pk_valid}]
set_input_delay {*}$core_clock -max 3.8 [get_ports pk_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pk_ready]

# clk_core ports: system time (south)
set_input_delay {*}$core_clock -max 4.2 [get_ports {st_1x_load st_1x_time* st_do_load st_do_time*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {st_1x_load st_1x_time* st_do_load st_do_time*}]

# hclk ports: AHB-Lite slave (north)
set_input_delay {*}$fabric_clock -max 11.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {hrdata* hreadyout hresp irq}]

# hclk ports: fabric reset
# hresetn is released synchronously to hclk and clears the AHB slave
# directly, so it carries the fabric budget and its recovery and removal
# checks are timed at hclk.
set_input_delay {*}$fabric_clock -max 11.0 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports hresetn]

# scan ports
# Chains 0 to 7 shift on clk_core and chain 8 on hclk, at 10 ns of the 40 ns
# shift period.
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[8]}]

# core reset
# rst_core_n is asserted asynchronously and released through the two-flop
# synchronizer, and in shift the bypass takes it to every core flop. Only a
# bound of one core period is kept on its wires, clock latency aside, as for
# the crossings.
set_max_delay 8.477 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# clk_core and hclk crossings
# The toggles pass three-flop synchronizers and the address, data and read
# data they qualify are held for at least three cycles of the receiving
# clock. One core period bounds the skew between the bits of a crossing,
# clock latency aside. Hold is meaningless between asynchronous clocks.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# hresetn also reaches the core's synchronizer, and its arrival there
# already holds the 11 ns input budget. The bound adds one core period to
# it, so the wire inside gets the same 8.477 ns as the other crossings.
set_max_delay 19.477 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
