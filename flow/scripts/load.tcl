# Libraries of one or more corners and the databases of earlier stages

set design $::env(DESIGN)
set build $::env(BUILD)
set reports $::env(REPORTS)
set ::env(FLOW_SDC) 1

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach view $::env(MACRO_VIEWS) {
    read_lef $view.lef
  }
}

proc corner_libs {corner} {
  set key [string toupper $corner]
  set libs [concat [list $::env(SC_LIB_$key)] $::env(SRAM_LIBS_$key)]
  foreach view $::env(MACRO_VIEWS) {
    lappend libs ${view}_[string tolower $corner].lib
  }
  return $libs
}

proc read_libs {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# slow first: it is the corner that single-corner commands report
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# a stage's database with the slow corner's timing, or with several corners
proc load_stage {name {corners slow}} {
  if {[llength $corners] > 1} {
    read_corners $corners
  } else {
    read_libs $corners
  }
  read_db $::env(BUILD)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
}

# Parasitics as sign-off takes them: IHP's nominal rules, the technology
# LEF's cut resistances (set_layer_rc lowers them tenfold), and capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one. Extraction
# drops the router's patches, so no database may be written after it.
proc extract_corners {stem} {
  set handle [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $handle
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef

  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
}

# the scaled parasitics of each corner loaded, or of the one corner named
proc read_corner_spefs {stem {corner ""}} {
  if {$corner ne ""} {
    read_spef [expr {[file exists ${stem}_$corner.spef] ? "${stem}_$corner.spef" : "$stem.spef"}]
    return
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# a picture of the whole die, with the display controls that the caller set
proc layout_image {name} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 1200 $::env(REPORTS)/$name.png
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
}

# figures of a stage for the run records, in reports/STAGE.txt; extra lines
# are {label value} pairs
proc stage_summary {stage title {extra {}}} {
  set block [ord::get_db_block]
  set lines [list "$::env(DESIGN) $stage: $title"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-30s %8.3f ns" "setup WNS $name" [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    lappend lines [format "%-30s %8.3f ns" "setup TNS $name" [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    lappend lines [format "%-30s %8.3f ns" "hold WNS $name" [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }

  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend lines [format "%-30s %8d" "cells" $cells]
  lappend lines [format "%-30s %8d" "buffers and delay cells" $buffers]
  lappend lines [format "%-30s %8.0f um2" "cell area" $area]

  # register clock arrivals, once the tree is there
  if {[info commands ::clock_arrival::latencies] ne ""} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_propagated]} {
        continue
      }
      set clock_name [get_name $clock]
      set all [::clock_arrival::latencies [::clock_arrival::macros]]
      if {![dict exists $all $clock_name]} {
        continue
      }
      set times {}
      dict for {pin corners} [dict get $all $clock_name] {
        dict for {corner time} $corners {
          dict lappend times $corner $time
        }
      }
      dict for {corner values} $times {
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-30s %8.3f / %.3f / %.3f ns (%d registers)" "$clock_name arrival $corner" \
          [expr {[lindex $values 0] * 1e9}] [expr {$mean * 1e9}] [expr {[lindex $values end] * 1e9}] [llength $values]]
      }
    }
  }
  foreach {label value} $extra {
    lappend lines [format "%-30s %s" $label $value]
  }

  set file [open $::env(REPORTS)/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
