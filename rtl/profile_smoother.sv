module profile_smoother (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        prof_valid,
    output logic        prof_ready,
    input  logic [15:0] prof_data,
    input  logic [2:0]  prof_cell,
    input  logic [6:0]  prof_bin,
    input  logic        prof_noise,

    output logic        pb0_men,
    output logic        pb0_wen,
    output logic        pb0_ren,
    output logic [7:0]  pb0_addr,
    output logic [31:0] pb0_wdata,
    output logic [31:0] pb0_bmask,
    input  logic [31:0] pb0_rdata,

    output logic        pb1_men,
    output logic        pb1_wen,
    output logic        pb1_ren,
    output logic [7:0]  pb1_addr,
    output logic [31:0] pb1_wdata,
    output logic [31:0] pb1_bmask,
    input  logic [31:0] pb1_rdata,

    output logic        pbw_en,
    output logic        pbw_mem,
    output logic [7:0]  pbw_addr,
    output logic [31:0] pbw_data,
    output logic [31:0] pbw_mask,

    input  logic [2:0]  smooth_shift,
    output logic [15:0] noise,
    output logic        prof_init_done,

    input  logic        memtest_hold,
    input  logic        memtest_restart
);

    localparam logic [15:0] INITIAL_POWER = 16'd4096;
    localparam logic [15:0] INITIAL_NOISE = 16'd64;

    logic        phase_q;
    logic        ready_q;
    logic        accept;

    logic        sweep_active_q;
    logic        sweep_done_q;
    logic [7:0]  sweep_addr_q;

    logic        capture_valid_q;
    logic        capture_noise_q;
    logic [2:0]  capture_cell_q;
    logic [6:0]  capture_bin_q;
    logic [15:0] capture_data_q;
    logic [7:0]  capture_select_q;
    logic [6:0]  capture_mask_q;

    logic        update_valid_q;
    logic [2:0]  update_cell_q;
    logic [6:0]  update_bin_q;
    logic [15:0] update_high_q;
    logic [6:0]  update_low_q;
    logic [6:0]  update_mask_q;
    logic [7:0]  update_select_q;
    logic [4:0]  update_pick_q;

    logic        forward;
    logic [15:0] capture_high;
    logic [15:0] old_power;
    logic [15:0] new_power;
    logic [15:0] new_noise;
    logic [15:0] noise_q;
    logic [15:0] noise_shifted_q;
    logic [6:0]  noise_low_q;

    logic [1:0]  port_men_q;
    logic [1:0]  port_wen_q;
    logic [1:0]  port_ren_q;
    logic [7:0]  port_addr_q [2];
    logic [15:0] port_word_q [2];
    logic [1:0]  port_upper_q;
    logic [1:0]  port_lower_q;

    logic        notice_en_q;
    logic        notice_mem_q;
    logic [7:0]  notice_addr_q;
    logic [15:0] notice_word_q;
    logic        notice_upper_q;

    logic        phase_clock;
    logic        noise_write;
    logic        noise_clock;
    logic        update_write;
    logic        update_clock;
    logic [1:0]  word_write;
    logic [1:0]  word_clock;
    logic        notice_write;
    logic        notice_clock;

    // The update P + ((R - P) >>> S) is built as P - (P >> S) + (R >> S) - (R mod 2**S < P mod 2**S), which is
    // equal. Every term of R and S is registered ahead, so one adder tree follows the late stored power P.
    function automatic logic [15:0] shift_right(input logic [15:0] value, input logic [7:0] select);
        logic [15:0] shifted;
        shifted = 16'd0;
        for (int i = 0; i < 8; i++) begin
            shifted = shifted | (select[i] ? value >> i : 16'd0);
        end
        return shifted;
    endfunction

    // The low parts sit below a fixed point of 7 bits, so their difference borrows from the upper sum inside one
    // adder tree.
    function automatic logic [15:0] smooth(input logic [15:0] stored, input logic [15:0] stored_shifted,
                                           input logic [6:0] stored_low, input logic [15:0] high,
                                           input logic [6:0] low);
        logic [22:0] total;
        total = {stored, 7'd0} - {stored_shifted, 7'd0} + {high, 7'd0} + 23'(low) - 23'(stored_low);
        return 16'(total >> 7);
    endfunction

    // Returns are accepted only at edges where phase_q is high. Port B then reads on the edge after an
    // acceptance edge and writes on the edge after a phase_q low edge, so a read and a write never need the
    // same edge whatever the gaps between returns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            phase_q <= !phase_q;
            ready_q <= !phase_q && sweep_done_q && !memtest_hold;
        end
    end

    assign accept = prof_valid && ready_q;

    // The return capture, the noise terms, the update valid and the picks load only at edges with phase_q high,
    // so they share one gate on phase_q.
    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (phase_clock)
    );

    // init sweep after every core reset and every memory test
    // A test starts only after a finished sweep, whose address has wrapped to 0, so the restart clears done alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active_q <= 1'b0;
            sweep_done_q <= 1'b0;
            sweep_addr_q <= 8'd0;
        end else begin
            if (!sweep_active_q && !sweep_done_q) begin
                sweep_active_q <= 1'b1;
            end
            if (sweep_active_q) begin
                sweep_addr_q <= sweep_addr_q + 8'd1;
                if (sweep_addr_q == 8'hff) begin
                    sweep_active_q <= 1'b0;
                    sweep_done_q <= 1'b1;
                end
            end
            if (memtest_restart) begin
                sweep_done_q <= 1'b0;
            end
        end
    end

    // return capture, with the smoothing shift in force at acceptance
    always_ff @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid_q <= 1'b0;
            capture_noise_q <= 1'b0;
            capture_cell_q <= 3'd0;
            capture_bin_q <= 7'd0;
            capture_select_q <= 8'd1;
            capture_mask_q <= 7'd0;
        end else begin
            capture_valid_q <= accept;
            capture_noise_q <= prof_noise;
            capture_cell_q <= prof_cell;
            capture_bin_q <= prof_bin;
            capture_select_q <= 8'd1 << smooth_shift;
            capture_mask_q <= 7'((8'd1 << smooth_shift) - 8'd1);
        end
    end

    always_ff @(posedge phase_clock) begin
        capture_data_q <= prof_data;
    end

    // noise register, its own terms taken at the acceptance edge
    always_ff @(posedge phase_clock) begin
        noise_shifted_q <= noise_q >> smooth_shift;
        noise_low_q <= noise_q[6:0] & 7'((8'd1 << smooth_shift) - 8'd1);
    end

    assign capture_high = shift_right(capture_data_q, capture_select_q);
    assign new_noise = smooth(noise_q, noise_shifted_q, noise_low_q, capture_high,
                              capture_data_q[6:0] & capture_mask_q);

    assign noise_write = !phase_q && capture_valid_q && capture_noise_q;

    clock_gate u_noise_gate (
        .clk         (clk),
        .enable      (noise_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (noise_clock)
    );

    always_ff @(posedge noise_clock or negedge rst_n) begin
        if (!rst_n) begin
            noise_q <= INITIAL_NOISE;
        end else begin
            noise_q <= new_noise;
        end
    end

    // power update stage, two cycles behind the capture
    always_ff @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q <= 1'b0;
        end else begin
            update_valid_q <= capture_valid_q && !capture_noise_q;
        end
    end

    // A return two cycles behind another to the same cell and bin reads the word before that write lands, so it
    // takes the written value from the notice flip-flops instead.
    assign forward = update_valid_q && capture_cell_q == update_cell_q && capture_bin_q == update_bin_q;

    // read data of the update's cell, as one-hot picks
    always_ff @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
            update_pick_q <= 5'd0;
        end else begin
            update_pick_q[0] <= !forward && capture_cell_q[2] == 1'b0 && capture_cell_q[0] == 1'b0;
            update_pick_q[1] <= !forward && capture_cell_q[2] == 1'b0 && capture_cell_q[0] == 1'b1;
            update_pick_q[2] <= !forward && capture_cell_q[2] == 1'b1 && capture_cell_q[0] == 1'b0;
            update_pick_q[3] <= !forward && capture_cell_q[2] == 1'b1 && capture_cell_q[0] == 1'b1;
            update_pick_q[4] <= forward;
        end
    end

    assign update_write = phase_q && capture_valid_q && !capture_noise_q;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (update_clock)
    );

    always_ff @(posedge update_clock or negedge rst_n) begin
        if (!rst_n) begin
            update_cell_q <= 3'd0;
            update_bin_q <= 7'd0;
            update_mask_q <= 7'd0;
            update_select_q <= 8'd1;
        end else begin
            update_cell_q <= capture_cell_q;
            update_bin_q <= capture_bin_q;
            update_mask_q <= capture_mask_q;
            update_select_q <= capture_select_q;
        end
    end

    always_ff @(posedge update_clock) begin
        update_high_q <= capture_high;
        update_low_q <= capture_data_q[6:0] & capture_mask_q;
    end

    assign old_power = ({16{update_pick_q[0]}} & pb0_rdata[15:0])
                     | ({16{update_pick_q[1]}} & pb0_rdata[31:16])
                     | ({16{update_pick_q[2]}} & pb1_rdata[15:0])
                     | ({16{update_pick_q[3]}} & pb1_rdata[31:16])
                     | ({16{update_pick_q[4]}} & notice_word_q);

    assign new_power = smooth(old_power, shift_right(old_power, update_select_q), old_power[6:0] & update_mask_q,
                              update_high_q, update_low_q);

    // port b input flip-flops, one set beside each memory
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            port_men_q[p] <= 1'b0;
            port_wen_q[p] <= 1'b0;
            port_ren_q[p] <= 1'b0;
            if (sweep_active_q) begin
                port_men_q[p] <= 1'b1;
                port_wen_q[p] <= 1'b1;
                port_addr_q[p] <= sweep_addr_q;
            end else if (phase_q) begin
                port_men_q[p] <= accept && !prof_noise && prof_cell[2] == 1'(p);
                port_ren_q[p] <= accept && !prof_noise && prof_cell[2] == 1'(p);
                port_addr_q[p] <= {prof_cell[1], prof_bin};
            end else begin
                if (update_valid_q && update_cell_q[2] == 1'(p)) begin
                    port_men_q[p] <= 1'b1;
                    port_wen_q[p] <= 1'b1;
                    port_addr_q[p] <= {update_cell_q[1], update_bin_q};
                end
            end
        end
    end

    // Write word and mask of each port, loaded by the sweep and by writes. They drive macro pins and load nothing
    // while the core reset opens their gate, so they keep their load enable.
    for (genvar p = 0; p < 2; p++) begin : g_word
        logic [15:0] word_q;
        logic        upper_q;
        logic        lower_q;

        assign word_write[p] = sweep_active_q || (!phase_q && update_valid_q && update_cell_q[2] == 1'(p));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write[p] || !rst_n),
            .test_enable (scan_en),
            .gclk        (word_clock[p])
        );

        always_ff @(posedge word_clock[p]) begin
            if (sweep_active_q) begin
                word_q <= INITIAL_POWER;
                upper_q <= 1'b1;
                lower_q <= 1'b1;
            end else if (word_write[p]) begin
                word_q <= new_power;
                upper_q <= update_cell_q[0];
                lower_q <= !update_cell_q[0];
            end
        end

        assign port_word_q[p] = word_q;
        assign port_upper_q[p] = upper_q;
        assign port_lower_q[p] = lower_q;
    end

    assign pb0_men = port_men_q[0];
    assign pb0_wen = port_wen_q[0];
    assign pb0_ren = port_ren_q[0];
    assign pb0_addr = port_addr_q[0];
    assign pb0_wdata = {port_word_q[0], port_word_q[0]};
    assign pb0_bmask = {{16{port_upper_q[0]}}, {16{port_lower_q[0]}}};

    assign pb1_men = port_men_q[1];
    assign pb1_wen = port_wen_q[1];
    assign pb1_ren = port_ren_q[1];
    assign pb1_addr = port_addr_q[1];
    assign pb1_wdata = {port_word_q[1], port_word_q[1]};
    assign pb1_bmask = {{16{port_upper_q[1]}}, {16{port_lower_q[1]}}};

    // write notice for the loader bypass, loaded with the port b write flip-flops
    assign notice_write = !phase_q && update_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_en_q <= 1'b0;
        end else begin
            notice_en_q <= notice_write;
        end
    end

    clock_gate u_notice_gate (
        .clk         (clk),
        .enable      (notice_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (notice_clock)
    );

    always_ff @(posedge notice_clock or negedge rst_n) begin
        if (!rst_n) begin
            notice_mem_q <= 1'b0;
            notice_addr_q <= 8'd0;
            notice_word_q <= 16'd0;
            notice_upper_q <= 1'b0;
        end else begin
            notice_mem_q <= update_cell_q[2];
            notice_addr_q <= {update_cell_q[1], update_bin_q};
            notice_word_q <= new_power;
            notice_upper_q <= update_cell_q[0];
        end
    end

    assign pbw_en = notice_en_q;
    assign pbw_mem = notice_mem_q;
    assign pbw_addr = notice_addr_q;
    assign pbw_data = {notice_word_q, notice_word_q};
    assign pbw_mask = {{16{notice_upper_q}}, {16{!notice_upper_q}}};

    assign prof_ready = ready_q;
    assign noise = noise_q;
    assign prof_init_done = sweep_done_q;

endmodule
