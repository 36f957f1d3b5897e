# Diodes at the edges of hardened blocks

# Neither side of a block's edge sees the other's metal: the SRAMs' LEFs
# state only their own wire, and the abstracts only the gate area behind
# each input (abstract_antenna.py). So each input
# of a block, each gate that a block drives and each gate that an input
# port drives gets a diode of its own beside it. A tie's net is left out,
# since the tie's drain sits on it.
proc edge_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set from_edge 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set from_edge 1
      }
    }
    set tied 0
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[$master isBlock]} {
          set from_edge 1
        } elseif {[string match sg13g2_tie* [$master getName]]} {
          set tied 1
        }
      } elseif {[$iterm isInputSignal] && [$master getName] ne $::env(ANTENNA_CELL)} {
        lappend loads $iterm
      }
    }
    if {$tied} {
      continue
    }
    foreach iterm $loads {
      if {$from_edge || [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A pin whose net has a diode within reach (um) keeps it. New diodes are
# left PLACED at their pins for the detailed placer to legalise.
proc add_edge_diodes {prefix reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set reach [ord::microns_to_dbu $reach]
  set added {}
  foreach iterm [edge_pins] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set net [$iterm getNet]
    set near 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_[llength $added]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  return $added
}

# how far the legalised diodes lie from their pins
proc report_edge_diodes {} {
  set distances {}
  foreach iterm [edge_pins] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
        lassign [$inst getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest ne ""} {
      lappend distances [ord::dbu_to_microns $nearest]
    }
  }
  set pins [llength [edge_pins]]
  set distances [lsort -real $distances]
  set count [llength $distances]
  if {$count == 0} {
    puts "edge diodes: $pins edge pins, none with a diode"
    return
  }
  set median [lindex $distances [expr {$count / 2}]]
  set worst [lindex $distances end]
  set reach $::env(EDGE_DIODE_REACH)
  set far 0
  foreach distance $distances {
    if {$distance > $reach} {
      incr far
    }
  }
  puts [format "edge diodes: %d edge pins, %d with a diode, median %.1f um, worst %.1f um, %d beyond %g um" \
    $pins $count $median $worst $far $reach]
}
