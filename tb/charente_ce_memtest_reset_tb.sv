`timescale 1ns/1ps

module charente_ce_memtest_reset_tb;

    localparam int PORTS = 9;
    localparam int APB_TIMEOUT = 2000;
    localparam int STROBE_TIMEOUT = 40;
    localparam int WATCHDOG_CYCLES = 4000000;
    localparam int RESET_CYCLES = 4;
    localparam int FIRST_OFFSET = -3;
    localparam int LAST_OFFSET = 16;
    localparam int WORD = 93;

    // every profile power after the sweep that follows a core reset
    localparam logic [31:0] SWEPT_WORD = 32'h1000_1000;

    localparam logic [12:0] STATUS = 13'h004;
    localparam logic [12:0] MEMTEST = 13'h010;
    localparam logic [12:0] MEMTEST_DATA = 13'h400;

    localparam string PORT_NAME [PORTS] = '{
        "u_mid0", "u_mid1", "u_mid2", "u_mid3", "u_rx", "u_prof0 port A", "u_prof0 port B", "u_prof1 port A",
        "u_prof1 port B"
    };

    // clocks

    real clk_period = 7.512;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial forever #10.0 pclk = ~pclk;

    // ports

    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [12:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        rx_ready;
    logic        est_valid;
    logic [31:0] est_data;
    logic [2:0]  est_cell;
    logic        est_ant;
    logic [6:0]  est_bin;
    logic        prof_ready;
    logic [7:0]  scan_out;

    charente_ce dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .rx_valid   (1'b0),
        .rx_ready   (rx_ready),
        .rx_data    (64'd0),
        .rx_last    (1'b0),
        .est_valid  (est_valid),
        .est_ready  (1'b1),
        .est_data   (est_data),
        .est_cell   (est_cell),
        .est_ant    (est_ant),
        .est_bin    (est_bin),
        .prof_valid (1'b0),
        .prof_ready (prof_ready),
        .prof_data  (16'd0),
        .prof_cell  (3'd0),
        .prof_bin   (7'd0),
        .prof_noise (1'b0)
    );

    // BIST enable and strobe at each port's macro pins

    logic [PORTS-1:0] pin_enable;
    logic [PORTS-1:0] pin_strobe;

    assign pin_enable[0] = dut.u_midamble.u_mid0.u_macro.A_BIST_EN;
    assign pin_enable[1] = dut.u_midamble.u_mid1.u_macro.A_BIST_EN;
    assign pin_enable[2] = dut.u_midamble.u_mid2.u_macro.A_BIST_EN;
    assign pin_enable[3] = dut.u_midamble.u_mid3.u_macro.A_BIST_EN;
    assign pin_enable[4] = dut.u_rx.u_macro.A_BIST_EN;
    assign pin_enable[5] = dut.u_prof0.u_macro.A_BIST_EN;
    assign pin_enable[6] = dut.u_prof0.u_macro.B_BIST_EN;
    assign pin_enable[7] = dut.u_prof1.u_macro.A_BIST_EN;
    assign pin_enable[8] = dut.u_prof1.u_macro.B_BIST_EN;

    assign pin_strobe[0] = dut.u_midamble.u_mid0.u_macro.A_BIST_MEN;
    assign pin_strobe[1] = dut.u_midamble.u_mid1.u_macro.A_BIST_MEN;
    assign pin_strobe[2] = dut.u_midamble.u_mid2.u_macro.A_BIST_MEN;
    assign pin_strobe[3] = dut.u_midamble.u_mid3.u_macro.A_BIST_MEN;
    assign pin_strobe[4] = dut.u_rx.u_macro.A_BIST_MEN;
    assign pin_strobe[5] = dut.u_prof0.u_macro.A_BIST_MEN;
    assign pin_strobe[6] = dut.u_prof0.u_macro.B_BIST_MEN;
    assign pin_strobe[7] = dut.u_prof1.u_macro.A_BIST_MEN;
    assign pin_strobe[8] = dut.u_prof1.u_macro.B_BIST_MEN;

    // bookkeeping

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("[%0t] %s", $time, message);
    endfunction

    // edges as the macros see them
    // The pins change just after a clk edge, so the value held at the falling edge is the one that the next rising
    // edge samples.
    longint edge_number = 0;
    logic [PORTS-1:0] enable_at_edge = '0;
    logic [PORTS-1:0] strobe_at_edge = '0;
    logic [PORTS-1:0] enable_held;
    logic [PORTS-1:0] strobe_held;
    int watched = 0;
    longint strobe_edge = -1;
    realtime strobe_time = 0.0;
    longint test_fall_edge = -1;
    longint reset_edge = -1;
    int low_edges = 0;

    always @(negedge clk) begin
        enable_held = pin_enable;
        strobe_held = pin_strobe;
    end

    always @(posedge clk) begin
        edge_number++;
        if (enable_at_edge[watched] === 1'b1 && enable_held[watched] === 1'b0)
            test_fall_edge = edge_number - 1;
        enable_at_edge = enable_held;
        strobe_at_edge = strobe_held;
        if (strobe_at_edge[watched] === 1'b1 && enable_at_edge[watched] === 1'b1) begin
            strobe_edge = edge_number;
            strobe_time = $realtime;
        end

        // the core reset takes effect at the second rising edge after rst_n falls
        if (rst_n === 1'b0) begin
            low_edges++;
            if (low_edges == 2)
                reset_edge = edge_number;
        end else
            low_edges = 0;
    end

    // APB master

    task automatic apb(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error);
        int waited = 0;

        @(posedge pclk);
        #1.0;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = wdata;
        @(posedge pclk);
        #1.0;
        penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (pready === 1'b1) begin
                rdata = prdata;
                error = pslverr === 1'b1;
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB access to %04h never ended", address));
                rdata = 'x;
                error = 1'b1;
                break;
            end
        end
        #1.0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic apb_write(logic [12:0] address, logic [31:0] data, bit expect_error = 1'b0);
        logic [31:0] ignored;
        bit error;
        apb(1'b1, address, data, ignored, error);
        if (error != expect_error)
            fail($sformatf("APB write %04h = %08h: pslverr %0d, expected %0d", address, data, error, expect_error));
    endtask

    task automatic apb_expect(logic [12:0] address, logic [31:0] value, string what);
        logic [31:0] data;
        bit error;
        apb(1'b0, address, 32'h0, data, error);
        if (error || data !== value)
            fail($sformatf("%s: read %04h = %08h, pslverr %0d, expected %08h", what, address, data, error, value));
    endtask

    function automatic logic [31:0] memtest_value(bit test, int port);
        return {20'h0, 4'(port), 7'h0, test};
    endfunction

    // sequences

    task automatic reset_both();
        #1.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (12) @(posedge clk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        repeat (4) @(posedge pclk);
    endtask

    // CORE_RESET and BUSY clear, PROFILE_READY set
    task automatic wait_profile_ready(string what);
        logic [31:0] data;
        bit error;
        int polls = 0;
        forever begin
            apb(1'b0, STATUS, 32'h0, data, error);
            if (error)
                fail($sformatf("%s: STATUS read ended with pslverr", what));
            if (!error && data[2:0] === 3'b100)
                break;
            polls++;
            if (polls > 200) begin
                fail($sformatf("%s: STATUS stayed %08h, waiting for PROFILE_READY", what, data));
                break;
            end
            repeat (20) @(posedge clk);
        end
    endtask

    // One access through the BIST inputs, timed from the pclk edge at which the bridge takes it (its first access
    // cycle) to the edge at which the selected macro port samples the strobe. No other port may see a strobe.
    task automatic timed_access(int port, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                                output bit error, output int edges);
        edges = -1;
        fork
            apb(write, MEMTEST_DATA + 13'(4 * WORD), wdata, rdata, error);
            begin
                int counted = 0;
                wait (psel && penable);
                @(posedge pclk);
                while (counted < STROBE_TIMEOUT) begin
                    @(posedge clk);
                    counted++;
                    if (strobe_held !== '0) begin
                        if (strobe_held !== PORTS'(1) << port || enable_held !== '1)
                            fail($sformatf("%s: strobes %b and enables %b at the pins, expected port %0d alone in test",
                                           PORT_NAME[port], strobe_held, enable_held, port));
                        edges = counted;
                        break;
                    end
                end
            end
        join
        if (edges < 0)
            fail($sformatf("%s: no strobe within %0d clk edges of the access", PORT_NAME[port], STROBE_TIMEOUT));
    endtask

    // sweep

    int resets = 0;
    int sweeps = 0;
    int hazards = 0;
    int strobe_edges [2] = '{-1, -1};

    function automatic void check_strobe_edges(string run, bit write, int edges);
        if (strobe_edges[write] < 0)
            strobe_edges[write] = edges;
        else if (edges != strobe_edges[write])
            fail($sformatf("%s: %s strobe %0d clk edges after the access is taken, %0d before", run,
                           write ? "write" : "read", edges, strobe_edges[write]));
    endfunction

    task automatic sweep(int port, bit write);
        string direction = write ? "write" : "read";
        string name = $sformatf("%s %s", PORT_NAME[port], direction);
        string hits = "";
        int refused = 0;
        int completed = 0;
        int strobes = 0;

        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            logic [31:0] original = {8'hA5, 8'(port), 8'(offset), 8'h3C};
            logic [31:0] written = ~original;
            logic [31:0] data;
            logic [31:0] expected;
            logic [31:0] alternative;
            bit error;
            int write_edges;
            int read_edges;
            int edges;
            int fall_after;
            string run = $sformatf("%s, offset %0d", name, offset);

            // known word through an undisturbed write and read, which also time the strobe
            reset_both();
            wait_profile_ready(run);
            apb_write(MEMTEST, memtest_value(1'b1, port));
            watched = port;
            timed_access(port, 1'b1, original, data, error, write_edges);
            if (error)
                fail($sformatf("%s: undisturbed write ended with pslverr", run));
            timed_access(port, 1'b0, 32'h0, data, error, read_edges);
            if (error || data !== original)
                fail($sformatf("%s: undisturbed read = %08h, pslverr %0d, expected %08h", run, data, error, original));
            check_strobe_edges(run, 1'b1, write_edges);
            check_strobe_edges(run, 1'b0, read_edges);
            edges = write ? write_edges : read_edges;

            // rst_n falls in the cycle before edge S + offset - 1, with the strobe sampled at S, so that the reset
            // takes effect at S + offset
            fall_after = edges + offset - 2;
            if (fall_after < 1) begin
                fail($sformatf("%s: the strobe comes %0d edges after the access is taken, too early for the offset",
                               run, edges));
                continue;
            end
            strobe_edge = -1;
            test_fall_edge = -1;
            reset_edge = -1;
            fork
                apb(write, MEMTEST_DATA + 13'(4 * WORD), written, data, error);
                begin
                    wait (psel && penable);
                    @(posedge pclk);
                    repeat (fall_after) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (RESET_CYCLES) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b1;
                end
            join
            repeat (4) @(posedge clk);
            resets++;

            if (reset_edge < 0 || test_fall_edge != reset_edge)
                fail($sformatf("%s: TEST fell at edge %0d, the reset took effect at edge %0d", run, test_fall_edge,
                               reset_edge));
            if (strobe_edge >= 0)
                strobes++;
            if (strobe_edge >= 0 && strobe_edge == test_fall_edge) begin
                hazards++;
                hits = {hits, $sformatf(" %0d (%0.3f ns)", offset, strobe_time)};
            end
            if (error)
                refused++;
            else
                completed++;
            if (!error && !write && data !== original)
                fail($sformatf("%s: read completed with %08h, expected %08h", run, data, original));

            // The profile memories hold the sweep's powers after the reset. A write that ended with pslverr may or
            // may not have been performed.
            if (port >= 5)
                expected = SWEPT_WORD;
            else if (write && !error)
                expected = written;
            else
                expected = original;
            alternative = write && error && port < 5 ? written : expected;

            // usable again
            wait_profile_ready(run);
            apb_expect(MEMTEST, 32'h0, $sformatf("%s: MEMTEST after the reset", run));
            apb_write(MEMTEST, memtest_value(1'b1, port));
            apb_expect(MEMTEST, memtest_value(1'b1, port), $sformatf("%s: MEMTEST set again", run));
            apb(1'b0, MEMTEST_DATA + 13'(4 * WORD), 32'h0, data, error);
            if (error || (data !== expected && data !== alternative))
                fail($sformatf("%s: word %0d after the reset = %08h, pslverr %0d, expected %08h", run, WORD, data,
                               error, expected));
        end

        sweeps++;
        $display("%s: strobe %0d clk edges after the access is taken, offsets %0d to %0d, %0d accesses refused and %0d completed, %0d strobes sampled, reset at a strobe sample: %s",
                 name, strobe_edges[write], FIRST_OFFSET, LAST_OFFSET, refused, completed, strobes,
                 hits == "" ? "none" : hits.substr(1, hits.len() - 1));
        if (hits == "")
            fail($sformatf("%s: no offset put the reset at the edge at which the macro samples the strobe", name));
    endtask

    initial begin : watchdog
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $error("charente_ce_memtest_reset_tb: watchdog");
        $finish;
    end

    initial begin : main
        int ports [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
        realtime began = $realtime;

        $display("memtest reset, clk period %0.3f ns", clk_period);
        foreach (ports[i]) begin
            sweep(ports[i], 1'b1);
            sweep(ports[i], 1'b0);
        end

        $display("memtest reset: %0d ports, %0d sweeps, %0d offsets, %0d resets, %0d at a strobe sample, %0.1f us",
                 ports.size(), sweeps, LAST_OFFSET - FIRST_OFFSET + 1, resets, hazards, ($realtime - began) / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $error("charente_ce_memtest_reset_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
