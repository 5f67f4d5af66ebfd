create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source [file join [file dirname [info script]] spm_margins.tcl]

# scan enable and test mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] spm_port_drive.tcl]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# matrix engines at the east edge
set matrix_inputs [get_ports {mat*_req_valid mat*_req_write mat*_req_addr* mat*_req_wdata* mat*_req_op_id* mat*_req_acquire mat*_req_release}]
set matrix_outputs [get_ports {mat*_req_ready mat*_rsp_valid mat*_rsp_rdata* mat*_idle}]
set_input_delay {*}$core_clock -max 380 $matrix_inputs
set_input_delay {*}$core_clock -min 0 $matrix_inputs
set_output_delay {*}$core_clock -max 380 $matrix_outputs
set_output_delay {*}$core_clock -min 0 $matrix_outputs

# vector and DMA engines at the west edge
set west_inputs [get_ports {vec_req_valid vec_req_write vec_req_addr* vec_req_wdata* vec_req_op_id* vec_req_acquire vec_req_release
                            dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_req_op_id* dma_req_acquire dma_req_release}]
set west_outputs [get_ports {vec_req_ready vec_rsp_valid vec_rsp_rdata* vec_idle dma_req_ready dma_rsp_valid dma_rsp_rdata* dma_idle}]
set_input_delay {*}$core_clock -max 470 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 470 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_hop* ring_in_register* ring_in_data* ring_in_status*}]
set_input_delay {*}$ring_clock -max 2500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 [get_ports {ring_out_* ring_in_ready}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* ring_in_ready}]

# scan chains
set_input_delay {*}$core_clock -max [expr {0.4 * 943}] [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {0.4 * 943}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
# Each reset has a nominal input delay of 0 on its own clock, so that the synchronizer's first flop is a
# constrained endpoint. The bound below replaces the clock's own check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# The core reset is asserted and released without a clock and enters only the first flop of the
# top's two-flop reset synchronizer, so it gets a bound of one core period and no hold check.
# The bound ends at register data pins: the reset stages' test-mode selects also take the port, and
# with test_mode held low the timer would otherwise end the path at the select's disabled input and
# bound it there (an internal path endpoint that no flop captures in this mode).
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports rst_n]

# The ring reset is handled the same way, with one ring period as its bound.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or
# carries data that a handshake holds, so each direction is bounded by one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
