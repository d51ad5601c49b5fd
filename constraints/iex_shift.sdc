# iex scan shift mode (ps, fF)

# Both clocks shift at 200 MHz. They stay asynchronous, as no chain crosses between them.
set shift_period 5000

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan shift on
# The shift mode holds scan_en high, so every scan flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macro has a typical view only, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Scan chains, south edge
# Chains 0 to 15 shift on clk and chain 16 on pclk, with half of the period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max [expr {0.50 * $shift_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max [expr {0.50 * $shift_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]

# Functional ports
# They keep the functional shares of the shift period, so that every port stays timed while
# the chains shift.
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] [get_ports issue_*]
set_input_delay {*}$core_edge -min 0 [get_ports issue_*]
set_input_delay {*}$core_edge -max [expr {0.50 * $shift_period}] [get_ports dispatch_*]
set_input_delay {*}$core_edge -min 0 [get_ports dispatch_*]
set_input_delay {*}$core_edge -max [expr {0.55 * $shift_period}] [get_ports load_*]
set_input_delay {*}$core_edge -min 0 [get_ports load_*]
set_output_delay {*}$core_edge -max [expr {0.50 * $shift_period}] [get_ports result_*]
set_output_delay {*}$core_edge -min 0 [get_ports result_*]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max [expr {0.40 * $shift_period}] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [expr {0.40 * $shift_period}] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers only. One shift period
# bounds them.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings into synchronizers
# Every synchronizer instance is named *sync and its first stage stage1: the lane enables and
# the counter request into clk, and the acknowledge, core reset status and lane enables into
# pclk. One shift period bounds each. The exceptions end at the D pins alone, so that the
# shift path into these flops keeps its hold check.
set first_stages [get_pins {*sync.stage1*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Counter request words
# The counter index, direction and preset value are held while the request is up, and the core
# reads them only behind the synchronized request.
set request_words [get_cells {u_apb.request_index_q* u_apb.request_write_q* u_apb.preset_high* u_apb.staging*}]
set_max_delay $shift_period -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]

# Counter copy
# The hold register is read only after the acknowledge has passed two pclk stages.
set hold_word [get_cells {u_counters.hold_q*}]
set_max_delay $shift_period -ignore_clock_latency -from $hold_word -to [get_clocks pclk]
set_false_path -hold -from $hold_word -to [get_clocks pclk]
