# Second ECO round: the repair of flow/eco.tcl on the first round's result.
set ::env(ECO_ROUND) 2
source $::env(PROJECT_DIR)/flow/eco.tcl
