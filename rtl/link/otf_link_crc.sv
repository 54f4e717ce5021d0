// Frame CRC as XOR trees

module otf_link_crc (
    input  logic [3:0]  bx,
    input  logic [95:0] data,
    output logic [7:0]  crc,
    // parity of CRC bit k over message bits [16g +: 16] in [7k + g]
    output logic [55:0] parity
);

    // The CRC is linear in the message, so each bit is a constant XOR the
    // parity of a fixed set of message bits. The sets are found here from
    // the package function, which would otherwise synthesize as a chain.
    function automatic logic [799:0] crc_masks();
        logic [799:0]     masks;
        logic [7:0]       base;
        logic [99:0]      message;
        logic [7:0]       response;
        base = otf_pkg::crc8(4'd0, 96'd0);
        for (int i = 0; i < 100; i++) begin
            message  = 100'd1 << i;
            response = otf_pkg::crc8(message[99:96], message[95:0]) ^ base;
            for (int k = 0; k < 8; k++)
                masks[100*k + i] = response[k];
        end
        return masks;
    endfunction

    localparam logic [799:0] MASKS = crc_masks();
    localparam logic [7:0]   BASE  = otf_pkg::crc8(4'd0, 96'd0);

    logic [111:0] message;
    assign message = {12'd0, bx, data};

    // Every CRC bit is the parity of seven groups of sixteen message bits,
    // which a pipelined user can register between the two halves.
    for (genvar k = 0; k < 8; k++) begin : g_bit
        logic [111:0] mask;
        assign mask = {12'd0, MASKS[100*k +: 100]};
        for (genvar g = 0; g < 7; g++) begin : g_group
            assign parity[7*k + g] = ^(message[16*g +: 16] & mask[16*g +: 16]);
        end
        assign crc[k] = BASE[k] ^ (^parity[7*k +: 7]);
    end

endmodule
