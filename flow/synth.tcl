# Synthesis of one image

yosys -import

set out $::env(OUT)

# Read and elaborate
read_slang --top $::env(TOP) -G IMAGE=$::env(IMAGE_VALUE) -G TRIPLETS=$::env(TRIPLETS) \
    -v $::env(CELLS_BB) {*}$::env(RTL)

# Map to the device
synth_ecp5 -top $::env(TOP) -nowidelut -json $out/otf_top.json

tee -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
