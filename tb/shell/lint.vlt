`verilator_config
// The package serves every unit, so not all of its constants are used here
lint_off -rule UNUSEDPARAM -file "*otf_pkg.sv"
// Stand-ins for units of other areas are testbench code and are not linted
lint_off -file "*_stub.sv"
// The link check and its CRC are linted by their own area
lint_off -file "*rtl/link/otf_link_c*.sv"
