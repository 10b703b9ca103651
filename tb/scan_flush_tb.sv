`timescale 1ns/1ps

module scan_flush_tb;

    // shift mode, both clocks at 50 ns and apart in phase
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial forever #25.0 clk = ~clk;

    initial begin
        #7.0;
        forever #25.0 pclk = ~pclk;
    end

    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    charente_ce dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .pclk       (pclk),
        .presetn    (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .paddr      (13'd0),
        .pwdata     (32'd0),
        .prdata     (),
        .pready     (),
        .pslverr    (),
        .rx_valid   (1'b0),
        .rx_last    (1'b0),
        .rx_ready   (),
        .rx_data    (64'd0),
        .est_valid  (),
        .est_ready  (1'b1),
        .est_data   (),
        .est_cell   (),
        .est_ant    (),
        .est_bin    (),
        .prof_valid (1'b0),
        .prof_noise (1'b0),
        .prof_ready (),
        .prof_data  (16'd0),
        .prof_cell  (3'd0),
        .prof_bin   (7'd0)
    );

    // stimulus: one word a cycle, bit n for chain n
    logic [7:0] stimulus [0:65535];
    int cycles;
    string stimulus_file;
    string response_file;
    int response;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("scan_flush_tb: needs +stimulus, +response and +cycles");
            $fatal(1);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        scan_in = stimulus[0];
        response = $fopen(response_file, "w");
        if (response == 0) $fatal(1, "scan_flush_tb: cannot write %s", response_file);
    end

    // chains 0 to 6: drive at the falling edge, sample after the rising edge
    int clk_edges = 0;
    int pclk_edges = 0;

    always @(negedge clk) begin
        if (clk_edges > 0) $fwrite(response, "clk %0d %b\n", clk_edges, scan_out);
        if (clk_edges < cycles) scan_in[6:0] = stimulus[clk_edges][6:0];
    end

    always @(posedge clk) clk_edges++;

    // chain 7
    always @(negedge pclk) begin
        if (pclk_edges > 0) $fwrite(response, "pclk %0d %b\n", pclk_edges, scan_out);
        if (pclk_edges < cycles) scan_in[7] = stimulus[pclk_edges][7];
    end

    always @(posedge pclk) pclk_edges++;

    initial begin
        wait (clk_edges == cycles && pclk_edges == cycles);
        #30.0;
        $fclose(response);
        $finish;
    end

endmodule
