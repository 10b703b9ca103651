module recip_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_value,
    output logic        out_valid,
    output logic [15:0] out_mantissa,
    output logic [3:0]  out_shift
);

    // cycles from in_valid to out_valid, counted by the schedules of both users
    localparam int DEPTH = 4;

    logic [15:0] operand;
    logic [3:0]  lead;
    logic [15:0] normal;
    logic [15:0] seed;

    logic [DEPTH-1:0] valid_pipe;
    logic [15:0] normal_1;
    logic [15:0] seed_1;
    logic [3:0]  shift_1;

    logic [30:0] error_product;
    logic [16:0] error_2;
    logic        exact_2;
    logic [15:0] seed_2;
    logic [3:0]  shift_2;

    logic [24:0] upper_3;
    logic [23:0] lower_3;
    logic [15:0] addend_3;
    logic [3:0]  shift_3;

    logic [16:0] refined;
    logic [15:0] rounded;

    // zero taken as one
    always_comb begin
        operand = in_value;
        if (in_value == 16'd0) begin
            operand = 16'd1;
        end
    end

    // leading one
    always_comb begin
        lead = 4'd0;
        for (int i = 0; i < 16; i++) begin
            if (operand[i]) begin
                lead = 4'(i);
            end
        end
    end

    assign normal = operand << (4'd15 - lead);

    // seed table, floor(2**22 / (129 + 2 t))
    always_comb begin
        case (normal[14:9])
            6'd0: seed = 16'd32513;
            6'd1: seed = 16'd32017;
            6'd2: seed = 16'd31536;
            6'd3: seed = 16'd31068;
            6'd4: seed = 16'd30615;
            6'd5: seed = 16'd30174;
            6'd6: seed = 16'd29746;
            6'd7: seed = 16'd29330;
            6'd8: seed = 16'd28926;
            6'd9: seed = 16'd28532;
            6'd10: seed = 16'd28149;
            6'd11: seed = 16'd27776;
            6'd12: seed = 16'd27413;
            6'd13: seed = 16'd27060;
            6'd14: seed = 16'd26715;
            6'd15: seed = 16'd26379;
            6'd16: seed = 16'd26051;
            6'd17: seed = 16'd25731;
            6'd18: seed = 16'd25420;
            6'd19: seed = 16'd25115;
            6'd20: seed = 16'd24818;
            6'd21: seed = 16'd24528;
            6'd22: seed = 16'd24244;
            6'd23: seed = 16'd23967;
            6'd24: seed = 16'd23696;
            6'd25: seed = 16'd23431;
            6'd26: seed = 16'd23172;
            6'd27: seed = 16'd22919;
            6'd28: seed = 16'd22671;
            6'd29: seed = 16'd22429;
            6'd30: seed = 16'd22192;
            6'd31: seed = 16'd21959;
            6'd32: seed = 16'd21732;
            6'd33: seed = 16'd21509;
            6'd34: seed = 16'd21290;
            6'd35: seed = 16'd21076;
            6'd36: seed = 16'd20867;
            6'd37: seed = 16'd20661;
            6'd38: seed = 16'd20460;
            6'd39: seed = 16'd20262;
            6'd40: seed = 16'd20068;
            6'd41: seed = 16'd19878;
            6'd42: seed = 16'd19691;
            6'd43: seed = 16'd19508;
            6'd44: seed = 16'd19328;
            6'd45: seed = 16'd19152;
            6'd46: seed = 16'd18978;
            6'd47: seed = 16'd18808;
            6'd48: seed = 16'd18641;
            6'd49: seed = 16'd18477;
            6'd50: seed = 16'd18315;
            6'd51: seed = 16'd18157;
            6'd52: seed = 16'd18001;
            6'd53: seed = 16'd17848;
            6'd54: seed = 16'd17697;
            6'd55: seed = 16'd17549;
            6'd56: seed = 16'd17403;
            6'd57: seed = 16'd17260;
            6'd58: seed = 16'd17119;
            6'd59: seed = 16'd16980;
            6'd60: seed = 16'd16844;
            6'd61: seed = 16'd16710;
            6'd62: seed = 16'd16578;
            6'd63: seed = 16'd16448;
            default: seed = 16'd0;
        endcase
    end

    // valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[DEPTH-1];

    always_ff @(posedge clk) begin
        normal_1 <= normal;
        seed_1 <= seed;
        shift_1 <= lead;
    end

    // newton error term
    // e = (2**31 - f*y0) >> 14 is the complement of f*y0 bits 30 to 14, plus one when bits 13 to 0 are zero.
    // The plus one is carried to the next stage as an extra seed in the sum, to keep adders off the multipliers.
    assign error_product = 31'(normal_1 * seed_1);

    always_ff @(posedge clk) begin
        error_2 <= ~error_product[30:14];
        exact_2 <= (error_product[13:0] == 14'd0);
        seed_2 <= seed_1;
        shift_2 <= shift_1;
    end

    // newton product, as two partial products on the upper and lower bits of the error
    // Their sum is left to the rounding stage, whose adder then takes the product's last addition.
    always_ff @(posedge clk) begin
        upper_3 <= seed_2 * error_2[16:8];
        lower_3 <= seed_2 * error_2[7:0];
        addend_3 <= exact_2 ? seed_2 : 16'd0;
        shift_3 <= shift_2;
    end

    // rounding
    assign refined = 17'(({upper_3, 8'd0} + 33'(lower_3) + 33'(addend_3) + 33'd32768) >> 16);

    // limit to 2**15
    always_comb begin
        rounded = refined[15:0];
        if (refined > 17'd32768) begin
            rounded = 16'd32768;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_mantissa <= 16'd0;
            out_shift <= 4'd0;
        end else begin
            out_mantissa <= rounded;
            out_shift <= shift_3;
        end
    end

endmodule
