# Clock tree settings

# Estimate clock wires on M5, on which the tree's trunks are routed
set_wire_rc -clock -layer M5
