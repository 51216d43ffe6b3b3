// Key hash

module lce_key_hash (
    input  wire [63:0] key,
    output wire [1:0]  partition,
    output wire        bank,
    output wire [7:0]  set,
    output wire [31:0] tag
);

    wire [31:0] fold = key[31:0] ^ key[63:32];
    wire [8:0]  index = fold[10:2] ^ fold[19:11] ^ fold[28:20] ^ {6'b0, fold[31:29]};

    assign partition = fold[1:0] ^ fold[9:8] ^ fold[17:16] ^ fold[25:24];
    assign bank = index[8];
    assign set = index[7:0];

    // Second hash for the partial tag
    assign tag = {key[47:32] ^ key[15:0], key[63:48] ^ key[31:16]} ^ 32'h9E37_79B9;

endmodule
