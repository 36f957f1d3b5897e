# The region that the functional ECO changed, for the run records: its new
# cells lit, and the nets it rerouted selected, on the ECO's final database.
# Writes reports/eco_region.png.
source flow/scripts/load.tcl
read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]

set handle [open $reports/eco_function.txt]
set lines [split [read $handle] \n]
close $handle
set cells {}
set nets {}
set part ""
foreach line $lines {
  if {[regexp {^cells added:} $line]} {
    set part cells
  } elseif {[regexp {^nets rerouted:} $line]} {
    set part nets
  } elseif {[regexp {^[a-z][a-z' ]*:} $line]} {
    set part ""
  } elseif {$part eq "cells" && [llength $line] == 4} {
    lappend cells [lindex $line 0]
  } elseif {$part eq "nets" && [llength $line] == 1} {
    lappend nets [lindex $line 0]
  }
}
if {![llength $cells]} {
  error "no added cells in $reports/eco_function.txt"
}

# the new cells' box, with a margin of 25 um
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the ECO's database"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set area [list [expr {$x0 - 25}] [expr {$y0 - 25}] [expr {$x1 + 25}] [expr {$y1 + 25}]]
puts "ECO region: [join [lmap value $area {format %.1f $value}] { }] um"

gui::clear_highlights -1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $cells {
  select -name $name -type Inst -highlight 0
}
foreach name $nets {
  select -name $name -type Net -highlight 1
}
save_image -area $area -width 1200 $reports/eco_region.png
gui::clear_selections
