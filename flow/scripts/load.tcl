# Libraries of one corner and the databases of earlier stages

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

proc read_libs {corner} {
  set corner [string toupper $corner]
  read_liberty $::env(SC_LIB_$corner)
  foreach lib $::env(SRAM_LIBS_$corner) {
    read_liberty $lib
  }
  foreach view $::env(MACRO_VIEWS) {
    read_liberty ${view}_[string tolower $corner].lib
  }
}

# a stage's database with the slow corner's timing
proc load_stage {name} {
  read_libs slow
  read_db $::env(BUILD)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
}
