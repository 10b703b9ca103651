module sram_sp_256x32 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] bmask,
    output logic [31:0] rdata
);

    logic [31:0] dout;
    logic [31:0] capture_q;

    // macro, bist inputs inactive
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // The read access takes most of the cycle at the slow corner, so the macro output goes straight into these
    // flip-flops with no logic ahead of them.
    always_ff @(posedge clk) begin
        capture_q <= dout;
    end

    assign rdata = capture_q;

endmodule
