# Tests of the configuration state, the MDIO clock and the link crossing check

These tests were written against the documents and run first on the RTL of
commit 6f2c7df, on which each of them must fail.

## MDC phases

`make mac-registers` measures every low and high phase of MDC in the MDIO
write frame and the MDIO read frame, in `osc_clk` cycles, from the first
drive of MDIO at bit 0 to the fall of MDC after bit 63. Every phase must be
25 cycles, as the specification's "MDIO and PHY reset" gives, and every bit
must meet the 160 ns phases and the 400 ns period of IEEE 802.3 clause 22.

On commit 6f2c7df the last high phase of both frames is one cycle short:

    tb_mac_registers: ERROR MDC high for 24 cycles in bit 63 of the write frame, 25 expected at 27016000 ps
    tb_mac_registers: ERROR MDC bit 63 of the write frame is 200 ns low and 192 ns high, under clause 22's 160 ns phases or 400 ns period at 27016000 ps
    tb_mac_registers: MDC of the write frame: 64 bits, high for 24 to 25 cycles
    tb_mac_registers: ERROR MDC high for 24 cycles in bit 63 of the read frame, 25 expected at 52880000 ps
    tb_mac_registers: FAIL, 4 errors

A copy of `otf_mdio.sv` outside the tree that lowers MDC one edge after the
close of bit 63 passed the testbench, with 25 cycles in every phase, so the
measurement itself holds no error of a cycle.
