# ============================================================================
# mau_tp_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode selects the scan path of every scan flip-flop.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test mode on, so every clock gate is transparent.
set_case_analysis 1 [get_ports test_mode]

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

set core_inputs [get_ports {lkp_valid* lkp_data* fch_ready rsp_* ntf_* scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {lkp_ready fch_valid* fch_data* miss_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# The core reset comes from the top's reset pipeline in shift too, so it
# keeps its functional budget.
set_input_delay {*}$core_side -max 200 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival ring_clk]

set_input_delay {*}$ring_side -max 3000 [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set_output_delay {*}$ring_side -max 3000 [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_* scan_out[7]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Each path between the clocks ends on a synchronizer or on a register that
# a synchronized handshake enables, as in the functional mode. Shift selects
# the scan input of those flops, so their data input takes nothing, and the
# tester gives the two shift clocks no defined phase. The skew between bits
# keeps the functional bound of one core period.
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The clocks have no defined phase in shift, so no hold check between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
