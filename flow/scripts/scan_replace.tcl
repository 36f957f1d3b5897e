source flow/scripts/load.tcl
load_stage 2_1_floorplan

# OpenROAD's scan_replace crashes on IHP once the power grid exists, so the
# flops become scan flops here and are stitched after global placement.
set_dft_config -max_chains [llength $::env(SCAN_CHAINS)]
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
  error "$plain flops have no scan equivalent"
}

save_stage 2_2_scan
