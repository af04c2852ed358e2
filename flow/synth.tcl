# Synthesis of bpu

yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set reports $::env(REPORTS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Read the cells and macros as black boxes
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set parameters {}
foreach parameter $::env(PARAMETERS) {
  lappend parameters -G $parameter
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and flatten
# The Kogge-Stone carry map keeps the wide adders and comparators shallow.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

set liberty {}
foreach lib $::env(CELL_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use \
  -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)
puts "synth: logic mapped at a clock period of $::env(SYNTH_PERIOD_PS) ps"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
