`timescale 1ns/1ps

module charente_ce_reset_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 3;
    localparam int SWEEP_WAIT_CYCLES = 8;
    localparam int CHECK_CYCLES = 600;

    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial forever #3.756 clk = ~clk;
    initial forever #10.0 pclk = ~pclk;

    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic psel = 1'b0;
    logic penable = 1'b0;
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
        .pwrite     (1'b0),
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

    // macro ports
    localparam int PORTS = 9;
    localparam string PORT_NAME [PORTS] = '{
        "u_midamble.u_mid0.u_macro.A", "u_midamble.u_mid1.u_macro.A", "u_midamble.u_mid2.u_macro.A",
        "u_midamble.u_mid3.u_macro.A", "u_rx.u_macro.A", "u_prof0.u_macro.A", "u_prof0.u_macro.B",
        "u_prof1.u_macro.A", "u_prof1.u_macro.B"
    };
    localparam string STROBE_NAME [5] = '{"MEN", "WEN", "REN", "BIST_EN", "BIST_MEN"};
    localparam string FIXED_NAME [4] = '{"CLK", "DLY", "BIST_CLK", "BIST_BM"};

    // Strobes and enables must be known and low. Clocks and tied pins must be known. Direction, address, data and
    // mask flip-flops load only with an access and have no reset, so those pins stay unknown until the first
    // access and are only counted.
    `define XCHECK_STROBES(M, P) {M.P``_MEN, M.P``_WEN, M.P``_REN, M.P``_BIST_EN, M.P``_BIST_MEN}
    `define XCHECK_FIXED(M, P) {M.P``_CLK, M.P``_DLY, M.P``_BIST_CLK, M.P``_BIST_BM}
    `define XCHECK_LOADED(M, P) {M.P``_ADDR, M.P``_DIN, M.P``_BM, M.P``_BIST_WEN, M.P``_BIST_REN, M.P``_BIST_ADDR, \
        M.P``_BIST_DIN}

    logic [4:0] strobes [PORTS];
    logic [34:0] fixed [PORTS];
    logic [113:0] loaded [PORTS];

    assign strobes[0] = `XCHECK_STROBES(dut.u_midamble.u_mid0.u_macro, A);
    assign strobes[1] = `XCHECK_STROBES(dut.u_midamble.u_mid1.u_macro, A);
    assign strobes[2] = `XCHECK_STROBES(dut.u_midamble.u_mid2.u_macro, A);
    assign strobes[3] = `XCHECK_STROBES(dut.u_midamble.u_mid3.u_macro, A);
    assign strobes[4] = `XCHECK_STROBES(dut.u_rx.u_macro, A);
    assign strobes[5] = `XCHECK_STROBES(dut.u_prof0.u_macro, A);
    assign strobes[6] = `XCHECK_STROBES(dut.u_prof0.u_macro, B);
    assign strobes[7] = `XCHECK_STROBES(dut.u_prof1.u_macro, A);
    assign strobes[8] = `XCHECK_STROBES(dut.u_prof1.u_macro, B);

    assign fixed[0] = `XCHECK_FIXED(dut.u_midamble.u_mid0.u_macro, A);
    assign fixed[1] = `XCHECK_FIXED(dut.u_midamble.u_mid1.u_macro, A);
    assign fixed[2] = `XCHECK_FIXED(dut.u_midamble.u_mid2.u_macro, A);
    assign fixed[3] = `XCHECK_FIXED(dut.u_midamble.u_mid3.u_macro, A);
    assign fixed[4] = `XCHECK_FIXED(dut.u_rx.u_macro, A);
    assign fixed[5] = `XCHECK_FIXED(dut.u_prof0.u_macro, A);
    assign fixed[6] = `XCHECK_FIXED(dut.u_prof0.u_macro, B);
    assign fixed[7] = `XCHECK_FIXED(dut.u_prof1.u_macro, A);
    assign fixed[8] = `XCHECK_FIXED(dut.u_prof1.u_macro, B);

    assign loaded[0] = `XCHECK_LOADED(dut.u_midamble.u_mid0.u_macro, A);
    assign loaded[1] = `XCHECK_LOADED(dut.u_midamble.u_mid1.u_macro, A);
    assign loaded[2] = `XCHECK_LOADED(dut.u_midamble.u_mid2.u_macro, A);
    assign loaded[3] = `XCHECK_LOADED(dut.u_midamble.u_mid3.u_macro, A);
    assign loaded[4] = `XCHECK_LOADED(dut.u_rx.u_macro, A);
    assign loaded[5] = `XCHECK_LOADED(dut.u_prof0.u_macro, A);
    assign loaded[6] = `XCHECK_LOADED(dut.u_prof0.u_macro, B);
    assign loaded[7] = `XCHECK_LOADED(dut.u_prof1.u_macro, A);
    assign loaded[8] = `XCHECK_LOADED(dut.u_prof1.u_macro, B);

    `undef XCHECK_STROBES
    `undef XCHECK_FIXED
    `undef XCHECK_LOADED

    int faults = 0;
    int unknowns = 0;
    int pin_checks = 0;
    int output_checks = 0;
    int loaded_unknown = 0;
    bit pins_watched = 1'b0;
    bit outputs_watched = 1'b0;
    bit sweep_seen = 1'b0;
    int prof_ready_edges = 0;

    function automatic void fail(string message);
        faults++;
        if (faults <= 20)
            $display("xcheck: %s", message);
    endfunction

    function automatic void report(string message);
        fail($sformatf("%s at %0.3f ns", message, $realtime));
    endfunction

    // clock gates
    // A checker bound into every clock_gate instance hands over the gate's clock and enable 1 ns after each clk edge.
    // A gate whose clock ever differs from clk there is left out.
    string gate_name [$];
    bit gate_other_clock [$];
    int gate_checks [$];
    int gate_closed [$];
    string gate_first_closed [$];
    bit gates_watched = 1'b0;
    int gate_cycles = 0;

    function automatic int add_gate(string scope);
        string prefix = "charente_ce_reset_xcheck_tb.dut.";
        string suffix = ".u_reset_check";
        string name = scope;
        if (scope.len() > prefix.len() + suffix.len() && scope.substr(0, prefix.len() - 1) == prefix)
            name = scope.substr(prefix.len(), scope.len() - suffix.len() - 1);
        gate_name.push_back(name);
        gate_other_clock.push_back(1'b0);
        gate_checks.push_back(0);
        gate_closed.push_back(0);
        gate_first_closed.push_back("");
        return gate_name.size() - 1;
    endfunction

    // the gate's latch must pass clk through the whole core reset
    function automatic void check_gate(int gate, logic gate_clock, logic enable);
        if (gate_clock !== clk)
            gate_other_clock[gate] = 1'b1;
        if (gates_watched && dut.core_rst_n === 1'b0) begin
            gate_checks[gate]++;
            if (enable !== 1'b1) begin
                if (gate_closed[gate] == 0)
                    gate_first_closed[gate] = $sformatf("%b during the core reset, first at %0.3f ns", enable, $realtime);
                gate_closed[gate]++;
            end
        end
    endfunction

    function automatic void check_gates_at_end();
        int checked = 0;
        int left_out = 0;
        foreach (gate_name[gate]) begin
            if (gate_other_clock[gate]) begin
                left_out++;
                $display("xcheck: %s left out, its clock is not clk", gate_name[gate]);
            end else begin
                checked++;
                if (gate_closed[gate] > 0)
                    fail($sformatf("%s enable = %s, not 1 in %0d of %0d samples", gate_name[gate],
                                   gate_first_closed[gate], gate_closed[gate], gate_checks[gate]));
                else if (gate_checks[gate] != 2 * gate_cycles)
                    fail($sformatf("%s enable sampled %0d times in %0d cycles of the core reset", gate_name[gate],
                                   gate_checks[gate], gate_cycles));
            end
        end
        $display("xcheck: %0d clock gate enables on clk checked at both clk edges in %0d cycles of the core reset, %0d gates on other clocks left out",
                 checked, gate_cycles, left_out);
        if (checked == 0 || gate_cycles == 0)
            fail("no clock gate enable checked during the core reset");
        else if (gate_cycles < RESET_CYCLES - SETTLE_CYCLES)
            fail($sformatf("clock gate enables checked in only %0d cycles of the core reset", gate_cycles));
    endfunction

    function automatic int unknown_bits(logic [113:0] value);
        int count = 0;
        for (int i = 0; i < 114; i++)
            if ($isunknown(value[i]))
                count++;
        return count;
    endfunction

    // the sweep's first cycle: a port-B write of both profile memories and no other strobe
    function automatic bit sweep_starts();
        if (!$isunknown(strobes[6]) && !$isunknown(strobes[8]) && strobes[6][4] && strobes[8][4]) begin
            for (int port = 0; port < PORTS; port++)
                if (port != 6 && port != 8 && strobes[port] !== 5'b0)
                    return 1'b0;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void check_pins();
        int count;
        pin_checks++;
        for (int port = 0; port < PORTS; port++) begin
            for (int pin = 0; pin < 5; pin++)
                if (strobes[port][4 - pin] !== 1'b0)
                    report($sformatf("%s_%s = %b during the core reset", PORT_NAME[port], STROBE_NAME[pin], strobes[port][4 - pin]));
            if ($isunknown(fixed[port][34]) || $isunknown(fixed[port][33]) || $isunknown(fixed[port][32]))
                report($sformatf("%s clock or delay pin unknown during the core reset: %s %b, %s %b, %s %b", PORT_NAME[port],
                                 FIXED_NAME[0], fixed[port][34], FIXED_NAME[1], fixed[port][33], FIXED_NAME[2], fixed[port][32]));
            if ($isunknown(fixed[port][31:0]))
                report($sformatf("%s_%s = %h during the core reset", PORT_NAME[port], FIXED_NAME[3], fixed[port][31:0]));
            count = unknown_bits(loaded[port]);
            if (count > loaded_unknown)
                loaded_unknown = count;
        end
    endfunction

    function automatic void check_output(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            report($sformatf("%s = %b", name, value));
        end
    endfunction

    // macro pins from the third clk edge with rst_n low until the sweep starts, with clk high
    always @(posedge clk) begin
        #1.0;
        if (gates_watched && dut.core_rst_n === 1'b0)
            gate_cycles++;
        if (pins_watched) begin
            if (rst_n === 1'b1 && sweep_starts()) begin
                pins_watched = 1'b0;
                sweep_seen = 1'b1;
            end else
                check_pins();
        end
        if (outputs_watched) begin
            check_output("rx_ready", rx_ready);
            check_output("est_valid", est_valid);
            check_output("prof_ready", prof_ready);
            output_checks++;
            if (prof_ready === 1'b1)
                prof_ready_edges++;
        end
    end

    always @(posedge pclk) begin
        #1.0;
        if (outputs_watched) begin
            check_output("pready", pready);
            check_output("pslverr", pslverr);
        end
    end

    task automatic apb_read(logic [12:0] address);
        int waited = 0;
        @(posedge pclk);
        psel <= 1'b1;
        paddr <= address;
        @(posedge pclk);
        penable <= 1'b1;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 200);
        if (pready !== 1'b1)
            report($sformatf("APB read of %h got no pready", address));
        psel <= 1'b0;
        penable <= 1'b0;
    endtask

    initial begin
        // Every flip-flop starts unknown, in reset from power-up. The core reset is asserted at the second clk
        // edge, and flip-flops without a reset load at the third.
        repeat (SETTLE_CYCLES) @(posedge clk);
        pins_watched = 1'b1;
        gates_watched = 1'b1;
        outputs_watched = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        presetn = 1'b1;

        // the reset ends at the second edge after rst_n rises, and the sweep follows
        repeat (2 + SWEEP_WAIT_CYCLES) @(posedge clk);
        #2.0;
        if (!sweep_seen) begin
            report("the profile sweep did not start after the core reset");
            pins_watched = 1'b0;
        end

        repeat (CHECK_CYCLES / 2) @(posedge clk);
        apb_read(13'h004);
        apb_read(13'h000);
        repeat (CHECK_CYCLES / 2) @(posedge clk);

        $display("xcheck: macro pins checked in %0d clk cycles up to the sweep, control outputs in %0d clk cycles",
                 pin_checks, output_checks);
        $display("xcheck: at most %0d of 114 direction, address, data and mask pin bits of a port unknown before the sweep",
                 loaded_unknown);
        check_gates_at_end();
        if (prof_ready_edges == 0)
            report("prof_ready never rose after the reset");
        if (pin_checks < RESET_CYCLES - SETTLE_CYCLES)
            report($sformatf("macro pins checked in only %0d cycles", pin_checks));
        if (faults == 0)
            $display("xcheck: PASS");
        else
            $error("xcheck: FAIL, %0d faults, %0d unknown control output values", faults, unknowns);
        $finish;
    end

endmodule

module clock_gate_reset_check (
    input logic clk,
    input logic enable
);

    int gate;

    initial gate = charente_ce_reset_xcheck_tb.add_gate($sformatf("%m"));

    always @(charente_ce_reset_xcheck_tb.clk) begin
        #1.0;
        charente_ce_reset_xcheck_tb.check_gate(gate, clk, enable);
    end

endmodule

bind clock_gate clock_gate_reset_check u_reset_check (
    .clk    (clk),
    .enable (enable)
);
