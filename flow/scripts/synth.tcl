yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set reports $::env(REPORTS)
set slow_libs [concat $::env(SC_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]

# kit cells and SRAMs as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# RTL; the partition is a black box at the top. read_slang can't import a
# concurrent assertion with an implication, so it drops the assertions, and
# chformal removes any formal cell that comes through.
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
hierarchy -check -top $design

synth -flatten -top $design -run :fine

# formal cells and prints
chformal -remove
delete {t:$print}

synth -top $design -run fine:
renames -wire
opt -purge

# flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SC_LIB_SLOW) {*}$dont_use
opt

# logic, with the area script: on IHP it gave faster logic than the speed script
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script $::env(ABC_SCRIPT) -liberty $::env(SC_LIB_SLOW) {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $reports/synth_check.txt check
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# A partition keeps its default parameters: its hardened view has none.
if {$::env(BLACK_BOXES) ne ""} {
  set handle [open $build/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $::env(BLACK_BOXES) {
    regsub -all "\n(\\s+$module) #\\(\n(?:\\s+\\.\[^\n\]*\n)*\\s*\\)" $netlist "\n\\1" netlist
  }
  set handle [open $build/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
