`timescale 1ns/1ps

module charente_ce_gating_tb;

    localparam int MAX_SLOTS = 4;
    localparam int MAX_RETURNS = 2304;
    localparam int MAX_STALLS = 8;
    localparam int WATCHDOG_CYCLES = 300000;
    localparam int APB_TIMEOUT = 2000;
    localparam int IDLE_GAP_CYCLES = 6000;
    localparam int QUIET_CYCLES = 1000;
    localparam int CHANNEL_LINES = 10;

    // noise of +-20 on spectra of 2,000 to 3,500 gives errors of about 0.005
    localparam real CHANNEL_TOLERANCE = 0.02;

    localparam logic [12:0] CTRL = 13'h000;
    localparam logic [12:0] STATUS = 13'h004;
    localparam logic [12:0] NOISE = 13'h008;
    localparam logic [12:0] SLOT_COUNT = 13'h00C;
    localparam logic [12:0] MIDAMBLE = 13'h1000;

    // return entry kinds of the case files
    localparam int AFTER_ESTIMATE = 1;
    localparam int BEFORE_SLOT = 2;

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
    logic [31:0] cfg [0:31];
    logic [31:0] mid_mem [0:1023];
    logic [63:0] rx_mem [0:MAX_SLOTS*128-1];
    logic [31:0] exp0 [0:MAX_SLOTS*2048-1];
    logic [63:0] ret0 [0:MAX_RETURNS-1];
    logic [31:0] channel_mem [0:15];

    int nslots;
    int slot_count [0:MAX_SLOTS-1];
    int slot_smooth [0:MAX_SLOTS-1];

    // est_ready stalls: low from the edge that accepts estimate `after` (counted from 1) of a bin, for `cycles`
    typedef struct {
        int slot;
        int bin;
        int after;
        int cycles;
    } stall_t;
    stall_t stalls [$];

    // bookkeeping

    int errors = 0;
    longint cyc = 0;
    int cur_slot = 0;
    int cur_bin = 0;
    int cur_idx = 0;
    int slots_done = 0;
    int estimates_seen = 0;
    int bins_seen [0:MAX_SLOTS-1];
    bit done_flag [0:MAX_SLOTS-1][0:127];
    longint done_edge [0:MAX_SLOTS-1][0:127];
    longint stall_until = 0;
    int stalls_applied = 0;
    int stalled_cycles = 0;
    bit quiet_watch = 1'b0;
    int quiet_violations = 0;
    bit dropped_watch = 1'b0;
    int dropped_violations = 0;
    bit channel_watch = 1'b0;
    int channel_checked = 0;
    int channel_errors = 0;
    real channel_worst = 0.0;

    typedef struct {
        logic [63:0] data;
        bit last;
    } beat_t;
    beat_t rx_queue [$];

    int ret_idx = 0;
    bit ret_presenting = 1'b0;
    int prep_slot = -1;

    int rst_low_edges = 0;
    int rst_high_edges = 0;
    bit out_of_reset = 1'b0;
    bit prev_est_hold = 1'b0;
    logic [42:0] prev_est_payload = '0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 30)
            $display("[%0t] cycle %0d: %s", $time, cyc, message);
    endfunction

    function automatic int entry_kind(logic [63:0] entry);
        return int'(entry[63:60]);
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

    // every clk edge: monitors, estimate check and stream drivers

    always @(posedge clk) begin : tick
        longint edge_now;
        logic [63:0] entry;
        bit go;

        edge_now = cyc;
        cyc = cyc + 1;

        // the core reset acts from the third edge with rst_n low and ends two edges after it rises
        if (rst_n !== 1'b1) begin
            if (rst_high_edges > 0)
                rst_low_edges = 0;
            rst_low_edges++;
            rst_high_edges = 0;
        end else begin
            rst_high_edges++;
        end
        if ((rst_n !== 1'b1 && rst_low_edges >= 3) || (rst_n === 1'b1 && rst_high_edges <= 2 && rst_low_edges >= 3))
            if (rx_ready !== 1'b0 || prof_ready !== 1'b0 || est_valid !== 1'b0)
                fail($sformatf("core reset: rx_ready %b prof_ready %b est_valid %b, expected all low", rx_ready, prof_ready, est_valid));
        if (rst_n === 1'b1 && rst_high_edges == 3)
            out_of_reset = 1'b1;
        if (rst_n !== 1'b1)
            out_of_reset = 1'b0;
        if (out_of_reset && $isunknown({rx_ready, prof_ready, est_valid}))
            fail("unknown level on rx_ready, prof_ready or est_valid after reset");

        // received spectrum
        if (rx_valid && rx_ready === 1'b1)
            void'(rx_queue.pop_front());
        if (!(rx_valid && rx_ready !== 1'b1)) begin
            if (rx_queue.size() > 0) begin
                rx_valid <= 1'b1;
                rx_data <= rx_queue[0].data;
                rx_last <= rx_queue[0].last;
            end else begin
                rx_valid <= 1'b0;
                rx_last <= 1'b0;
            end
        end

        // estimates: a held estimate stays on the port unchanged until it is taken
        if (prev_est_hold && out_of_reset)
            if (est_valid !== 1'b1 || {est_data, est_cell, est_ant, est_bin} !== prev_est_payload)
                fail("est_ payload changed or est_valid fell before the estimate was accepted");
        prev_est_hold = out_of_reset && est_valid === 1'b1 && !est_ready;
        prev_est_payload = {est_data, est_cell, est_ant, est_bin};
        if (out_of_reset && est_valid === 1'b1 && est_ready)
            check_estimate(edge_now);
        if (quiet_watch && est_valid !== 1'b0) begin
            quiet_violations++;
            if (quiet_violations == 1)
                fail($sformatf("est_valid %b after the last estimate of the run (bin %0d cell %0d antenna %0d, est_ready %b)",
                               est_valid, est_bin, est_cell, est_ant, est_ready));
        end

        if (dropped_watch && est_valid !== 1'b0) begin
            dropped_violations++;
            if (dropped_violations == 1)
                fail($sformatf("est_valid %b while only dropped slots were sent (bin %0d cell %0d antenna %0d)",
                               est_valid, est_bin, est_cell, est_ant));
        end

        // est_ready: low through a stall, else high
        if (!est_ready)
            stalled_cycles++;
        est_ready <= edge_now + 1 >= stall_until;

        // profile returns
        if (prof_valid && prof_ready === 1'b1) begin
            ret_idx++;
            ret_presenting = 1'b0;
            prof_valid <= 1'b0;
        end
        if (!ret_presenting && ret_idx < MAX_RETURNS) begin
            entry = ret0[ret_idx];
            go = 1'b0;
            case (entry_kind(entry))
                AFTER_ESTIMATE:
                    go = done_flag[entry_slot(entry)][entry_trigger(entry)]
                         && edge_now + 1 >= done_edge[entry_slot(entry)][entry_trigger(entry)] + entry_delay(entry);
                BEFORE_SLOT:
                    go = prep_slot >= entry_slot(entry);
                default: ;
            endcase
            if (go) begin
                ret_presenting = 1'b1;
                prof_valid <= 1'b1;
                prof_noise <= entry[31];
                prof_cell <= entry[30:28];
                prof_bin <= entry[22:16];
                prof_data <= entry[15:0];
            end
        end
    end

    // Estimates must leave in the order of the interface, each once and equal to the model's, so a lost or
    // repeated estimate shows as a wrong tag.
    task automatic check_estimate(longint edge_now);
        int count;
        int expected_cell;
        int expected_ant;
        logic [31:0] expected;

        if (cur_slot >= nslots) begin
            fail($sformatf("estimate beyond the expected slots: bin %0d cell %0d antenna %0d", est_bin, est_cell, est_ant));
            return;
        end
        count = slot_count[cur_slot];
        expected_cell = count - 1 - cur_idx / 2;
        expected_ant = cur_idx % 2;
        if (int'(est_bin) != cur_bin || int'(est_cell) != expected_cell || int'(est_ant) != expected_ant)
            fail($sformatf("slot %0d: estimate tagged bin %0d cell %0d antenna %0d, expected bin %0d cell %0d antenna %0d",
                           cur_slot, est_bin, est_cell, est_ant, cur_bin, expected_cell, expected_ant));
        expected = exp0[((cur_slot * 128 + cur_bin) * 8 + expected_cell) * 2 + expected_ant];
        if (est_data !== expected)
            fail($sformatf("slot %0d bin %0d cell %0d antenna %0d: estimate %08h, model %08h",
                           cur_slot, cur_bin, expected_cell, expected_ant, est_data, expected));
        if (channel_watch)
            check_channel(expected_cell, expected_ant);
        estimates_seen++;
        cur_idx++;

        foreach (stalls[i])
            if (stalls[i].slot == cur_slot && stalls[i].bin == cur_bin && stalls[i].after == cur_idx) begin
                stall_until = edge_now + 1 + stalls[i].cycles;
                stalls_applied++;
            end

        if (cur_idx < 2 * count)
            return;
        done_flag[cur_slot][cur_bin] = 1'b1;
        done_edge[cur_slot][cur_bin] = edge_now;
        bins_seen[cur_slot]++;
        cur_idx = 0;
        cur_bin++;
        if (cur_bin == 128) begin
            cur_bin = 0;
            cur_slot++;
            slots_done++;
        end
    endtask

    function automatic real q12(logic [15:0] part);
        return $itor($signed(part)) / 4096.0;
    endfunction

    // distance of an estimate from the drawn channel of its cell and antenna, both {Q, I} in Q4.12
    function automatic void check_channel(int cell_number, int antenna_number);
        logic [31:0] drawn;
        real error_i;
        real error_q;
        real distance;

        drawn = channel_mem[cell_number * 2 + antenna_number];
        error_i = q12(est_data[15:0]) - q12(drawn[15:0]);
        error_q = q12(est_data[31:16]) - q12(drawn[31:16]);
        distance = $sqrt(error_i * error_i + error_q * error_q);
        channel_checked++;
        if (distance > channel_worst)
            channel_worst = distance;
        if (distance > CHANNEL_TOLERANCE) begin
            channel_errors++;
            if (channel_errors <= CHANNEL_LINES)
                $display("channel: bin %0d cell %0d antenna %0d: estimate I %0.4f Q %0.4f, drawn I %0.4f Q %0.4f, error %0.4f",
                         cur_bin, cell_number, antenna_number, q12(est_data[15:0]), q12(est_data[31:16]),
                         q12(drawn[15:0]), q12(drawn[31:16]), distance);
        end
    endfunction

    // APB master

    task automatic apb(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error);
        int waited = 0;

        // inputs change 1 ns after the edge, so no simulator sees them at the edge itself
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

    task automatic apb_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        apb(1'b1, address, data, ignored, error);
        if (error)
            fail($sformatf("APB write %04h = %08h ended with pslverr", address, data));
    endtask

    task automatic apb_expect(logic [12:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] data;
        bit error;
        apb(1'b0, address, 32'h0, data, error);
        if (error)
            fail($sformatf("APB read %04h ended with pslverr", address));
        else if ((data & mask) !== (value & mask))
            fail($sformatf("APB read %04h = %08h, expected %08h (mask %08h)", address, data, value, mask));
    endtask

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

    task automatic pulse_core_reset(int cycles);
        rst_n = 1'b0;
        wait_clk(cycles);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
    endtask

    // STATUS: PROFILE_READY set, BUSY and SLOT_RUNNING clear
    task automatic wait_idle();
        logic [31:0] data;
        bit error;
        int polls = 0;
        forever begin
            apb(1'b0, STATUS, 32'h0, data, error);
            if (!error && (data & 32'h7) == 32'h4)
                break;
            polls++;
            if (polls > 5000) begin
                fail($sformatf("STATUS stayed %08h, waiting for the core to be idle with the profile store ready", data));
                break;
            end
            wait_clk(20);
        end
    endtask

    task automatic load_midamble();
        for (int i = 0; i < 1024; i++)
            apb_write(MIDAMBLE + 13'(4 * i), mid_mem[i]);
    endtask

    task automatic push_beat(logic [63:0] data, bit last);
        beat_t item;
        item.data = data;
        item.last = last;
        rx_queue.push_back(item);
    endtask

    // after a core reset the intake discards beats up to and including the first rx_last
    task automatic send_flush();
        push_beat({$urandom, $urandom}, 1'b1);
    endtask

    task automatic send_slot(int slot);
        for (int k = 0; k < 128; k++)
            push_beat(rx_mem[slot * 128 + k], k == 127);
    endtask

    task automatic wait_rx_drained(int limit = 5000);
        int waited = 0;
        while (rx_queue.size() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (rx_queue.size() > 0)
            fail($sformatf("%0d beats still waiting for rx_ready after %0d cycles", rx_queue.size(), limit));
    endtask

    task automatic wait_slot_done(int slot, int limit = 150000);
        int waited = 0;
        while (slots_done <= slot && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (slots_done <= slot)
            fail($sformatf("slot %0d not complete: %0d bins out, %0d estimates of bin %0d", slot, bins_seen[slot],
                           cur_idx, cur_bin));
    endtask

    task automatic prepare_slot(int slot);
        int waited = 0;
        prep_slot = slot;
        forever begin
            logic [63:0] entry;
            entry = ret0[ret_idx];
            if (!ret_presenting && !(entry_kind(entry) == BEFORE_SLOT && entry_slot(entry) <= slot))
                break;
            @(posedge clk);
            waited++;
            if (waited > 20000) begin
                fail("returns before the slot never accepted");
                break;
            end
        end
    endtask

    task automatic wait_returns_of(int slot);
        int waited = 0;
        while ((ret_presenting || (entry_kind(ret0[ret_idx]) == AFTER_ESTIMATE && entry_slot(ret0[ret_idx]) <= slot))
               && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000)
            fail($sformatf("returns of slot %0d never accepted", slot));
    endtask

    task automatic check_returns_done();
        if (entry_kind(ret0[ret_idx]) != 0 || ret_presenting)
            fail($sformatf("profile returns left unsent from entry %0d", ret_idx));
    endtask

    task automatic start_common();
        reset_both();
        wait_idle();
        load_midamble();
        prepare_slot(0);
        apb_write(CTRL, ctrl_value(1'b1, slot_count[0], slot_smooth[0]));
        send_flush();
    endtask

    // est_ready held low after the last estimate, then high, with est_valid low throughout
    task automatic quiet_after_last();
        stall_until = cyc + QUIET_CYCLES / 2;
        quiet_watch = 1'b1;
        wait_clk(QUIET_CYCLES);
        quiet_watch = 1'b0;
    endtask

    // runs

    // Eight cells, two slots back to back. est_ready falls before the first estimate of bin 10 and stays low
    // well past that bin's output window, falls after the 10th estimate of bin 40 for 20 cycles, falls after the
    // 10th estimate of slot 0's bin 127 with slot 1 waiting, and falls before the first estimate of the last bin
    // of slot 1, the last of the run. Each time the estimates must resume in order, none lost or sent twice.
    task automatic run_output_stall();
        stalls.push_back('{slot: 0, bin: 9, after: 16, cycles: 600});
        stalls.push_back('{slot: 0, bin: 40, after: 10, cycles: 20});
        stalls.push_back('{slot: 0, bin: 127, after: 10, cycles: 1500});
        stalls.push_back('{slot: 1, bin: 126, after: 16, cycles: 2000});

        start_common();
        send_slot(0);
        send_slot(1);
        wait_slot_done(1, 120000);
        quiet_after_last();
        check_returns_done();
        if (stalls_applied != stalls.size())
            fail($sformatf("%0d of %0d est_ready stalls applied", stalls_applied, stalls.size()));
        $display("est_ready low for %0d cycles in %0d stalls", stalled_cycles, stalls_applied);
        apb_expect(SLOT_COUNT, nslots);
        apb_expect(NOISE, cfg[6]);
    endtask

    // Slot 0, then no slot for several thousand cycles, slot 1 with another count and shift, then a core reset
    // while idle and slot 2 after it. The first bin of every slot is compared with the model like any other.
    task automatic run_idle_gap();
        start_common();
        send_slot(0);
        wait_slot_done(0);
        wait_returns_of(0);
        wait_idle();
        apb_write(CTRL, ctrl_value(1'b1, slot_count[1], slot_smooth[1]));
        wait_clk(IDLE_GAP_CYCLES);
        apb_expect(STATUS, 32'h4, 32'h7);
        prepare_slot(1);
        send_slot(1);
        wait_slot_done(1);
        wait_idle();
        apb_expect(SLOT_COUNT, 2);

        wait_clk(500);
        pulse_core_reset(4);
        repeat (4) @(posedge pclk);
        wait_idle();
        apb_expect(CTRL, 0);
        apb_expect(NOISE, 64);
        apb_expect(SLOT_COUNT, 0);
        prepare_slot(2);
        apb_write(CTRL, ctrl_value(1'b1, slot_count[2], slot_smooth[2]));
        send_flush();
        send_slot(2);
        wait_slot_done(2);
        quiet_after_last();
        check_returns_done();
        apb_expect(SLOT_COUNT, 1);
        apb_expect(NOISE, cfg[6]);
    endtask

    // Slots whose rx_last comes on a beat whose bin differs from 127 in one bit, each of which must be dropped
    // with FRAME_ERROR and no estimate, then a whole slot straight behind the last of them, which must start at
    // bin 0 and give the model's estimates.
    task automatic run_short_slots();
        int lengths [7] = '{64, 96, 112, 120, 124, 126, 127};
        logic [31:0] data;
        bit error;

        start_common();
        wait_rx_drained();
        dropped_watch = 1'b1;
        foreach (lengths[i]) begin
            for (int k = 0; k < lengths[i]; k++)
                push_beat({$urandom, $urandom}, k == lengths[i] - 1);
            wait_rx_drained();
            wait_clk(20);
            repeat (4) @(posedge pclk);
            apb(1'b0, STATUS, 32'h0, data, error);
            if (error || (data & 32'h107) != 32'h104)
                fail($sformatf("rx_last on beat %0d (bin %0d): STATUS %08h pslverr %0d, expected FRAME_ERROR and PROFILE_READY set, BUSY clear",
                               lengths[i], lengths[i] - 1, data, error));
            apb_write(STATUS, 32'h100);
            apb_expect(STATUS, 32'h4, 32'h107);
        end
        if (estimates_seen != 0)
            fail($sformatf("%0d estimates out for dropped slots", estimates_seen));
        dropped_watch = 1'b0;
        $display("%0d slots with an early rx_last checked for FRAME_ERROR", $size(lengths));

        send_slot(0);
        wait_slot_done(0);
        quiet_after_last();
        check_returns_done();
        apb_expect(STATUS, 32'h4, 32'h107);
        apb_expect(SLOT_COUNT, 1);
        apb_expect(NOISE, cfg[6]);
    endtask

    // One slot of midambles that are cyclic shifts of one code, through channels that are flat over the window.
    // Besides matching the model, every estimate must lie within CHANNEL_TOLERANCE of the drawn channel.
    task automatic run_channels();
        string path;
        int handle;
        int expected;

        path = {"tests/cases/", test_name, "_channels.hex"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("no case file %s", path));
            return;
        end
        $fclose(handle);
        $readmemh(path, channel_mem);

        channel_watch = 1'b1;
        start_common();
        send_slot(0);
        wait_slot_done(0);
        quiet_after_last();
        channel_watch = 1'b0;
        check_returns_done();
        apb_expect(SLOT_COUNT, 1);
        apb_expect(NOISE, cfg[6]);

        expected = 128 * 2 * slot_count[0];
        $display("channels: %0d estimates, worst error %0.4f against the drawn channels, %0d beyond %0.2f",
                 channel_checked, channel_worst, channel_errors, CHANNEL_TOLERANCE);
        if (channel_checked != expected)
            fail($sformatf("%0d estimates checked against the drawn channels, expected %0d", channel_checked, expected));
    endtask

    // set-up

    task automatic read_cases();
        string base;
        for (int s = 0; s < MAX_SLOTS; s++) begin
            bins_seen[s] = 0;
            for (int k = 0; k < 128; k++) begin
                done_flag[s][k] = 1'b0;
                done_edge[s][k] = 0;
            end
        end
        base = {"tests/cases/", test_name};
        $readmemh({base, "_cfg.hex"}, cfg);
        $readmemh($sformatf("tests/cases/mid%0d.hex", cfg[1]), mid_mem);
        $readmemh({base, "_rx.hex"}, rx_mem);
        $readmemh({base, "_exp0.hex"}, exp0);
        $readmemh({base, "_ret0.hex"}, ret0);
        nslots = int'(cfg[0]);
        if (nslots < 1 || nslots > MAX_SLOTS)
            fail($sformatf("case file %s_cfg.hex gives %0d slots", test_name, nslots));
        for (int s = 0; s < MAX_SLOTS; s++) begin
            slot_count[s] = int'(cfg[8 + s]);
            slot_smooth[s] = int'(cfg[16 + s]);
        end
    endtask

    initial begin : watchdog
        wait_clk(WATCHDOG_CYCLES);
        fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $error("charente_ce_gating_tb: watchdog");
        $finish;
    end

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "output_stall";
        $display("run %s, clk period %0.3f ns", test_name, clk_period);
        read_cases();

        case (test_name)
            "output_stall": run_output_stall();
            "idle_gap": run_idle_gap();
            "short_slots": run_short_slots();
            "channels2", "channels8": run_channels();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (cur_slot != nslots || cur_idx != 0)
            fail($sformatf("%0d of %0d slots of estimates received", cur_slot, nslots));
        $display("%0d estimates in %0d slots compared with the model", estimates_seen, slots_done);
        if (errors == 0 && channel_errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            if (channel_errors != 0)
                $display("%0d estimates beyond the channel tolerance", channel_errors);
            $display("BENCH FAIL");
            $error("charente_ce_gating_tb: %0d errors, %0d estimates beyond the channel tolerance", errors,
                   channel_errors);
        end
        $finish;
    end

endmodule
