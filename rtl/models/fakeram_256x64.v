// Ring SRAM model

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // A write replaces the word. rd_out keeps its old value on a write cycle
    // and whenever ce_in is low, so a read is defined only with we_in low.
    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
    end

    always @(posedge clk) begin
        if (ce_in & !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
