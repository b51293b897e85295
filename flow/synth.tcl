# Synthesis of one level at the slow corner (Yosys with read_slang)
yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)

# Cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL; the hardened slice stands as a black box at the top
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# Black box instances lose their parameters, which the placement tools' netlist reader rejects; the
# slice keeps its own defaults
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $parameter t:$module
  }
}

# Modules kept apart while flattening the rest
foreach module $::env(SYNTH_KEEP_MODULES) {
  select -module $module
  setattr -mod -set keep_hierarchy 1
  select -clear
}

# Coarse and fine synthesis without ABC's own mapping, so that the Liberty mapping below sees the whole cone
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:
chformal -remove
renames -wire
opt -purge

# Flops: DFFHQx4 is excluded, so that every flop has a scan twin
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero

# Logic mapping for the 850 MHz clock
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $out/abc.constr -D $::env(SYNTH_PERIOD)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) H -locell {*}$::env(TIELO_CELL) L
insbuf -buf {*}$::env(BUFFER_CELL) A Y

# Reports and netlist
tee -o $out/synth_check.txt check
set stat_args $lib_args
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
