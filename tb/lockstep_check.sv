`timescale 1ns/1ps

module lockstep_check (
    input logic        clk,
    input logic        rst_n,
    input logic        pclk,
    input logic        presetn,
    input logic        scan_en,
    input logic        test_mode,
    input logic [7:0]  scan_in,
    input logic        psel,
    input logic        penable,
    input logic        pwrite,
    input logic [12:0] paddr,
    input logic [31:0] pwdata,
    input logic [31:0] prdata,
    input logic        pready,
    input logic        pslverr,
    input logic        rx_valid,
    input logic        rx_ready,
    input logic [63:0] rx_data,
    input logic        rx_last,
    input logic        est_valid,
    input logic        est_ready,
    input logic [31:0] est_data,
    input logic [2:0]  est_cell,
    input logic        est_ant,
    input logic [6:0]  est_bin,
    input logic        prof_valid,
    input logic        prof_ready,
    input logic [15:0] prof_data,
    input logic [2:0]  prof_cell,
    input logic [6:0]  prof_bin,
    input logic        prof_noise
);

    // Pins are read this long after each clock edge, once every flip-flop has settled.
    localparam realtime SAMPLE_DELAY = 0.5;

    localparam int PORT_PINS = 16;
    localparam int PORT_BITS = 154;

    // input pins of one macro port, most significant first, as the macros name them after A_ or B_
    localparam string PIN_NAME [PORT_PINS] = '{
        "CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "DLY", "BM",
        "BIST_CLK", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN", "BIST_BM"
    };
    localparam int PIN_WIDTH [PORT_PINS] = '{1, 1, 1, 1, 8, 32, 1, 32, 1, 1, 1, 1, 1, 8, 32, 32};

    `define LOCKSTEP_PORT(M, P) {M.P``_CLK, M.P``_MEN, M.P``_WEN, M.P``_REN, M.P``_ADDR, M.P``_DIN, M.P``_DLY, M.P``_BM, \
        M.P``_BIST_CLK, M.P``_BIST_EN, M.P``_BIST_MEN, M.P``_BIST_WEN, M.P``_BIST_REN, M.P``_BIST_ADDR, M.P``_BIST_DIN, \
        M.P``_BIST_BM}

    // release 1.2 on the same inputs
    logic [31:0] reference_prdata;
    logic        reference_pready;
    logic        reference_pslverr;
    logic        reference_rx_ready;
    logic        reference_est_valid;
    logic [31:0] reference_est_data;
    logic [2:0]  reference_est_cell;
    logic        reference_est_ant;
    logic [6:0]  reference_est_bin;
    logic        reference_prof_ready;
    logic [7:0]  reference_scan_out;

    r12_charente_ce reference (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (reference_scan_out),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (reference_prdata),
        .pready     (reference_pready),
        .pslverr    (reference_pslverr),
        .rx_valid   (rx_valid),
        .rx_ready   (reference_rx_ready),
        .rx_data    (rx_data),
        .rx_last    (rx_last),
        .est_valid  (reference_est_valid),
        .est_ready  (est_ready),
        .est_data   (reference_est_data),
        .est_cell   (reference_est_cell),
        .est_ant    (reference_est_ant),
        .est_bin    (reference_est_bin),
        .prof_valid (prof_valid),
        .prof_ready (reference_prof_ready),
        .prof_data  (prof_data),
        .prof_cell  (prof_cell),
        .prof_bin   (prof_bin),
        .prof_noise (prof_noise)
    );

    // macro ports, design first and release 1.2 second
    // The design's macros are reached upwards from the bind target, so their instance paths must stay those of
    // release 1.2.
    localparam int PORTS = 9;
    localparam string PORT_NAME [PORTS] = '{
        "u_midamble.u_mid0.u_macro.A", "u_midamble.u_mid1.u_macro.A", "u_midamble.u_mid2.u_macro.A",
        "u_midamble.u_mid3.u_macro.A", "u_rx.u_macro.A", "u_prof0.u_macro.A", "u_prof0.u_macro.B",
        "u_prof1.u_macro.A", "u_prof1.u_macro.B"
    };

    logic [PORT_BITS-1:0] design_pins [PORTS];
    logic [PORT_BITS-1:0] reference_pins [PORTS];

    assign design_pins[0] = `LOCKSTEP_PORT(u_midamble.u_mid0.u_macro, A);
    assign design_pins[1] = `LOCKSTEP_PORT(u_midamble.u_mid1.u_macro, A);
    assign design_pins[2] = `LOCKSTEP_PORT(u_midamble.u_mid2.u_macro, A);
    assign design_pins[3] = `LOCKSTEP_PORT(u_midamble.u_mid3.u_macro, A);
    assign design_pins[4] = `LOCKSTEP_PORT(u_rx.u_macro, A);
    assign design_pins[5] = `LOCKSTEP_PORT(u_prof0.u_macro, A);
    assign design_pins[6] = `LOCKSTEP_PORT(u_prof0.u_macro, B);
    assign design_pins[7] = `LOCKSTEP_PORT(u_prof1.u_macro, A);
    assign design_pins[8] = `LOCKSTEP_PORT(u_prof1.u_macro, B);

    assign reference_pins[0] = `LOCKSTEP_PORT(reference.u_midamble.u_mid0.u_macro, A);
    assign reference_pins[1] = `LOCKSTEP_PORT(reference.u_midamble.u_mid1.u_macro, A);
    assign reference_pins[2] = `LOCKSTEP_PORT(reference.u_midamble.u_mid2.u_macro, A);
    assign reference_pins[3] = `LOCKSTEP_PORT(reference.u_midamble.u_mid3.u_macro, A);
    assign reference_pins[4] = `LOCKSTEP_PORT(reference.u_rx.u_macro, A);
    assign reference_pins[5] = `LOCKSTEP_PORT(reference.u_prof0.u_macro, A);
    assign reference_pins[6] = `LOCKSTEP_PORT(reference.u_prof0.u_macro, B);
    assign reference_pins[7] = `LOCKSTEP_PORT(reference.u_prof1.u_macro, A);
    assign reference_pins[8] = `LOCKSTEP_PORT(reference.u_prof1.u_macro, B);

    `undef LOCKSTEP_PORT

    // functional outputs of clk; scan_out follows the chains of each release and is left out
    logic [45:0] design_clk_outputs;
    logic [45:0] reference_clk_outputs;

    assign design_clk_outputs = {rx_ready, prof_ready, est_valid, est_data, est_cell, est_ant, est_bin};
    assign reference_clk_outputs = {reference_rx_ready, reference_prof_ready, reference_est_valid, reference_est_data,
                                    reference_est_cell, reference_est_ant, reference_est_bin};

    // Flip-flops without a reset may differ between the two until the core reset has acted, so comparison
    // starts at the third clk edge in a row with rst_n low, which follows a cycle with the synchronized core
    // reset asserted whatever its synchronizer held. pclk outputs also wait for the APB reset.
    bit core_reset_seen = 1'b0;
    bit apb_reset_seen = 1'b0;
    int rst_low_edges = 0;
    longint clk_cycle = 0;
    longint pclk_cycle = 0;
    longint clk_compared = 0;
    longint pclk_compared = 0;
    int mismatches = 0;

    always @(posedge clk) begin
        rst_low_edges = rst_n === 1'b0 ? rst_low_edges + 1 : 0;
        if (rst_low_edges >= 3)
            core_reset_seen <= 1'b1;
    end

    // A random start can break the wrappers' BIST enable assertions before any reset, so assertions are held
    // off until the core reset has acted.
    initial $assertoff;

    always @(posedge core_reset_seen)
        $asserton;

    always @(posedge pclk) begin
        if (presetn === 1'b0)
            apb_reset_seen <= 1'b1;
    end

    function automatic void mismatch(string name, string domain, longint cycle, logic [63:0] design_value,
                                     logic [63:0] reference_value);
        mismatches++;
        if (mismatches == 1)
            $error("lockstep: %s differs in %s cycle %0d at %0t: design %h, release 1.2 %h",
                   name, domain, cycle, $time, design_value, reference_value);
        else if (mismatches <= 10)
            $display("lockstep: %s differs in %s cycle %0d at %0t: design %h, release 1.2 %h",
                     name, domain, cycle, $time, design_value, reference_value);
    endfunction

    function automatic void compare_outputs();
        if (rx_ready !== reference_rx_ready)
            mismatch("rx_ready", "clk", clk_cycle, 64'(rx_ready), 64'(reference_rx_ready));
        if (prof_ready !== reference_prof_ready)
            mismatch("prof_ready", "clk", clk_cycle, 64'(prof_ready), 64'(reference_prof_ready));
        if (est_valid !== reference_est_valid)
            mismatch("est_valid", "clk", clk_cycle, 64'(est_valid), 64'(reference_est_valid));
        if (est_data !== reference_est_data)
            mismatch("est_data", "clk", clk_cycle, 64'(est_data), 64'(reference_est_data));
        if (est_cell !== reference_est_cell)
            mismatch("est_cell", "clk", clk_cycle, 64'(est_cell), 64'(reference_est_cell));
        if (est_ant !== reference_est_ant)
            mismatch("est_ant", "clk", clk_cycle, 64'(est_ant), 64'(reference_est_ant));
        if (est_bin !== reference_est_bin)
            mismatch("est_bin", "clk", clk_cycle, 64'(est_bin), 64'(reference_est_bin));
    endfunction

    // After a random start, the direction, address, data and mask flip-flops that load only with an access hold
    // different values in the two releases until their first access, so there they are compared only while an
    // access uses them. The same holds for the response word, which prdata takes with every response but which
    // only a good read defines. A zero start compares every pin in every cycle.
    bit random_start = 1'b0;

    initial random_start = $test$plusargs("random_start");

    // bits in a port's vector: MEN 152, WEN 151, REN 150, ADDR 149:142, DIN 141:110, BM 108:77, BIST_MEN 74,
    // BIST_WEN 73, BIST_REN 72, BIST_ADDR 71:64, BIST_DIN 63:32
    function automatic logic [PORT_BITS-1:0] cared(logic [PORT_BITS-1:0] design_value,
                                                   logic [PORT_BITS-1:0] reference_value);
        logic [PORT_BITS-1:0] either;
        logic access;
        logic write;
        logic bist_access;
        logic bist_write;
        cared = '1;
        if (!random_start)
            return cared;
        either = design_value | reference_value;
        access = either[152];
        write = access && either[151];
        bist_access = either[74];
        bist_write = bist_access && either[73];
        if (!access)
            cared[151:142] = '0;
        if (!write) begin
            cared[141:110] = '0;
            cared[108:77] = '0;
        end
        if (!bist_access)
            cared[73:64] = '0;
        if (!bist_write)
            cared[63:32] = '0;
    endfunction

    // every pin that differs on a port, most significant first
    function automatic void compare_port(int port, logic [PORT_BITS-1:0] design_value,
                                         logic [PORT_BITS-1:0] reference_value);
        int top;
        logic [PORT_BITS-1:0] care;
        care = cared(design_value, reference_value);
        if (((design_value ^ reference_value) & care) == '0)
            return;
        top = PORT_BITS - 1;
        for (int pin = 0; pin < PORT_PINS; pin++) begin
            logic [63:0] design_field;
            logic [63:0] reference_field;
            logic [63:0] care_field;
            design_field = 64'((design_value >> (top + 1 - PIN_WIDTH[pin])) & ((PORT_BITS'(1) << PIN_WIDTH[pin]) - 1));
            reference_field = 64'((reference_value >> (top + 1 - PIN_WIDTH[pin])) & ((PORT_BITS'(1) << PIN_WIDTH[pin]) - 1));
            care_field = 64'((care >> (top + 1 - PIN_WIDTH[pin])) & ((PORT_BITS'(1) << PIN_WIDTH[pin]) - 1));
            if ((design_field & care_field) !== (reference_field & care_field))
                mismatch({PORT_NAME[port], "_", PIN_NAME[pin]}, "clk", clk_cycle, design_field, reference_field);
            top -= PIN_WIDTH[pin];
        end
    endfunction

    // every pin with clk high, so that a clock pin held low by a gate shows
    always @(posedge clk) begin
        clk_cycle++;
        #(SAMPLE_DELAY);
        if (core_reset_seen) begin
            clk_compared++;
            if (design_clk_outputs !== reference_clk_outputs)
                compare_outputs();
            for (int port = 0; port < PORTS; port++)
                if (design_pins[port] !== reference_pins[port])
                    compare_port(port, design_pins[port], reference_pins[port]);
        end
    end

    // and the pins again with clk low, so that a clock pin held high shows
    always @(negedge clk) begin
        #(SAMPLE_DELAY);
        if (core_reset_seen)
            for (int port = 0; port < PORTS; port++)
                if (design_pins[port] !== reference_pins[port])
                    compare_port(port, design_pins[port], reference_pins[port]);
    end

    always @(posedge pclk) begin
        pclk_cycle++;
        #(SAMPLE_DELAY);
        if (core_reset_seen && apb_reset_seen) begin
            pclk_compared++;
            if (pready !== reference_pready)
                mismatch("pready", "pclk", pclk_cycle, 64'(pready), 64'(reference_pready));
            if (pslverr !== reference_pslverr)
                mismatch("pslverr", "pclk", pclk_cycle, 64'(pslverr), 64'(reference_pslverr));
            if (prdata !== reference_prdata && (!random_start || (pready && !pslverr && !pwrite)))
                mismatch("prdata", "pclk", pclk_cycle, 64'(prdata), 64'(reference_prdata));
        end
    end

    final begin
        $display("lockstep: %0d clk cycles and %0d pclk cycles compared with release 1.2, %0d differences",
                 clk_compared, pclk_compared, mismatches);
        if (mismatches == 0 && clk_compared > 0 && pclk_compared > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule

bind charente_ce lockstep_check u_lockstep (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_last    (rx_last),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_cell   (est_cell),
    .est_ant    (est_ant),
    .est_bin    (est_bin),
    .prof_valid (prof_valid),
    .prof_ready (prof_ready),
    .prof_data  (prof_data),
    .prof_cell  (prof_cell),
    .prof_bin   (prof_bin),
    .prof_noise (prof_noise)
);
