# ============================================================================
# eco_repair.tcl : laypnr's repair of a routed layout
# ============================================================================

# repair_routed_timing repairs setup, hold and limits on extracted wires,
# routes the changed nets again and takes back a round that made things
# worse. Hold is aimed at the level's own margin. The rounds are bounded,
# which -more_rounds would leave open (42 rounds in 20 minutes at the top).
# Limit repair also buffers the nets of ports under case analysis, scan_en
# among them, whose tree the repairs after placement may have weakened.
repair_routed_timing \
  -rounds $eco_rounds \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_margin $hold_margin \
  -design_args [list -case_ports] \
  -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]

# The design rule markers of the final wires
drt::check_drc -output_file $results/eco_drc.rpt
