# Final DEF of a routed block

# Write the DEF straight from the routed database, before any extraction,
# which would drop the router's patches
read_db $::env(FINAL_ODB)

# Join the supply pins of cells that repair and the tree added late
global_connect

# Drop the placement-only routing obstructions, as the flow's final step does
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions

write_def $::env(FINAL_DEF)
