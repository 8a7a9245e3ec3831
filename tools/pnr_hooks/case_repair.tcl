# ============================================================================
# case_repair.tcl : limit repair of the case-analysis port trees
# ============================================================================

# laypnr's limit repair passes over the nets of case-analysis ports unless
# -case_ports is given. The flow holds every other net around this call.
repair_design -case_ports -slew_margin $case_slew_margin
