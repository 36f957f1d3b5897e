source flow/scripts/load.tcl
source flow/scripts/pin_table.tcl
load_stage 2_2_scan
set block [ord::get_db_block]

# supply nets; the SRAMs' array supply runs on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pin_layer $::env(SUPPLY_PIN_LAYER)
set rail_width 0.44
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)

# Partition: Metal1 rails and TopMetal1 straps, which are its supply pins.
# Each SRAM gets Metal5 straps across its upright Metal4 pins.
if {$::env(PARTITIONS) eq ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $::env(STRAP_OFFSET) -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  define_pdn_grid -macro -name sram -cells $::env(SRAMS) -grid_over_boundary \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
  add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset 2.5
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  pdngen
}

# Top: Metal1 rails and TopMetal1 straps in the corridor, the channels and
# the north strip, on the same x as the partitions' TopMetal1 pins. TopMetal2
# trunks run north to south over every such strap, on the partitions too,
# and join the north bus, which the taps feed.
if {$::env(PARTITIONS) ne ""} {
  set tech [ord::get_db_tech]
  set topmetal1 [$tech findLayer TopMetal1]
  set topmetal2 [$tech findLayer TopMetal2]
  set via [$tech findVia TopVia2EWNS]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set width $::env(DIE_WIDTH)
  set height $::env(DIE_HEIGHT)

  # the partitions' supply pins, in die coordinates; a mirrored partition
  # (MY) has its origin at its lower-right corner, so we mirror from there
  set pins {}
  set partition_top 0
  foreach name $::env(PARTITIONS) {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    set partition_left [$outline xMin]
    set partition_right [$outline xMax]
    set origin_y [$outline yMin]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set partition_top [ord::dbu_to_microns [$outline yMax]]
    foreach mterm [[$inst getMaster] getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
            continue
          }
          if {$mirrored} {
            set left [expr {$partition_right - [$box xMax]}]
            set right [expr {$partition_right - [$box xMin]}]
          } else {
            set left [expr {$partition_left + [$box xMin]}]
            set right [expr {$partition_left + [$box xMax]}]
          }
          lappend pins [list [expr {$type eq "POWER" ? "VDD" : "VSS"}] \
            [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {[$box yMin] + $origin_y}]] \
            [ord::dbu_to_microns $right] [ord::dbu_to_microns [expr {[$box yMax] + $origin_y}]]]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "the partitions have no TopMetal1 supply pins"
  }

  # pdngen's offset is to the centre of its first strap, a ground one: line
  # it up with a VSS pin
  set ground [lindex [lsort -real -index 1 [lsearch -all -inline -index 0 $pins VSS]] 0]
  set first_ground [expr {[lindex $ground 1] + $strap_width / 2.0}]
  set offset [expr {fmod($first_ground - $core_left, $strap_pitch)}]
  set offset [expr {round($offset * 200) / 200.0}]

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  pdngen

  # TopMetal1 straps as drawn, by net
  set straps {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
          lappend straps [list $net_name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
  }
  foreach pin $pins {
    lassign $pin net_name left
    set found 0
    foreach strap [lsearch -all -inline -index 0 $straps $net_name] {
      if {abs([lindex $strap 1] - $left) < 0.01} {
        set found 1
      }
    }
    if {!$found} {
      lappend misaligned "$net_name at x $left"
    }
  }
  if {[info exists misaligned]} {
    if {$::env(STRAP_CHECK)} {
      error "no top strap lines up with the partition pins [join $misaligned {, }]"
    }
    puts "STRAP_CHECK is off: [llength $misaligned] partition supply pins with no top strap"
  }

  # north bus: VDD along the edge, VSS inside it. The two bars are wider
  # than 5 um and run side by side along the die, so the kit's recommended
  # TopMetal2 rule TM2.bR (layout rules, 5.25 TopMetal2: 5.0 um beside a
  # line wider than 5.0 um over a parallel run of more than 50 um) sets
  # their gap, not the plain 2.0 um of TM2.b.
  set bus $::env(BUS_WIDTH)
  set bus_gap 5.0
  set vdd_top [expr {$height - 1.0}]
  set vdd_bottom [expr {$vdd_top - $bus}]
  set vss_top [expr {$vdd_bottom - $bus_gap}]
  set vss_bottom [expr {$vss_top - $bus}]
  if {$vss_bottom < $partition_top + 2.0} {
    error "the north bus does not fit above the partitions"
  }

  set taps {}
  foreach row [pin_table $::env(PIN_TABLE) $::env(PIN_TABLE_NAME)] {
    lassign $row edge order span tokens
    if {[expand_pins $tokens] eq "VDD VSS" && [regexp {^([\d.]+) to ([\d.]+)$} $span -> first last]} {
      set middle [expr {($first + $last) / 2.0}]
      lappend taps [list VDD $order $first [expr {$middle - 2.0}]] [list VSS $order [expr {$middle + 2.0}] $last]
    }
  }
  if {[llength $taps] != 2 * $::env(SUPPLY_TAPS)} {
    error "the pin table gives [expr {[llength $taps] / 2}] tap pairs, not $::env(SUPPLY_TAPS)"
  }

  set topmetal2_shapes {}
  proc add_shape {net_name layer left bottom right top} {
    upvar wires wires topmetal2_shapes topmetal2_shapes topmetal2 topmetal2
    odb::dbSBox_create $wires($net_name) $layer [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top] STRIPE
    if {$layer eq $topmetal2} {
      lappend topmetal2_shapes [list $net_name $left $bottom $right $top]
    }
  }
  foreach net_name {VDD VSS} {
    set wires($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }

  # the VDD bus leaves gaps for the VSS taps
  set left 0.0
  foreach tap [lsort -real -index 2 [lsearch -all -inline -index 0 $taps VSS]] {
    lassign $tap net_name order first last
    add_shape VDD $topmetal2 $left $vdd_bottom [expr {$first - 2.0}] $vdd_top
    set left [expr {$last + 2.0}]
  }
  add_shape VDD $topmetal2 $left $vdd_bottom $width $vdd_top
  add_shape VSS $topmetal2 0.0 $vss_bottom $width $vss_top

  # A TopMetal1 VDD bar under the TopMetal2 one, unbroken along the edge,
  # feeds each VDD bar segment from both ends and takes the VDD straps in
  # without a cut. Without it each VDD tap fed only the segment west of it,
  # through two cuts a strap, and run T25 read 0.877% of drop on VDD at full
  # load against 0.34% on VSS. The VSS straps end 2 um short of the
  # TopMetal1 bar, past the VSS bar, so that they still take the cuts of
  # the north strip's last VSS rail (y 1,735.02 um), which the bar's 5 um
  # gap above it no longer covers.
  set vss_strap_top [expr {$vdd_bottom - 2.0}]
  set vss_end [ord::microns_to_dbu $vss_strap_top]
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box yMax] <= $vss_end} {
        continue
      }
      set left [$box xMin]
      set bottom [$box yMin]
      set right [$box xMax]
      odb::dbSBox_destroy $box
      if {$bottom < $vss_end} {
        odb::dbSBox_create $wire $topmetal1 $left $bottom $right $vss_end STRIPE
      }
    }
  }
  set ground_port [$block findBTerm VSS]
  foreach pin [$ground_port getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      if {[$box yMin] < $vss_end} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $kept] == [llength [$pin getBoxes]]} {
      continue
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    if {[llength $kept]} {
      set pin [odb::dbBPin_create $ground_port]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
  set trimmed {}
  foreach strap $straps {
    lassign $strap net_name left bottom right top
    if {$net_name eq "VSS"} {
      if {$bottom >= $vss_strap_top} {
        continue
      }
      set top [expr {min($top, $vss_strap_top)}]
    }
    lappend trimmed [list $net_name $left $bottom $right $top]
  }
  set straps $trimmed
  add_shape VDD $topmetal1 0.0 $vdd_bottom $width $vdd_top
  lappend straps [list VDD 0.0 $vdd_bottom $width $vdd_top]

  # taps, as pins on the north edge
  foreach tap $taps {
    lassign $tap net_name order first last
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net "${net_name}_tap$order"]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    set bottom [expr {$net_name eq "VDD" ? $vdd_bottom : $vss_bottom}]
    odb::dbBox_create $pin $topmetal2 [ord::microns_to_dbu $first] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $last] [ord::microns_to_dbu $height]
    $pin setPlacementStatus FIRM
    add_shape $net_name $topmetal2 $first $bottom $last $height
  }

  # Trunks, drawn against TopMetal2's preferred direction since pdngen draws
  # only along it. VDD trunks stop short of the VSS bus and reach their own
  # bus through the TopMetal1 strap beneath, which a jumper joins to the
  # partition's pin across the halo.
  set trunk $::env(TRUNK_WIDTH)
  set step [expr {$strap_pitch / 2.0}]
  set centre [expr {$first_ground - $step * floor(($first_ground - $core_left - $trunk / 2.0) / $step)}]
  set index [expr {int(round(($first_ground - $centre) / $step))}]
  set core_right [ord::dbu_to_microns [$core xMax]]
  for {} {$centre + $trunk / 2.0 <= $core_right} {set centre [expr {$centre + $step}]} {
    set net_name [expr {$index % 2 ? "VDD" : "VSS"}]
    incr index
    set top [expr {$net_name eq "VDD" ? $vss_bottom - 2.0 : $vss_top}]
    add_shape $net_name $topmetal2 [expr {$centre - $trunk / 2.0}] $core_bottom [expr {$centre + $trunk / 2.0}] $top
  }
  foreach pin [lsearch -all -inline -index 0 $pins VDD] {
    lassign $pin net_name left bottom right top
    add_shape VDD $topmetal1 $left [expr {$top - 20.0}] $right $core_top
    lappend straps [list VDD $left [expr {$top - 20.0}] $right $core_top]
  }

  # TopVia2 every 4 um where a TopMetal2 shape overlaps a TopMetal1 strap or
  # pin of its own net. A strap that starts on a pin overlaps it, and the
  # two arrays have different phases there: run T3's deck found 60 merged
  # cuts (TV2.a) and 304 too close (TV2.b) at the north edge. A cut is left
  # out where one already stands closer than the rule's 1.06 um.
  set vias 0
  set placed [dict create]
  foreach shape $topmetal2_shapes {
    lassign $shape net_name left bottom right top
    foreach lower [concat $straps $pins] {
      lassign $lower lower_net lower_left lower_bottom lower_right lower_top
      if {$lower_net ne $net_name} {
        continue
      }
      set x0 [expr {max($left, $lower_left) + 1.0}]
      set x1 [expr {min($right, $lower_right) - 1.0}]
      set y0 [expr {max($bottom, $lower_bottom) + 1.0}]
      set y1 [expr {min($top, $lower_top) - 1.0}]
      for {set x [expr {$x0 + 0.95}]} {$x + 0.95 <= $x1 + 1e-6} {set x [expr {$x + 4.0}]} {
        for {set y [expr {$y0 + 0.95}]} {$y + 0.95 <= $y1 + 1e-6} {set y [expr {$y + 4.0}]} {
          set bucket [list [expr {int(floor($x / 2.0))}] [expr {int(floor($y / 2.0))}]]
          set crowded 0
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              set near [list [expr {[lindex $bucket 0] + $dx}] [expr {[lindex $bucket 1] + $dy}]]
              if {![dict exists $placed $near]} {
                continue
              }
              foreach other [dict get $placed $near] {
                lassign $other other_x other_y
                if {abs($other_x - $x) < 1.96 && abs($other_y - $y) < 1.96} {
                  set crowded 1
                }
              }
            }
          }
          if {$crowded} {
            continue
          }
          dict lappend placed $bucket [list $x $y]
          odb::dbSBox_create $wires($net_name) $via [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] STRIPE
          incr vias
        }
      }
    }
  }
  puts "TopVia2 cuts: $vias"
}

# the grid must hang together; cells are checked once placed
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    if {$::env(PARTITIONS) eq "" || $::env(STRAP_CHECK)} {
      error $message
    }
    puts "STRAP_CHECK is off: the $net_name grid does not hang together ($message)"
  }
}

save_stage 2_3_pdn
