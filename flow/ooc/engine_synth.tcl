# Out-of-context synthesis of one engine unit

yosys -import

set top $::env(TOP)
set out $::env(OUT)
set sources [glob rtl/engine/*.sv]

# Read and elaborate
set parameters {}
foreach {name value} $::env(PARAMETERS) {
    lappend parameters -G $name=$value
}
read_slang --top $top {*}$parameters {*}$sources

# Map to the device
synth_ecp5 -top $top -nowidelut -json $out/$top.json

tee -o $out/stat.txt stat
