# extraction of a routed database in a session of its own, for the repair
# rounds, whose own session must keep the router's patches
source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
routed_parasitics $::env(EXTRACT_SPEF)
