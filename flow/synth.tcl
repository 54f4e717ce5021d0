# Synthesis of the shell, the engine and one image

yosys -import

set out $::env(OUT)
set stage $::env(STAGE)

# Map with the default ABC9 script less its last step, &mfs, which aborts on
# this design (an assertion in Abc_LitIsCompl) and leaves it unmapped
scratchpad -set abc9.script {+&scorr; &sweep; &dc2; &dch -f -r; &ps; &if {W} {D} {R} -v}

# Shell: everything but the engine, once for every image. The engine is read
# first for its ports alone and kept as a black box, so that no constant of
# the image reaches the shell logic. RTL holds no engine source here, only a
# module with the engine's header (scripts/engine_ports.py), because the
# names read from the engine's logic would change the order in which Yosys
# visits the shell's cells and so the shell's netlist.
if {$stage eq "shell"} {
    read_slang --top otf_engine -v $::env(CELLS_BB) {*}$::env(RTL)
    blackbox otf_engine
    read_slang --top $::env(TOP) --blackboxed-module otf_engine -v $::env(CELLS_BB) {*}$::env(RTL)

    # Strip the black box of its parameters. The frontend hands it every
    # parameter and local name of the engine, which the hierarchy check
    # rejects, so they are taken from a dump of the cell.
    tee -q -o $out/engine_cell.txt dump t:otf_engine
    set handle [open $out/engine_cell.txt]
    set unset {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
        lappend unset -unset $name
    }
    close $handle
    setparam {*}$unset t:otf_engine

    synth_ecp5 -top $::env(TOP) -nowidelut -json $out/shell.json
}

# Engine of one image. ABC maps for the least depth that the deepest path
# allows and recovers area within that depth, so a change that moves the
# deepest path re-maps every other unit of the engine, by hundreds of LUTs.
# The target is fixed at 2,939 ps in ABC's delay model, the depth that ABC
# reached in all four images at commit 2a0f37b, which are mapped exactly as
# without it; a path that cannot meet it is mapped for its least depth.
if {$stage eq "engine"} {
    scratchpad -set abc9.D 2939
    read_slang --top otf_engine -G IMAGE=$::env(IMAGE_VALUE) -G TRIPLETS=$::env(TRIPLETS) \
        -v $::env(CELLS_BB) {*}$::env(RTL)
    synth_ecp5 -top otf_engine -nowidelut -json $out/engine.json
}

# Join the two mapped netlists. Nothing is optimized here, because a removed
# or merged cell would give the shell another netlist in each image. The
# cell library comes with the engine, so the shell's copy is dropped first.
if {$stage eq "join"} {
    read_json $::env(SHELL_JSON)
    delete =A:blackbox
    read_json $::env(ENGINE_JSON)
    hierarchy -top $::env(TOP)
    flatten -noscopeinfo
    hierarchy -top $::env(TOP)
    check -assert
    write_json $out/otf_top.json
}

tee -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
