module system_builder #(
    parameter int LANES = 2
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          unit_enable,

    input  logic          frame_start,
    input  logic          frame_prefix,
    input  logic          frame_first,
    input  logic [6:0]    frame_bin,

    output logic          midrd_en,
    output logic [7:0]    midrd_addr,
    input  logic [127:0]  midrd_data,

    output logic          rxrd_en,
    output logic [7:0]    rxrd_addr,
    input  logic [31:0]   rxrd_data,

    output logic          rx_free,

    output logic [3743:0] window_sums
);

    localparam int FRAME = (LANES == 2) ? 170 : 120;
    localparam int PREFIX = (LANES == 2) ? 3 : 4;

    localparam int ENTRIES = 52;
    localparam int PASS = 52;

    // A run reads one bin a block of 52 cycles and leaves its last five products in the next block. The
    // bin frame's run starts 100 cycles before the frame ends, so its last received-spectrum read reaches
    // the macro in the frame's last cycle.
    localparam int BIN_TRIGGER = FRAME - 100;

    // The nine prefix passes run back to back, and passes 7 and 8 fall where a bin frame's run has its
    // two. A prefix frame starts a run at its first pass whose trigger falls in the frame, at offset 1 or
    // later, and the run goes on into the next frame where needed.
    localparam int PREFIX_BASE = (PREFIX - 1) * FRAME + BIN_TRIGGER - 7 * PASS;

    function automatic int prefix_first(input int f);
        int first;
        first = 9;
        for (int g = 8; g >= 0; g--) begin
            if (PREFIX_BASE + PASS * g - f * FRAME >= 1 && PREFIX_BASE + PASS * g - f * FRAME < FRAME) begin
                first = g;
            end
        end
        return first;
    endfunction

    function automatic int prefix_trigger(input int f);
        return PREFIX_BASE + PASS * prefix_first(f) - f * FRAME;
    endfunction

    function automatic int prefix_passes(input int f);
        if (f == PREFIX - 1) begin
            return 9 - prefix_first(f);
        end
        return prefix_first(f + 1) - prefix_first(f);
    endfunction

    localparam logic [7:0] PREFIX_TRIGGER_0 = 8'(prefix_trigger(0));
    localparam logic [7:0] PREFIX_TRIGGER_1 = 8'(prefix_trigger(1));
    localparam logic [7:0] PREFIX_TRIGGER_2 = 8'(prefix_trigger(2));
    localparam logic [7:0] PREFIX_TRIGGER_3 = (PREFIX > 3) ? 8'(prefix_trigger(3)) : 8'hff;
    localparam logic [1:0] PREFIX_PASSES_0 = 2'(prefix_passes(0));
    localparam logic [1:0] PREFIX_PASSES_1 = 2'(prefix_passes(1));
    localparam logic [1:0] PREFIX_PASSES_2 = 2'(prefix_passes(2));
    localparam logic [1:0] PREFIX_PASSES_3 = (PREFIX > 3) ? 2'(prefix_passes(3)) : 2'd0;

    // cells of product x: a = m[i], b = m[j], r0 (8) or r1 (9)
    function automatic logic [6:0] product_cells(input int x);
        logic [2:0] i;
        logic [3:0] j;
        int n;
        i = 3'd0;
        j = 4'd0;
        if (x < 8) begin
            i = 3'(x);
            j = 4'(x);
        end else if (x < 36) begin
            n = 8;
            for (int row = 1; row < 8; row++) begin
                for (int col = 0; col < row; col++) begin
                    if (n == x) begin
                        i = 3'(row);
                        j = 4'(col);
                    end
                    n++;
                end
            end
        end else if (x < 44) begin
            i = 3'(x - 36);
            j = 4'd8;
        end else begin
            i = 3'(x - 44);
            j = 4'd9;
        end
        return {i, j};
    endfunction

    logic [7:0]  offset;
    logic        frame_run;
    logic        frame_is_prefix;
    logic [1:0]  prefix_index;
    logic [6:0]  frame_bin_q;

    logic [7:0]  trigger_offset;
    logic [1:0]  trigger_passes;
    logic        trigger;

    logic        sequencing;
    logic [5:0]  phase;
    logic [1:0]  passes_left;
    logic        block_start;
    logic        block_has_pass;
    logic [6:0]  next_bin;
    logic [6:0]  bin_step;
    logic        next_subtract;
    logic        fresh_pending;
    logic        last_slot_run;
    logic [6:0]  read_bin;
    logic        read_subtract;
    logic        read_fresh;
    logic        read_last;

    logic [2:0]  midamble_valid_pipe;
    logic [2:0]  midamble_odd_pipe;
    logic [2:0]  rx_valid_pipe;
    logic [2:0]  rx_antenna_pipe;
    logic        rx_last_pipe;
    logic        rx_last_request;

    logic [3:0]  operand_write;
    logic [3:0]  operand_clock;
    logic [31:0] midamble [8];
    logic [31:0] received [2];

    logic        product_active;
    logic [5:0]  product;
    logic        product_subtract;
    logic        product_fresh;
    logic [6:0]  cells;

    logic        select_valid;
    logic [5:0]  select_index;
    logic        select_subtract;
    logic        select_fresh;
    logic [15:0] a_i;
    logic [15:0] a_q;
    logic [15:0] b_i;
    logic [15:0] b_q;

    logic        multiply_valid;
    logic [5:0]  multiply_index;
    logic        multiply_swap;
    logic        multiply_subtract;
    logic        multiply_fresh;
    logic signed [23:0] ii_high;
    logic signed [23:0] ii_low;
    logic signed [23:0] qq_high;
    logic signed [23:0] qq_low;
    logic signed [23:0] qi_high;
    logic signed [23:0] qi_low;
    logic signed [23:0] iq_high;
    logic signed [23:0] iq_low;

    logic signed [32:0] row_ii;
    logic signed [32:0] row_qq;
    logic signed [32:0] low_ii;
    logic signed [32:0] low_qq;
    logic signed [32:0] plus_high;
    logic signed [32:0] plus_low;
    logic signed [32:0] minus_high;
    logic signed [32:0] minus_low;

    logic        add_valid;
    logic [5:0]  add_index;
    logic signed [32:0] term_i;
    logic signed [32:0] term_q;
    logic signed [35:0] old_i;
    logic signed [35:0] old_q;

    logic        write_valid;
    logic [5:0]  write_index;
    logic signed [35:0] write_i;
    logic signed [35:0] write_q;

    logic [ENTRIES-1:0] entry_write;
    logic [ENTRIES-1:0] entry_clock;

    logic        unit_clock;

    // The frame offset below stays on clk, so that it counts to the run trigger while the rest of the unit is
    // stopped. Every other flip-flop without a gate of its own runs from the unit clock.
    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable || !rst_n),
        .test_enable (scan_en),
        .gclk        (unit_clock)
    );

    // frame offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 8'hff;
            frame_run <= 1'b0;
            frame_is_prefix <= 1'b0;
            prefix_index <= 2'd0;
            frame_bin_q <= 7'd0;
        end else begin
            if (frame_start) begin
                offset <= 8'd1;
                frame_run <= frame_prefix || (frame_bin != 7'd127);
                frame_is_prefix <= frame_prefix;
                frame_bin_q <= frame_bin;
                if (frame_first) begin
                    prefix_index <= 2'd0;
                end else if (frame_prefix) begin
                    prefix_index <= prefix_index + 2'd1;
                end
            end else if (offset != 8'hff) begin
                offset <= offset + 8'd1;
            end
        end
    end

    // run trigger
    always_comb begin
        trigger_offset = 8'(BIN_TRIGGER);
        trigger_passes = 2'd2;
        if (frame_is_prefix) begin
            case (prefix_index)
                2'd0: begin
                    trigger_offset = PREFIX_TRIGGER_0;
                    trigger_passes = PREFIX_PASSES_0;
                end
                2'd1: begin
                    trigger_offset = PREFIX_TRIGGER_1;
                    trigger_passes = PREFIX_PASSES_1;
                end
                2'd2: begin
                    trigger_offset = PREFIX_TRIGGER_2;
                    trigger_passes = PREFIX_PASSES_2;
                end
                default: begin
                    trigger_offset = PREFIX_TRIGGER_3;
                    trigger_passes = PREFIX_PASSES_3;
                end
            endcase
        end
    end

    assign trigger = frame_run && (offset == trigger_offset);

    // block sequencer
    assign block_start = sequencing && (phase == 6'd0) && (passes_left != 2'd0);

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            sequencing <= 1'b0;
            phase <= 6'd0;
            passes_left <= 2'd0;
            block_has_pass <= 1'b0;
            next_bin <= 7'd0;
            bin_step <= 7'd0;
            next_subtract <= 1'b0;
            fresh_pending <= 1'b0;
            last_slot_run <= 1'b0;
            read_bin <= 7'd0;
            read_subtract <= 1'b0;
            read_fresh <= 1'b0;
            read_last <= 1'b0;
        end else begin
            if (trigger) begin
                sequencing <= 1'b1;
                phase <= 6'd0;
                passes_left <= trigger_passes;
                if (frame_is_prefix) begin
                    bin_step <= 7'd1;
                    next_subtract <= 1'b0;
                    last_slot_run <= 1'b0;
                    if (prefix_index == 2'd0) begin
                        next_bin <= 7'd124;
                        fresh_pending <= 1'b1;
                    end
                end else begin
                    next_bin <= frame_bin_q - 7'd4;
                    bin_step <= 7'd9;
                    next_subtract <= 1'b1;
                    last_slot_run <= (frame_bin_q == 7'd126);
                end
            end else if (sequencing) begin
                if (phase == 6'(PASS - 1)) begin
                    phase <= 6'd0;
                    if (passes_left == 2'd0) begin
                        sequencing <= 1'b0;
                    end
                end else begin
                    phase <= phase + 6'd1;
                end
                if (block_start) begin
                    passes_left <= passes_left - 2'd1;
                    next_bin <= next_bin + bin_step;
                    next_subtract <= 1'b0;
                    fresh_pending <= 1'b0;
                end
            end
            if (sequencing && phase == 6'd0) begin
                block_has_pass <= block_start;
                if (block_start) begin
                    read_bin <= next_bin;
                    read_subtract <= next_subtract;
                    read_fresh <= fresh_pending;
                    read_last <= last_slot_run && (passes_left == 2'd1);
                end
            end
        end
    end

    // memory requests
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            midrd_en <= 1'b0;
            midrd_addr <= 8'd0;
            rxrd_en <= 1'b0;
            rxrd_addr <= 8'd0;
            rx_last_request <= 1'b0;
        end else begin
            midrd_en <= 1'b0;
            rxrd_en <= 1'b0;
            rx_last_request <= 1'b0;
            if (block_start) begin
                midrd_en <= 1'b1;
                midrd_addr <= {1'b0, next_bin};
            end
            if (sequencing && block_has_pass && phase == 6'd1) begin
                midrd_en <= 1'b1;
                midrd_addr <= {1'b1, read_bin};
            end
            if (sequencing && block_has_pass && phase == 6'd36) begin
                rxrd_en <= 1'b1;
                rxrd_addr <= {read_bin, 1'b0};
            end
            if (sequencing && block_has_pass && phase == 6'd44) begin
                rxrd_en <= 1'b1;
                rxrd_addr <= {read_bin, 1'b1};
                rx_last_request <= read_last;
            end
        end
    end

    // read data arrival, three cycles after the request
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            midamble_valid_pipe <= 3'd0;
            midamble_odd_pipe <= 3'd0;
            rx_valid_pipe <= 3'd0;
            rx_antenna_pipe <= 3'd0;
            rx_last_pipe <= 1'b0;
            rx_free <= 1'b0;
        end else begin
            midamble_valid_pipe <= {midamble_valid_pipe[1:0], midrd_en};
            midamble_odd_pipe <= {midamble_odd_pipe[1:0], midrd_addr[7]};
            rx_valid_pipe <= {rx_valid_pipe[1:0], rxrd_en};
            rx_antenna_pipe <= {rx_antenna_pipe[1:0], rxrd_addr[0]};
            rx_last_pipe <= rx_last_request;
            rx_free <= rx_last_pipe;
        end
    end

    // operand registers, even cells, odd cells and each antenna behind their own clock gate
    assign operand_write[0] = midamble_valid_pipe[2] && !midamble_odd_pipe[2];
    assign operand_write[1] = midamble_valid_pipe[2] && midamble_odd_pipe[2];
    assign operand_write[2] = rx_valid_pipe[2] && !rx_antenna_pipe[2];
    assign operand_write[3] = rx_valid_pipe[2] && rx_antenna_pipe[2];

    for (genvar g = 0; g < 4; g++) begin : g_operand_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (operand_write[g] || !rst_n),
            .test_enable (scan_en),
            .gclk        (operand_clock[g])
        );
    end

    for (genvar m = 0; m < 4; m++) begin : g_midamble
        logic [31:0] even_word;
        logic [31:0] odd_word;

        always_ff @(posedge operand_clock[0]) begin
            even_word <= midrd_data[32 * m +: 32];
        end

        always_ff @(posedge operand_clock[1]) begin
            odd_word <= midrd_data[32 * m +: 32];
        end

        assign midamble[2 * m] = even_word;
        assign midamble[2 * m + 1] = odd_word;
    end

    for (genvar a = 0; a < 2; a++) begin : g_received
        logic [31:0] word;

        always_ff @(posedge operand_clock[2 + a]) begin
            word <= rxrd_data;
        end

        assign received[a] = word;
    end

    // product counter
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            product_active <= 1'b0;
            product <= 6'd0;
            product_subtract <= 1'b0;
            product_fresh <= 1'b0;
        end else begin
            if (sequencing && block_has_pass && phase == 6'd4) begin
                product_active <= 1'b1;
                product <= 6'd0;
                product_subtract <= read_subtract;
                product_fresh <= read_fresh;
            end else if (product_active) begin
                if (product == 6'(PASS - 1)) begin
                    product_active <= 1'b0;
                end
                product <= product + 6'd1;
            end
        end
    end

    // operand select
    always_comb begin
        cells = 7'd0;
        for (int x = 0; x < ENTRIES; x++) begin
            if (product == 6'(x)) begin
                cells = product_cells(x);
            end
        end
    end

    always_ff @(posedge unit_clock) begin
        a_i <= midamble[cells[6:4]][15:0];
        a_q <= midamble[cells[6:4]][31:16];
        if (cells[3]) begin
            b_i <= received[cells[0]][15:0];
            b_q <= received[cells[0]][31:16];
        end else begin
            b_i <= midamble[cells[2:0]][15:0];
            b_q <= midamble[cells[2:0]][31:16];
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_index <= 6'd0;
            select_subtract <= 1'b0;
            select_fresh <= 1'b0;
        end else begin
            select_valid <= product_active;
            select_index <= product;
            select_subtract <= product_subtract;
            select_fresh <= product_fresh;
        end
    end

    // partial products
    // Each product is taken in two halves of the second operand, low byte unsigned, so the multiplier
    // stage holds half a tree and the halves are added with the complex terms in the next stage.
    always_ff @(posedge unit_clock) begin
        ii_high <= $signed(a_i) * $signed(b_i[15:8]);
        ii_low <= $signed(a_i) * $signed({1'b0, b_i[7:0]});
        qq_high <= $signed(a_q) * $signed(b_q[15:8]);
        qq_low <= $signed(a_q) * $signed({1'b0, b_q[7:0]});
        qi_high <= $signed(a_q) * $signed(b_i[15:8]);
        qi_low <= $signed(a_q) * $signed({1'b0, b_i[7:0]});
        iq_high <= $signed(a_i) * $signed(b_q[15:8]);
        iq_low <= $signed(a_i) * $signed({1'b0, b_q[7:0]});
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            multiply_index <= 6'd0;
            multiply_swap <= 1'b0;
            multiply_subtract <= 1'b0;
            multiply_fresh <= 1'b0;
        end else begin
            multiply_valid <= select_valid;
            multiply_index <= select_index;
            multiply_swap <= !select_subtract;
            multiply_subtract <= select_subtract;
            multiply_fresh <= select_fresh;
        end
    end

    // signed complex terms
    // Every product is conj(a) * b, the row's midamble conjugated, so its imaginary part swaps the order of the
    // cross products, and a subtraction swaps it back. The real part of a subtraction is negated row by row.
    always_comb begin
        row_ii = {{1{ii_high[23]}}, ii_high, 8'd0};
        row_qq = {{1{qq_high[23]}}, qq_high, 8'd0};
        low_ii = 33'(ii_low);
        low_qq = 33'(qq_low);
        if (multiply_swap) begin
            plus_high = {{1{iq_high[23]}}, iq_high, 8'd0};
            plus_low = 33'(iq_low);
            minus_high = {{1{qi_high[23]}}, qi_high, 8'd0};
            minus_low = 33'(qi_low);
        end else begin
            plus_high = {{1{qi_high[23]}}, qi_high, 8'd0};
            plus_low = 33'(qi_low);
            minus_high = {{1{iq_high[23]}}, iq_high, 8'd0};
            minus_low = 33'(iq_low);
        end
    end

    always_ff @(posedge unit_clock) begin
        if (multiply_subtract) begin
            term_i <= ~row_ii + ~low_ii + ~row_qq + ~low_qq + 33'sd4;
        end else begin
            term_i <= row_ii + low_ii + row_qq + low_qq;
        end
        term_q <= plus_high + plus_low + ~minus_high + ~minus_low + 33'sd2;
    end

    // old sum, or zero for the first pass of a slot
    always_ff @(posedge unit_clock) begin
        old_i <= '0;
        old_q <= '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (multiply_index == 6'(e) && !multiply_fresh) begin
                old_i <= window_sums[72 * e +: 36];
                old_q <= window_sums[72 * e + 36 +: 36];
            end
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_index <= 6'd0;
        end else begin
            add_valid <= multiply_valid;
            add_index <= multiply_index;
        end
    end

    // accumulate
    always_ff @(posedge unit_clock) begin
        write_i <= old_i + 36'(term_i);
        write_q <= old_q + 36'(term_q);
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_index <= 6'd0;
        end else begin
            write_valid <= add_valid;
            write_index <= add_index;
        end
    end

    // window sums, one clock gate an entry
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        assign entry_write[e] = write_valid && (write_index == 6'(e));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write[e] || !rst_n),
            .test_enable (scan_en),
            .gclk        (entry_clock[e])
        );

        if (e < 8) begin : g_diagonal
            logic [34:0] sum_i;

            always_ff @(posedge entry_clock[e]) begin
                sum_i <= write_i[34:0];
            end

            assign window_sums[72 * e +: 72] = {37'd0, sum_i};
        end else begin : g_complex
            logic [35:0] sum_i;
            logic [35:0] sum_q;

            always_ff @(posedge entry_clock[e]) begin
                sum_i <= write_i;
                sum_q <= write_q;
            end

            assign window_sums[72 * e +: 72] = {sum_q, sum_i};
        end
    end

endmodule
