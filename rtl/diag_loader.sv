module diag_loader (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          unit_enable,

    input  logic          frame_start,
    input  logic          frame_prefix,
    input  logic [6:0]    frame_bin,

    output logic          pa_men,
    output logic          pa_wen,
    output logic          pa_ren,
    output logic [7:0]    pa_addr,
    input  logic [31:0]   pa0_rdata,
    input  logic [31:0]   pa1_rdata,

    input  logic [15:0]   noise,

    input  logic          pbw_en,
    input  logic          pbw_mem,
    input  logic [7:0]    pbw_addr,
    input  logic [31:0]   pbw_data,
    input  logic [31:0]   pbw_mask,

    output logic [279:0]  loads
);

    // The port-A flops present the word of cells 0, 1, 4 and 5 at offset 1, so the macro reads it at the
    // end of that cycle, and the noise figure is sampled in the same cycle.
    localparam int NOISE_SAMPLE = 1;

    logic [7:0]  offset;
    logic        frame_active;
    logic        second_read;

    logic        bypass_hit0 [2];
    logic        bypass_hit1 [2];
    logic [31:0] bypass_data [2];
    logic [31:0] bypass_mask [2];
    logic [1:0]  arrive_valid;
    logic [1:0]  arrive_second;
    logic [31:0] merged0;
    logic [31:0] merged1;

    logic [1:0]  hold_write;
    logic [1:0]  hold_clock;
    logic [47:0] hold_first;
    logic [63:0] hold_second;

    logic        feed_valid;
    logic [2:0]  feed_cell;
    logic [15:0] feed_value;
    logic [15:0] next_value;

    logic [15:0] noise_sample;

    logic        recip_valid;
    logic [15:0] recip_mantissa;
    logic [3:0]  recip_shift;
    logic [2:0]  recip_cell;

    logic        scaled_valid;
    logic [2:0]  scaled_cell;
    logic [3:0]  scaled_shift;
    logic [30:0] scaled;
    logic [34:0] load_value;

    logic        unit_clock;

    // Unit clock, which also runs the reciprocal. A core reset opens it, so that the port-A strobes, which have no
    // reset, fall during the reset.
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
            second_read <= 1'b0;
        end else begin
            second_read <= frame_start && !frame_prefix;
            if (frame_start) begin
                offset <= 8'd1;
                frame_active <= !frame_prefix;
            end else if (offset != 8'hff) begin
                offset <= offset + 8'd1;
            end
        end
    end

    // port A reads of the four words of bin k
    // These flops drive the macro pins directly and have no reset, so a reset never cuts an access.
    always_ff @(posedge unit_clock) begin
        pa_men <= 1'b0;
        pa_ren <= 1'b0;
        if (frame_start && !frame_prefix) begin
            pa_men <= 1'b1;
            pa_ren <= 1'b1;
            pa_addr <= {1'b0, frame_bin};
        end else if (second_read) begin
            pa_men <= 1'b1;
            pa_ren <= 1'b1;
            pa_addr[7] <= 1'b1;
        end
    end

    assign pa_wen = 1'b0;

    // bypass from a port-B write on the read edge
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            bypass_hit0[0] <= 1'b0;
            bypass_hit1[0] <= 1'b0;
            bypass_hit0[1] <= 1'b0;
            bypass_hit1[1] <= 1'b0;
            arrive_valid <= 2'd0;
            arrive_second <= 2'd0;
        end else begin
            bypass_hit0[0] <= pa_men && pbw_en && !pbw_mem && (pbw_addr == pa_addr);
            bypass_hit1[0] <= pa_men && pbw_en && pbw_mem && (pbw_addr == pa_addr);
            bypass_hit0[1] <= bypass_hit0[0];
            bypass_hit1[1] <= bypass_hit1[0];
            arrive_valid <= {arrive_valid[0], pa_men};
            arrive_second <= {arrive_second[0], pa_addr[7]};
        end
    end

    always_ff @(posedge unit_clock) begin
        bypass_data[0] <= pbw_data;
        bypass_mask[0] <= pbw_mask;
        bypass_data[1] <= bypass_data[0];
        bypass_mask[1] <= bypass_mask[0];
    end

    always_comb begin
        merged0 = pa0_rdata;
        if (bypass_hit0[1]) begin
            merged0 = (pa0_rdata & ~bypass_mask[1]) | (bypass_data[1] & bypass_mask[1]);
        end
        merged1 = pa1_rdata;
        if (bypass_hit1[1]) begin
            merged1 = (pa1_rdata & ~bypass_mask[1]) | (bypass_data[1] & bypass_mask[1]);
        end
    end

    // words held for the reciprocal, cells 1, 4, 5 then 2, 3, 6, 7
    assign hold_write[0] = arrive_valid[1] && !arrive_second[1];
    assign hold_write[1] = arrive_valid[1] && arrive_second[1];

    for (genvar h = 0; h < 2; h++) begin : g_hold_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (hold_write[h] || !rst_n),
            .test_enable (scan_en),
            .gclk        (hold_clock[h])
        );
    end

    always_ff @(posedge hold_clock[0]) begin
        hold_first <= {merged1, merged0[31:16]};
    end

    always_ff @(posedge hold_clock[1]) begin
        hold_second <= {merged1, merged0};
    end

    // reciprocal feed, one cell a cycle from cell 0
    always_comb begin
        case (feed_cell)
            3'd0: next_value = hold_first[15:0];
            3'd1: next_value = hold_second[15:0];
            3'd2: next_value = hold_second[31:16];
            3'd3: next_value = hold_first[31:16];
            3'd4: next_value = hold_first[47:32];
            3'd5: next_value = hold_second[47:32];
            default: next_value = hold_second[63:48];
        endcase
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid <= 1'b0;
            feed_cell <= 3'd0;
            feed_value <= 16'd0;
        end else begin
            if (arrive_valid[1] && !arrive_second[1]) begin
                feed_valid <= 1'b1;
                feed_cell <= 3'd0;
                feed_value <= merged0[15:0];
            end else if (feed_valid) begin
                if (feed_cell == 3'd7) begin
                    feed_valid <= 1'b0;
                end
                feed_cell <= feed_cell + 3'd1;
                feed_value <= next_value;
            end
        end
    end

    recip_unit u_recip (
        .clk          (unit_clock),
        .rst_n        (rst_n),
        .in_valid     (feed_valid),
        .in_value     (feed_value),
        .out_valid    (recip_valid),
        .out_mantissa (recip_mantissa),
        .out_shift    (recip_shift)
    );

    // noise sample
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            noise_sample <= 16'd0;
        end else if (frame_active && offset == 8'(NOISE_SAMPLE)) begin
            noise_sample <= noise;
        end
    end

    // noise product
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            recip_cell <= 3'd0;
            scaled_valid <= 1'b0;
            scaled_cell <= 3'd0;
            scaled_shift <= 4'd0;
        end else begin
            if (frame_start) begin
                recip_cell <= 3'd0;
            end else if (recip_valid) begin
                recip_cell <= recip_cell + 3'd1;
            end
            scaled_valid <= recip_valid;
            scaled_cell <= recip_cell;
            scaled_shift <= recip_shift;
        end
    end

    always_ff @(posedge unit_clock) begin
        scaled <= 31'(32'(noise_sample) * 32'(recip_mantissa));
    end

    // load = ((N * y) << 4) >> p
    assign load_value = {scaled, 4'd0} >> scaled_shift;

    for (genvar c = 0; c < 8; c++) begin : g_load
        logic        load_clock;
        logic [34:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((scaled_valid && scaled_cell == 3'(c)) || !rst_n),
            .test_enable (scan_en),
            .gclk        (load_clock)
        );

        always_ff @(posedge load_clock) begin
            value <= load_value;
        end

        assign loads[35 * c +: 35] = value;
    end

endmodule
