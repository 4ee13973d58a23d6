# Design repair with a longest wire

# Repair as ORFS does, with the longest wire from MAX_WIRE_LENGTH where a level sets it
# ORFS passes repair_design no -max_wire_length, and the resizer's own
# length, set by the kit's strongest buffer, is 3,342 um, longer than any
# net of the top.
proc repair_design_helper { } {
  set arguments -verbose
  append_env_var arguments CAP_MARGIN -cap_margin 1
  append_env_var arguments SLEW_MARGIN -slew_margin 1
  append_env_var arguments MAX_WIRE_LENGTH -max_wire_length 1
  log_cmd repair_design {*}$arguments
}
