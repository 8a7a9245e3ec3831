# ============================================================================
# mau_tp_func.sdc : partition constraints, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 666.7 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode off, so every clock gate obeys its enable.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 5 [get_ports {lkp_ready fch_valid* fch_data* scan_out*}]
set_load 6 [get_ports {miss_* ring_out_*}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# Lookup and fetch, at the die edge. The top's budgets at its pins grow by
# its port buffer, the derates on its share of the tree and the balance
# between the levels, so the partition keeps 360 and 325 ps outside and
# 20 ps of hold in hand either way (Constraints document, section 4.1).
set_input_delay {*}$core_side -max 360 [get_ports {lkp_valid* lkp_data* fch_ready}]
set_input_delay {*}$core_side -min -20 [get_ports {lkp_valid* lkp_data* fch_ready}]
set_output_delay {*}$core_side -max 325 [get_ports {lkp_ready fch_valid* fch_data*}]
set_output_delay {*}$core_side -min -20 [get_ports {lkp_ready fch_valid* fch_data*}]

# Miss and response, facing the spine
set_output_delay {*}$core_side -max 300 [get_ports miss_*]
set_output_delay {*}$core_side -min 0 [get_ports miss_*]
set_input_delay {*}$core_side -max 300 [get_ports {rsp_* ntf_*}]
set_input_delay {*}$core_side -min 0 [get_ports {rsp_* ntf_*}]

# Core reset
set_input_delay {*}$core_side -max 200 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]

# Test, core chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max 300 $core_scan_in
# Scan inputs also come straight from the die's pins at the top.
set_input_delay {*}$core_side -min -30 $core_scan_in
set_output_delay {*}$core_side -max 300 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival ring_clk]

set_input_delay {*}$ring_side -max 2200 [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_side -min -30 [get_ports scan_in[7]]
set_output_delay {*}$ring_side -max 2200 [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_* scan_out[7]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Ring to core: every path ends on a two-flop synchronizer or on a register that a synchronized
# handshake enables, so it needs only a bound on skew between bits, one core period.
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the same structure in the other direction, bounded alike.
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
