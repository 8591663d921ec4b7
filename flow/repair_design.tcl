# Design repair with a wire length bound

# The stock helper gives repair_design no wire length, so a fanout split could leave a
# sg13g2_buf_1 beside the driver with a millimetre of wire to a macro pin (1.6 ns of slew at
# A_REN in the folded baseline). CNP_MAX_WIRE_LENGTH caps the wire between buffers; the
# Makefile and the ECO derive it in the specification's sizes and margins.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  set additional_args [list -verbose -max_wire_length $::env(CNP_MAX_WIRE_LENGTH)]
  append_env_var additional_args CAP_MARGIN -cap_margin 1
  append_env_var additional_args SLEW_MARGIN -slew_margin 1
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$additional_args
}
