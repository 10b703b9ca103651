module mac_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue,
    input  logic [1:0]  kind,
    input  logic        first,
    input  logic        last,
    input  logic        slot,
    input  logic [31:0] a_operand,
    input  logic [31:0] b_operand,
    input  logic [15:0] scale,
    input  logic [3:0]  shift,
    input  logic [6:0]  tag,
    input  logic [31:0] init,
    output logic        scale_valid,
    output logic [6:0]  scale_tag,
    output logic [31:0] scale_data,
    output logic [31:0] scale_next,
    output logic        acc_valid,
    output logic [6:0]  acc_tag,
    output logic [31:0] acc_data,
    output logic [15:0] pivot_data
);

    // An op issued in cycle c has its accumulator updated for cycle c+4 and a scaled result in cycle c+3.
    // The solver's schedule counts these depths. The starting value of a sum is an input in the cycle its
    // first term is in the last stage (c+3), selected by the tag of that stage.

    localparam logic [1:0] FACTOR = 2'd0;
    localparam logic [1:0] FORWARD = 2'd1;
    localparam logic [1:0] BACK = 2'd2;
    localparam logic [1:0] SCALING = 2'd3;

    logic               valid_1;
    logic [1:0]         kind_1;
    logic               first_1;
    logic               last_1;
    logic               slot_1;
    logic [6:0]         tag_1;
    logic [15:0]        scale_1;
    logic [3:0]         shift_1;
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    logic signed [32:0] sum_real;
    logic signed [32:0] sum_imag;
    logic signed [20:0] rounded_real;
    logic signed [20:0] rounded_imag;
    logic signed [29:0] shifted_real;
    logic signed [29:0] shifted_imag;
    logic signed [29:0] value_real;
    logic signed [29:0] value_imag;

    logic               valid_2;
    logic [1:0]         kind_2;
    logic               first_2;
    logic               last_2;
    logic               slot_2;
    logic [6:0]         tag_2;
    logic [15:0]        scale_2;
    logic signed [29:0] value_real_2;
    logic signed [29:0] value_imag_2;

    logic signed [31:0] weighted_real;
    logic signed [31:0] weighted_imag;
    logic signed [15:0] scaled_real;
    logic signed [15:0] scaled_imag;
    logic signed [20:0] delta_real;
    logic signed [20:0] delta_imag;

    logic               valid_3;
    logic [1:0]         kind_3;
    logic               first_3;
    logic               last_3;
    logic               slot_3;
    logic [6:0]         tag_3;
    logic signed [20:0] delta_real_3;
    logic signed [20:0] delta_imag_3;

    logic signed [23:0] base_real;
    logic signed [23:0] base_imag;
    logic signed [24:0] difference_real;
    logic signed [24:0] difference_imag;
    logic signed [23:0] next_real;
    logic signed [23:0] next_imag;
    logic signed [15:0] pivot_saturated;
    logic [15:0]        pivot_next;
    logic signed [23:0] slot_real [2];
    logic signed [23:0] slot_imag [2];
    logic               final_slot;

    logic               accumulate;
    logic               finished;
    logic               products_clock;
    logic               sums_clock;
    logic               scaling_clock;
    logic               result_clock;

    // saturation by the sign bits, which keeps a comparator chain off the stage
    function automatic logic signed [15:0] saturate_16(input logic signed [31:0] value);
        if (value[31:15] == {17{value[31]}}) begin
            return value[15:0];
        end
        return value[31] ? 16'sh8000 : 16'sh7fff;
    endfunction

    function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
        if (value[24:23] == {2{value[24]}}) begin
            return value[23:0];
        end
        return value[24] ? 24'sh800000 : 24'sh7fffff;
    endfunction

    // valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            valid_1 <= issue;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            acc_valid <= finished;
        end
    end

    // stage clocks
    // Each stage loads only behind a valid op, and nothing reads a stage that holds none, so the stages keep
    // their last op through the bubbles. Every gate is open while the core reset is asserted.
    clock_gate u_products_gate (
        .clk         (clk),
        .enable      (issue || !rst_n),
        .test_enable (scan_en),
        .gclk        (products_clock)
    );

    clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (valid_1 || !rst_n),
        .test_enable (scan_en),
        .gclk        (sums_clock)
    );

    clock_gate u_scaling_gate (
        .clk         (clk),
        .enable      (valid_2 || !rst_n),
        .test_enable (scan_en),
        .gclk        (scaling_clock)
    );

    // partial products
    // A scaling multiplies by the reciprocal mantissa in b_operand[15:0], which never exceeds 32766 and so
    // enters the signed multipliers as a positive operand.
    always_ff @(posedge products_clock or negedge rst_n) begin
        if (!rst_n) begin
            kind_1 <= FACTOR;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            slot_1 <= 1'b0;
            tag_1 <= 7'd0;
        end else begin
            kind_1 <= kind;
            first_1 <= first;
            last_1 <= last;
            slot_1 <= slot;
            tag_1 <= tag;
        end
    end

    always_ff @(posedge products_clock) begin
        scale_1 <= scale;
        shift_1 <= shift;
        product_rr <= $signed(a_operand[15:0]) * $signed(b_operand[15:0]);
        product_ii <= $signed(a_operand[31:16]) * $signed(b_operand[31:16]);
        product_ri <= $signed(a_operand[15:0]) * $signed(b_operand[31:16]);
        product_ir <= $signed(a_operand[31:16]) * $signed(b_operand[15:0]);
    end

    // complex sums and rounding
    always_comb begin
        case (kind_1)
            FORWARD: begin
                sum_real = 33'(product_rr) - 33'(product_ii) + 33'sd2048;
                sum_imag = 33'(product_ri) + 33'(product_ir) + 33'sd2048;
            end
            BACK: begin
                sum_real = 33'(product_rr) + 33'(product_ii) + 33'sd2048;
                sum_imag = 33'(product_ri) - 33'(product_ir) + 33'sd2048;
            end
            default: begin
                sum_real = 33'(product_rr) + 33'(product_ii) + 33'sd2048;
                sum_imag = 33'(product_ir) - 33'(product_ri) + 33'sd2048;
            end
        endcase
        rounded_real = 21'(sum_real >>> 12);
        rounded_imag = 21'(sum_imag >>> 12);
    end

    // scaling shift by 2 + p, the last bit of 3 + p is rounded in the next stage
    assign shifted_real = 30'(product_rr >>> (5'd2 + 5'(shift_1)));
    assign shifted_imag = 30'(product_ir >>> (5'd2 + 5'(shift_1)));

    always_comb begin
        case (kind_1)
            FACTOR: begin
                value_real = 30'(saturate_16(32'(rounded_real)));
                value_imag = 30'(saturate_16(32'(rounded_imag)));
            end
            SCALING: begin
                value_real = shifted_real;
                value_imag = shifted_imag;
            end
            default: begin
                value_real = 30'(rounded_real);
                value_imag = 30'(rounded_imag);
            end
        endcase
    end

    always_ff @(posedge sums_clock or negedge rst_n) begin
        if (!rst_n) begin
            kind_2 <= FACTOR;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            slot_2 <= 1'b0;
            tag_2 <= 7'd0;
        end else begin
            kind_2 <= kind_1;
            first_2 <= first_1;
            last_2 <= last_1;
            slot_2 <= slot_1;
            tag_2 <= tag_1;
        end
    end

    always_ff @(posedge sums_clock) begin
        scale_2 <= scale_1;
        value_real_2 <= value_real;
        value_imag_2 <= value_imag;
    end

    // real scale by d
    assign weighted_real = 32'($signed(value_real_2[15:0]) * $signed(scale_2) + 32'sd2048);
    assign weighted_imag = 32'($signed(value_imag_2[15:0]) * $signed(scale_2) + 32'sd2048);

    // last rounding bit of a scaling
    assign scaled_real = saturate_16((32'(value_real_2) + 32'sd1) >>> 1);
    assign scaled_imag = saturate_16((32'(value_imag_2) + 32'sd1) >>> 1);

    always_comb begin
        case (kind_2)
            FACTOR: begin
                delta_real = 21'(weighted_real >>> 12);
                delta_imag = 21'(weighted_imag >>> 12);
            end
            SCALING: begin
                delta_real = 21'(scaled_real);
                delta_imag = 21'(scaled_imag);
            end
            default: begin
                delta_real = value_real_2[20:0];
                delta_imag = value_imag_2[20:0];
            end
        endcase
    end

    always_ff @(posedge scaling_clock or negedge rst_n) begin
        if (!rst_n) begin
            kind_3 <= FACTOR;
            first_3 <= 1'b0;
            last_3 <= 1'b0;
            slot_3 <= 1'b0;
            tag_3 <= 7'd0;
        end else begin
            kind_3 <= kind_2;
            first_3 <= first_2;
            last_3 <= last_2;
            slot_3 <= slot_2;
            tag_3 <= tag_2;
        end
    end

    always_ff @(posedge scaling_clock) begin
        delta_real_3 <= delta_real;
        delta_imag_3 <= delta_imag;
    end

    // scaled result, and the one being formed for the operand registers
    assign scale_valid = valid_3 && (kind_3 == SCALING);
    assign scale_tag = tag_3;
    assign scale_data = {delta_imag_3[15:0], delta_real_3[15:0]};
    assign scale_next = {scaled_imag, scaled_real};

    // saturating accumulate
    always_comb begin
        base_real = slot_real[slot_3];
        base_imag = slot_imag[slot_3];
        if (first_3) begin
            base_real = 24'($signed(init[15:0]));
            base_imag = 24'($signed(init[31:16]));
        end
        difference_real = 25'(base_real) - 25'(delta_real_3);
        difference_imag = 25'(base_imag) - 25'(delta_imag_3);
        next_real = saturate_24(difference_real);
        next_imag = saturate_24(difference_imag);
    end

    // pivot of a finished diagonal, max(sat16(acc), 1), formed beside the accumulator
    always_comb begin
        pivot_saturated = saturate_16(32'(difference_real));
        pivot_next = pivot_saturated;
        if (pivot_saturated[15] || (pivot_saturated == 16'sd0)) begin
            pivot_next = 16'd1;
        end
    end

    assign accumulate = valid_3 && (kind_3 != SCALING);
    assign finished = accumulate && last_3;

    // one clock gate per accumulator slot
    // An accumulator is read only after its sum has started from the first term's init, so the loads that the
    // open gate allows during a reset are never seen.
    // Each slot's sum is a register of its own, because an array written on two gated clocks reads as a
    // memory to formal tools.
    for (genvar s = 0; s < 2; s++) begin : g_acc
        logic               acc_clock;
        logic signed [23:0] acc_real;
        logic signed [23:0] acc_imag;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((accumulate && (slot_3 == 1'(s))) || !rst_n),
            .test_enable (scan_en),
            .gclk        (acc_clock)
        );

        always_ff @(posedge acc_clock) begin
            acc_real <= next_real;
            acc_imag <= next_imag;
        end

        assign slot_real[s] = acc_real;
        assign slot_imag[s] = acc_imag;
    end

    // finished sum, its tag and pivot
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finished || !rst_n),
        .test_enable (scan_en),
        .gclk        (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            acc_tag <= 7'd0;
            final_slot <= 1'b0;
        end else begin
            acc_tag <= tag_3;
            final_slot <= slot_3;
        end
    end

    always_ff @(posedge result_clock) begin
        pivot_data <= pivot_next;
    end

    // finished accumulation
    assign acc_data = {saturate_16(32'(slot_imag[final_slot])), saturate_16(32'(slot_real[final_slot]))};

endmodule
