# ============================================================================
# mau_func.sdc : top-level constraints, functional mode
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

# Functional mode holds test mode off, so the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# Texture processors, north and south edges
set_input_delay {*}$core_side -max 300 [get_ports {tp*_lkp_valid* tp*_lkp_data* tp*_fch_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {tp*_lkp_valid* tp*_lkp_data* tp*_fch_ready}]
set_output_delay {*}$core_side -max 267 [get_ports {tp*_lkp_ready tp*_fch_valid* tp*_fch_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {tp*_lkp_ready tp*_fch_valid* tp*_fch_data*}]

# L2 fabric, west edge, 55% of the period each way
set_input_delay {*}$core_side -max 366.7 [get_ports {l2_req_credit l2_fill_valid l2_fill_tag* l2_fill_data*}]
set_input_delay {*}$core_side -min 0 [get_ports {l2_req_credit l2_fill_valid l2_fill_tag* l2_fill_data*}]
set_output_delay {*}$core_side -max 366.7 [get_ports {l2_req_valid l2_req_addr* l2_req_tag* l2_fill_credit}]
set_output_delay {*}$core_side -min 0 [get_ports {l2_req_valid l2_req_addr* l2_req_tag* l2_fill_credit}]

# Test, core chains
set ring_chains {7 15 23 31 39}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_side -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 267 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival ring_clk]

# Register ring, east edge
set_input_delay {*}$ring_side -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# Test, ring chains
set ring_scan_in [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]
set ring_scan_out [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]
set_input_delay {*}$ring_side -max 2000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_side -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_side -max 2000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_side -min 0 [get_ports $ring_scan_out]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin feeds only its own two-flop synchronizer here, so one core period bounds the
# wire to it and the pins stay free of any clock.
set_max_delay -ignore_clock_latency 666.7 -from [get_ports {core_rst_n ring_rst_n}]

# The reset pins are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
