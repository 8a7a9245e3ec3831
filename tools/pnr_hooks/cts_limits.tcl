# ============================================================================
# cts_limits.tcl : limit repair of the case-analysis ports after the tree
# ============================================================================

# The tree's copies of clock gates join the scan enable nets after their
# repair at placement, and laypnr's limit repair passes over the nets of
# case-analysis ports unless -case_ports is given.
repair_design -case_ports
