source flow/scripts/load.tcl
load_stage 3_1_global
set block [ord::get_db_block]

# the clock port that reaches a pin, back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}
dict for {root insts} $domains {
  puts "domain $root: [llength $insts] scan flops"
}

# A synchronizer's first stage samples a port or another domain; no chain may
# end on one.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [expr {[clock_root [[$iterm getInst] findITerm CLK]] ne $domain}]
    }
  }
  return 0
}

proc location {inst} {
  return [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# A domain's flops are cut into as many bands, north to south, as it has
# chains; each band is walked in rows of alternating direction.
set row_height 40.0
set scan_enable [port_net $block scan_en]
set chains_by_domain [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] domain scan_in scan_out
  dict lappend chains_by_domain $domain [list $scan_in $scan_out]
}
set file [open $reports/scan_chains.txt w]
dict for {domain chains} $chains_by_domain {
  if {![dict exists $domains $domain]} {
    error "no scan flops on $domain"
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [location $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set count [llength $keyed]
  set chain_count [llength $chains]
  for {set c 0} {$c < $chain_count} {incr c} {
    lassign [lindex $chains $c] scan_in scan_out
    set band [lrange $keyed [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]

    set rows [dict create]
    foreach item $band {
      lassign $item y x inst
      dict lappend rows [expr {int(floor($y / $row_height))}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set sorted [lsort -real -index 0 [dict get $rows $row]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      foreach item $sorted {
        lappend order [lindex $item 1]
      }
      set forward [expr {!$forward}]
    }
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last] $domain]} {incr last -1} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # stitch: SCE from scan_en, SCD from the previous Q, the last Q to scan_out
    set previous [port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$q getNet]
    }
    set out [$block findBTerm $scan_out]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
          if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
          }
          break
        }
      }
    }
    puts $file [format "%-12s %-8s %-12s %6d flops" $scan_in $domain $scan_out [llength $order]]
  }
}
close $file

save_stage 3_2_stitched
