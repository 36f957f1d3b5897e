source flow/scripts/load.tcl

# the routed database's parasitics for the repair that follows; nothing is
# saved, since extraction drops the router's patches
set stage [expr {[info exists ::env(EXTRACT_STAGE)] && $::env(EXTRACT_STAGE) ne "" ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_db $build/$stage.odb
extract_corners $build/$stage
