// Pass-through stages

module lce_passthru (
    input  wire         dma_clk,
    input  wire         dma_rst,
    input  wire [575:0] pt_in,
    output wire [575:0] pt_out
);

    reg [575:0] stage_west;
    reg [575:0] stage_east;

    // Both stages clear on the dma reset, so pt_out reads zero through it
    always @(posedge dma_clk) begin
        if (dma_rst) begin
            stage_west <= 576'd0;
            stage_east <= 576'd0;
        end else begin
            stage_west <= pt_in;
            stage_east <= stage_west;
        end
    end

    assign pt_out = stage_east;

endmodule
