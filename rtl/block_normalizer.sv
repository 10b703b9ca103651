module block_normalizer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          unit_enable,

    input  logic          frame_start,
    input  logic          frame_prefix,
    input  logic [6:0]    frame_bin,
    input  logic [3:0]    frame_count,

    input  logic [3743:0] window_sums,
    input  logic [279:0]  loads,

    output logic [3:0]    rf_wr_en,
    output logic          rf_wr_bank,
    output logic [23:0]   rf_wr_index,
    output logic [127:0]  rf_wr_data,

    output logic          solv_start,
    output logic          solv_bank,
    output logic [6:0]    solv_bin,
    output logic [3:0]    solv_count
);

    // The first pass reads the sums for the exponent, the second reads them again for the shift. Both
    // take four entries a cycle. The first pass reads the diagonals last, so the loads can arrive late.
    localparam int EXPONENT_READ = 4;
    localparam int SHIFT_READ = EXPONENT_READ + 14;
    localparam int NORM_DONE = SHIFT_READ + 17;

    localparam int GROUPS = 13;

    // cell of the row of entry e, which decides whether the entry is cleared
    function automatic logic [2:0] row_cell(input int e);
        int n;
        logic [2:0] row;
        row = 3'd0;
        if (e < 8) begin
            row = 3'(e);
        end else if (e < 36) begin
            n = 8;
            for (int i = 1; i < 8; i++) begin
                for (int j = 0; j < i; j++) begin
                    if (n == e) begin
                        row = 3'(i);
                    end
                    n++;
                end
            end
        end else if (e < 44) begin
            row = 3'(e - 36);
        end else begin
            row = 3'(e - 44);
        end
        return row;
    endfunction

    logic [7:0]  offset;
    logic        frame_active;
    logic [6:0]  bin;
    logic [3:0]  count;

    logic        select_valid;
    logic        select_shift;
    logic        select_first;
    logic [3:0]  select_group;

    logic        fetch_valid;
    logic        fetch_shift;
    logic        fetch_first;
    logic        fetch_diagonal;
    logic [3:0]  fetch_group;
    logic [3:0]  fetch_cleared;
    logic signed [36:0] fetch_i [4];
    logic signed [35:0] fetch_q [4];

    logic        loaded_valid;
    logic        loaded_shift;
    logic        loaded_first;
    logic        loaded_diagonal;
    logic [3:0]  loaded_group;
    logic [3:0]  loaded_cleared;
    logic signed [36:0] loaded_i [4];
    logic signed [35:0] loaded_q [4];

    logic [35:0] magnitude;
    logic [35:0] exponent_bits;
    logic [4:0]  exponent;
    logic [4:0]  shift_floor;
    logic        round_enable;

    logic        shifted_valid;
    logic        shifted_diagonal;
    logic [3:0]  shifted_group;
    logic [3:0]  shifted_cleared;
    logic signed [16:0] shifted_i [4];
    logic signed [16:0] shifted_q [4];

    logic signed [16:0] rounded_i [4];
    logic signed [16:0] rounded_q [4];
    logic [15:0] saturated_i [4];
    logic [15:0] saturated_q [4];

    logic        unit_clock;

    // unit clock
    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable || !rst_n),
        .test_enable (scan_en),
        .gclk        (unit_clock)
    );

    // frame offset
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 8'hff;
            frame_active <= 1'b0;
            bin <= 7'd0;
            count <= 4'd0;
        end else begin
            if (frame_start) begin
                offset <= 8'd1;
                frame_active <= !frame_prefix;
                bin <= frame_bin;
                count <= frame_count;
            end else if (offset != 8'hff) begin
                offset <= offset + 8'd1;
            end
        end
    end

    // read sequence, first pass groups 2 to 12 then 0 and 1, second pass 0 to 12
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_shift <= 1'b0;
            select_first <= 1'b0;
            select_group <= 4'd0;
        end else begin
            select_valid <= 1'b0;
            select_shift <= 1'b0;
            select_first <= 1'b0;
            if (frame_active && offset >= 8'(EXPONENT_READ - 1) && offset < 8'(EXPONENT_READ - 1 + GROUPS)) begin
                select_valid <= 1'b1;
                select_first <= (offset == 8'(EXPONENT_READ - 1));
                if (offset < 8'(EXPONENT_READ - 1 + GROUPS - 2)) begin
                    select_group <= 4'(offset - 8'(EXPONENT_READ - 3));
                end else begin
                    select_group <= 4'(offset - 8'(EXPONENT_READ - 1 + GROUPS - 2));
                end
            end
            if (frame_active && offset >= 8'(SHIFT_READ - 1) && offset < 8'(SHIFT_READ - 1 + GROUPS)) begin
                select_valid <= 1'b1;
                select_shift <= 1'b1;
                select_group <= 4'(offset - 8'(SHIFT_READ - 1));
            end
        end
    end

    // entry fetch and clearing
    always_ff @(posedge unit_clock) begin
        for (int n = 0; n < 4; n++) begin
            fetch_i[n] <= '0;
            fetch_q[n] <= '0;
            for (int g = 0; g < GROUPS; g++) begin
                if (select_group == 4'(g) && {1'b0, row_cell(4 * g + n)} < count) begin
                    if (g < 2) begin
                        fetch_i[n] <= 37'(window_sums[72 * (4 * g + n) +: 35]);
                    end else begin
                        fetch_i[n] <= 37'($signed(window_sums[72 * (4 * g + n) +: 36]));
                        fetch_q[n] <= $signed(window_sums[72 * (4 * g + n) + 36 +: 36]);
                    end
                end
            end
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_shift <= 1'b0;
            fetch_first <= 1'b0;
            fetch_diagonal <= 1'b0;
            fetch_group <= 4'd0;
            fetch_cleared <= 4'd0;
        end else begin
            fetch_valid <= select_valid;
            fetch_shift <= select_shift;
            fetch_first <= select_first;
            fetch_diagonal <= (select_group < 4'd2);
            fetch_group <= select_group;
            for (int n = 0; n < 4; n++) begin
                fetch_cleared[n] <= 1'b0;
                for (int g = 0; g < GROUPS; g++) begin
                    if (select_group == 4'(g)) begin
                        fetch_cleared[n] <= ({1'b0, row_cell(4 * g + n)} >= count);
                    end
                end
            end
        end
    end

    // diagonal loading
    always_ff @(posedge unit_clock) begin
        for (int n = 0; n < 4; n++) begin
            loaded_q[n] <= fetch_q[n];
            if (fetch_diagonal && !fetch_cleared[n]) begin
                loaded_i[n] <= fetch_i[n] + 37'(loads[35 * (4 * fetch_group[0] + n) +: 35]);
            end else begin
                loaded_i[n] <= fetch_i[n];
            end
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            loaded_valid <= 1'b0;
            loaded_shift <= 1'b0;
            loaded_first <= 1'b0;
            loaded_diagonal <= 1'b0;
            loaded_group <= 4'd0;
            loaded_cleared <= 4'd0;
        end else begin
            loaded_valid <= fetch_valid;
            loaded_shift <= fetch_shift;
            loaded_first <= fetch_first;
            loaded_diagonal <= fetch_diagonal;
            loaded_group <= fetch_group;
            loaded_cleared <= fetch_cleared;
        end
    end

    // magnitude bits of the group
    always_comb begin
        magnitude = '0;
        for (int n = 0; n < 4; n++) begin
            magnitude = magnitude | 36'(loaded_i[n] ^ {37{loaded_i[n][36]}});
            magnitude = magnitude | 36'(loaded_q[n] ^ {36{loaded_q[n][35]}});
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            exponent_bits <= '0;
        end else if (loaded_valid && !loaded_shift) begin
            if (loaded_first) begin
                exponent_bits <= magnitude;
            end else begin
                exponent_bits <= exponent_bits | magnitude;
            end
        end
    end

    // block exponent
    always_comb begin
        exponent = 5'd0;
        for (int b = 0; b < 36; b++) begin
            if (exponent_bits[b] && b >= 14) begin
                exponent = 5'(b - 13);
            end
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            shift_floor <= 5'd0;
            round_enable <= 1'b0;
        end else begin
            round_enable <= (exponent != 5'd0);
            if (exponent != 5'd0) begin
                shift_floor <= exponent - 5'd1;
            end else begin
                shift_floor <= 5'd0;
            end
        end
    end

    // shift
    // Every part lies within 2**(s+14), so after the floor shift by s-1 it fits 16 bits and the rounding
    // below can work on the low 17 bits alone.
    always_ff @(posedge unit_clock) begin
        for (int n = 0; n < 4; n++) begin
            shifted_i[n] <= 17'(loaded_i[n] >>> shift_floor);
            shifted_q[n] <= 17'(loaded_q[n] >>> shift_floor);
        end
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            shifted_diagonal <= 1'b0;
            shifted_group <= 4'd0;
            shifted_cleared <= 4'd0;
        end else begin
            shifted_valid <= loaded_valid && loaded_shift;
            shifted_diagonal <= loaded_diagonal;
            shifted_group <= loaded_group;
            shifted_cleared <= loaded_cleared;
        end
    end

    // round half up and saturate
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            if (round_enable) begin
                rounded_i[n] = (shifted_i[n] + 17'sd1) >>> 1;
                rounded_q[n] = (shifted_q[n] + 17'sd1) >>> 1;
            end else begin
                rounded_i[n] = shifted_i[n];
                rounded_q[n] = shifted_q[n];
            end
            saturated_i[n] = rounded_i[n][15:0];
            if (rounded_i[n] > 17'sd32767) begin
                saturated_i[n] = 16'h7fff;
            end else if (rounded_i[n] < -17'sd32768) begin
                saturated_i[n] = 16'h8000;
            end
            saturated_q[n] = rounded_q[n][15:0];
            if (rounded_q[n] > 17'sd32767) begin
                saturated_q[n] = 16'h7fff;
            end else if (rounded_q[n] < -17'sd32768) begin
                saturated_q[n] = 16'h8000;
            end
        end
    end

    // bank writes
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            rf_wr_en <= 4'd0;
            rf_wr_bank <= 1'b0;
            rf_wr_index <= '0;
            rf_wr_data <= '0;
        end else begin
            rf_wr_en <= {4{shifted_valid}};
            rf_wr_bank <= bin[0];
            for (int n = 0; n < 4; n++) begin
                rf_wr_index[6 * n +: 6] <= 6'({shifted_group, 2'(n)});
                if (shifted_diagonal && shifted_cleared[n]) begin
                    rf_wr_data[32 * n +: 32] <= 32'd16384;
                end else if (shifted_diagonal) begin
                    rf_wr_data[32 * n +: 32] <= {16'd0, saturated_i[n]};
                end else begin
                    rf_wr_data[32 * n +: 32] <= {saturated_q[n], saturated_i[n]};
                end
            end
        end
    end

    // solver start
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            solv_start <= 1'b0;
            solv_bank <= 1'b0;
            solv_bin <= 7'd0;
            solv_count <= 4'd0;
        end else begin
            solv_start <= 1'b0;
            if (frame_active && offset == 8'(NORM_DONE - 1)) begin
                solv_start <= 1'b1;
                solv_bank <= bin[0];
                solv_bin <= bin;
                solv_count <= count;
            end
        end
    end

endmodule
