module sram_tp_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_wdata,
    input  logic [31:0] a_bmask,
    output logic [31:0] a_rdata,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    input  logic [31:0] b_bmask,
    output logic [31:0] b_rdata,
    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        b_bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    input  logic        a_bist_select,
    input  logic        b_bist_select,
    input  logic [31:0] merge_in,
    input  logic [31:0] merge_branch,
    output logic [31:0] merge_out
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_read_q;
    logic        b_read_q;
    logic        a_capture_clock;
    logic        b_capture_clock;
    logic [31:0] a_capture_q;
    logic [31:0] b_capture_q;

    // macro, both ports and both bist ports on clk, bist writes unmasked
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (32'hffff_ffff),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_bmask),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_wdata),
        .B_BIST_BM   (32'hffff_ffff)
    );

    // Each output changes only after a read of its port, functional or BIST, so each capture is clocked in the
    // cycle after its port's read strobe.
    always_ff @(posedge clk) begin
        a_read_q <= (a_men && a_ren) || (a_bist_men && bist_ren);
        b_read_q <= (b_men && b_ren) || (b_bist_men && bist_ren);
    end

    clock_gate u_a_capture_gate (
        .clk         (clk),
        .enable      (a_read_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (a_capture_clock)
    );

    clock_gate u_b_capture_gate (
        .clk         (clk),
        .enable      (b_read_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (b_capture_clock)
    );

    // read capture at the macro pins, no logic ahead
    always_ff @(posedge a_capture_clock) begin
        a_capture_q <= a_dout;
    end

    always_ff @(posedge b_capture_clock) begin
        b_capture_q <= b_dout;
    end

    assign a_rdata = a_capture_q;
    assign b_rdata = b_capture_q;

    // memory test read, merged into the word that passes the memories on its way to the APB response, with a
    // second word that joins it here
    // The merged word is kept as a net here, so that synthesis builds the gates of each bit beside this memory and
    // not one tree of every memory's bits.
    (* keep *) logic [31:0] merge;
    assign merge = merge_in | merge_branch | ({32{a_bist_select}} & a_capture_q) | ({32{b_bist_select}} & b_capture_q);
    assign merge_out = merge;

    // BIST_EN changes at one edge and the macro samples it at the next. No strobe may be on either port's pins
    // in the cycle before the change nor in the cycle between, because the enable switches every input and the
    // clock select of the port. The core reset may clear TEST in the cycle after a strobe, which the port samples
    // at the edge at which the reset clears it, so a change under the reset is checked for the cycle between only.
    a_bist_enable_quiet: assert property (
        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en)
            |-> !a_men && !a_bist_men && (!rst_n || !$past(a_men) && !$past(a_bist_men))
    ) else $error("%m: BIST_EN changed next to a cycle with A_MEN or A_BIST_MEN active");

    b_bist_enable_quiet: assert property (
        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en)
            |-> !b_men && !b_bist_men && (!rst_n || !$past(b_men) && !$past(b_bist_men))
    ) else $error("%m: BIST_EN changed next to a cycle with B_MEN or B_BIST_MEN active");

endmodule
