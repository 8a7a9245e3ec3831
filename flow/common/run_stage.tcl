# ============================================================================
# run_stage.tcl : one stage script, ended with its outcome
# ============================================================================

# The router can go on to its prompt after an error in the script it was
# given and then end with success, so the stage runs under catch and the
# session ends here with the stage's own outcome.
if {[catch {source $::env(STAGE_SCRIPT)} message]} {
  puts "stage failed: $message"
  puts $::errorInfo
  exit 1
}
exit 0
