# ============================================================================
# place_repair.tcl : limit repair of the case-analysis ports
# ============================================================================

# The functional constraints hold scan_en and test_mode by case analysis, and
# laypnr's limit repair leaves such ports with all their loads (RSZ-9702)
# unless -case_ports is given. Both switch in test, so each gets a tree.
repair_design -case_ports
detailed_placement
