# ============================================================================
# mau_shift.sdc : top-level constraints, scan shift mode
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

# Shift mode holds test mode on, so clock gates are transparent and the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

set ring_chains {7 15 23 31 39}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set core_inputs [get_ports [list tp*_lkp_valid* tp*_lkp_data* tp*_fch_ready l2_req_credit l2_fill_valid \
  l2_fill_tag* l2_fill_data* core_rst_n scan_en test_mode {*}$core_scan_in]]
set core_outputs [get_ports [list tp*_lkp_ready tp*_fch_valid* tp*_fch_data* l2_req_valid l2_req_addr* \
  l2_req_tag* l2_fill_credit {*}$core_scan_out]]

# The tester drives core_rst_n in step with the shift clock, so it is timed as a data input here.
set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival ring_clk]

set ring_inputs [get_ports [list ring_in_* ring_rst_n {*}[lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]]
set ring_outputs [get_ports [list ring_out_* {*}[lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]]

set_input_delay {*}$ring_side -max 3000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 3000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs
