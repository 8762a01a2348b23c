# Third ECO round: the repair of flow/eco.tcl on the second round's result.
set ::env(ECO_ROUND) 3
source $::env(PROJECT_DIR)/flow/eco.tcl
