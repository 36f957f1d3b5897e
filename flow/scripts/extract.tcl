source flow/scripts/load.tcl

# the routed database's parasitics for the repair that follows; nothing is
# saved, since extraction drops the router's patches
read_db $build/5_2_route.odb
extract_corners $build/5_2_route
