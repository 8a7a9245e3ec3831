# ============================================================================
# mau_func_margin.sdc : the top's repair margin on its own die-port paths
# ============================================================================

# Units are ps. Read by the flow only, over the functional constraints, for
# the repair on the routed layout; the sign-off reads the constraints alone.
#
# A die port's budget counts from the register whose clock arrives nearest
# the mean. Timed at the top alone, that register is one of the top's: on
# the path from gen_bank[6].u_bank.rsp_data[58] to scan_out[36] it arrived
# at 543.5 ps at SS and shared enough of the tree with the launch to take
# 35.2 ps of reconvergence credit, 8.9 ps of slack in all. Timed across
# both levels, the register nearest the mean is one of a partition's, at
# 534.8 ps with 18.5 ps of credit, and the path missed by 16.5 ps (run
# park-b). The paths that end at the top's L2 and core scan outputs are
# therefore repaired to this margin. The same margin on the L2 inputs made
# the repair delay the clocks of the input registers, and 44 more of them
# then missed hold at FF in the sign-off (run park-c). The lookup and fetch
# ports join the partitions' pins with no top cell, and keep the budgets of
# the constraints.
set port_margin 25

set core_side [at_mean_arrival core_clk]
set ring_chains {7 15 23 31 39}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_output_delay {*}$core_side -max [expr {366.7 + $port_margin}] \
  [get_ports {l2_req_valid l2_req_addr* l2_req_tag* l2_fill_credit}]
set_output_delay {*}$core_side -max [expr {267 + $port_margin}] [get_ports $core_scan_out]
