// EHXPLLL simulation model
`timescale 1ps/1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    // Phase shift, dynamic phase, standby and the output enables are not modelled
    /* verilator lint_off UNUSEDPARAM */
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter LOCK_CYCLES = 64
) (
    input  CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    input  RST,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // Count output cycles per CLKI_DIV reference periods, with the VCO at
    // CLKI / CLKI_DIV * CLKFB_DIV * CLKOP_DIV for feedback from CLKOP
    localparam integer FEEDBACK = CLKFB_DIV * CLKOP_DIV;
    localparam integer OP_CYCLES  = FEEDBACK / CLKOP_DIV;
    localparam integer OS_CYCLES  = FEEDBACK / CLKOS_DIV;
    localparam integer OS2_CYCLES = FEEDBACK / CLKOS2_DIV;
    localparam integer OS3_CYCLES = FEEDBACK / CLKOS3_DIV;

    initial begin
        if (FEEDBACK % CLKOS_DIV != 0 && CLKOS_ENABLE == "ENABLED")
            $error("EHXPLLL model: CLKOS_DIV %0d does not divide the feedback ratio", CLKOS_DIV);
        if (FEEDBACK % CLKOS2_DIV != 0 && CLKOS2_ENABLE == "ENABLED")
            $error("EHXPLLL model: CLKOS2_DIV %0d does not divide the feedback ratio", CLKOS2_DIV);
        if (FEEDBACK % CLKOS3_DIV != 0 && CLKOS3_ENABLE == "ENABLED")
            $error("EHXPLLL model: CLKOS3_DIV %0d does not divide the feedback ratio", CLKOS3_DIV);
    end

    realtime last_edge;
    realtime period;
    realtime align_time;
    realtime align_period;
    integer  good_edges;
    integer  divide_count;
    reg      running;
    reg      timeout;
    reg [3:0] outputs;
    event    align;

    initial begin
        last_edge = 0.0;
        period = 0.0;
        align_time = 0.0;
        align_period = 0.0;
        good_edges = 0;
        divide_count = 0;
        running = 1'b0;
        timeout = 1'b0;
        LOCK = 1'b0;
        outputs = 4'b0;
    end

    // Measure the reference and decide lock
    // Start the outputs on the second CLKI edge, and raise LOCK after LOCK_CYCLES
    // more edges whose period stays within 1 % of the one before.
    always begin
        @(posedge CLKI or posedge RST or posedge timeout);
        if (RST || timeout) begin
            good_edges = 0;
            divide_count = 0;
            running = 1'b0;
            LOCK = 1'b0;
            period = 0.0;
            last_edge = 0.0;
        end else begin
            if (last_edge > 0.0) begin
                if (period > 0.0 && ($realtime - last_edge > 1.01 * period ||
                                     $realtime - last_edge < 0.99 * period)) begin
                    good_edges = 0;
                    LOCK = 1'b0;
                end else if (good_edges >= LOCK_CYCLES) begin
                    LOCK = 1'b1;
                end else begin
                    good_edges = good_edges + 1;
                end
                period = $realtime - last_edge;
                running = 1'b1;
            end
            last_edge = $realtime;

            // Start a burst of every output on each CLKI_DIV-th edge
            if (divide_count == CLKI_DIV - 1) begin
                divide_count = 0;
                if (period > 0.0) begin
                    align_period = CLKI_DIV * period;
                    align_time = $realtime;
                    -> align;
                end
            end else begin
                divide_count = divide_count + 1;
            end
        end
    end

    /* verilator lint_off ZERODLY */

    // Drop lock when the reference stops for two periods
    always begin
        if (!running) @(posedge running);
        #(2.0 * period);
        if (running && $realtime - last_edge > 1.5 * period) begin
            timeout = 1'b1;
            #1;
            timeout = 1'b0;
        end
    end

    // Raise every output on each CLKI_DIV-th reference edge and fit its cycles
    // into the measured period, so the outputs follow a drifting reference
    localparam [127:0] CYCLES = {OS3_CYCLES, OS2_CYCLES, OS_CYCLES, OP_CYCLES};
    localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : output_clock
            integer  half;
            realtime start;
            realtime step;

            always begin
                @(align);
                if (running && !RST && ENABLED[k]) begin
                    start = align_time;
                    step = align_period / (2.0 * CYCLES[32*k +: 32]);
                    for (half = 0; half < 2 * CYCLES[32*k +: 32] - 1; half = half + 1) begin
                        outputs[k] = (half % 2 == 0);
                        #(start + (half + 1) * step - $realtime);
                    end
                    outputs[k] = 1'b0;
                end
            end
        end
    endgenerate

    /* verilator lint_on ZERODLY */

    assign CLKOP = outputs[0];
    assign CLKOS = outputs[1];
    assign CLKOS2 = outputs[2];
    assign CLKOS3 = outputs[3];
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = outputs[0];

endmodule
