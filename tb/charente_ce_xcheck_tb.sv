`timescale 1ns/1ps

module charente_ce_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    localparam int CHECK_CYCLES = 600;
    localparam int SETTLE_CYCLES = 3;

    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial forever #3.756 clk = ~clk;
    initial forever #10.0 pclk = ~pclk;

    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [12:0] paddr = '0;

    logic [7:0] scan_out;
    logic [31:0] prdata;
    logic pready;
    logic pslverr;
    logic rx_ready;
    logic est_valid;
    logic [31:0] est_data;
    logic [2:0] est_cell;
    logic est_ant;
    logic [6:0] est_bin;
    logic prof_ready;

    charente_ce dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (32'd0),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .rx_valid   (1'b0),
        .rx_last    (1'b0),
        .rx_ready   (rx_ready),
        .rx_data    (64'd0),
        .est_valid  (est_valid),
        .est_ready  (1'b1),
        .est_data   (est_data),
        .est_cell   (est_cell),
        .est_ant    (est_ant),
        .est_bin    (est_bin),
        .prof_valid (1'b0),
        .prof_noise (1'b0),
        .prof_ready (prof_ready),
        .prof_data  (16'd0),
        .prof_cell  (3'd0),
        .prof_bin   (7'd0)
    );

    // Control outputs are checked from the third clk edge in reset, once the core reset has taken effect.
    // The estimate payload and prdata are left out, since they carry no meaning while est_valid or pready is low.
    bit checking = 1'b0;
    int unknowns = 0;
    int clk_checks = 0;
    int pclk_checks = 0;
    int prof_ready_edges = 0;

    task automatic report(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 20) $display("xcheck: %s = %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    always @(posedge clk) if (checking) begin
        #1.0;
        report("rx_ready", rx_ready);
        report("est_valid", est_valid);
        report("prof_ready", prof_ready);
        report("scan_out", scan_out);
        clk_checks++;
        if (prof_ready === 1'b1) prof_ready_edges++;
    end

    always @(posedge pclk) if (checking) begin
        #1.0;
        report("pready", pready);
        report("pslverr", pslverr);
        pclk_checks++;
    end

    // one APB read, answered on the APB side or by the core
    task automatic apb_read(logic [12:0] address);
        int waited = 0;
        @(posedge pclk);
        psel <= 1'b1;
        pwrite <= 1'b0;
        paddr <= address;
        @(posedge pclk);
        penable <= 1'b1;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 200);
        if (pready !== 1'b1) $error("xcheck: APB read of %h got no pready", address);
        psel <= 1'b0;
        penable <= 1'b0;
    endtask

    initial begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        presetn <= 1'b1;
        repeat (CHECK_CYCLES / 2) @(posedge clk);
        apb_read(13'h004);
        apb_read(13'h000);
        repeat (CHECK_CYCLES / 2) @(posedge clk);
        $display("xcheck: %0d clk and %0d pclk edges checked, %0d unknown output values",
                 clk_checks, pclk_checks, unknowns);
        // the profile sweep must have ended, or the run never left the reset
        if (prof_ready_edges == 0) $error("xcheck: FAIL, prof_ready never rose after the reset");
        else if (unknowns != 0) $error("xcheck: FAIL, control outputs unknown after reset");
        else $display("xcheck: PASS");
        $finish;
    end

endmodule
