# Synthesis of one image

yosys -import

set out $::env(OUT)

# Read and elaborate
read_slang --top $::env(TOP) -G IMAGE=$::env(IMAGE_VALUE) -G TRIPLETS=$::env(TRIPLETS) \
    -v $::env(CELLS_BB) {*}$::env(RTL)

# Map to the device. The default ABC9 script ends in &mfs, which aborts on this
# design (an assertion in Abc_LitIsCompl) and leaves it unmapped, so the same
# script is run without that last step.
scratchpad -set abc9.script {+&scorr; &sweep; &dc2; &dch -f -r; &ps; &if {W} {D} {R} -v}
synth_ecp5 -top $::env(TOP) -nowidelut -json $out/otf_top.json

tee -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
