module sram_sp_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] bmask,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    input  logic        bist_select,
    input  logic [31:0] merge_in,
    output logic [31:0] merge_out
);

    logic [31:0] dout;
    logic        read_q;
    logic        capture_clock;
    logic [31:0] capture_q;

    // macro, bist port on the functional clock, bist writes unmasked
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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (32'hffff_ffff)
    );

    // The output changes only after a read, functional or BIST, so the capture is clocked in the cycle after
    // each read strobe.
    always_ff @(posedge clk) begin
        read_q <= (men && ren) || (bist_men && bist_ren);
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (capture_clock)
    );

    // The read access takes most of the cycle at the slow corner, so the macro output goes straight into these
    // flip-flops with no logic ahead of them.
    always_ff @(posedge capture_clock) begin
        capture_q <= dout;
    end

    assign rdata = capture_q;

    // memory test read, merged into the word that passes the memories on its way to the APB response
    // The merged word is kept as a net here, so that synthesis builds one gate a bit beside each memory and not
    // one tree of every memory's bits.
    (* keep *) logic [31:0] merge;
    assign merge = merge_in | ({32{bist_select}} & capture_q);
    assign merge_out = merge;

    // BIST_EN changes at one edge and the macro samples it at the next. No strobe may be on the pins in the
    // cycle before the change nor in the cycle between, because the enable switches every input and the clock
    // select of the macro. The core reset may clear TEST in the cycle after a strobe, which the macro samples
    // at the edge at which the reset clears it, so a change under the reset is checked for the cycle between only.
    bist_enable_quiet: assert property (
        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en)
            |-> !men && !bist_men && (!rst_n || !$past(men) && !$past(bist_men))
    ) else $error("%m: BIST_EN changed next to a cycle with MEN or BIST_MEN active");

endmodule
