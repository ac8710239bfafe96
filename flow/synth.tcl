yosys -import

set top $::env(DESIGN_TOP)
set reports $::env(REPORTS_DIR)

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -overwrite $lib
}

set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# RTL
read_slang --keep-hierarchy --ignore-assertions --top $top -G LANES=$::env(LANES) -G SCAN_CHAINS=$::env(SCAN_CHAINS) {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# REGISTER ARRAYS
# Arrays become registers with their element names before the coarse pass,
# since memory_share would merge them into wide words and the RTL comparison
# pairs registers by name.
yosys proc_clean
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# COARSE
# State registers keep their RTL encoding for the same reason.
synth -top $top -booth -nofsm -run :fine
opt -fast -full
memory_map
opt -full

# The Kogge-Stone carry network keeps the accumulators and adder trees at
# logarithmic depth. The kit's full-adder map is left out on purpose, since
# its ripple chains missed the period at this size.
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -purge
chformal -remove
delete t:\$print

# FLOPS
# Name each flop after the register that it holds, so that equivalence
# checking can pair them by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt -purge

# LOGIC
set constraints $::env(OBJECTS_DIR)/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream
set script_args {}
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
  set script_args [list -script $::env(ABC_SCRIPT)]
}
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$script_args {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# UNIT REPORT
tee -q -o $reports/synth_units.json stat -json {*}$liberty_args
select */t:krh_*
write_json -selected -noscopeinfo $::env(OBJECTS_DIR)/synth_instances.json
select -clear

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
setundef -zero
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) H -locell {*}$::env(TIELO_CELL) L
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
