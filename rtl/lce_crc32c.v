// CRC-32C of one beat

// Reflected CRC-32C step over 64 bytes, with no initial or final inversion.
// The step is linear, so callers may split it into a data term
// (crc_in = 0) and a state term (data = 0) and XOR the two.
module lce_crc32c (
    input  wire [31:0]  crc_in,
    input  wire [511:0] data,
    output wire [31:0]  crc_out
);

    // Return which bits of {data, crc_in} feed output bit out_bit
    function [543:0] term_mask;
        input integer out_bit;
        reg [543:0] state [0:31];
        reg [543:0] feedback;
        integer step;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                state[bit_index] = {{512{1'b0}}, 32'd1} << bit_index;
            for (step = 0; step < 512; step = step + 1) begin
                feedback = state[0] ^ ({{32{1'b0}}, 512'd1} << (32 + step));
                for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
                    state[bit_index] = state[bit_index + 1] ^ (32'h82F6_3B78 >> bit_index & 1 ? feedback : {544{1'b0}});
                state[31] = 32'h82F6_3B78 >> 31 & 1 ? feedback : {544{1'b0}};
            end
            term_mask = state[out_bit];
        end
    endfunction

    genvar out_bit;

    generate
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : gen_bit
            localparam [543:0] MASK = term_mask(out_bit);
            assign crc_out[out_bit] = ^({data, crc_in} & MASK);
        end
    endgenerate

endmodule
