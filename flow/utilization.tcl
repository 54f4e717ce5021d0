# Synthesis with the hierarchy kept, for the cell count of every unit

yosys -import

set out $::env(OUT)

read_slang --best-effort-hierarchy --top $::env(TOP) -G IMAGE=$::env(IMAGE_VALUE) -G TRIPLETS=$::env(TRIPLETS) \
    -v $::env(CELLS_BB) {*}$::env(RTL)

# Same mapping as the image itself, without flattening. Logic that the full
# flow would optimize across unit boundaries is counted in its own unit here.
scratchpad -set abc9.script {+&scorr; &sweep; &dc2; &dch -f -r; &ps; &if {W} {D} {R} -v}
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten

tee -q -o $out/units.json stat -json
