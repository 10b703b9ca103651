`timescale 1ns/1ps

module charente_ce_tb;

    localparam int MAX_SLOTS = 4;
    localparam int MAX_PROBES = 63;
    localparam int MAX_RETURNS = 2304;
    localparam int WATCHDOG_CYCLES = 400000;
    localparam int MEMORY_TEST_WATCHDOG_CYCLES = 2000000;
    localparam int APB_TIMEOUT = 2000;
    localparam int RESET_POINTS = 81;
    localparam int SWEEP_FIRST = 228;
    localparam int SWEEP_POINTS = 28;
    localparam int APB_RESET_POINTS = 30;

    localparam logic [12:0] CTRL = 13'h000;
    localparam logic [12:0] STATUS = 13'h004;
    localparam logic [12:0] NOISE = 13'h008;
    localparam logic [12:0] SLOT_COUNT = 13'h00C;
    localparam logic [12:0] MEMTEST = 13'h010;
    localparam logic [12:0] MEMTEST_DATA = 13'h400;
    localparam logic [12:0] MIDAMBLE = 13'h1000;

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
    logic        rx_valid = 1'b0;
    logic        rx_last = 1'b0;
    logic [63:0] rx_data = '0;
    logic        rx_ready;
    logic        est_valid;
    logic        est_ready = 1'b1;
    logic [31:0] est_data;
    logic [2:0]  est_cell;
    logic        est_ant;
    logic [6:0]  est_bin;
    logic        prof_valid = 1'b0;
    logic        prof_noise = 1'b0;
    logic [15:0] prof_data = '0;
    logic [2:0]  prof_cell = '0;
    logic [6:0]  prof_bin = '0;
    logic        prof_ready;
    logic [7:0]  scan_out;

    charente_ce dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_last(rx_last),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_data(est_data),
        .est_cell(est_cell),
        .est_ant(est_ant),
        .est_bin(est_bin),
        .prof_valid(prof_valid),
        .prof_ready(prof_ready),
        .prof_data(prof_data),
        .prof_cell(prof_cell),
        .prof_bin(prof_bin),
        .prof_noise(prof_noise)
    );

    // cases

    string test_name;
    logic [31:0] sched [0:15];
    logic [31:0] cfg [0:31];
    logic [31:0] mid_mem [0:1023];
    logic [63:0] rx_mem [0:MAX_SLOTS*128-1];
    logic [31:0] exp0 [0:MAX_SLOTS*2048-1];
    logic [31:0] exp1 [0:MAX_SLOTS*2048-1];
    logic [31:0] alt0 [0:(MAX_PROBES+1)*16-1];
    logic [31:0] alt1 [0:(MAX_PROBES+1)*16-1];
    logic [63:0] ret0 [0:MAX_RETURNS-1];
    logic [63:0] ret1 [0:MAX_RETURNS-1];

    int T, F, SLOT_START, RX_READ_LAST, PROF_READ, NOISE_SAMPLE, NORM_DONE, EST_LAST;
    int BIN_LATENCY, PROFILE_LATENCY;
    int nslots;
    int slot_count [0:MAX_SLOTS-1];
    int slot_smooth [0:MAX_SLOTS-1];

    // probes, by phase
    int probe_of_bin [0:1][0:MAX_SLOTS-1][0:127];
    int probe_lead [0:1][0:MAX_PROBES];
    int probe_bin [0:1][0:MAX_PROBES];
    bit probe_tested [0:MAX_PROBES];
    bit probe_new [0:MAX_PROBES];

    // bookkeeping

    int errors = 0;
    longint cyc = 0;
    int phase = 0;
    bit phase_known = 1'b0;
    int timed_slot = -1;

    longint first_beat_edge [0:MAX_SLOTS-1];
    realtime first_beat_time [0:MAX_SLOTS-1];
    int anchor_mode [0:MAX_SLOTS-1];
    bit anchor_known [0:MAX_SLOTS-1];
    longint anchor_base [0:MAX_SLOTS-1];
    bit probe_placed [0:MAX_SLOTS-1][0:127];
    int probes_skipped = 0;
    longint rxlast_edge [0:MAX_SLOTS-1];
    bit rxlast_known [0:MAX_SLOTS-1];
    bit slot_idle [0:MAX_SLOTS-1];
    longint done_edge [0:MAX_SLOTS-1][0:127];
    bit done_flag [0:MAX_SLOTS-1][0:127];
    int cur_slot = 0;
    int cur_bin = 0;
    int cur_idx = 0;
    int slots_done = 0;
    int bins_seen [0:MAX_SLOTS-1];
    bit bin_exp_ok = 1'b1;
    bit bin_alt_ok = 1'b1;
    int lat_min = 1 << 30;
    int lat_max = -1;
    int lat_bins = 0;

    typedef struct {
        logic [63:0] data;
        bit last;
        int slot;
        int beat;
    } beat_t;
    beat_t rx_queue [$];
    bit rx_hold = 1'b0;
    int rx_accepted_junk = 0;

    int ret_idx = 0;
    bit ret_presenting = 1'b0;
    bit ret_exact = 1'b0;
    longint ret_target = 0;
    longint last_accept_edge = 0;
    int prep_slot = -1;
    bit prof_ready_seen = 1'b0;
    bit prof_ready_parity = 1'b0;
    bit prev_prof_ready = 1'b0;
    bit prev_rx_ready = 1'b0;

    int est_mode = 0;
    longint est_stall_until = 0;
    bit prev_est_hold = 1'b0;
    logic [42:0] prev_est_payload = '0;

    int rst_low_edges = 0;
    int rst_high_edges = 0;
    bit out_of_reset = 1'b0;
    longint sweep_from = -1;
    bit sweep_checked = 1'b1;

    function automatic void fail(string message);
        errors++;
        if (errors <= 30)
            $display("[%0t] cycle %0d: %s", $time, cyc, message);
    endfunction

    function automatic logic [63:0] ret_entry(int index);
        return phase != 0 ? ret1[index] : ret0[index];
    endfunction

    function automatic logic [31:0] expected_word(int index);
        return phase != 0 ? exp1[index] : exp0[index];
    endfunction

    function automatic logic [31:0] alternative_word(int index);
        return phase != 0 ? alt1[index] : alt0[index];
    endfunction

    // fields of a return entry
    function automatic int entry_kind(logic [63:0] entry);
        return int'(entry[63:60]);
    endfunction

    function automatic int entry_probe(logic [63:0] entry);
        return int'(entry[59:54]);
    endfunction

    function automatic int entry_slot(logic [63:0] entry);
        return int'(entry[53:52]);
    endfunction

    function automatic int entry_trigger(logic [63:0] entry);
        return int'(entry[50:44]);
    endfunction

    function automatic int entry_delay(logic [63:0] entry);
        return int'($signed(entry[43:32]));
    endfunction

    function automatic int entry_bin(logic [63:0] entry);
        return int'(entry[22:16]);
    endfunction

    // the loader reads cells 0, 1, 4 and 5 at PROF_READ and the other cells a cycle later
    function automatic longint lead_target(logic [63:0] entry);
        return anchor_base[entry_slot(entry)] + longint'(entry_bin(entry) * T + PROF_READ + int'(entry[29]) - entry_delay(entry));
    endfunction

    // every clk edge: monitors, estimate check and stream drivers

    always @(posedge clk) begin : tick
        longint edge_now;
        logic [63:0] entry;
        int kind;
        int slot;
        bit go;
        longint target;

        edge_now = cyc;
        cyc = cyc + 1;

        // core reset window
        if (rst_n !== 1'b1) begin
            if (rst_high_edges > 0)
                rst_low_edges = 0;
            rst_low_edges++;
            rst_high_edges = 0;
        end else begin
            rst_high_edges++;
        end
        if (rst_n === 1'b1 && rst_high_edges == 2 && rst_low_edges >= 3) begin
            sweep_from = edge_now;
            sweep_checked = 1'b0;
        end
        if ((rst_n !== 1'b1 && rst_low_edges >= 3) || (rst_n === 1'b1 && rst_high_edges <= 2 && rst_low_edges >= 3)) begin
            if (rx_ready !== 1'b0 || prof_ready !== 1'b0 || est_valid !== 1'b0)
                fail($sformatf("core reset: rx_ready %b prof_ready %b est_valid %b, expected all low", rx_ready, prof_ready, est_valid));
        end
        if (rst_n === 1'b1 && rst_high_edges == 3)
            out_of_reset = 1'b1;
        if (rst_n !== 1'b1)
            out_of_reset = 1'b0;
        if (out_of_reset && $isunknown({rx_ready, prof_ready, est_valid}))
            fail("unknown level on rx_ready, prof_ready or est_valid after reset");

        // one transfer every second cycle at most
        if (out_of_reset && rx_ready === 1'b1 && prev_rx_ready)
            fail("rx_ready high in two consecutive cycles");
        if (out_of_reset && prof_ready === 1'b1 && prev_prof_ready)
            fail("prof_ready high in two consecutive cycles");
        prev_rx_ready = rx_ready === 1'b1;
        prev_prof_ready = prof_ready === 1'b1;
        if (prof_ready === 1'b1) begin
            prof_ready_seen = 1'b1;
            prof_ready_parity = edge_now[0];
            if (!sweep_checked && sweep_from >= 0) begin
                sweep_checked = 1'b1;
                if (edge_now - sweep_from < 256)
                    fail($sformatf("prof_ready high %0d cycles after the core reset ended, before the 256-cycle sweep", edge_now - sweep_from));
                else if (edge_now - sweep_from > 256 + 16)
                    fail($sformatf("prof_ready first high %0d cycles after the core reset ended", edge_now - sweep_from));
            end
        end

        // received spectrum
        if (rx_valid && rx_ready === 1'b1) begin
            beat_t beat;
            beat = rx_queue.pop_front();
            if (beat.slot < 0)
                rx_accepted_junk++;
            else begin
                if (beat.beat == 0) begin
                    first_beat_edge[beat.slot] = edge_now;
                    first_beat_time[beat.slot] = $realtime;
                end
                if (beat.last) begin
                    rxlast_edge[beat.slot] = edge_now;
                    rxlast_known[beat.slot] = 1'b1;
                    if (anchor_mode[beat.slot] == 0) begin
                        anchor_base[beat.slot] = edge_now + SLOT_START + F * T;
                        anchor_known[beat.slot] = 1'b1;
                    end
                    if (beat.slot == timed_slot) begin
                        if (!prof_ready_seen)
                            fail("prof_ready never seen high before the timed slot");
                        phase = int'((anchor_base[beat.slot] + PROF_READ - prof_ready_parity) & 1);
                        phase_known = 1'b1;
                    end
                end
            end
        end

        // a presented beat stays until it is taken
        if (!(rx_valid && rx_ready !== 1'b1)) begin
            if (rx_queue.size() > 0 && !rx_hold) begin
                rx_valid <= 1'b1;
                rx_data <= rx_queue[0].data;
                rx_last <= rx_queue[0].last;
            end else begin
                rx_valid <= 1'b0;
                rx_last <= 1'b0;
            end
        end

        // estimates, judged only once the core reset has acted
        if (prev_est_hold && out_of_reset) begin
            if (est_valid !== 1'b1 || {est_data, est_cell, est_ant, est_bin} !== prev_est_payload)
                fail("est_ payload changed or est_valid fell before the estimate was accepted");
        end
        prev_est_hold = out_of_reset && est_valid === 1'b1 && !est_ready;
        prev_est_payload = {est_data, est_cell, est_ant, est_bin};
        if (out_of_reset && est_valid === 1'b1 && est_ready)
            check_estimate(edge_now);

        // profile returns
        if (prof_valid && prof_ready === 1'b1) begin
            if (ret_exact && edge_now != ret_target)
                fail($sformatf("return %0d accepted at cycle %0d, targeted at %0d", ret_idx, edge_now, ret_target));
            last_accept_edge = edge_now;
            ret_idx++;
            ret_presenting = 1'b0;
            prof_valid <= 1'b0;
        end else if (ret_presenting && ret_exact && edge_now >= ret_target) begin
            fail($sformatf("return %0d not accepted at its target cycle %0d (prof_ready %b)", ret_idx, ret_target, prof_ready));
            ret_exact = 1'b0;
        end
        if (!ret_presenting && ret_idx < MAX_RETURNS) begin
            entry = ret_entry(ret_idx);
            kind = entry_kind(entry);
            slot = entry_slot(entry);
            go = 1'b0;
            target = 0;
            case (kind)
                1: if (done_flag[slot][entry_trigger(entry)]) begin
                    target = done_edge[slot][entry_trigger(entry)] + entry_delay(entry);
                    go = 1'b1;
                end
                2: if (prep_slot >= slot) begin
                    target = edge_now + 1;
                    go = 1'b1;
                end
                3: if (anchor_known[slot] && phase_known) begin
                    target = lead_target(entry);
                    go = 1'b1;

                    // A probe whose edge has the wrong phase of prof_ready, or whose bin already has one, is
                    // left out. Runs with phased cases are built so that this never happens.
                    if (cfg[3] == 0 && (target <= edge_now || target[0] != prof_ready_parity || probe_placed[slot][entry_bin(entry)])) begin
                        go = 1'b0;
                        probes_skipped++;
                        ret_idx++;
                    end
                end
                4: begin
                    target = last_accept_edge + entry_delay(entry);
                    go = 1'b1;
                end
                default: ;
            endcase
            if (go && target <= edge_now + 1) begin
                if (target < edge_now + 1 && entry[51])
                    fail($sformatf("return %0d could not be placed at cycle %0d", ret_idx, target));
                if (kind == 3 && cfg[3] == 0) begin
                    probe_placed[slot][entry_bin(entry)] = 1'b1;
                    probe_of_bin[0][slot][entry_bin(entry)] = entry_probe(entry);
                end
                ret_presenting = 1'b1;
                ret_exact = entry[51];
                ret_target = edge_now + 1 > target ? edge_now + 1 : target;
                prof_valid <= 1'b1;
                prof_noise <= entry[31];
                prof_cell <= entry[30:28];
                prof_bin <= entry[22:16];
                prof_data <= entry[15:0];
            end
        end

        // estimate backpressure
        if (est_mode == 0)
            est_ready <= 1'b1;
        else if (edge_now < est_stall_until)
            est_ready <= 1'b0;
        else
            est_ready <= ($urandom % 100) < 55;
    end

    task automatic check_estimate(longint edge_now);
        int count;
        int expected_cell;
        int expected_ant;
        int index;
        int probe;
        logic [31:0] expected;
        logic [31:0] other;

        if (cur_slot >= nslots) begin
            fail($sformatf("estimate beyond the expected slots: bin %0d expected_cell %0d antenna %0d", est_bin, est_cell, est_ant));
            return;
        end
        count = slot_count[cur_slot];
        expected_cell = count - 1 - cur_idx / 2;
        expected_ant = cur_idx % 2;
        if (int'(est_bin) != cur_bin || int'(est_cell) != expected_cell || int'(est_ant) != expected_ant)
            fail($sformatf("slot %0d: estimate tagged bin %0d cell %0d antenna %0d, expected bin %0d cell %0d antenna %0d",
                           cur_slot, est_bin, est_cell, est_ant, cur_bin, expected_cell, expected_ant));
        index = ((cur_slot * 128 + cur_bin) * 8 + expected_cell) * 2 + expected_ant;
        expected = expected_word(index);
        probe = probe_of_bin[phase][cur_slot][cur_bin];
        if (probe != 0) begin
            other = alternative_word(probe * 16 + expected_cell * 2 + expected_ant);

            // unphased cases give the bin without the return and, as the alternative, with it
            if (cfg[3] == 0 && probe_lead[0][probe] >= PROFILE_LATENCY) begin
                logic [31:0] swap;
                swap = expected;
                expected = other;
                other = swap;
            end
            if (est_data !== expected)
                bin_exp_ok = 1'b0;
            if (est_data !== other)
                bin_alt_ok = 1'b0;
        end else if (est_data !== expected) begin
            fail($sformatf("slot %0d bin %0d cell %0d antenna %0d: estimate %08h, model %08h",
                           cur_slot, cur_bin, expected_cell, expected_ant, est_data, expected));
        end

        cur_idx++;
        if (cur_idx < 2 * count)
            return;

        done_edge[cur_slot][cur_bin] = edge_now;
        done_flag[cur_slot][cur_bin] = 1'b1;
        bins_seen[cur_slot]++;
        if (probe != 0)
            judge_probe(probe);
        if (slot_idle[cur_slot] && rxlast_known[cur_slot]) begin
            longint latency;
            latency = edge_now - (rxlast_edge[cur_slot] + SLOT_START + (F + cur_bin - 1) * T + RX_READ_LAST);
            lat_bins++;
            if (int'(latency) < lat_min)
                lat_min = int'(latency);
            if (int'(latency) > lat_max)
                lat_max = int'(latency);
            if (latency != BIN_LATENCY)
                fail($sformatf("slot %0d bin %0d: bin latency %0d, model %0d", cur_slot, cur_bin, latency, BIN_LATENCY));
        end
        cur_idx = 0;
        bin_exp_ok = 1'b1;
        bin_alt_ok = 1'b1;
        cur_bin++;
        if (cur_bin == 128) begin
            cur_bin = 0;
            cur_slot++;
            slots_done++;
        end
    endtask

    task automatic judge_probe(int probe);
        int lead;
        bit model_new;
        lead = probe_lead[phase][probe];
        model_new = lead >= PROFILE_LATENCY;
        probe_tested[probe] = 1'b1;
        if (bin_exp_ok)
            probe_new[probe] = model_new;
        else if (bin_alt_ok) begin
            probe_new[probe] = !model_new;
            fail($sformatf("bin %0d: return placed %0d cycles before the loader's read was %s, the model says %s",
                           probe_bin[phase][probe], lead, model_new ? "not used" : "used", model_new ? "used" : "not used"));
        end else
            fail($sformatf("bin %0d: estimates match neither the old nor the new power of the return placed %0d cycles before the read",
                           probe_bin[phase][probe], lead));
    endtask

    // APB side checks

    int preset_low_edges = 0;
    int preset_high_edges = 1000;
    bit apb_started = 1'b0;

    // The first APB reset is judged from its second edge, because flip-flops that power up low see no
    // falling reset. Later resets must hold pready low from the first edge.
    always @(posedge pclk) begin
        if (presetn !== 1'b1) begin
            if (preset_high_edges > 0)
                preset_low_edges = 0;
            preset_low_edges++;
            preset_high_edges = 0;
        end else begin
            preset_high_edges++;
            if (preset_high_edges > 2 && preset_low_edges > 0)
                apb_started = 1'b1;
        end
        if ((presetn !== 1'b1 || preset_high_edges <= 2) && preset_low_edges > (apb_started ? 0 : 1) && pready !== 1'b0)
            fail($sformatf("pready %b during the APB reset", pready));
        if (presetn === 1'b1 && preset_high_edges > 3 && $isunknown({pready, psel && pready ? pslverr : 1'b0}))
            fail("unknown level on pready or pslverr");
    end

    // APB master

    bit apb_abort = 1'b0;

    task automatic apb(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error, input bit now = 1'b0);
        int waited = 0;

        // inputs change 1 ns after the edge, so no simulator sees them at the edge itself
        if (!now)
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
            if (presetn !== 1'b1) begin
                rdata = 'x;
                error = 1'b1;
                apb_abort = 1'b1;
                break;
            end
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

    task automatic apb_read(logic [12:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
        bit error;
        apb(1'b0, address, 32'h0, data, error);
        if (error != expect_error)
            fail($sformatf("APB read %04h: pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    task automatic apb_expect(logic [12:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("APB read %04h = %08h, expected %08h (mask %08h)", address, data, value, mask));
    endtask

    function automatic logic [12:0] mid_address(int cell_index, int bin);
        return MIDAMBLE + 13'(4 * (128 * cell_index + bin));
    endfunction

    function automatic logic [31:0] ctrl_value(bit enable, int count, int smooth);
        return {13'h0, 3'(smooth), 5'h0, 3'(count - 1), 7'h0, enable};
    endfunction

    // sequences

    task automatic wait_clk(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic reset_both();
        #1.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_clk(12);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_clk(4);
        repeat (4) @(posedge pclk);
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit = 5000);
        logic [31:0] data;
        int polls = 0;
        forever begin
            apb_read(STATUS, data);
            if ((data & mask) == value)
                break;
            polls++;
            if (polls > limit) begin
                fail($sformatf("STATUS stayed %08h, waiting for %08h under %08h", data, value, mask));
                break;
            end
            wait_clk(20);
        end
    endtask

    // STATUS comes through synchronizers and lags the core by up to three pclk cycles
    task automatic settle();
        repeat (5) @(posedge pclk);
    endtask

    task automatic wait_profile_ready();
        wait_status(32'h7, 32'h4);
    endtask

    task automatic wait_idle();
        wait_status(32'h7, 32'h4);
    endtask

    task automatic load_midamble();
        for (int i = 0; i < 1024; i++)
            apb_write(mid_address(i / 128, i % 128), mid_mem[i]);
    endtask

    task automatic set_ctrl(bit enable, int count, int smooth);
        apb_write(CTRL, ctrl_value(enable, count, smooth));
    endtask

    task automatic push_beat(logic [63:0] data, bit last, int slot, int beat);
        beat_t item;
        item.data = data;
        item.last = last;
        item.slot = slot;
        item.beat = beat;
        rx_queue.push_back(item);
    endtask

    task automatic send_flush();
        push_beat({$urandom, $urandom}, 1'b1, -1, 0);
    endtask

    task automatic send_slot(int slot, bit idle = 1'b0);
        slot_idle[slot] = idle;
        for (int k = 0; k < 128; k++)
            push_beat(rx_mem[slot * 128 + k], k == 127, slot, k);
    endtask

    task automatic send_junk(int beats, int last_at);
        for (int k = 1; k <= beats; k++)
            push_beat({$urandom, $urandom}, k == last_at, -1, k);
    endtask

    task automatic wait_rx_drained(int limit = 60000);
        int waited = 0;
        while (rx_queue.size() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (rx_queue.size() > 0)
            fail($sformatf("%0d received-spectrum beats never accepted", rx_queue.size()));
    endtask

    task automatic wait_slot_done(int slot, int limit = 120000);
        int waited = 0;
        while (slots_done <= slot && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (slots_done <= slot)
            fail($sformatf("slot %0d not complete: %0d bins out", slot, bins_seen[slot]));
    endtask

    task automatic wait_bin_done(int slot, int bin, int limit = 120000);
        int waited = 0;
        while (!done_flag[slot][bin] && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!done_flag[slot][bin])
            fail($sformatf("bin %0d of slot %0d never left", bin, slot));
    endtask

    task automatic prepare_slot(int slot);
        int waited = 0;
        prep_slot = slot;
        forever begin
            logic [63:0] entry;
            entry = ret_entry(ret_idx);
            if (!ret_presenting && !(entry_kind(entry) == 2 && entry_slot(entry) <= slot))
                break;
            @(posedge clk);
            waited++;
            if (waited > 20000) begin
                fail("returns before the slot never accepted");
                break;
            end
        end
    endtask

    task automatic start_common(int count, int smooth);
        reset_both();
        wait_profile_ready();
        load_midamble();
        prepare_slot(0);
        set_ctrl(1'b1, count, smooth);
        send_flush();
    endtask

    task automatic check_returns_done();
        logic [63:0] entry;
        entry = ret_entry(ret_idx);
        if (entry_kind(entry) != 0 || ret_presenting)
            fail($sformatf("profile returns left unsent from entry %0d", ret_idx));
    endtask

    task automatic abandon_slot(int next_slot);
        cur_slot = next_slot;
        cur_bin = 0;
        cur_idx = 0;
        slots_done = next_slot;
        bin_exp_ok = 1'b1;
        bin_alt_ok = 1'b1;
    endtask

    // core reset timed against the clock: falls now, rises after `cycles` edges,
    // and returns at the edge at which the reset ends
    task automatic pulse_core_reset(int cycles);
        rst_n = 1'b0;
        wait_clk(cycles);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
    endtask

    // runs

    task automatic run_workload();
        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        send_slot(1);
        send_slot(2);
        wait_slot_done(2, 90000);

        // the stretch in which the slots run, as a window for the power figure
        $display("FIGURE busy_from_ns %0d", longint'(first_beat_time[0]));
        $display("FIGURE busy_to_ns %0d", longint'($realtime));
        check_returns_done();
        settle();
        apb_expect(NOISE, cfg[6]);
        apb_expect(SLOT_COUNT, 3);
        apb_expect(STATUS, 32'h4, 32'h107);
        if (done_flag[0][127])
            $display("FIGURE slot_cycles %0d", done_edge[0][127] - first_beat_edge[0]);
    endtask

    // The frames of a slot are moved by one cycle against prof_ready, so that returns can be placed at the
    // leads that the first slot's phase rules out. The estimates are held back until the frames stop, and
    // released one edge later on each further attempt until the frames come back on the other phase.
    task automatic shifted_slot(int slot);
        longint release_edge;
        longint base;
        int bin;
        bit last_parity;
        est_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
        est_mode = 1;
        send_slot(slot);
        wait (rxlast_known[slot]);
        for (int attempt = 0; attempt < 3; attempt++) begin
            wait_clk(2400);
            if (attempt > 0 && cyc[0] == last_parity)
                wait_clk(1);
            last_parity = cyc[0];
            est_mode = 0;
            release_edge = cyc;
            bin = 0;
            forever begin
                wait_bin_done(slot, bin);
                if (done_edge[slot][bin] >= release_edge + 3 * T || !done_flag[slot][bin])
                    break;
                bin++;
            end
            base = done_edge[slot][bin] - NORM_DONE - EST_LAST - longint'(bin * T);
            $display("slot %0d: frames resumed with bin %0d, %0s phase", slot, bin,
                     ((base - anchor_base[0]) & 1) != 0 ? "other" : "same");
            if (((base - anchor_base[0]) & 1) != 0 || attempt == 2) begin
                anchor_base[slot] = base;
                anchor_known[slot] = 1'b1;
                break;
            end
            est_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
            est_mode = 1;
        end
        wait_slot_done(slot);
    endtask

    task automatic run_latency();
        int measured;
        int expected;
        bit boundary_tested;
        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        wait_slot_done(0);
        if (nslots > 1) begin
            wait_idle();
            prepare_slot(1);
            shifted_slot(1);
        end
        check_returns_done();

        $display("%0d probe candidates left out for the phase of prof_ready", probes_skipped);
        if (lat_bins != 128)
            fail($sformatf("bin latency measured on %0d bins", lat_bins));
        else if (lat_min != lat_max)
            fail($sformatf("bin latency varies from %0d to %0d cycles", lat_min, lat_max));
        if (lat_bins > 0)
            $display("FIGURE bin_latency %0d", lat_max);
        $display("bin latency %0d to %0d cycles over %0d bins, model %0d", lat_min, lat_max, lat_bins, BIN_LATENCY);

        measured = 1 << 30;
        expected = 1 << 30;
        boundary_tested = 1'b0;
        for (int p = 1; p <= MAX_PROBES; p++) begin
            if (!probe_tested[p])
                continue;
            $display("return %0d cycles before the loader's read: %s", probe_lead[phase][p], probe_new[p] ? "used" : "not used");
            if (probe_new[p] && probe_lead[phase][p] < measured)
                measured = probe_lead[phase][p];
            if (probe_lead[phase][p] >= PROFILE_LATENCY && probe_lead[phase][p] < expected)
                expected = probe_lead[phase][p];
            if (probe_lead[phase][p] == PROFILE_LATENCY)
                boundary_tested = 1'b1;
        end
        for (int p = 1; p <= MAX_PROBES; p++)
            if (probe_tested[p] && !probe_new[p] && probe_lead[phase][p] > measured)
                fail($sformatf("return %0d cycles ahead not used although %0d cycles ahead was", probe_lead[phase][p], measured));
        if (measured == 1 << 30)
            fail("no return was used by the loader");
        else begin
            $display("FIGURE profile_latency %0d", measured);
            if (measured != expected)
                fail($sformatf("profile latency %0d, model %0d", measured, expected));
        end
        if (!boundary_tested)
            $display("note: no return could be placed exactly %0d cycles ahead in this run", PROFILE_LATENCY);
    endtask

    task automatic run_core_reset();
        logic [31:0] data;
        logic [31:0] original;
        logic [31:0] found;
        bit midamble_error;
        bit ctrl_error;
        logic [31:0] ignored;

        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        send_junk(128, 128);

        // reset in mid-slot: intake mid-stream, last bins in flight, midamble write waiting
        wait (rx_accepted_junk >= 61);
        fork
            apb(1'b1, mid_address(5, 9), ~mid_mem[5 * 128 + 9], ignored, midamble_error);
            begin
                wait (psel && penable);
                #2.0;
                check_returns_done();
                if (bins_seen[0] < 100 || bins_seen[0] >= 128)
                    fail($sformatf("core reset came with %0d bins of the slot out", bins_seen[0]));
                pulse_core_reset(10);
            end
        join
        if (!midamble_error)
            fail("midamble write cut by the core reset ended without pslverr");

        // First access after the reset ends. It falls at the edge of the two pclk cycles in which accesses
        // that need the core are refused, so either outcome holds, but it must be the one reported.
        apb(1'b1, CTRL, ctrl_value(1'b0, 8, 1), ignored, ctrl_error, 1'b1);
        abandon_slot(1);
        rx_hold = 1'b1;
        repeat (4) @(posedge pclk);
        apb_expect(CTRL, ctrl_error ? 0 : ctrl_value(1'b0, 8, 1));
        wait_profile_ready();
        apb_expect(NOISE, 64);
        apb_expect(SLOT_COUNT, 0);
        apb_expect(mid_address(5, 9), mid_mem[5 * 128 + 9]);

        // the rest of the cut slot is discarded and the next one taken
        set_ctrl(1'b1, slot_count[1], slot_smooth[1]);
        rx_hold = 1'b0;
        send_slot(1, 1'b1);
        wait_slot_done(1);
        settle();
        apb_expect(STATUS, 32'h4, 32'h107);
        apb_expect(SLOT_COUNT, 1);
        apb_expect(NOISE, 64);

        // a midamble write that the core may take, cut by a core reset
        set_ctrl(1'b0, 8, 0);
        wait_idle();
        apb_read(mid_address(6, 77), original);
        send_junk(128, 128);
        wait (rx_accepted_junk >= 128 + 30 + 1);
        fork
            apb(1'b1, mid_address(6, 77), 32'h5A5A_A5A5, ignored, midamble_error);
            begin
                wait (psel && penable);
                #1.0;
                pulse_core_reset(4);
            end
        join
        apb(1'b0, STATUS, 0, data, ctrl_error, 1'b1);
        if (ctrl_error)
            fail("STATUS read in the first cycle after the core reset ended with pslverr");
        if (!midamble_error)
            fail("midamble write cut by the core reset ended without pslverr");
        wait_rx_drained();
        wait_profile_ready();
        apb_read(mid_address(6, 77), found);
        if (found !== original && found !== 32'h5A5A_A5A5)
            fail($sformatf("midamble word %08h after a cut write, expected %08h or 5a5aa5a5", found, original));
        wait_clk(300);
        apb_expect(mid_address(6, 77), found);
        apb_expect(SLOT_COUNT, 0);
        apb_expect(CTRL, 0);

        // A CTRL write cut by a core reset must not reach CTRL after the reset, which clears it.
        fork
            apb(1'b1, CTRL, ctrl_value(1'b1, 3, 2), ignored, ctrl_error);
            begin
                wait (psel && penable);
                #1.0;
                pulse_core_reset(4);
            end
        join
        if (!ctrl_error)
            fail("CTRL write cut by the core reset ended without pslverr");
        apb(1'b0, CTRL, 0, data, ctrl_error, 1'b1);
        if (!ctrl_error && data !== 0)
            fail($sformatf("CTRL read %08h in the first cycle after the core reset ended", data));
        wait_profile_ready();
        apb_expect(CTRL, 0);
        wait_clk(300);
        apb_expect(CTRL, 0);

        // With no access in flight, a core reset after exactly one bridged access since the last reset
        // leaves the toggles set; a bridge that kept the APB side's toggle would replay the held CTRL write.
        for (int attempt = 0; attempt < 6; attempt++) begin
            pulse_core_reset(4);
            repeat (4) @(posedge pclk);
            wait_profile_ready();
            set_ctrl(1'b0, 5, 3);
            wait_clk(40 + attempt);
            #(1.1 * attempt);
            pulse_core_reset(4);
            repeat (4) @(posedge pclk);
            wait_profile_ready();
            wait_clk(100);
            apb_expect(CTRL, 0);
        end

        // The core reset falls at points 2.5 ns apart across one access, so that some point lands in every
        // pclk cycle of it. Whatever the point, the outcome reported must be the one that took place: a CTRL
        // read reported good returns the value written before the reset, and a midamble write or read refused
        // for the enable ends with pslverr, the write leaving the word unchanged. The STATUS read puts a
        // different word on prdata ahead of each CTRL read.
        for (int point = 0; point < RESET_POINTS; point++) begin
            set_ctrl(1'b1, 6, 5);
            apb_read(STATUS, data);
            access_cut(1'b0, CTRL, 32'h0, 2.5 * point, data, ctrl_error);
            if (!ctrl_error && data !== ctrl_value(1'b1, 6, 5))
                fail($sformatf("CTRL read with a core reset %0.1f ns after its setup: %08h without pslverr",
                               2.5 * point, data));
            set_ctrl(1'b1, 6, 5);
            access_cut(1'b1, mid_address(4, 33), ~mid_mem[4 * 128 + 33], 2.5 * point, ignored, midamble_error);
            if (!midamble_error)
                fail($sformatf("refused midamble write with a core reset %0.1f ns after its setup ended without pslverr",
                               2.5 * point));
            set_ctrl(1'b1, 6, 5);
            access_cut(1'b0, mid_address(4, 33), 32'h0, 2.5 * point, data, midamble_error);
            if (!midamble_error)
                fail($sformatf("refused midamble read with a core reset %0.1f ns after its setup ended without pslverr",
                               2.5 * point));
        end
        wait_profile_ready();
        apb_expect(mid_address(4, 33), mid_mem[4 * 128 + 33]);
        reset_second_edge();
    endtask

    // stream outputs seen between clk edges
    bit edge_watch = 1'b0;
    realtime last_rise = 0.0;

    always @(posedge clk)
        last_rise = $realtime;

    always @(rx_ready, prof_ready, est_valid, est_data, est_cell, est_ant, est_bin)
        if (edge_watch && $realtime != last_rise)
            fail($sformatf("stream outputs changed %0.3f ns after a clk edge, with rst_n low: rx_ready %b prof_ready %b est_valid %b",
                           $realtime - last_rise, rx_ready, prof_ready, est_valid));

    // The core reset acts at the second clk edge after rst_n falls. rst_n falls 1 ns after an edge with an
    // estimate waiting on the port and a slot held, once in a cycle with prof_ready high and once with it low.
    task automatic reset_second_edge();
        logic [45:0] at_fall;
        logic [45:0] at_first;
        for (int ready = 1; ready >= 0; ready--) begin
            set_ctrl(1'b1, 2, 0);
            est_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
            est_mode = 1;
            send_flush();
            send_junk(128, 128);
            wait (est_valid === 1'b1);
            do begin
                @(posedge clk);
                #1.0;
            end while (prof_ready !== 1'(ready));
            at_fall = {rx_ready, prof_ready, est_valid, est_data, est_cell, est_ant, est_bin};
            edge_watch = 1'b1;
            fork
                pulse_core_reset(4);
                begin
                    @(posedge clk);
                    #0.5;
                    at_first = {rx_ready, prof_ready, est_valid, est_data, est_cell, est_ant, est_bin};
                    if (at_first !== {1'b0, !at_fall[44], at_fall[43:0]})
                        fail($sformatf("first edge after rst_n fell: rx_ready %b prof_ready %b est_valid %b est_ payload %h, expected 0 %b 1 %h",
                                       at_first[45], at_first[44], at_first[43], at_first[42:0], !at_fall[44], at_fall[42:0]));
                    @(posedge clk);
                    #0.5;
                    edge_watch = 1'b0;
                    if ({rx_ready, prof_ready, est_valid} !== 3'b000)
                        fail($sformatf("second edge after rst_n fell: rx_ready %b prof_ready %b est_valid %b, expected all low",
                                       rx_ready, prof_ready, est_valid));
                end
            join
            if (at_fall[45:43] !== {1'b0, 1'(ready), 1'b1})
                fail($sformatf("rst_n fell with rx_ready %b prof_ready %b est_valid %b, not the case intended",
                               at_fall[45], at_fall[44], at_fall[43]));
            est_mode = 0;
            wait_rx_drained();
            wait_profile_ready();
        end
        apb_expect(CTRL, 0);
        apb_expect(SLOT_COUNT, 0);
    endtask

    // an access with a core reset falling `offset` after its setup cycle begins, then the wait for the core
    task automatic access_cut(bit write, logic [12:0] address, logic [31:0] wdata, real offset,
                              output logic [31:0] rdata, output bit error);
        fork
            apb(write, address, wdata, rdata, error);
            begin
                wait (psel);
                #(offset);
                pulse_core_reset(4);
            end
        join
        wait_status(32'h1, 32'h0);
    endtask

    task automatic run_apb_reset();
        logic [31:0] first;
        logic [31:0] ignored;
        bit error;
        logic [31:0] original;
        logic [31:0] word;

        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        send_slot(1);

        // APB reset with a CTRL write waiting for the core
        wait_bin_done(0, 20);
        fork
            apb(1'b1, CTRL, ctrl_value(1'b1, 4, int'(cfg[2])), ignored, error);
            begin
                wait (psel && penable);
                #2.0;
                presetn = 1'b0;
                repeat (5) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
                @(posedge pclk);
            end
        join
        apb_abort = 1'b0;

        // first access: setup in the cycle after the reset ends
        apb(1'b0, CTRL, 0, first, error);
        if (error)
            fail("CTRL read in the first cycle after the APB reset ended with pslverr");
        if (first !== ctrl_value(1'b1, 8, int'(cfg[2])) && first !== ctrl_value(1'b1, 4, int'(cfg[2])))
            fail($sformatf("CTRL %08h after an APB reset cut its write", first));
        wait_clk(200);
        apb_expect(CTRL, first);
        set_ctrl(1'b1, slot_count[1], int'(cfg[2]));
        wait_slot_done(1);
        check_returns_done();
        apb_expect(SLOT_COUNT, 2);

        // APB reset with a midamble write waiting, core idle
        set_ctrl(1'b0, 8, 0);
        wait_idle();
        apb_read(mid_address(3, 100), original);
        fork
            apb(1'b1, mid_address(3, 100), 32'h1234_8765, ignored, error);
            begin
                wait (psel && penable);
                #1.0;
                presetn = 1'b0;
                repeat (3) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
                @(posedge pclk);
            end
        join
        apb_abort = 1'b0;
        apb(1'b0, mid_address(3, 100), 0, word, error);
        if (error)
            fail("midamble read in the first cycle after the APB reset ended with pslverr");
        if (word !== original && word !== 32'h1234_8765)
            fail($sformatf("midamble word %08h after an APB reset cut its write", word));
        wait_clk(300);
        apb_expect(mid_address(3, 100), word);
        apb_expect(CTRL, ctrl_value(1'b0, 8, 0));
        apb_expect(SLOT_COUNT, 2);

        // With no access in flight, an APB reset after exactly one bridged access since the last one leaves
        // the toggles set; a bridge that kept the core's acknowledge would replay the held write-one-to-clear.
        // The reset falls at a different point of both clocks each time.
        apb_reset_pulse(3.0);
        for (int attempt = 0; attempt < 8; attempt++) begin
            send_junk(10, 10);
            wait_rx_drained();
            wait_clk(40);
            apb_write(STATUS, 32'h100);
            settle();
            apb_expect(STATUS, 32'h0, 32'h100);
            send_junk(10, 10);
            wait_rx_drained();
            wait_clk(40 + attempt);
            apb_expect(STATUS, 32'h100, 32'h100);
            // odd attempts give pulses shorter than a clk cycle
            apb_reset_pulse(0.5 + 2.5 * attempt, attempt % 2 != 0 ? 1.0 + 1.5 * attempt : 0.0);
            wait_clk(200);
            apb_expect(STATUS, 32'h104, 32'h107);
        end
    endtask

    // a width of 0 holds the reset for three pclk cycles
    task automatic apb_reset_pulse(real offset, real width = 0.0);
        @(posedge pclk);
        #(offset);
        presetn = 1'b0;
        if (width > 0.0)
            #(width);
        else begin
            repeat (3) @(posedge pclk);
            @(negedge pclk);
        end
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
    endtask

    task automatic run_backpressure();
        start_common(slot_count[0], slot_smooth[0]);
        est_mode = 1;
        send_slot(0);
        send_slot(1);
        send_slot(2);
        send_slot(3);
        wait_bin_done(0, 0);
        set_ctrl(1'b1, slot_count[1], slot_smooth[1]);
        wait_bin_done(0, 50);
        est_stall_until = cyc + 2500;
        wait_bin_done(1, 0);
        set_ctrl(1'b1, slot_count[2], slot_smooth[2]);
        wait_bin_done(1, 90);
        est_stall_until = cyc + 3000;
        hold_last_bin(2);
        wait_slot_done(3, 150000);
        check_returns_done();
        apb_expect(SLOT_COUNT, nslots);
    endtask

    // The frames of `slot` are held between bins 126 and 127 until the next slot is in, so that the next slot,
    // with its own count, starts while bin 127 is still in the solver. Every estimate of bin 127 must still
    // leave under the count of its own slot.
    task automatic hold_last_bin(int slot);
        longint lead;
        wait_bin_done(slot, 0);
        set_ctrl(1'b1, slot_count[slot + 1], slot_smooth[slot + 1]);

        // est_ready low from the cycle after the last estimate of bin 124 is accepted
        do
            @(negedge clk);
        while (!(cur_slot == slot && est_valid === 1'b1 && est_ready && est_bin == 7'd124 && est_cell == 3'd0 && est_ant));
        est_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
        est_mode = 1;

        // and high from the cycle after the next slot's last beat is accepted
        do
            @(negedge clk);
        while (!(rx_valid && rx_ready === 1'b1 && rx_last && rx_queue[0].slot == slot + 1));
        est_mode = 0;

        // the next slot's first frame must begin before bin 127's last estimate leaves
        wait_bin_done(slot + 1, 0);
        lead = done_edge[slot + 1][0] - done_edge[slot][127];
        $display("slot %0d bin 127 last estimate %0d cycles before slot %0d bin 0, %0d at most with the slots overlapping",
                 slot, lead, slot + 1, F * T + NORM_DONE + EST_LAST - 1);
        if (lead >= F * T + NORM_DONE + EST_LAST)
            fail($sformatf("slot %0d started only after bin 127 of slot %0d had left", slot + 1, slot));
    endtask

    task automatic run_prof_collide();
        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        wait_slot_done(0);
        wait_idle();
        prepare_slot(1);
        send_slot(1, 1'b1);
        wait_slot_done(1);
        check_returns_done();
        apb_expect(NOISE, cfg[6]);
    endtask

    task automatic run_apb_errors();
        logic [31:0] data;
        bit error;
        int refused [2] = '{0, 0};
        int allowed [2] = '{0, 0};

        // midamble access while the profile sweep keeps the core busy
        reset_both();
        apb_write(mid_address(0, 0), 32'h0, 1'b1);
        apb_read(mid_address(0, 1), data, 1'b1);
        wait_profile_ready();
        load_midamble();
        for (int i = 0; i < 1024; i += 131)
            apb_expect(mid_address(i / 128, i % 128), mid_mem[i]);

        // byte lanes of the address are ignored
        apb_expect(mid_address(0, 5) + 13'd3, mid_mem[5]);
        apb_write(mid_address(1, 7) + 13'd2, 32'hCAFE_F00D);
        apb_expect(mid_address(1, 7), 32'hCAFE_F00D);
        apb_write(mid_address(1, 7), mid_mem[128 + 7]);

        // unmapped addresses and read-only registers
        apb_read(13'h018, data, 1'b1);
        apb_write(13'h014, 32'hFFFF_FFFF, 1'b1);
        apb_read(13'h0FFC, data, 1'b1);
        apb_write(13'h0800, 32'h1, 1'b1);
        apb_write(NOISE, 32'h1234, 1'b1);
        apb_expect(NOISE, 64);
        apb_write(SLOT_COUNT, 32'h55, 1'b1);
        apb_expect(SLOT_COUNT, 0);

        // reserved bits
        apb_write(CTRL, 32'hFFFF_FFFE);
        apb_expect(CTRL, 32'h0007_0700);
        apb_write(STATUS, 32'hFFFF_FEFF);
        apb_expect(STATUS, 32'h4);

        // midamble access with the enable set
        set_ctrl(1'b1, slot_count[0], int'(cfg[2]));
        apb_write(mid_address(2, 50), 32'h0BAD_0BAD, 1'b1);
        apb_read(mid_address(2, 50), data, 1'b1);

        // midamble access while a slot runs
        prepare_slot(0);
        send_flush();
        send_slot(0, 1'b1);
        wait_bin_done(0, 10);
        apb_expect(STATUS, 32'h6, 32'h7);
        apb_write(mid_address(2, 50), 32'h0BAD_0BAD, 1'b1);
        apb_read(mid_address(2, 51), data, 1'b1);
        set_ctrl(1'b1, slot_count[0], int'(cfg[2]));
        wait_slot_done(0);
        set_ctrl(1'b0, slot_count[0], int'(cfg[2]));
        wait_idle();
        apb_expect(mid_address(2, 50), mid_mem[2 * 128 + 50]);
        apb_expect(SLOT_COUNT, 1);

        // accesses during a core reset
        rst_n = 1'b0;
        repeat (6) @(posedge pclk);
        apb_write(CTRL, ctrl_value(1'b1, 2, 0), 1'b1);
        apb_read(CTRL, data, 1'b1);
        apb_read(NOISE, data, 1'b1);
        apb_read(mid_address(0, 0), data, 1'b1);
        apb_write(STATUS, 32'h100, 1'b1);
        apb_expect(STATUS, 32'h1, 32'h1);
        @(negedge clk);
        rst_n = 1'b1;
        wait_clk(4);
        repeat (4) @(posedge pclk);
        wait_profile_ready();
        apb_expect(CTRL, 0);
        apb_expect(SLOT_COUNT, 0);

        // The profile sweep after a core reset ends while a midamble access waits for the core, one clk cycle
        // later at each point. Either outcome holds, but it must be the one reported: a read without pslverr
        // returns the word, and a write changes the word exactly when it ends without pslverr.
        for (int point = 0; point < SWEEP_POINTS; point++) begin
            for (int write = 0; write < 2; write++) begin
                access_after_reset(write != 0, SWEEP_FIRST + point, 300 + 2 * point + write, error);
                if (error)
                    refused[write]++;
                else
                    allowed[write]++;
            end
        end
        for (int write = 0; write < 2; write++)
            if (refused[write] == 0 || allowed[write] == 0)
                fail($sformatf("midamble %0s across the end of the profile sweep: %0d refused, %0d allowed",
                               write != 0 ? "writes" : "reads", refused[write], allowed[write]));
    endtask

    // A midamble access that starts `delay` clk cycles after a core reset ends. The CTRL read ahead of it
    // leaves 0 as the last response.
    task automatic access_after_reset(bit write, int delay, int index, output bit error);
        logic [12:0] address;
        logic [31:0] data;
        longint released;
        address = mid_address(index / 128, index % 128);
        pulse_core_reset(4);
        released = cyc;
        wait_status(32'h1, 32'h0);
        apb_expect(CTRL, 0);
        wait (cyc >= released + delay);
        apb(write, address, ~mid_mem[index], data, error);
        if (!write) begin
            if (!error && data !== mid_mem[index])
                fail($sformatf("midamble read %0d cycles after a core reset: %08h without pslverr, word %08h",
                               delay, data, mid_mem[index]));
            return;
        end
        wait_profile_ready();
        apb_read(address, data);
        if (data !== (error ? mid_mem[index] : ~mid_mem[index]))
            fail($sformatf("midamble write %0d cycles after a core reset: pslverr %0d, word now %08h", delay, error, data));
        if (!error)
            apb_write(address, mid_mem[index]);
    endtask

    task automatic run_framing();
        reset_both();
        wait_profile_ready();
        load_midamble();
        send_flush();

        // a good slot with the enable clear is dropped without error
        set_ctrl(1'b0, slot_count[0], 0);
        send_junk(128, 128);
        wait_rx_drained();
        wait_clk(1000);
        apb_expect(STATUS, 32'h4, 32'h107);

        // early rx_last, then a good slot right behind it
        set_ctrl(1'b1, slot_count[0], 0);
        send_junk(60, 60);
        send_slot(0, 1'b1);
        wait (rx_accepted_junk >= 1 + 128 + 60);
        wait_clk(50);
        apb_expect(STATUS, 32'h100, 32'h100);
        apb_write(STATUS, 32'h100);
        apb_expect(STATUS, 32'h0, 32'h100);
        wait_slot_done(0);

        // late rx_last
        send_junk(130, 130);
        wait_rx_drained();
        wait_clk(50);
        apb_expect(STATUS, 32'h104, 32'h107);
        apb_write(STATUS, 32'h100);
        apb_expect(STATUS, 32'h4, 32'h107);

        // missing rx_last: the next slot is lost with it
        set_ctrl(1'b1, slot_count[1], 0);
        send_junk(128, 0);
        send_junk(128, 128);
        send_slot(1, 1'b1);
        wait_slot_done(1);
        settle();
        apb_expect(STATUS, 32'h104, 32'h107);
        apb_write(STATUS, 32'h100);
        apb_expect(STATUS, 32'h4, 32'h107);
        apb_expect(SLOT_COUNT, 2);
    endtask

    task automatic run_extremes();
        start_common(slot_count[0], slot_smooth[0]);
        send_slot(0, 1'b1);
        wait_slot_done(0);
        for (int s = 1; s < nslots; s++) begin
            wait_idle();
            set_ctrl(1'b1, slot_count[s], slot_smooth[s]);
            prepare_slot(s);
            send_slot(s, 1'b1);
            wait_slot_done(s);
        end
        check_returns_done();
        apb_expect(NOISE, cfg[6]);
        apb_expect(SLOT_COUNT, nslots);
    endtask

    // memory test access

    function automatic logic [31:0] memtest_value(bit test, int port);
        return {20'h0, 4'(port), 7'h0, test};
    endfunction

    function automatic logic [12:0] memtest_address(int word);
        return MEMTEST_DATA + 13'(4 * word);
    endfunction

    // TEST is known to be 1 from the end of the write that sets it to the start of the write that clears it
    bit test_window = 1'b0;
    bit test_window_failed = 1'b0;
    bit clear_watch = 1'b0;
    realtime clear_setup = 0.0;
    realtime clear_ready_time = 0.0;
    realtime beat_accept_time = 0.0;
    realtime return_accept_time = 0.0;

    always @(posedge clk) begin
        if (rx_valid && rx_ready === 1'b1)
            beat_accept_time = $realtime;
        if (prof_valid && prof_ready === 1'b1)
            return_accept_time = $realtime;
        if (test_window && !test_window_failed && (rx_ready !== 1'b0 || prof_ready !== 1'b0 || est_valid !== 1'b0)) begin
            test_window_failed = 1'b1;
            fail($sformatf("TEST is 1: rx_ready %b prof_ready %b est_valid %b (rx_valid %b prof_valid %b), expected all low",
                           rx_ready, prof_ready, est_valid, rx_valid, prof_valid));
        end

        // the sweep that follows the clear takes 256 cycles from the clear's arrival in the core
        if (clear_watch && prof_ready === 1'b1) begin
            clear_watch = 1'b0;
            if ($realtime < clear_setup + 256 * clk_period)
                fail($sformatf("prof_ready high %0.1f ns after the setup of the write that cleared TEST, before a 256-cycle sweep",
                               $realtime - clear_setup));
            else if ($realtime > clear_ready_time + (256 + 16) * clk_period)
                fail($sformatf("prof_ready first high %0.1f ns after the write that cleared TEST ended", $realtime - clear_ready_time));
        end
    end

    task automatic memtest_write(bit test, int port, bit expect_error = 1'b0);
        apb_write(MEMTEST, memtest_value(test, port), expect_error);
    endtask

    // a word through the BIST inputs, in the cycle after the last access ended
    task automatic bist_access(bit write, int word, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        apb(write, memtest_address(word), wdata, rdata, error, 1'b1);
    endtask

    task automatic bist_write(int port, int word, logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        bist_access(1'b1, word, data, ignored, error);
        if (error)
            fail($sformatf("memory test: write of port %0d word %0d ended with pslverr", port, word));
    endtask

    task automatic bist_expect(int port, int word, logic [31:0] expected, string what);
        logic [31:0] data;
        bit error;
        bist_access(1'b0, word, 32'h0, data, error);
        if (error)
            fail($sformatf("memory test: read of port %0d word %0d (%s) ended with pslverr", port, word, what));
        else if (data !== expected)
            fail($sformatf("memory test: port %0d word %0d (%s): read %08h, expected %08h", port, word, what, data, expected));
    endtask

    // March C- over the 256 words of one port; w1 writes the complement of the background
    task automatic march(int port, logic [31:0] background);
        logic [31:0] zero;
        logic [31:0] one;
        string name;
        zero = background;
        one = ~background;
        name = $sformatf("march %08h", background);

        for (int word = 0; word < 256; word++)
            bist_write(port, word, zero);
        for (int word = 0; word < 256; word++) begin
            bist_expect(port, word, zero, {name, ", up r0"});
            bist_write(port, word, one);
        end
        for (int word = 0; word < 256; word++) begin
            bist_expect(port, word, one, {name, ", up r1"});
            bist_write(port, word, zero);
        end
        for (int word = 255; word >= 0; word--) begin
            bist_expect(port, word, zero, {name, ", down r0"});
            bist_write(port, word, one);
        end
        for (int word = 255; word >= 0; word--) begin
            bist_expect(port, word, one, {name, ", down r1"});
            bist_write(port, word, zero);
        end
        for (int word = 0; word < 256; word++)
            bist_expect(port, word, zero, {name, ", r0"});
    endtask

    // the store as slot 0 leaves it: with a smoothing shift of 0 each power is the last one returned
    task automatic profile_after_slot(int slot, output logic [15:0] power [0:7][0:127]);
        for (int c = 0; c < 8; c++)
            for (int k = 0; k < 128; k++)
                power[c][k] = 16'd4096;
        for (int i = 0; i < MAX_RETURNS; i++) begin
            logic [63:0] entry;
            entry = ret0[i];
            if (entry_kind(entry) == 0)
                break;
            if (entry_slot(entry) == slot && !entry[31])
                power[entry[30:28]][entry_bin(entry)] = entry[15:0];
        end
    endtask

    function automatic logic [31:0] profile_word(logic [15:0] power [0:7][0:127], int memory, int word);
        int even;
        even = 4 * memory + 2 * (word / 128);
        return {power[even + 1][word % 128], power[even][word % 128]};
    endfunction

    // APB reset `offset` after the setup of an access begins; returns at the first edge after it is released
    task automatic apb_reset_into_access(real offset);
        wait (psel);
        #(offset);
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(posedge pclk);
    endtask

    // An APB reset falls at points 5 ns apart across a MEMTEST write that sets TEST, and after each point that set
    // it, at points 5 ns apart across the write that clears it, so that some points meet the wait before TEST
    // changes. Either value may be
    // left, and the ports must follow the one that was.
    task automatic set_cut_by_apb_reset();
        logic [31:0] value;
        logic [31:0] ignored;
        bit error;
        int kept = 0;
        int taken = 0;
        int cleared = 0;
        bit verbose;
        verbose = $test$plusargs("verbose");
        for (int point = 0; point < APB_RESET_POINTS; point++) begin
            memtest_write(1'b0, 3);
            fork
                apb(1'b1, MEMTEST, memtest_value(1'b1, 5), ignored, error);
                apb_reset_into_access(30.0 + 5.0 * point);
            join
            apb_abort = 1'b0;
            apb(1'b0, MEMTEST, 0, value, error);
            if (error)
                fail("MEMTEST read in the first cycle after an APB reset ended with pslverr");
            if (verbose)
                $display("APB reset %0.1f ns into a write setting TEST: MEMTEST %08h", 30.0 + 5.0 * point, value);
            if (value === memtest_value(1'b1, 5)) begin
                taken++;
                test_window = 1'b1;
                apb_read(memtest_address(1), ignored);
                wait_clk(8);
                test_window = 1'b0;
                fork
                    apb(1'b1, MEMTEST, memtest_value(1'b0, 3), ignored, error);
                    apb_reset_into_access(50.0 + 5.0 * taken);
                join
                apb_abort = 1'b0;
                apb(1'b0, MEMTEST, 0, value, error);
                if (error)
                    fail("MEMTEST read in the first cycle after an APB reset ended with pslverr");
                if (verbose)
                    $display("APB reset %0.1f ns into a write clearing TEST: MEMTEST %08h", 50.0 + 5.0 * taken, value);
                if (value === memtest_value(1'b1, 5)) begin
                    test_window = 1'b1;
                    apb_read(memtest_address(1), ignored);
                    wait_clk(8);
                    test_window = 1'b0;
                    memtest_write(1'b0, 3);
                end else if (value === memtest_value(1'b0, 3)) begin
                    cleared++;
                    apb_read(memtest_address(1), ignored, 1'b1);
                end else begin
                    fail($sformatf("MEMTEST %08h after an APB reset cut a write of %08h over %08h", value,
                                   memtest_value(1'b0, 3), memtest_value(1'b1, 5)));
                end
                wait_profile_ready();
            end else if (value === memtest_value(1'b0, 3)) begin
                kept++;
                apb_read(memtest_address(1), ignored, 1'b1);
                fork : ready_back
                    wait (prof_ready === 1'b1);
                    begin
                        wait_clk(8);
                        fail($sformatf("APB reset %0.1f ns into a write that set TEST: MEMTEST kept 0 and prof_ready stayed low",
                                       30.0 + 5.0 * point));
                    end
                join_any
                disable ready_back;
            end else begin
                fail($sformatf("MEMTEST %08h after an APB reset cut a write of %08h over %08h", value,
                               memtest_value(1'b1, 5), memtest_value(1'b0, 3)));
            end
        end
        $display("APB reset across a write setting TEST: %0d points left TEST clear, %0d set it, and of those %0d cleared it in a cut clear",
                 kept, taken, cleared);
    endtask

    // An APB reset falls at points 5 ns apart across a write and a read through the BIST inputs of port 7, so
    // that some point meets the access to the macro. The write may or may not have been performed, and the next
    // read, in the first cycle after the reset, must return the word as it then stands.
    task automatic access_cut_by_apb_reset();
        logic [31:0] old;
        logic [31:0] fresh;
        logic [31:0] data;
        logic [31:0] ignored;
        bit error;
        int performed = 0;
        memtest_write(1'b1, 7);
        for (int point = 0; point < APB_RESET_POINTS; point++) begin
            for (int write = 1; write >= 0; write--) begin
                old = {16'(point), 16'h0F0F};
                fresh = ~old;
                bist_write(7, 30 + point, old);
                fork
                    apb(1'(write), memtest_address(30 + point), fresh, ignored, error, 1'b1);
                    apb_reset_into_access(30.0 + 5.0 * point);
                join
                apb_abort = 1'b0;
                apb(1'b0, memtest_address(30 + point), 0, data, error);
                if (error)
                    fail($sformatf("memory test: read in the first cycle after an APB reset %0.1f ns into a %0s ended with pslverr",
                                   30.0 + 5.0 * point, write != 0 ? "write" : "read"));
                else if (data !== old && !(write != 0 && data === fresh))
                    fail($sformatf("memory test: word %08h after an APB reset %0.1f ns into a %0s of %08h over %08h",
                                   data, 30.0 + 5.0 * point, write != 0 ? "write" : "read", fresh, old));
                else if (write != 0 && data === fresh)
                    performed++;
            end
        end
        apb_expect(MEMTEST, memtest_value(1'b1, 7));
        $display("APB reset across writes through the BIST inputs: %0d of %0d performed", performed, APB_RESET_POINTS);
    endtask

    task automatic run_memory_test();
        logic [31:0] data;
        logic [31:0] noise_before;
        logic [31:0] ctrl_before;
        logic [63:0] junk [1:128];
        logic [15:0] power [0:7][0:127];
        logic [31:0] ignored;
        bit error;
        int beats_from;
        int returns_from;
        int beats;
        int returns;
        realtime set_setup;
        realtime set_ready;
        realtime march_from;
        int march_errors;
        bit first_error;
        string when;
        int sample_words [4] = '{0, 77, 133, 255};
        int memory_ports [7] = '{0, 1, 2, 3, 4, 6, 7};

        if (slot_smooth[0] != 0)
            fail("memory_test case: slot 0 must use a smoothing shift of 0");

        // refused during the sweep after a core reset
        reset_both();
        memtest_write(1'b1, 0, 1'b1);
        apb_expect(MEMTEST, 32'h0);
        apb_expect(STATUS, 32'h0, 32'h4);
        wait_profile_ready();

        // TEST clear: PORT alone, reserved bits, a port above 8, no window access
        apb_write(MEMTEST, 32'hFFFF_F2FE);
        apb_expect(MEMTEST, memtest_value(1'b0, 2));
        memtest_write(1'b0, 9, 1'b1);
        memtest_write(1'b1, 15, 1'b1);
        apb_expect(MEMTEST, memtest_value(1'b0, 2));
        load_midamble();
        memtest_write(1'b0, 0);
        apb_write(memtest_address(130), ~mid_mem[128 + 2], 1'b1);
        apb_read(memtest_address(130), data, 1'b1);
        apb_expect(mid_address(1, 2), mid_mem[128 + 2]);

        // refused with the enable set
        set_ctrl(1'b1, slot_count[0], slot_smooth[0]);
        memtest_write(1'b1, 4, 1'b1);
        apb_expect(MEMTEST, memtest_value(1'b0, 0));
        apb_read(memtest_address(0), data, 1'b1);

        // refused while a slot runs with the enable already cleared
        prepare_slot(0);
        send_flush();
        send_slot(0, 1'b1);
        wait_bin_done(0, 4);
        set_ctrl(1'b0, slot_count[0], slot_smooth[0]);
        apb_expect(STATUS, 32'h6, 32'h7);
        memtest_write(1'b1, 4, 1'b1);
        apb_expect(MEMTEST, memtest_value(1'b0, 0));
        apb_read(memtest_address(0), data, 1'b1);
        memtest_write(1'b0, 6);
        apb_expect(MEMTEST, memtest_value(1'b0, 6));
        apb_expect(STATUS, 32'h6, 32'h7);
        wait_slot_done(0);
        wait_idle();
        apb_expect(SLOT_COUNT, 1);
        if (ret_presenting || entry_kind(ret_entry(ret_idx)) != 2 || entry_slot(ret_entry(ret_idx)) != 1)
            fail($sformatf("memory_test: returns of slot 0 left unsent from entry %0d", ret_idx));
        apb_read(NOISE, noise_before);
        apb_read(CTRL, ctrl_before);

        // TEST set with beats and returns streaming, so that both are accepted just before it
        for (int k = 1; k <= 128; k++) begin
            junk[k] = {$urandom, $urandom};
            push_beat(junk[k], k == 128, -1, k);
        end
        beats_from = rx_accepted_junk;
        returns_from = ret_idx;
        prep_slot = 1;
        wait_clk(12);
        @(posedge pclk);
        set_setup = $realtime;
        memtest_write(1'b1, 4);
        set_ready = $realtime;
        test_window = 1'b1;
        beats = rx_accepted_junk - beats_from;
        returns = ret_idx - returns_from;
        $display("TEST set: %0d beats and %0d returns accepted since the stream started, the last %0.1f and %0.1f ns before the write ended",
                 beats, returns, set_ready - beat_accept_time, set_ready - return_accept_time);
        if (beat_accept_time <= set_setup || return_accept_time <= set_setup)
            fail("no beat or no return accepted during the write that set TEST: the streams did not meet it");
        if (returns >= 16)
            fail($sformatf("%0d returns accepted before TEST rose; the case holds 16 that leave the store unchanged", returns));
        apb_expect(MEMTEST, memtest_value(1'b1, 4));
        apb_read(memtest_address(0), data);
        apb_expect(NOISE, noise_before);
        apb_expect(SLOT_COUNT, 1);
        apb_expect(STATUS, 32'h4, 32'h107);

        // a beat and a return accepted just before TEST rose have reached their memories
        for (int k = (beats > 4 ? beats - 4 : 1); k <= beats; k++) begin
            bist_expect(4, 2 * (k - 1), junk[k][31:0], $sformatf("beat %0d before the test, antenna 0", k));
            bist_expect(4, 2 * (k - 1) + 1, junk[k][63:32], $sformatf("beat %0d before the test, antenna 1", k));
        end
        if (beats < 128) begin
            bist_expect(4, 2 * beats, rx_mem[beats][31:0], "bin of slot 0 behind the last beat, antenna 0");
            bist_expect(4, 2 * beats + 1, rx_mem[beats][63:32], "bin of slot 0 behind the last beat, antenna 1");
        end
        profile_after_slot(0, power);
        for (int j = 0; j < returns; j++) begin
            logic [63:0] entry;
            entry = ret0[returns_from + j];
            power[entry[30:28]][entry_bin(entry)] = entry[15:0];
        end
        for (int memory = 0; memory < 2; memory++) begin
            for (int port = 5 + 2 * memory; port <= 6 + 2 * memory; port++) begin
                memtest_write(1'b1, port);
                for (int j = 0; j <= returns && j < 16; j++) begin
                    logic [63:0] entry;
                    int word;
                    entry = ret0[returns_from + j];
                    if (int'(entry[30:28]) / 4 != memory)
                        continue;
                    when = j < returns ? "before" : "pending across";
                    word = 128 * ((int'(entry[30:28]) / 2) % 2) + entry_bin(entry);
                    bist_expect(port, word, profile_word(power, memory, word),
                                $sformatf("return %0d %s the test, cell %0d bin %0d", j, when,
                                          entry[30:28], entry_bin(entry)));
                end
            end
        end

        // midamble words as loaded through the window
        for (int memory = 0; memory < 4; memory++) begin
            memtest_write(1'b1, memory);
            foreach (sample_words[i])
                bist_expect(memory, sample_words[i], mid_mem[(2 * memory + sample_words[i] / 128) * 128 + sample_words[i] % 128],
                            "midamble as loaded");
        end

        // march on every port
        march_from = $realtime;
        march_errors = errors;
        for (int port = 0; port < 9; port++) begin
            memtest_write(1'b1, port);
            march(port, 32'h0000_0000);
            march(port, 32'h5555_5555);
        end
        $display("march C- on 9 ports, 2 backgrounds: %0d accesses in %0.1f us, %0d errors",
                 9 * 2 * 10 * 256, ($realtime - march_from) / 1000.0, errors - march_errors);

        // each write reaches its own memory alone
        foreach (memory_ports[i]) begin
            memtest_write(1'b1, memory_ports[i]);
            bist_write(memory_ports[i], 200, 32'hC0DE_0000 | 32'(memory_ports[i]));
        end
        for (int port = 0; port < 9; port++) begin
            memtest_write(1'b1, port);
            bist_expect(port, 200, 32'hC0DE_0000 | 32'(port == 5 ? 6 : port == 8 ? 7 : port), "own signature");
            bist_expect(port, 199, 32'h5555_5555, "beside the signature");
        end

        // refused while TEST is 1
        memtest_write(1'b1, 1);
        bist_write(1, 137, 32'h1357_9BDF);
        apb_write(mid_address(3, 9), 32'hDEAD_BEEF, 1'b1);
        apb_read(mid_address(3, 9), data, 1'b1);
        bist_expect(1, 137, 32'h1357_9BDF, "cell 3 bin 9 after a refused window write");
        apb_write(CTRL, ctrl_value(1'b1, 8, 0), 1'b1);
        apb_expect(CTRL, ctrl_before);
        apb_write(CTRL, ctrl_value(1'b0, 5, 3));
        apb_expect(CTRL, ctrl_value(1'b0, 5, 3));
        memtest_write(1'b1, 9, 1'b1);
        memtest_write(1'b0, 12, 1'b1);
        apb_expect(MEMTEST, memtest_value(1'b1, 1));
        bist_expect(1, 137, 32'h1357_9BDF, "after refused MEMTEST writes");
        apb_expect(NOISE, noise_before);
        apb_expect(SLOT_COUNT, 1);
        apb_expect(STATUS, 32'h4, 32'h107);

        // APB reset across a write and a read through the BIST inputs
        access_cut_by_apb_reset();
        memtest_write(1'b1, 8);
        bist_write(8, 50, 32'h0F0F_1234);
        fork
            apb(1'b1, memtest_address(50), 32'hA5A5_5A5A, ignored, error);
            begin
                wait (psel && penable);
                #2.0;
                presetn = 1'b0;
                repeat (3) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
                @(posedge pclk);
            end
        join
        apb_abort = 1'b0;
        apb(1'b0, memtest_address(50), 0, data, error);
        if (error)
            fail("memory test: read in the first cycle after the APB reset ended with pslverr");
        if (data !== 32'h0F0F_1234 && data !== 32'hA5A5_5A5A)
            fail($sformatf("memory test: word %08h after an APB reset cut its write", data));
        apb_expect(MEMTEST, memtest_value(1'b1, 8));
        apb_expect(CTRL, ctrl_value(1'b0, 5, 3));
        wait_clk(300);
        bist_expect(8, 50, data, "after the APB reset, 300 cycles on");
        fork
            apb(1'b0, memtest_address(51), 0, ignored, error);
            begin
                wait (psel && penable);
                #1.0;
                presetn = 1'b0;
                #3.0;
                presetn = 1'b1;
                @(posedge pclk);
            end
        join
        apb_abort = 1'b0;
        apb(1'b0, memtest_address(50), 0, ignored, error);
        if (error)
            fail("memory test: read in the first cycle after a short APB reset ended with pslverr");
        else if (ignored !== data)
            fail($sformatf("memory test: read %08h in the first cycle after a short APB reset, expected %08h", ignored, data));
        apb_expect(MEMTEST, memtest_value(1'b1, 8));

        // TEST cleared right behind a write through the BIST inputs
        bist_write(8, 60, 32'h2468_ACE0);
        test_window = 1'b0;
        clear_setup = $realtime + 1.0;
        clear_watch = 1'b1;
        apb(1'b1, MEMTEST, memtest_value(1'b0, 8), ignored, error, 1'b1);
        clear_ready_time = $realtime;
        if (error)
            fail("write that clears TEST ended with pslverr");
        settle();
        apb_expect(STATUS, 32'h2, 32'h6);
        apb_expect(NOISE, noise_before);
        apb_expect(MEMTEST, memtest_value(1'b0, 8));
        apb_read(memtest_address(60), data, 1'b1);
        memtest_write(1'b1, 8, 1'b1);
        apb_expect(STATUS, 32'h2, 32'h6);
        apb_expect(MEMTEST, memtest_value(1'b0, 8));

        // the rest of the cut slot is discarded without error, then a slot against the model
        wait_rx_drained();
        wait_profile_ready();
        if (clear_watch)
            fail("prof_ready never high after the sweep that followed the clear");
        apb_expect(STATUS, 32'h4, 32'h107);
        prepare_slot(1);
        load_midamble();
        set_ctrl(1'b1, slot_count[1], slot_smooth[1]);
        send_slot(1, 1'b1);
        wait_slot_done(1);
        settle();
        apb_expect(STATUS, 32'h4, 32'h107);
        apb_expect(SLOT_COUNT, 2);
        apb_expect(NOISE, cfg[6]);

        // set again with the streams running, then a core reset across a write through the BIST inputs
        set_ctrl(1'b0, 8, 0);
        wait_idle();
        set_cut_by_apb_reset();
        send_junk(128, 128);
        prep_slot = 2;
        wait_clk(9);
        memtest_write(1'b1, 3);
        test_window = 1'b1;
        bist_write(3, 9, 32'h8888_1111);
        fork
            apb(1'b1, memtest_address(10), 32'h7777_2222, ignored, error);
            begin
                wait (psel && penable);
                #1.0;
                test_window = 1'b0;
                pulse_core_reset(4);
            end
        join
        apb(1'b1, MEMTEST, memtest_value(1'b1, 2), ignored, first_error, 1'b1);
        if (!error)
            fail("memory test: write cut by a core reset ended without pslverr");
        if (!first_error)
            fail("MEMTEST write setting TEST in the first cycle after a core reset ended without pslverr");
        apb_read(memtest_address(9), data, 1'b1);
        wait_profile_ready();
        apb_expect(MEMTEST, 32'h0);
        apb_expect(CTRL, 32'h0);
        apb_read(memtest_address(9), data, 1'b1);
        wait_rx_drained();
    endtask

    // set-up

    task automatic read_cases();
        string base;
        string mid_file;

        // every bookkeeping array starts cleared, whatever a simulator fills them with
        for (int s = 0; s < MAX_SLOTS; s++) begin
            first_beat_edge[s] = 0;
            rxlast_edge[s] = 0;
            rxlast_known[s] = 1'b0;
            anchor_known[s] = 1'b0;
            anchor_base[s] = 0;
            slot_idle[s] = 1'b0;
            bins_seen[s] = 0;
            for (int k = 0; k < 128; k++) begin
                done_edge[s][k] = 0;
                done_flag[s][k] = 1'b0;
                probe_placed[s][k] = 1'b0;
            end
        end
        for (int p = 0; p <= MAX_PROBES; p++) begin
            probe_tested[p] = 1'b0;
            probe_new[p] = 1'b0;
            probe_lead[0][p] = 0;
            probe_lead[1][p] = 0;
            probe_bin[0][p] = 0;
            probe_bin[1][p] = 0;
        end
        base = {"tests/cases/", test_name};
        $readmemh("tests/cases/schedule.hex", sched);
        $readmemh({base, "_cfg.hex"}, cfg);
        mid_file = $sformatf("tests/cases/mid%0d.hex", cfg[1]);
        $readmemh(mid_file, mid_mem);
        $readmemh({base, "_rx.hex"}, rx_mem);
        $readmemh({base, "_exp0.hex"}, exp0);
        $readmemh({base, "_ret0.hex"}, ret0);
        $readmemh({base, "_alt0.hex"}, alt0);
        if (cfg[3] != 0) begin
            $readmemh({base, "_exp1.hex"}, exp1);
            $readmemh({base, "_ret1.hex"}, ret1);
            $readmemh({base, "_alt1.hex"}, alt1);
        end

        T = int'(sched[0]);
        F = int'(sched[1]);
        SLOT_START = int'(sched[2]);
        RX_READ_LAST = int'(sched[3]);
        PROF_READ = int'(sched[4]);
        NOISE_SAMPLE = int'(sched[5]);
        NORM_DONE = int'(sched[6]);
        EST_LAST = int'(sched[7]);
        BIN_LATENCY = int'(sched[8]);
        PROFILE_LATENCY = int'(sched[9]);

        nslots = int'(cfg[0]);
        if (nslots < 1 || nslots > MAX_SLOTS)
            fail($sformatf("case file %s_cfg.hex gives %0d slots", test_name, nslots));
        for (int s = 0; s < MAX_SLOTS; s++) begin
            slot_count[s] = int'(cfg[8 + s]);
            anchor_mode[s] = int'(cfg[12 + s]);
            slot_smooth[s] = int'(cfg[16 + s]);
        end
        timed_slot = cfg[3] == 0 || cfg[4] == 32'hFFFF_FFFF ? -1 : int'(cfg[4]);
        if (timed_slot < 0) begin
            phase_known = 1'b1;
            phase = 0;
        end

        for (int p = 0; p < 2; p++) begin
            for (int s = 0; s < MAX_SLOTS; s++)
                for (int k = 0; k < 128; k++)
                    probe_of_bin[p][s][k] = 0;
            for (int i = 0; i < MAX_RETURNS; i++) begin
                logic [63:0] entry;
                int id;
                entry = p != 0 ? ret1[i] : ret0[i];
                if (entry_kind(entry) == 0)
                    break;
                id = entry_probe(entry);
                if (id != 0) begin
                    probe_lead[p][id] = entry_delay(entry);
                    probe_bin[p][id] = entry_bin(entry);
                    if (cfg[3] != 0)
                        probe_of_bin[p][entry_slot(entry)][entry_bin(entry)] = id;
                end
            end
        end
    endtask

    initial begin : watchdog
        string name;
        int limit;
        limit = WATCHDOG_CYCLES;
        if ($value$plusargs("test=%s", name) && name == "memory_test")
            limit = MEMORY_TEST_WATCHDOG_CYCLES;
        wait_clk(limit);
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        $display("BENCH FAIL");
        $error("charente_ce_tb: watchdog");
        $finish;
    end

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, clk period %0.3f ns", test_name, clk_period);
        read_cases();

        case (test_name)
            "workload": run_workload();
            "latency1", "latency4", "latency8": run_latency();
            "core_reset": run_core_reset();
            "apb_reset": run_apb_reset();
            "backpressure": run_backpressure();
            "prof_collide": run_prof_collide();
            "apb_errors": run_apb_errors();
            "framing": run_framing();
            "extremes": run_extremes();
            "memory_test": run_memory_test();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_clk(20);
        if (cur_slot != nslots)
            fail($sformatf("%0d of %0d slots of estimates received", cur_slot, nslots));
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $error("charente_ce_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
