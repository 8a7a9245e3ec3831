# ============================================================================
# scan.tcl : top flops swapped for scan flops
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $results/floorplan.odb
source $::env(FLOW_DIR)/common/scan_swap.tcl
global_connect

write_db $results/scan.odb
write_def $results/scan.def
