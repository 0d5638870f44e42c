read_db $::env(ODB_FILE)

# as the flow's final report writes its DEF
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(DEF_FILE)
