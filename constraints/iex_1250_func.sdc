# iex_1250 functional mode (ps, fF), written by scripts/constraints/speed_grade.py from constraints/iex_func.sdc

# Core clock
set clk_period 800
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 4000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan shift off
# The functional mode holds scan_en low, so every scan flop takes its D input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Issue, north edge
set issue_inputs [get_ports issue_*]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $issue_inputs
set_input_delay {*}$core_edge -min 0 $issue_inputs

# Dispatch, north edge
set dispatch_inputs [get_ports dispatch_*]
set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $dispatch_inputs
set_input_delay {*}$core_edge -min 0 $dispatch_inputs

# Load writebacks, west edge
set load_inputs [get_ports load_*]
set_input_delay {*}$core_edge -max [expr {0.55 * $clk_period}] $load_inputs
set_input_delay {*}$core_edge -min 0 $load_inputs

# Results, east edge
set result_outputs [get_ports result_*]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max [expr {0.40 * $pclk_period}] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [expr {0.40 * $pclk_period}] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains, south edge
# Chains 0 to 15 shift on clk and chain 16 on pclk. They are timed here too, as their ports
# reach the first and last scan flop of each chain through the scan multiplexer.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers only. One core clock
# period bounds them, so that every first stage sees a change within the same cycle.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings into synchronizers
# Every synchronizer instance is named *sync and its first stage stage1. From pclk they take
# the lane enables and the counter request into clk, and from clk the acknowledge, the core
# reset status and the lane enables as the core sees them into pclk. One core clock period
# bounds each, so a change reaches the first stage within a core cycle. The exceptions end at
# the D pins alone, so that scan shift into these flops keeps its hold check.
set first_stages [get_pins {*sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Counter request words
# The counter index, direction and preset value stay unchanged while the request is up, and the
# core reads them once, in the cycle after the synchronized request rises.
# One core clock period keeps them ahead of the request's two synchronizer stages.
set request_words [get_cells {u_apb.request_index_q* u_apb.request_write_q* u_apb.preset_high* u_apb.staging*}]
set_max_delay $clk_period -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]

# Counter copy
# The hold register is loaded in the cycle that raises the acknowledge, and the APB block reads
# it only after the acknowledge has passed two pclk stages, so one core clock period bounds it.
set hold_word [get_cells {u_counters.hold_q*}]
set_max_delay $clk_period -ignore_clock_latency -from $hold_word -to [get_clocks pclk]
set_false_path -hold -from $hold_word -to [get_clocks pclk]
