# Triplet chains against the adders of the simulation branch

yosys -import

set source $::env(TRIPLET)
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5

# Read the simulation branch as gold, with the pattern RAM as a black box
read_slang -U SYNTHESIS --top otf_triplet --blackboxed-module otf_pattern_ram \
    $source rtl/engine/otf_pattern_ram.sv rtl/engine/otf_mean_ram.sv
hierarchy -top otf_triplet
yosys proc
flatten
memory
opt_clean
tee -o $out/gold.txt stat
yosys rename otf_triplet gold
design -stash gold

# Read the synthesis branch as gate, with the Yosys models of CCU2C, LUT4
# and LUT2 in place of the black-box carry and LUT cells. The mean RAM takes
# its simulation branch on both sides, so that its memory matches by name;
# its cells are run by make netlist-triplet instead. The frontend hands the
# black box the local names of the RAM's synthesis branch as parameters,
# which are taken from a dump of the cells and removed.
read_slang -D SYNTHESIS --top otf_triplet --blackboxed-module otf_pattern_ram --blackboxed-module otf_mean_ram \
    $source rtl/engine/otf_pattern_ram.sv rtl/engine/otf_mean_ram.sv
tee -q -o $out/mean_cells.txt dump t:otf_mean_ram
set handle [open $out/mean_cells.txt]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
    lappend names $name
}
close $handle
set unset {}
foreach name [lsort -unique $names] {
    lappend unset -unset $name
}
if {[llength $unset]} { setparam {*}$unset t:otf_mean_ram }
delete =otf_mean_ram
read_slang -U SYNTHESIS --top otf_mean_ram rtl/engine/otf_mean_ram.sv
read_verilog -overwrite -D NO_INCLUDES $cells/common_sim.vh $cells/ccu2c_sim.vh
hierarchy -top otf_triplet
yosys proc
flatten
memory
opt_clean
tee -o $out/gate.txt stat
yosys rename otf_triplet gate
design -stash gate

# Match the registers and RAM ports by name and prove every match
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
design -copy-from gate -as otf_pattern_ram =otf_pattern_ram
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
tee -o $out/status.txt equiv_status
equiv_status -assert
