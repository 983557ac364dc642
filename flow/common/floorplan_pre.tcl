# Cells barred from repair

# Bar the same cells as synthesis before the floorplan's first timing repair,
# which would otherwise size cells into the barred low-drive variants
set_dont_use $::env(DONT_USE_CELLS)

# Keep a buffer at every port where the level asks for it: sign-off wants one
# at each port that switches, and repairs otherwise take out those that do not
# pay for themselves
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set_opt_config -keep_port_buffers 1
}
