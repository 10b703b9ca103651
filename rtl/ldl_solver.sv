module ldl_solver #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   rf_wr_en,
    input  logic         rf_wr_bank,
    input  logic [23:0]  rf_wr_index,
    input  logic [127:0] rf_wr_data,
    input  logic         solv_start,
    input  logic         solv_bank,
    input  logic [6:0]   solv_bin,
    input  logic [3:0]   solv_count,
    output logic         sol_valid,
    output logic [31:0]  sol_data,
    output logic [2:0]   sol_cell,
    output logic         sol_ant,
    output logic [6:0]   sol_bin,
    output logic [3:0]   sol_count
);

    // cycles a bin holds the solver, from solv_start to the next possible solv_start
    // Three lanes cannot reach the frame of 120 cycles, because the column chain and the back substitution
    // alone take 153 cycles at lane and reciprocal depths of 4.
    localparam int INTERVAL = (LANES == 2) ? 170 : 153;

    // op word
    localparam int OP_WIDTH = 31;
    localparam logic [1:0] FACTOR = 2'd0;
    localparam logic [1:0] FORWARD = 2'd1;
    localparam logic [1:0] BACK = 2'd2;
    localparam logic [1:0] SCALING = 2'd3;

    localparam logic [3:0] NONE = 4'b0000;
    localparam logic [3:0] FIRST = 4'b1000;
    localparam logic [3:0] LAST = 4'b0100;
    localparam logic [3:0] SLOT1 = 4'b0010;
    localparam logic [3:0] PIVOT = 4'b0001;

    localparam logic [6:0] OWN_ACC = {2'd3, 5'd0};
    localparam logic [6:0] OWN_SCALED = {2'd3, 5'd1};
    localparam logic [6:0] OWN_SCALING = {2'd3, 5'd2};
    localparam logic [6:0] NO_SOURCE = {2'd3, 5'd31};

    // operand sources
    function automatic logic [6:0] from_l(input int row, input int column);
        return {2'd0, 5'(row * (row - 1) / 2 + column)};
    endfunction

    function automatic logic [6:0] from_v(input int antenna, input int row);
        return {2'd2, 5'(antenna * 8 + row)};
    endfunction

    function automatic logic [6:0] from_ym(input int column);
        return {2'd3, 5'(8 + column)};
    endfunction

    // result destinations
    function automatic logic [6:0] to_l(input int row, input int column);
        return {2'd0, 5'(row * (row - 1) / 2 + column)};
    endfunction

    function automatic logic [6:0] to_d(input int column);
        return {2'd1, 5'(column)};
    endfunction

    function automatic logic [6:0] to_v(input int antenna, input int row);
        return {2'd2, 5'(antenna * 8 + row)};
    endfunction

    // op kinds
    function automatic logic [OP_WIDTH-1:0] op_factor(input logic [6:0] a, input logic [6:0] b, input int column,
                                                      input logic [6:0] dest, input logic [3:0] flags);
        return {1'b1, FACTOR, flags, a, b, 3'(column), dest};
    endfunction

    function automatic logic [OP_WIDTH-1:0] op_forward(input logic [6:0] a, input logic [6:0] b, input int column,
                                                       input logic [6:0] dest, input logic [3:0] flags);
        return {1'b1, FORWARD, flags, a, b, 3'(column), dest};
    endfunction

    function automatic logic [OP_WIDTH-1:0] op_back(input logic [6:0] a, input logic [6:0] b, input int column,
                                                    input logic [6:0] dest, input logic [3:0] flags);
        return {1'b1, BACK, flags, a, b, 3'(column), dest};
    endfunction

    function automatic logic [OP_WIDTH-1:0] op_scale(input logic [6:0] a, input logic [6:0] ym, input int column,
                                                     input logic [6:0] dest, input logic [3:0] flags);
        return {1'b1, SCALING, flags, a, ym, 3'(column), dest};
    endfunction

    function automatic logic [4:0] out_entry(input int row, input int antenna);
        return {1'b1, 3'(row), 1'(antenna)};
    endfunction

    // lane schedule, one op per lane and step, issued two cycles after its step
    // Written for lane and reciprocal depths of 4: changing either depth needs a new table.
    function automatic logic [OP_WIDTH-1:0] schedule_entry(input int lane, input logic [7:0] step);
        logic [OP_WIDTH-1:0] entry;
        entry = '0;
        if (LANES == 2) begin
            // written by model/solver_schedule.py 2
            case ({2'(lane), step})
                {2'd0, 8'd4}: entry = op_scale(from_l(1, 0), NO_SOURCE, 0, to_l(1, 0), PIVOT);
                {2'd0, 8'd5}: entry = op_scale(from_l(6, 0), from_ym(0), 0, to_l(6, 0), NONE);
                {2'd0, 8'd6}: entry = op_scale(from_l(3, 0), from_ym(0), 0, to_l(3, 0), NONE);
                {2'd0, 8'd7}: entry = op_factor(OWN_SCALING, OWN_SCALING, 0, to_d(1), FIRST | LAST | SLOT1);
                {2'd0, 8'd8}: entry = op_factor(OWN_SCALING, OWN_SCALED, 0, to_l(6, 1), FIRST | LAST);
                {2'd0, 8'd9}: entry = op_factor(OWN_SCALING, from_l(1, 0), 0, to_l(3, 1), FIRST | LAST);
                {2'd0, 8'd10}: entry = op_forward(from_l(1, 0), from_v(0, 0), 0, to_v(0, 1), FIRST | LAST);
                {2'd0, 8'd11}: entry = op_factor(from_l(2, 0), from_l(1, 0), 0, to_l(2, 1), FIRST | LAST);
                {2'd0, 8'd12}: entry = op_factor(from_l(4, 0), from_l(1, 0), 0, to_l(4, 1), FIRST | LAST);
                {2'd0, 8'd16}: entry = op_scale(from_l(5, 1), NO_SOURCE, 0, to_l(5, 1), PIVOT);
                {2'd0, 8'd17}: entry = op_scale(OWN_ACC, from_ym(1), 1, to_l(4, 1), NONE);
                {2'd0, 8'd18}: entry = op_forward(from_l(2, 0), from_v(0, 0), 0, to_v(0, 2), FIRST);
                {2'd0, 8'd19}: entry = op_factor(from_l(4, 0), from_l(2, 0), 0, to_l(4, 2), FIRST | SLOT1);
                {2'd0, 8'd20}: entry = op_scale(from_l(3, 1), from_ym(1), 1, to_l(3, 1), NONE);
                {2'd0, 8'd22}: entry = op_forward(from_l(2, 1), from_v(0, 1), 0, to_v(0, 2), LAST);
                {2'd0, 8'd23}: entry = op_factor(from_l(3, 0), from_l(2, 0), 0, to_l(3, 2), FIRST);
                {2'd0, 8'd24}: entry = op_factor(OWN_SCALED, from_l(2, 1), 1, to_l(3, 2), LAST);
                {2'd0, 8'd25}: entry = op_factor(from_l(4, 1), from_l(2, 1), 1, to_l(4, 2), LAST | SLOT1);
                {2'd0, 8'd26}: entry = op_forward(from_l(2, 0), from_v(1, 0), 0, to_v(1, 2), FIRST);
                {2'd0, 8'd27}: entry = op_forward(from_l(2, 1), from_v(1, 1), 0, to_v(1, 2), LAST);
                {2'd0, 8'd29}: entry = op_scale(OWN_ACC, NO_SOURCE, 0, to_l(3, 2), PIVOT);
                {2'd0, 8'd30}: entry = op_scale(OWN_ACC, from_ym(2), 2, to_l(4, 2), NONE);
                {2'd0, 8'd31}: entry = op_factor(from_l(5, 0), from_l(3, 0), 0, to_l(5, 3), FIRST);
                {2'd0, 8'd32}: entry = op_factor(from_l(5, 1), from_l(3, 1), 1, to_l(5, 3), NONE);
                {2'd0, 8'd33}: entry = op_factor(from_l(4, 0), from_l(3, 0), 0, to_l(4, 3), FIRST | SLOT1);
                {2'd0, 8'd34}: entry = op_factor(from_l(5, 2), from_l(3, 2), 2, to_l(5, 3), LAST);
                {2'd0, 8'd35}: entry = op_factor(from_l(6, 0), from_l(3, 0), 0, to_l(6, 3), FIRST);
                {2'd0, 8'd36}: entry = op_factor(from_l(6, 1), from_l(3, 1), 1, to_l(6, 3), NONE);
                {2'd0, 8'd37}: entry = op_factor(from_l(4, 1), from_l(3, 1), 1, to_l(4, 3), SLOT1);
                {2'd0, 8'd38}: entry = op_factor(from_l(6, 2), from_l(3, 2), 2, to_l(6, 3), LAST);
                {2'd0, 8'd39}: entry = op_factor(from_l(4, 2), from_l(3, 2), 2, to_l(4, 3), LAST | SLOT1);
                {2'd0, 8'd40}: entry = op_forward(from_l(3, 0), from_v(1, 0), 0, to_v(1, 3), FIRST);
                {2'd0, 8'd41}: entry = op_forward(from_l(3, 1), from_v(1, 1), 0, to_v(1, 3), NONE);
                {2'd0, 8'd42}: entry = op_forward(from_l(3, 2), from_v(1, 2), 0, to_v(1, 3), LAST);
                {2'd0, 8'd44}: entry = op_factor(from_l(5, 0), from_l(5, 0), 0, to_d(5), FIRST | SLOT1);
                {2'd0, 8'd45}: entry = op_factor(from_l(5, 1), from_l(5, 1), 1, to_d(5), SLOT1);
                {2'd0, 8'd46}: entry = op_factor(from_l(5, 2), from_l(5, 2), 2, to_d(5), SLOT1);
                {2'd0, 8'd47}: entry = op_factor(from_l(6, 0), from_l(4, 0), 0, to_l(6, 4), FIRST);
                {2'd0, 8'd48}: entry = op_factor(from_l(5, 3), from_l(5, 3), 3, to_d(5), SLOT1);
                {2'd0, 8'd49}: entry = op_factor(from_l(6, 1), from_l(4, 1), 1, to_l(6, 4), NONE);
                {2'd0, 8'd50}: entry = op_factor(from_l(6, 2), from_l(4, 2), 2, to_l(6, 4), NONE);
                {2'd0, 8'd51}: entry = op_factor(from_l(6, 3), from_l(4, 3), 3, to_l(6, 4), LAST);
                {2'd0, 8'd52}: entry = op_factor(from_l(5, 0), from_l(4, 0), 0, to_l(5, 4), FIRST);
                {2'd0, 8'd53}: entry = op_factor(from_l(5, 1), from_l(4, 1), 1, to_l(5, 4), NONE);
                {2'd0, 8'd54}: entry = op_factor(from_l(5, 2), from_l(4, 2), 2, to_l(5, 4), NONE);
                {2'd0, 8'd55}: entry = op_factor(from_l(5, 3), from_l(4, 3), 3, to_l(5, 4), LAST);
                {2'd0, 8'd56}: entry = op_forward(from_l(4, 0), from_v(1, 0), 0, to_v(1, 4), FIRST);
                {2'd0, 8'd57}: entry = op_scale(from_l(7, 4), NO_SOURCE, 0, to_l(7, 4), PIVOT);
                {2'd0, 8'd58}: entry = op_forward(from_l(4, 1), from_v(1, 1), 0, to_v(1, 4), NONE);
                {2'd0, 8'd59}: entry = op_forward(from_l(4, 2), from_v(1, 2), 0, to_v(1, 4), NONE);
                {2'd0, 8'd60}: entry = op_scale(OWN_ACC, from_ym(4), 4, to_l(5, 4), NONE);
                {2'd0, 8'd61}: entry = op_forward(from_l(4, 3), from_v(1, 3), 0, to_v(1, 4), LAST);
                {2'd0, 8'd62}: entry = op_factor(from_l(7, 0), from_l(5, 0), 0, to_l(7, 5), FIRST);
                {2'd0, 8'd63}: entry = op_factor(OWN_SCALING, OWN_SCALING, 4, to_d(5), LAST | SLOT1);
                {2'd0, 8'd64}: entry = op_factor(from_l(7, 1), from_l(5, 1), 1, to_l(7, 5), NONE);
                {2'd0, 8'd65}: entry = op_factor(from_l(7, 2), from_l(5, 2), 2, to_l(7, 5), NONE);
                {2'd0, 8'd66}: entry = op_factor(from_l(7, 3), from_l(5, 3), 3, to_l(7, 5), NONE);
                {2'd0, 8'd67}: entry = op_factor(from_l(7, 4), from_l(5, 4), 4, to_l(7, 5), LAST);
                {2'd0, 8'd68}: entry = op_forward(from_l(5, 0), from_v(0, 0), 0, to_v(0, 5), FIRST);
                {2'd0, 8'd69}: entry = op_forward(from_l(5, 1), from_v(0, 1), 0, to_v(0, 5), NONE);
                {2'd0, 8'd70}: entry = op_forward(from_l(5, 2), from_v(0, 2), 0, to_v(0, 5), NONE);
                {2'd0, 8'd71}: entry = op_forward(from_l(5, 3), from_v(0, 3), 0, to_v(0, 5), NONE);
                {2'd0, 8'd72}: entry = op_scale(OWN_ACC, NO_SOURCE, 0, to_l(7, 5), PIVOT);
                {2'd0, 8'd73}: entry = op_factor(from_l(7, 0), from_l(7, 0), 0, to_d(7), FIRST | SLOT1);
                {2'd0, 8'd74}: entry = op_factor(from_l(7, 1), from_l(7, 1), 1, to_d(7), SLOT1);
                {2'd0, 8'd75}: entry = op_factor(from_l(7, 2), from_l(7, 2), 2, to_d(7), SLOT1);
                {2'd0, 8'd76}: entry = op_factor(from_l(7, 3), from_l(7, 3), 3, to_d(7), SLOT1);
                {2'd0, 8'd77}: entry = op_factor(from_l(7, 4), from_l(7, 4), 4, to_d(7), SLOT1);
                {2'd0, 8'd78}: entry = op_factor(from_l(7, 5), from_l(7, 5), 5, to_d(7), SLOT1);
                {2'd0, 8'd79}: entry = op_forward(from_l(5, 4), from_v(0, 4), 0, to_v(0, 5), LAST);
                {2'd0, 8'd80}: entry = op_forward(from_l(6, 0), from_v(1, 0), 0, to_v(1, 6), FIRST);
                {2'd0, 8'd81}: entry = op_forward(from_l(6, 1), from_v(1, 1), 0, to_v(1, 6), NONE);
                {2'd0, 8'd82}: entry = op_forward(from_l(6, 2), from_v(1, 2), 0, to_v(1, 6), NONE);
                {2'd0, 8'd83}: entry = op_forward(from_l(6, 3), from_v(1, 3), 0, to_v(1, 6), NONE);
                {2'd0, 8'd84}: entry = op_forward(from_l(6, 4), from_v(1, 4), 0, to_v(1, 6), NONE);
                {2'd0, 8'd85}: entry = op_forward(from_l(6, 5), from_v(1, 5), 0, to_v(1, 6), LAST);
                {2'd0, 8'd86}: entry = op_forward(from_l(7, 0), from_v(1, 0), 0, to_v(1, 7), FIRST);
                {2'd0, 8'd87}: entry = op_forward(from_l(7, 1), from_v(1, 1), 0, to_v(1, 7), NONE);
                {2'd0, 8'd88}: entry = op_forward(from_l(7, 2), from_v(1, 2), 0, to_v(1, 7), NONE);
                {2'd0, 8'd89}: entry = op_forward(from_l(7, 3), from_v(1, 3), 0, to_v(1, 7), NONE);
                {2'd0, 8'd90}: entry = op_factor(from_l(7, 6), from_l(7, 6), 6, to_d(7), LAST | SLOT1);
                {2'd0, 8'd91}: entry = op_forward(from_l(7, 4), from_v(1, 4), 0, to_v(1, 7), NONE);
                {2'd0, 8'd92}: entry = op_scale(from_v(0, 0), from_ym(0), 0, to_v(0, 0), NONE);
                {2'd0, 8'd93}: entry = op_forward(from_l(7, 5), from_v(1, 5), 0, to_v(1, 7), NONE);
                {2'd0, 8'd94}: entry = op_forward(from_l(7, 6), from_v(1, 6), 0, to_v(1, 7), LAST);
                {2'd0, 8'd96}: entry = op_scale(from_v(0, 1), from_ym(1), 1, to_v(0, 1), NONE);
                {2'd0, 8'd97}: entry = op_scale(from_v(0, 6), from_ym(6), 6, to_v(0, 6), NONE);
                {2'd0, 8'd98}: entry = op_scale(from_v(0, 3), from_ym(3), 3, to_v(0, 3), NONE);
                {2'd0, 8'd99}: entry = op_scale(OWN_ACC, NO_SOURCE, 0, to_v(1, 7), PIVOT);
                {2'd0, 8'd100}: entry = op_scale(from_v(1, 6), from_ym(6), 6, to_v(1, 6), NONE);
                {2'd0, 8'd101}: entry = op_scale(from_v(0, 4), from_ym(4), 4, to_v(0, 4), NONE);
                {2'd0, 8'd102}: entry = op_scale(from_v(1, 1), from_ym(1), 1, to_v(1, 1), NONE);
                {2'd0, 8'd103}: entry = op_scale(from_v(1, 5), from_ym(5), 5, to_v(1, 5), NONE);
                {2'd0, 8'd105}: entry = op_back(from_l(7, 6), from_v(1, 7), 0, to_v(1, 6), FIRST | LAST);
                {2'd0, 8'd110}: entry = op_back(from_l(6, 5), OWN_ACC, 0, to_v(1, 5), FIRST);
                {2'd0, 8'd111}: entry = op_back(from_l(7, 5), from_v(1, 7), 0, to_v(1, 5), LAST);
                {2'd0, 8'd116}: entry = op_back(from_l(5, 4), OWN_ACC, 0, to_v(1, 4), FIRST);
                {2'd0, 8'd117}: entry = op_back(from_l(6, 4), from_v(1, 6), 0, to_v(1, 4), NONE);
                {2'd0, 8'd118}: entry = op_back(from_l(7, 4), from_v(1, 7), 0, to_v(1, 4), LAST);
                {2'd0, 8'd123}: entry = op_back(from_l(4, 3), OWN_ACC, 0, to_v(1, 3), FIRST);
                {2'd0, 8'd124}: entry = op_back(from_l(5, 3), from_v(1, 5), 0, to_v(1, 3), NONE);
                {2'd0, 8'd125}: entry = op_back(from_l(6, 3), from_v(1, 6), 0, to_v(1, 3), NONE);
                {2'd0, 8'd126}: entry = op_back(from_l(7, 3), from_v(1, 7), 0, to_v(1, 3), LAST);
                {2'd0, 8'd131}: entry = op_back(from_l(3, 2), OWN_ACC, 0, to_v(1, 2), FIRST);
                {2'd0, 8'd132}: entry = op_back(from_l(4, 2), from_v(1, 4), 0, to_v(1, 2), NONE);
                {2'd0, 8'd133}: entry = op_back(from_l(5, 2), from_v(1, 5), 0, to_v(1, 2), NONE);
                {2'd0, 8'd134}: entry = op_back(from_l(6, 2), from_v(1, 6), 0, to_v(1, 2), NONE);
                {2'd0, 8'd135}: entry = op_back(from_l(7, 2), from_v(1, 7), 0, to_v(1, 2), LAST);
                {2'd0, 8'd140}: entry = op_back(from_l(2, 1), OWN_ACC, 0, to_v(1, 1), FIRST);
                {2'd0, 8'd141}: entry = op_back(from_l(3, 1), from_v(1, 3), 0, to_v(1, 1), NONE);
                {2'd0, 8'd142}: entry = op_back(from_l(4, 1), from_v(1, 4), 0, to_v(1, 1), NONE);
                {2'd0, 8'd143}: entry = op_back(from_l(5, 1), from_v(1, 5), 0, to_v(1, 1), NONE);
                {2'd0, 8'd144}: entry = op_back(from_l(6, 1), from_v(1, 6), 0, to_v(1, 1), NONE);
                {2'd0, 8'd145}: entry = op_back(from_l(7, 1), from_v(1, 7), 0, to_v(1, 1), LAST);
                {2'd0, 8'd150}: entry = op_back(from_l(1, 0), OWN_ACC, 0, to_v(1, 0), FIRST);
                {2'd0, 8'd151}: entry = op_back(from_l(2, 0), from_v(1, 2), 0, to_v(1, 0), NONE);
                {2'd0, 8'd152}: entry = op_back(from_l(3, 0), from_v(1, 3), 0, to_v(1, 0), NONE);
                {2'd0, 8'd153}: entry = op_back(from_l(4, 0), from_v(1, 4), 0, to_v(1, 0), NONE);
                {2'd0, 8'd154}: entry = op_back(from_l(5, 0), from_v(1, 5), 0, to_v(1, 0), NONE);
                {2'd0, 8'd155}: entry = op_back(from_l(6, 0), from_v(1, 6), 0, to_v(1, 0), NONE);
                {2'd0, 8'd156}: entry = op_back(from_l(7, 0), from_v(1, 7), 0, to_v(1, 0), LAST);
                {2'd1, 8'd4}: entry = op_scale(from_l(7, 0), NO_SOURCE, 0, to_l(7, 0), PIVOT);
                {2'd1, 8'd5}: entry = op_scale(from_l(4, 0), from_ym(0), 0, to_l(4, 0), NONE);
                {2'd1, 8'd6}: entry = op_scale(from_l(2, 0), from_ym(0), 0, to_l(2, 0), NONE);
                {2'd1, 8'd7}: entry = op_scale(from_l(5, 0), from_ym(0), 0, to_l(5, 0), NONE);
                {2'd1, 8'd9}: entry = op_factor(OWN_SCALING, OWN_SCALING, 0, to_d(2), FIRST | SLOT1);
                {2'd1, 8'd10}: entry = op_factor(OWN_SCALING, from_l(1, 0), 0, to_l(5, 1), FIRST | LAST);
                {2'd1, 8'd11}: entry = op_factor(from_l(7, 0), from_l(1, 0), 0, to_l(7, 1), FIRST | LAST);
                {2'd1, 8'd12}: entry = op_forward(from_l(1, 0), from_v(1, 0), 0, to_v(1, 1), FIRST | LAST);
                {2'd1, 8'd16}: entry = op_scale(from_l(6, 1), NO_SOURCE, 0, to_l(6, 1), PIVOT);
                {2'd1, 8'd17}: entry = op_scale(from_l(2, 1), from_ym(1), 1, to_l(2, 1), NONE);
                {2'd1, 8'd18}: entry = op_factor(from_l(6, 0), from_l(2, 0), 0, to_l(6, 2), FIRST);
                {2'd1, 8'd19}: entry = op_scale(from_l(7, 1), from_ym(1), 1, to_l(7, 1), NONE);
                {2'd1, 8'd20}: entry = op_factor(OWN_SCALING, OWN_SCALING, 1, to_d(2), LAST | SLOT1);
                {2'd1, 8'd21}: entry = op_factor(from_l(3, 0), from_l(3, 0), 0, to_d(3), FIRST | SLOT1);
                {2'd1, 8'd22}: entry = op_factor(from_l(6, 1), from_l(2, 1), 1, to_l(6, 2), LAST);
                {2'd1, 8'd23}: entry = op_factor(from_l(5, 0), from_l(2, 0), 0, to_l(5, 2), FIRST);
                {2'd1, 8'd24}: entry = op_factor(from_l(5, 1), from_l(2, 1), 1, to_l(5, 2), LAST);
                {2'd1, 8'd25}: entry = op_factor(from_l(3, 1), from_l(3, 1), 1, to_d(3), SLOT1);
                {2'd1, 8'd26}: entry = op_factor(from_l(7, 0), from_l(2, 0), 0, to_l(7, 2), FIRST);
                {2'd1, 8'd27}: entry = op_factor(from_l(7, 1), from_l(2, 1), 1, to_l(7, 2), LAST);
                {2'd1, 8'd29}: entry = op_scale(OWN_ACC, NO_SOURCE, 0, to_l(5, 2), PIVOT);
                {2'd1, 8'd30}: entry = op_factor(from_l(4, 0), from_l(4, 0), 0, to_d(4), FIRST);
                {2'd1, 8'd31}: entry = op_factor(from_l(4, 1), from_l(4, 1), 1, to_d(4), NONE);
                {2'd1, 8'd32}: entry = op_scale(OWN_ACC, from_ym(2), 2, to_l(7, 2), NONE);
                {2'd1, 8'd33}: entry = op_scale(from_l(6, 2), from_ym(2), 2, to_l(6, 2), NONE);
                {2'd1, 8'd34}: entry = op_factor(from_l(3, 2), from_l(3, 2), 2, to_d(3), LAST | SLOT1);
                {2'd1, 8'd35}: entry = op_factor(from_l(4, 2), from_l(4, 2), 2, to_d(4), NONE);
                {2'd1, 8'd36}: entry = op_forward(from_l(3, 0), from_v(0, 0), 0, to_v(0, 3), FIRST | SLOT1);
                {2'd1, 8'd37}: entry = op_forward(from_l(3, 1), from_v(0, 1), 0, to_v(0, 3), SLOT1);
                {2'd1, 8'd38}: entry = op_forward(from_l(3, 2), from_v(0, 2), 0, to_v(0, 3), LAST | SLOT1);
                {2'd1, 8'd39}: entry = op_factor(from_l(7, 0), from_l(3, 0), 0, to_l(7, 3), FIRST | SLOT1);
                {2'd1, 8'd40}: entry = op_factor(from_l(7, 1), from_l(3, 1), 1, to_l(7, 3), SLOT1);
                {2'd1, 8'd41}: entry = op_factor(from_l(7, 2), from_l(3, 2), 2, to_l(7, 3), LAST | SLOT1);
                {2'd1, 8'd43}: entry = op_scale(from_l(5, 3), NO_SOURCE, 0, to_l(5, 3), PIVOT);
                {2'd1, 8'd44}: entry = op_scale(from_l(6, 3), from_ym(3), 3, to_l(6, 3), NONE);
                {2'd1, 8'd45}: entry = op_scale(from_l(4, 3), from_ym(3), 3, to_l(4, 3), NONE);
                {2'd1, 8'd46}: entry = op_scale(OWN_ACC, from_ym(3), 3, to_l(7, 3), NONE);
                {2'd1, 8'd47}: entry = op_factor(from_l(7, 0), from_l(4, 0), 0, to_l(7, 4), FIRST | SLOT1);
                {2'd1, 8'd48}: entry = op_factor(OWN_SCALING, OWN_SCALING, 3, to_d(4), LAST);
                {2'd1, 8'd49}: entry = op_factor(from_l(7, 1), from_l(4, 1), 1, to_l(7, 4), SLOT1);
                {2'd1, 8'd50}: entry = op_factor(from_l(7, 2), from_l(4, 2), 2, to_l(7, 4), SLOT1);
                {2'd1, 8'd51}: entry = op_factor(from_l(7, 3), from_l(4, 3), 3, to_l(7, 4), LAST | SLOT1);
                {2'd1, 8'd52}: entry = op_forward(from_l(4, 0), from_v(0, 0), 0, to_v(0, 4), FIRST);
                {2'd1, 8'd53}: entry = op_forward(from_l(4, 1), from_v(0, 1), 0, to_v(0, 4), NONE);
                {2'd1, 8'd54}: entry = op_forward(from_l(4, 2), from_v(0, 2), 0, to_v(0, 4), NONE);
                {2'd1, 8'd55}: entry = op_forward(from_l(4, 3), from_v(0, 3), 0, to_v(0, 4), LAST);
                {2'd1, 8'd57}: entry = op_scale(from_l(6, 4), NO_SOURCE, 0, to_l(6, 4), PIVOT);
                {2'd1, 8'd58}: entry = op_factor(from_l(6, 0), from_l(6, 0), 0, to_d(6), FIRST | SLOT1);
                {2'd1, 8'd59}: entry = op_factor(from_l(6, 1), from_l(6, 1), 1, to_d(6), SLOT1);
                {2'd1, 8'd60}: entry = op_factor(from_l(6, 2), from_l(6, 2), 2, to_d(6), SLOT1);
                {2'd1, 8'd61}: entry = op_factor(from_l(6, 3), from_l(6, 3), 3, to_d(6), SLOT1);
                {2'd1, 8'd62}: entry = op_factor(from_l(6, 4), from_l(6, 4), 4, to_d(6), SLOT1);
                {2'd1, 8'd63}: entry = op_factor(from_l(6, 0), from_l(5, 0), 0, to_l(6, 5), FIRST);
                {2'd1, 8'd64}: entry = op_factor(from_l(6, 1), from_l(5, 1), 1, to_l(6, 5), NONE);
                {2'd1, 8'd65}: entry = op_factor(from_l(6, 2), from_l(5, 2), 2, to_l(6, 5), NONE);
                {2'd1, 8'd66}: entry = op_factor(from_l(6, 3), from_l(5, 3), 3, to_l(6, 5), NONE);
                {2'd1, 8'd67}: entry = op_factor(from_l(6, 4), from_l(5, 4), 4, to_l(6, 5), LAST);
                {2'd1, 8'd68}: entry = op_forward(from_l(5, 0), from_v(1, 0), 0, to_v(1, 5), FIRST);
                {2'd1, 8'd69}: entry = op_forward(from_l(5, 1), from_v(1, 1), 0, to_v(1, 5), NONE);
                {2'd1, 8'd70}: entry = op_forward(from_l(5, 2), from_v(1, 2), 0, to_v(1, 5), NONE);
                {2'd1, 8'd71}: entry = op_forward(from_l(5, 3), from_v(1, 3), 0, to_v(1, 5), NONE);
                {2'd1, 8'd72}: entry = op_scale(OWN_ACC, NO_SOURCE, 0, to_l(6, 5), PIVOT);
                {2'd1, 8'd73}: entry = op_forward(from_l(5, 4), from_v(1, 4), 0, to_v(1, 5), LAST);
                {2'd1, 8'd74}: entry = op_factor(from_l(7, 0), from_l(6, 0), 0, to_l(7, 6), FIRST);
                {2'd1, 8'd75}: entry = op_factor(OWN_SCALING, OWN_SCALING, 5, to_d(6), LAST | SLOT1);
                {2'd1, 8'd76}: entry = op_factor(from_l(7, 1), from_l(6, 1), 1, to_l(7, 6), NONE);
                {2'd1, 8'd77}: entry = op_factor(from_l(7, 2), from_l(6, 2), 2, to_l(7, 6), NONE);
                {2'd1, 8'd78}: entry = op_factor(from_l(7, 3), from_l(6, 3), 3, to_l(7, 6), NONE);
                {2'd1, 8'd79}: entry = op_factor(from_l(7, 4), from_l(6, 4), 4, to_l(7, 6), NONE);
                {2'd1, 8'd80}: entry = op_factor(from_l(7, 5), from_l(6, 5), 5, to_l(7, 6), LAST);
                {2'd1, 8'd81}: entry = op_forward(from_l(6, 0), from_v(0, 0), 0, to_v(0, 6), FIRST);
                {2'd1, 8'd82}: entry = op_forward(from_l(6, 1), from_v(0, 1), 0, to_v(0, 6), NONE);
                {2'd1, 8'd83}: entry = op_forward(from_l(6, 2), from_v(0, 2), 0, to_v(0, 6), NONE);
                {2'd1, 8'd84}: entry = op_forward(from_l(6, 3), from_v(0, 3), 0, to_v(0, 6), NONE);
                {2'd1, 8'd85}: entry = op_scale(OWN_ACC, from_ym(6), 6, to_l(7, 6), NONE);
                {2'd1, 8'd86}: entry = op_scale(from_v(1, 0), from_ym(0), 0, to_v(1, 0), NONE);
                {2'd1, 8'd87}: entry = op_forward(from_l(6, 4), from_v(0, 4), 0, to_v(0, 6), NONE);
                {2'd1, 8'd88}: entry = op_scale(from_v(1, 2), from_ym(2), 2, to_v(1, 2), NONE);
                {2'd1, 8'd89}: entry = op_forward(from_l(6, 5), from_v(0, 5), 0, to_v(0, 6), LAST);
                {2'd1, 8'd90}: entry = op_forward(from_l(7, 0), from_v(0, 0), 0, to_v(0, 7), FIRST);
                {2'd1, 8'd91}: entry = op_forward(from_l(7, 1), from_v(0, 1), 0, to_v(0, 7), NONE);
                {2'd1, 8'd92}: entry = op_forward(from_l(7, 2), from_v(0, 2), 0, to_v(0, 7), NONE);
                {2'd1, 8'd93}: entry = op_forward(from_l(7, 3), from_v(0, 3), 0, to_v(0, 7), NONE);
                {2'd1, 8'd94}: entry = op_forward(from_l(7, 4), from_v(0, 4), 0, to_v(0, 7), NONE);
                {2'd1, 8'd95}: entry = op_forward(from_l(7, 5), from_v(0, 5), 0, to_v(0, 7), NONE);
                {2'd1, 8'd96}: entry = op_forward(from_l(7, 6), from_v(0, 6), 0, to_v(0, 7), LAST);
                {2'd1, 8'd98}: entry = op_scale(from_v(0, 5), from_ym(5), 5, to_v(0, 5), NONE);
                {2'd1, 8'd99}: entry = op_scale(from_v(0, 2), from_ym(2), 2, to_v(0, 2), NONE);
                {2'd1, 8'd100}: entry = op_scale(from_v(1, 3), from_ym(3), 3, to_v(1, 3), NONE);
                {2'd1, 8'd101}: entry = op_scale(OWN_ACC, from_ym(7), 7, to_v(0, 7), NONE);
                {2'd1, 8'd102}: entry = op_scale(from_v(1, 4), from_ym(4), 4, to_v(1, 4), NONE);
                {2'd1, 8'd104}: entry = op_back(from_l(7, 6), OWN_SCALING, 0, to_v(0, 6), FIRST | LAST);
                {2'd1, 8'd109}: entry = op_back(from_l(6, 5), OWN_ACC, 0, to_v(0, 5), FIRST);
                {2'd1, 8'd110}: entry = op_back(from_l(7, 5), from_v(0, 7), 0, to_v(0, 5), LAST);
                {2'd1, 8'd115}: entry = op_back(from_l(5, 4), OWN_ACC, 0, to_v(0, 4), FIRST);
                {2'd1, 8'd116}: entry = op_back(from_l(6, 4), from_v(0, 6), 0, to_v(0, 4), NONE);
                {2'd1, 8'd117}: entry = op_back(from_l(7, 4), from_v(0, 7), 0, to_v(0, 4), LAST);
                {2'd1, 8'd122}: entry = op_back(from_l(4, 3), OWN_ACC, 0, to_v(0, 3), FIRST);
                {2'd1, 8'd123}: entry = op_back(from_l(5, 3), from_v(0, 5), 0, to_v(0, 3), NONE);
                {2'd1, 8'd124}: entry = op_back(from_l(6, 3), from_v(0, 6), 0, to_v(0, 3), NONE);
                {2'd1, 8'd125}: entry = op_back(from_l(7, 3), from_v(0, 7), 0, to_v(0, 3), LAST);
                {2'd1, 8'd130}: entry = op_back(from_l(3, 2), OWN_ACC, 0, to_v(0, 2), FIRST);
                {2'd1, 8'd131}: entry = op_back(from_l(4, 2), from_v(0, 4), 0, to_v(0, 2), NONE);
                {2'd1, 8'd132}: entry = op_back(from_l(5, 2), from_v(0, 5), 0, to_v(0, 2), NONE);
                {2'd1, 8'd133}: entry = op_back(from_l(6, 2), from_v(0, 6), 0, to_v(0, 2), NONE);
                {2'd1, 8'd134}: entry = op_back(from_l(7, 2), from_v(0, 7), 0, to_v(0, 2), LAST);
                {2'd1, 8'd139}: entry = op_back(from_l(2, 1), OWN_ACC, 0, to_v(0, 1), FIRST);
                {2'd1, 8'd140}: entry = op_back(from_l(3, 1), from_v(0, 3), 0, to_v(0, 1), NONE);
                {2'd1, 8'd141}: entry = op_back(from_l(4, 1), from_v(0, 4), 0, to_v(0, 1), NONE);
                {2'd1, 8'd142}: entry = op_back(from_l(5, 1), from_v(0, 5), 0, to_v(0, 1), NONE);
                {2'd1, 8'd143}: entry = op_back(from_l(6, 1), from_v(0, 6), 0, to_v(0, 1), NONE);
                {2'd1, 8'd144}: entry = op_back(from_l(7, 1), from_v(0, 7), 0, to_v(0, 1), LAST);
                {2'd1, 8'd149}: entry = op_back(from_l(1, 0), OWN_ACC, 0, to_v(0, 0), FIRST);
                {2'd1, 8'd150}: entry = op_back(from_l(2, 0), from_v(0, 2), 0, to_v(0, 0), NONE);
                {2'd1, 8'd151}: entry = op_back(from_l(3, 0), from_v(0, 3), 0, to_v(0, 0), NONE);
                {2'd1, 8'd152}: entry = op_back(from_l(4, 0), from_v(0, 4), 0, to_v(0, 0), NONE);
                {2'd1, 8'd153}: entry = op_back(from_l(5, 0), from_v(0, 5), 0, to_v(0, 0), NONE);
                {2'd1, 8'd154}: entry = op_back(from_l(6, 0), from_v(0, 6), 0, to_v(0, 0), NONE);
                {2'd1, 8'd155}: entry = op_back(from_l(7, 0), from_v(0, 7), 0, to_v(0, 0), LAST);
                default: entry = '0;
            endcase
        end else begin
            // written by model/solver_schedule.py 3
            case ({2'(lane), step})
                {2'd0, 8'd4}: entry = op_scale(from_l(1, 0), NO_SOURCE, 0, to_l(1, 0), PIVOT);
                {2'd0, 8'd5}: entry = op_scale(from_l(4, 0), from_ym(0), 0, to_l(4, 0), NONE);
                {2'd0, 8'd6}: entry = op_scale(from_l(7, 0), from_ym(0), 0, to_l(7, 0), NONE);
                {2'd0, 8'd7}: entry = op_factor(OWN_SCALING, OWN_SCALING, 0, to_d(1), FIRST | LAST | SLOT1);
                {2'd0, 8'd8}: entry = op_factor(OWN_SCALING, OWN_SCALED, 0, to_l(4, 1), FIRST | LAST);
                {2'd0, 8'd9}: entry = op_factor(from_l(2, 0), from_l(1, 0), 0, to_l(2, 1), FIRST | LAST);
                {2'd0, 8'd10}: entry = op_factor(from_l(5, 0), from_l(1, 0), 0, to_l(5, 1), FIRST | LAST);
                {2'd0, 8'd11}: entry = op_factor(from_l(7, 0), from_l(1, 0), 0, to_l(7, 1), FIRST | LAST);
                {2'd0, 8'd16}: entry = op_scale(from_l(3, 1), NO_SOURCE, 0, to_l(3, 1), PIVOT);
                {2'd0, 8'd17}: entry = op_scale(from_l(4, 1), from_ym(1), 1, to_l(4, 1), NONE);
                {2'd0, 8'd18}: entry = op_scale(from_l(7, 1), from_ym(1), 1, to_l(7, 1), NONE);
                {2'd0, 8'd19}: entry = op_factor(from_l(5, 0), from_l(2, 0), 0, to_l(5, 2), FIRST);
                {2'd0, 8'd20}: entry = op_factor(from_l(6, 0), from_l(2, 0), 0, to_l(6, 2), FIRST | SLOT1);
                {2'd0, 8'd22}: entry = op_factor(from_l(5, 1), from_l(2, 1), 1, to_l(5, 2), LAST);
                {2'd0, 8'd23}: entry = op_factor(from_l(6, 1), from_l(2, 1), 1, to_l(6, 2), LAST | SLOT1);
                {2'd0, 8'd28}: entry = op_scale(from_l(4, 2), NO_SOURCE, 0, to_l(4, 2), PIVOT);
                {2'd0, 8'd29}: entry = op_scale(from_l(5, 2), from_ym(2), 2, to_l(5, 2), NONE);
                {2'd0, 8'd30}: entry = op_scale(from_l(7, 2), from_ym(2), 2, to_l(7, 2), NONE);
                {2'd0, 8'd31}: entry = op_factor(from_l(6, 0), from_l(3, 0), 0, to_l(6, 3), FIRST);
                {2'd0, 8'd32}: entry = op_factor(from_l(6, 1), from_l(3, 1), 1, to_l(6, 3), NONE);
                {2'd0, 8'd33}: entry = op_factor(from_l(7, 0), from_l(3, 0), 0, to_l(7, 3), FIRST | SLOT1);
                {2'd0, 8'd34}: entry = op_factor(from_l(6, 2), from_l(3, 2), 2, to_l(6, 3), LAST);
                {2'd0, 8'd35}: entry = op_factor(from_l(7, 1), from_l(3, 1), 1, to_l(7, 3), SLOT1);
                {2'd0, 8'd36}: entry = op_factor(from_l(7, 2), from_l(3, 2), 2, to_l(7, 3), LAST | SLOT1);
                {2'd0, 8'd40}: entry = op_scale(from_l(5, 3), NO_SOURCE, 0, to_l(5, 3), PIVOT);
                {2'd0, 8'd41}: entry = op_scale(from_l(6, 3), from_ym(3), 3, to_l(6, 3), NONE);
                {2'd0, 8'd42}: entry = op_scale(from_l(7, 3), from_ym(3), 3, to_l(7, 3), NONE);
                {2'd0, 8'd43}: entry = op_factor(from_l(6, 0), from_l(4, 0), 0, to_l(6, 4), FIRST);
                {2'd0, 8'd44}: entry = op_factor(from_l(6, 1), from_l(4, 1), 1, to_l(6, 4), NONE);
                {2'd0, 8'd45}: entry = op_factor(from_l(6, 2), from_l(4, 2), 2, to_l(6, 4), NONE);
                {2'd0, 8'd46}: entry = op_factor(from_l(6, 3), from_l(4, 3), 3, to_l(6, 4), LAST);
                {2'd0, 8'd47}: entry = op_forward(from_l(4, 0), from_v(1, 0), 0, to_v(1, 4), FIRST);
                {2'd0, 8'd48}: entry = op_forward(from_l(4, 1), from_v(1, 1), 0, to_v(1, 4), NONE);
                {2'd0, 8'd49}: entry = op_forward(from_l(4, 2), from_v(1, 2), 0, to_v(1, 4), NONE);
                {2'd0, 8'd50}: entry = op_forward(from_l(4, 3), from_v(1, 3), 0, to_v(1, 4), LAST);
                {2'd0, 8'd52}: entry = op_scale(from_l(6, 4), NO_SOURCE, 0, to_l(6, 4), PIVOT);
                {2'd0, 8'd53}: entry = op_scale(from_l(7, 4), from_ym(4), 4, to_l(7, 4), NONE);
                {2'd0, 8'd54}: entry = op_factor(from_l(7, 0), from_l(5, 0), 0, to_l(7, 5), FIRST);
                {2'd0, 8'd55}: entry = op_factor(from_l(7, 1), from_l(5, 1), 1, to_l(7, 5), NONE);
                {2'd0, 8'd56}: entry = op_factor(from_l(7, 2), from_l(5, 2), 2, to_l(7, 5), NONE);
                {2'd0, 8'd57}: entry = op_factor(from_l(7, 3), from_l(5, 3), 3, to_l(7, 5), NONE);
                {2'd0, 8'd58}: entry = op_factor(from_l(7, 4), from_l(5, 4), 4, to_l(7, 5), LAST);
                {2'd0, 8'd59}: entry = op_forward(from_l(5, 0), from_v(1, 0), 0, to_v(1, 5), FIRST);
                {2'd0, 8'd60}: entry = op_forward(from_l(5, 1), from_v(1, 1), 0, to_v(1, 5), NONE);
                {2'd0, 8'd61}: entry = op_forward(from_l(5, 2), from_v(1, 2), 0, to_v(1, 5), NONE);
                {2'd0, 8'd62}: entry = op_forward(from_l(5, 3), from_v(1, 3), 0, to_v(1, 5), NONE);
                {2'd0, 8'd63}: entry = op_forward(from_l(5, 4), from_v(1, 4), 0, to_v(1, 5), LAST);
                {2'd0, 8'd65}: entry = op_factor(from_l(7, 0), from_l(7, 0), 0, to_d(7), FIRST | SLOT1);
                {2'd0, 8'd66}: entry = op_factor(from_l(7, 1), from_l(7, 1), 1, to_d(7), SLOT1);
                {2'd0, 8'd67}: entry = op_factor(from_l(7, 2), from_l(7, 2), 2, to_d(7), SLOT1);
                {2'd0, 8'd68}: entry = op_factor(from_l(7, 3), from_l(7, 3), 3, to_d(7), SLOT1);
                {2'd0, 8'd69}: entry = op_factor(from_l(7, 4), from_l(7, 4), 4, to_d(7), SLOT1);
                {2'd0, 8'd70}: entry = op_factor(from_l(7, 5), from_l(7, 5), 5, to_d(7), SLOT1);
                {2'd0, 8'd71}: entry = op_forward(from_l(6, 0), from_v(1, 0), 0, to_v(1, 6), FIRST);
                {2'd0, 8'd72}: entry = op_forward(from_l(6, 1), from_v(1, 1), 0, to_v(1, 6), NONE);
                {2'd0, 8'd73}: entry = op_forward(from_l(6, 2), from_v(1, 2), 0, to_v(1, 6), NONE);
                {2'd0, 8'd74}: entry = op_forward(from_l(6, 3), from_v(1, 3), 0, to_v(1, 6), NONE);
                {2'd0, 8'd75}: entry = op_forward(from_l(6, 4), from_v(1, 4), 0, to_v(1, 6), NONE);
                {2'd0, 8'd76}: entry = op_forward(from_l(6, 5), from_v(1, 5), 0, to_v(1, 6), LAST);
                {2'd0, 8'd78}: entry = op_scale(from_l(7, 6), from_ym(6), 6, to_l(7, 6), NONE);
                {2'd0, 8'd79}: entry = op_scale(from_v(0, 0), from_ym(0), 0, to_v(0, 0), NONE);
                {2'd0, 8'd80}: entry = op_scale(from_v(1, 0), from_ym(0), 0, to_v(1, 0), NONE);
                {2'd0, 8'd81}: entry = op_factor(OWN_SCALING, OWN_SCALING, 6, to_d(7), LAST | SLOT1);
                {2'd0, 8'd83}: entry = op_scale(from_v(0, 1), from_ym(1), 1, to_v(0, 1), NONE);
                {2'd0, 8'd84}: entry = op_scale(from_v(1, 1), from_ym(1), 1, to_v(1, 1), NONE);
                {2'd0, 8'd85}: entry = op_scale(from_v(0, 2), from_ym(2), 2, to_v(0, 2), NONE);
                {2'd0, 8'd86}: entry = op_scale(from_v(1, 2), from_ym(2), 2, to_v(1, 2), NONE);
                {2'd0, 8'd87}: entry = op_scale(from_v(0, 4), from_ym(4), 4, to_v(0, 4), NONE);
                {2'd0, 8'd88}: entry = op_scale(from_v(1, 5), from_ym(5), 5, to_v(1, 5), NONE);
                {2'd0, 8'd90}: entry = op_scale(from_v(0, 7), NO_SOURCE, 0, to_v(0, 7), PIVOT);
                {2'd0, 8'd93}: entry = op_back(from_l(7, 6), OWN_SCALING, 0, to_v(0, 6), FIRST | LAST);
                {2'd0, 8'd98}: entry = op_back(from_l(6, 5), OWN_ACC, 0, to_v(0, 5), FIRST);
                {2'd0, 8'd99}: entry = op_back(from_l(7, 5), from_v(0, 7), 0, to_v(0, 5), LAST);
                {2'd0, 8'd104}: entry = op_back(from_l(5, 4), OWN_ACC, 0, to_v(0, 4), FIRST);
                {2'd0, 8'd105}: entry = op_back(from_l(6, 4), from_v(0, 6), 0, to_v(0, 4), NONE);
                {2'd0, 8'd106}: entry = op_back(from_l(7, 4), from_v(0, 7), 0, to_v(0, 4), LAST);
                {2'd0, 8'd111}: entry = op_back(from_l(4, 3), OWN_ACC, 0, to_v(0, 3), FIRST);
                {2'd0, 8'd112}: entry = op_back(from_l(5, 3), from_v(0, 5), 0, to_v(0, 3), NONE);
                {2'd0, 8'd113}: entry = op_back(from_l(6, 3), from_v(0, 6), 0, to_v(0, 3), NONE);
                {2'd0, 8'd114}: entry = op_back(from_l(7, 3), from_v(0, 7), 0, to_v(0, 3), LAST);
                {2'd0, 8'd119}: entry = op_back(from_l(3, 2), OWN_ACC, 0, to_v(0, 2), FIRST);
                {2'd0, 8'd120}: entry = op_back(from_l(4, 2), from_v(0, 4), 0, to_v(0, 2), NONE);
                {2'd0, 8'd121}: entry = op_back(from_l(5, 2), from_v(0, 5), 0, to_v(0, 2), NONE);
                {2'd0, 8'd122}: entry = op_back(from_l(6, 2), from_v(0, 6), 0, to_v(0, 2), NONE);
                {2'd0, 8'd123}: entry = op_back(from_l(7, 2), from_v(0, 7), 0, to_v(0, 2), LAST);
                {2'd0, 8'd128}: entry = op_back(from_l(2, 1), OWN_ACC, 0, to_v(0, 1), FIRST);
                {2'd0, 8'd129}: entry = op_back(from_l(3, 1), from_v(0, 3), 0, to_v(0, 1), NONE);
                {2'd0, 8'd130}: entry = op_back(from_l(4, 1), from_v(0, 4), 0, to_v(0, 1), NONE);
                {2'd0, 8'd131}: entry = op_back(from_l(5, 1), from_v(0, 5), 0, to_v(0, 1), NONE);
                {2'd0, 8'd132}: entry = op_back(from_l(6, 1), from_v(0, 6), 0, to_v(0, 1), NONE);
                {2'd0, 8'd133}: entry = op_back(from_l(7, 1), from_v(0, 7), 0, to_v(0, 1), LAST);
                {2'd0, 8'd138}: entry = op_back(from_l(1, 0), OWN_ACC, 0, to_v(0, 0), FIRST);
                {2'd0, 8'd139}: entry = op_back(from_l(2, 0), from_v(0, 2), 0, to_v(0, 0), NONE);
                {2'd0, 8'd140}: entry = op_back(from_l(3, 0), from_v(0, 3), 0, to_v(0, 0), NONE);
                {2'd0, 8'd141}: entry = op_back(from_l(4, 0), from_v(0, 4), 0, to_v(0, 0), NONE);
                {2'd0, 8'd142}: entry = op_back(from_l(5, 0), from_v(0, 5), 0, to_v(0, 0), NONE);
                {2'd0, 8'd143}: entry = op_back(from_l(6, 0), from_v(0, 6), 0, to_v(0, 0), NONE);
                {2'd0, 8'd144}: entry = op_back(from_l(7, 0), from_v(0, 7), 0, to_v(0, 0), LAST);
                {2'd1, 8'd4}: entry = op_scale(from_l(2, 0), NO_SOURCE, 0, to_l(2, 0), PIVOT);
                {2'd1, 8'd5}: entry = op_scale(from_l(5, 0), from_ym(0), 0, to_l(5, 0), NONE);
                {2'd1, 8'd7}: entry = op_factor(OWN_SCALING, OWN_SCALING, 0, to_d(2), FIRST | SLOT1);
                {2'd1, 8'd9}: entry = op_factor(from_l(3, 0), from_l(1, 0), 0, to_l(3, 1), FIRST | LAST);
                {2'd1, 8'd10}: entry = op_forward(from_l(1, 0), from_v(0, 0), 0, to_v(0, 1), FIRST | LAST);
                {2'd1, 8'd16}: entry = op_scale(from_l(2, 1), NO_SOURCE, 0, to_l(2, 1), PIVOT);
                {2'd1, 8'd17}: entry = op_scale(from_l(5, 1), from_ym(1), 1, to_l(5, 1), NONE);
                {2'd1, 8'd18}: entry = op_factor(from_l(3, 0), from_l(2, 0), 0, to_l(3, 2), FIRST);
                {2'd1, 8'd19}: entry = op_factor(OWN_SCALING, OWN_SCALING, 1, to_d(2), LAST | SLOT1);
                {2'd1, 8'd20}: entry = op_factor(from_l(7, 0), from_l(2, 0), 0, to_l(7, 2), FIRST | SLOT1);
                {2'd1, 8'd21}: entry = op_factor(from_l(3, 1), from_l(2, 1), 1, to_l(3, 2), LAST);
                {2'd1, 8'd22}: entry = op_forward(from_l(2, 0), from_v(0, 0), 0, to_v(0, 2), FIRST);
                {2'd1, 8'd23}: entry = op_factor(from_l(7, 1), from_l(2, 1), 1, to_l(7, 2), LAST | SLOT1);
                {2'd1, 8'd24}: entry = op_forward(from_l(2, 1), from_v(0, 1), 0, to_v(0, 2), LAST);
                {2'd1, 8'd28}: entry = op_factor(from_l(4, 0), from_l(4, 0), 0, to_d(4), FIRST | SLOT1);
                {2'd1, 8'd29}: entry = op_factor(from_l(4, 1), from_l(4, 1), 1, to_d(4), SLOT1);
                {2'd1, 8'd30}: entry = op_factor(from_l(4, 0), from_l(3, 0), 0, to_l(4, 3), FIRST);
                {2'd1, 8'd31}: entry = op_factor(from_l(4, 1), from_l(3, 1), 1, to_l(4, 3), NONE);
                {2'd1, 8'd33}: entry = op_factor(from_l(4, 2), from_l(4, 2), 2, to_d(4), SLOT1);
                {2'd1, 8'd34}: entry = op_factor(from_l(4, 2), from_l(3, 2), 2, to_l(4, 3), LAST);
                {2'd1, 8'd35}: entry = op_forward(from_l(3, 0), from_v(1, 0), 0, to_v(1, 3), FIRST);
                {2'd1, 8'd36}: entry = op_forward(from_l(3, 1), from_v(1, 1), 0, to_v(1, 3), NONE);
                {2'd1, 8'd37}: entry = op_forward(from_l(3, 2), from_v(1, 2), 0, to_v(1, 3), LAST);
                {2'd1, 8'd40}: entry = op_scale(from_l(4, 3), NO_SOURCE, 0, to_l(4, 3), PIVOT);
                {2'd1, 8'd41}: entry = op_factor(from_l(5, 0), from_l(4, 0), 0, to_l(5, 4), FIRST);
                {2'd1, 8'd42}: entry = op_factor(from_l(5, 1), from_l(4, 1), 1, to_l(5, 4), NONE);
                {2'd1, 8'd43}: entry = op_factor(OWN_SCALING, OWN_SCALING, 3, to_d(4), LAST | SLOT1);
                {2'd1, 8'd44}: entry = op_factor(from_l(5, 2), from_l(4, 2), 2, to_l(5, 4), NONE);
                {2'd1, 8'd45}: entry = op_factor(from_l(5, 3), from_l(4, 3), 3, to_l(5, 4), LAST);
                {2'd1, 8'd46}: entry = op_forward(from_l(4, 0), from_v(0, 0), 0, to_v(0, 4), FIRST);
                {2'd1, 8'd47}: entry = op_forward(from_l(4, 1), from_v(0, 1), 0, to_v(0, 4), NONE);
                {2'd1, 8'd48}: entry = op_forward(from_l(4, 2), from_v(0, 2), 0, to_v(0, 4), NONE);
                {2'd1, 8'd49}: entry = op_forward(from_l(4, 3), from_v(0, 3), 0, to_v(0, 4), LAST);
                {2'd1, 8'd52}: entry = op_factor(from_l(6, 0), from_l(6, 0), 0, to_d(6), FIRST | SLOT1);
                {2'd1, 8'd53}: entry = op_factor(from_l(6, 1), from_l(6, 1), 1, to_d(6), SLOT1);
                {2'd1, 8'd54}: entry = op_factor(from_l(6, 2), from_l(6, 2), 2, to_d(6), SLOT1);
                {2'd1, 8'd55}: entry = op_factor(from_l(6, 3), from_l(6, 3), 3, to_d(6), SLOT1);
                {2'd1, 8'd56}: entry = op_forward(from_l(5, 0), from_v(0, 0), 0, to_v(0, 5), FIRST);
                {2'd1, 8'd57}: entry = op_factor(from_l(6, 4), from_l(6, 4), 4, to_d(6), SLOT1);
                {2'd1, 8'd58}: entry = op_forward(from_l(5, 1), from_v(0, 1), 0, to_v(0, 5), NONE);
                {2'd1, 8'd59}: entry = op_forward(from_l(5, 2), from_v(0, 2), 0, to_v(0, 5), NONE);
                {2'd1, 8'd60}: entry = op_forward(from_l(5, 3), from_v(0, 3), 0, to_v(0, 5), NONE);
                {2'd1, 8'd61}: entry = op_forward(from_l(5, 4), from_v(0, 4), 0, to_v(0, 5), LAST);
                {2'd1, 8'd64}: entry = op_scale(from_l(6, 5), NO_SOURCE, 0, to_l(6, 5), PIVOT);
                {2'd1, 8'd65}: entry = op_factor(from_l(7, 0), from_l(6, 0), 0, to_l(7, 6), FIRST);
                {2'd1, 8'd66}: entry = op_factor(from_l(7, 1), from_l(6, 1), 1, to_l(7, 6), NONE);
                {2'd1, 8'd67}: entry = op_factor(OWN_SCALING, OWN_SCALING, 5, to_d(6), LAST | SLOT1);
                {2'd1, 8'd68}: entry = op_factor(from_l(7, 2), from_l(6, 2), 2, to_l(7, 6), NONE);
                {2'd1, 8'd69}: entry = op_factor(from_l(7, 3), from_l(6, 3), 3, to_l(7, 6), NONE);
                {2'd1, 8'd70}: entry = op_factor(from_l(7, 4), from_l(6, 4), 4, to_l(7, 6), NONE);
                {2'd1, 8'd71}: entry = op_factor(from_l(7, 5), from_l(6, 5), 5, to_l(7, 6), LAST);
                {2'd1, 8'd78}: entry = op_forward(from_l(7, 0), from_v(0, 0), 0, to_v(0, 7), FIRST);
                {2'd1, 8'd79}: entry = op_forward(from_l(7, 1), from_v(0, 1), 0, to_v(0, 7), NONE);
                {2'd1, 8'd80}: entry = op_forward(from_l(7, 2), from_v(0, 2), 0, to_v(0, 7), NONE);
                {2'd1, 8'd81}: entry = op_forward(from_l(7, 3), from_v(0, 3), 0, to_v(0, 7), NONE);
                {2'd1, 8'd82}: entry = op_forward(from_l(7, 4), from_v(0, 4), 0, to_v(0, 7), NONE);
                {2'd1, 8'd83}: entry = op_forward(from_l(7, 5), from_v(0, 5), 0, to_v(0, 7), NONE);
                {2'd1, 8'd84}: entry = op_forward(from_l(7, 6), from_v(0, 6), 0, to_v(0, 7), LAST);
                {2'd1, 8'd86}: entry = op_scale(from_v(0, 3), from_ym(3), 3, to_v(0, 3), NONE);
                {2'd1, 8'd87}: entry = op_scale(from_v(1, 4), from_ym(4), 4, to_v(1, 4), NONE);
                {2'd1, 8'd88}: entry = op_scale(from_v(0, 6), from_ym(6), 6, to_v(0, 6), NONE);
                {2'd1, 8'd90}: entry = op_scale(from_v(1, 7), NO_SOURCE, 0, to_v(1, 7), PIVOT);
                {2'd1, 8'd93}: entry = op_back(from_l(7, 6), OWN_SCALING, 0, to_v(1, 6), FIRST | LAST);
                {2'd1, 8'd98}: entry = op_back(from_l(6, 5), OWN_ACC, 0, to_v(1, 5), FIRST);
                {2'd1, 8'd99}: entry = op_back(from_l(7, 5), from_v(1, 7), 0, to_v(1, 5), LAST);
                {2'd1, 8'd104}: entry = op_back(from_l(5, 4), OWN_ACC, 0, to_v(1, 4), FIRST);
                {2'd1, 8'd105}: entry = op_back(from_l(6, 4), from_v(1, 6), 0, to_v(1, 4), NONE);
                {2'd1, 8'd106}: entry = op_back(from_l(7, 4), from_v(1, 7), 0, to_v(1, 4), LAST);
                {2'd1, 8'd111}: entry = op_back(from_l(4, 3), OWN_ACC, 0, to_v(1, 3), FIRST);
                {2'd1, 8'd112}: entry = op_back(from_l(5, 3), from_v(1, 5), 0, to_v(1, 3), NONE);
                {2'd1, 8'd113}: entry = op_back(from_l(6, 3), from_v(1, 6), 0, to_v(1, 3), NONE);
                {2'd1, 8'd114}: entry = op_back(from_l(7, 3), from_v(1, 7), 0, to_v(1, 3), LAST);
                {2'd1, 8'd119}: entry = op_back(from_l(3, 2), OWN_ACC, 0, to_v(1, 2), FIRST);
                {2'd1, 8'd120}: entry = op_back(from_l(4, 2), from_v(1, 4), 0, to_v(1, 2), NONE);
                {2'd1, 8'd121}: entry = op_back(from_l(5, 2), from_v(1, 5), 0, to_v(1, 2), NONE);
                {2'd1, 8'd122}: entry = op_back(from_l(6, 2), from_v(1, 6), 0, to_v(1, 2), NONE);
                {2'd1, 8'd123}: entry = op_back(from_l(7, 2), from_v(1, 7), 0, to_v(1, 2), LAST);
                {2'd1, 8'd128}: entry = op_back(from_l(2, 1), OWN_ACC, 0, to_v(1, 1), FIRST);
                {2'd1, 8'd129}: entry = op_back(from_l(3, 1), from_v(1, 3), 0, to_v(1, 1), NONE);
                {2'd1, 8'd130}: entry = op_back(from_l(4, 1), from_v(1, 4), 0, to_v(1, 1), NONE);
                {2'd1, 8'd131}: entry = op_back(from_l(5, 1), from_v(1, 5), 0, to_v(1, 1), NONE);
                {2'd1, 8'd132}: entry = op_back(from_l(6, 1), from_v(1, 6), 0, to_v(1, 1), NONE);
                {2'd1, 8'd133}: entry = op_back(from_l(7, 1), from_v(1, 7), 0, to_v(1, 1), LAST);
                {2'd1, 8'd138}: entry = op_back(from_l(1, 0), OWN_ACC, 0, to_v(1, 0), FIRST);
                {2'd1, 8'd139}: entry = op_back(from_l(2, 0), from_v(1, 2), 0, to_v(1, 0), NONE);
                {2'd1, 8'd140}: entry = op_back(from_l(3, 0), from_v(1, 3), 0, to_v(1, 0), NONE);
                {2'd1, 8'd141}: entry = op_back(from_l(4, 0), from_v(1, 4), 0, to_v(1, 0), NONE);
                {2'd1, 8'd142}: entry = op_back(from_l(5, 0), from_v(1, 5), 0, to_v(1, 0), NONE);
                {2'd1, 8'd143}: entry = op_back(from_l(6, 0), from_v(1, 6), 0, to_v(1, 0), NONE);
                {2'd1, 8'd144}: entry = op_back(from_l(7, 0), from_v(1, 7), 0, to_v(1, 0), LAST);
                {2'd2, 8'd4}: entry = op_scale(from_l(3, 0), NO_SOURCE, 0, to_l(3, 0), PIVOT);
                {2'd2, 8'd5}: entry = op_scale(from_l(6, 0), from_ym(0), 0, to_l(6, 0), NONE);
                {2'd2, 8'd9}: entry = op_factor(OWN_SCALED, from_l(1, 0), 0, to_l(6, 1), FIRST | LAST);
                {2'd2, 8'd10}: entry = op_forward(from_l(1, 0), from_v(1, 0), 0, to_v(1, 1), FIRST | LAST);
                {2'd2, 8'd16}: entry = op_factor(from_l(3, 0), from_l(3, 0), 0, to_d(3), FIRST | SLOT1);
                {2'd2, 8'd17}: entry = op_scale(from_l(6, 1), from_ym(1), 1, to_l(6, 1), NONE);
                {2'd2, 8'd18}: entry = op_factor(from_l(4, 0), from_l(2, 0), 0, to_l(4, 2), FIRST);
                {2'd2, 8'd21}: entry = op_factor(from_l(3, 1), from_l(3, 1), 1, to_d(3), SLOT1);
                {2'd2, 8'd22}: entry = op_factor(from_l(4, 1), from_l(2, 1), 1, to_l(4, 2), LAST);
                {2'd2, 8'd23}: entry = op_forward(from_l(2, 0), from_v(1, 0), 0, to_v(1, 2), FIRST);
                {2'd2, 8'd24}: entry = op_forward(from_l(2, 1), from_v(1, 1), 0, to_v(1, 2), LAST);
                {2'd2, 8'd28}: entry = op_scale(from_l(3, 2), NO_SOURCE, 0, to_l(3, 2), PIVOT);
                {2'd2, 8'd29}: entry = op_scale(from_l(6, 2), from_ym(2), 2, to_l(6, 2), NONE);
                {2'd2, 8'd30}: entry = op_factor(from_l(5, 0), from_l(3, 0), 0, to_l(5, 3), FIRST);
                {2'd2, 8'd31}: entry = op_factor(OWN_SCALING, OWN_SCALING, 2, to_d(3), LAST | SLOT1);
                {2'd2, 8'd32}: entry = op_factor(from_l(5, 1), from_l(3, 1), 1, to_l(5, 3), NONE);
                {2'd2, 8'd33}: entry = op_forward(from_l(3, 0), from_v(0, 0), 0, to_v(0, 3), FIRST | SLOT1);
                {2'd2, 8'd34}: entry = op_factor(from_l(5, 2), from_l(3, 2), 2, to_l(5, 3), LAST);
                {2'd2, 8'd35}: entry = op_forward(from_l(3, 1), from_v(0, 1), 0, to_v(0, 3), SLOT1);
                {2'd2, 8'd36}: entry = op_forward(from_l(3, 2), from_v(0, 2), 0, to_v(0, 3), LAST | SLOT1);
                {2'd2, 8'd40}: entry = op_factor(from_l(5, 0), from_l(5, 0), 0, to_d(5), FIRST | SLOT1);
                {2'd2, 8'd41}: entry = op_factor(from_l(5, 1), from_l(5, 1), 1, to_d(5), SLOT1);
                {2'd2, 8'd42}: entry = op_factor(from_l(5, 2), from_l(5, 2), 2, to_d(5), SLOT1);
                {2'd2, 8'd43}: entry = op_factor(from_l(7, 0), from_l(4, 0), 0, to_l(7, 4), FIRST);
                {2'd2, 8'd44}: entry = op_factor(from_l(7, 1), from_l(4, 1), 1, to_l(7, 4), NONE);
                {2'd2, 8'd45}: entry = op_factor(from_l(5, 3), from_l(5, 3), 3, to_d(5), SLOT1);
                {2'd2, 8'd46}: entry = op_factor(from_l(7, 2), from_l(4, 2), 2, to_l(7, 4), NONE);
                {2'd2, 8'd47}: entry = op_factor(from_l(7, 3), from_l(4, 3), 3, to_l(7, 4), LAST);
                {2'd2, 8'd52}: entry = op_scale(from_l(5, 4), NO_SOURCE, 0, to_l(5, 4), PIVOT);
                {2'd2, 8'd53}: entry = op_factor(from_l(6, 0), from_l(5, 0), 0, to_l(6, 5), FIRST);
                {2'd2, 8'd54}: entry = op_factor(from_l(6, 1), from_l(5, 1), 1, to_l(6, 5), NONE);
                {2'd2, 8'd55}: entry = op_factor(OWN_SCALING, OWN_SCALING, 4, to_d(5), LAST | SLOT1);
                {2'd2, 8'd56}: entry = op_factor(from_l(6, 2), from_l(5, 2), 2, to_l(6, 5), NONE);
                {2'd2, 8'd57}: entry = op_factor(from_l(6, 3), from_l(5, 3), 3, to_l(6, 5), NONE);
                {2'd2, 8'd58}: entry = op_factor(from_l(6, 4), from_l(5, 4), 4, to_l(6, 5), LAST);
                {2'd2, 8'd64}: entry = op_scale(from_l(7, 5), NO_SOURCE, 0, to_l(7, 5), PIVOT);
                {2'd2, 8'd65}: entry = op_forward(from_l(6, 0), from_v(0, 0), 0, to_v(0, 6), FIRST);
                {2'd2, 8'd66}: entry = op_forward(from_l(6, 1), from_v(0, 1), 0, to_v(0, 6), NONE);
                {2'd2, 8'd67}: entry = op_forward(from_l(6, 2), from_v(0, 2), 0, to_v(0, 6), NONE);
                {2'd2, 8'd68}: entry = op_forward(from_l(6, 3), from_v(0, 3), 0, to_v(0, 6), NONE);
                {2'd2, 8'd69}: entry = op_forward(from_l(6, 4), from_v(0, 4), 0, to_v(0, 6), NONE);
                {2'd2, 8'd70}: entry = op_forward(from_l(6, 5), from_v(0, 5), 0, to_v(0, 6), LAST);
                {2'd2, 8'd78}: entry = op_forward(from_l(7, 0), from_v(1, 0), 0, to_v(1, 7), FIRST);
                {2'd2, 8'd79}: entry = op_forward(from_l(7, 1), from_v(1, 1), 0, to_v(1, 7), NONE);
                {2'd2, 8'd80}: entry = op_forward(from_l(7, 2), from_v(1, 2), 0, to_v(1, 7), NONE);
                {2'd2, 8'd81}: entry = op_forward(from_l(7, 3), from_v(1, 3), 0, to_v(1, 7), NONE);
                {2'd2, 8'd82}: entry = op_forward(from_l(7, 4), from_v(1, 4), 0, to_v(1, 7), NONE);
                {2'd2, 8'd83}: entry = op_forward(from_l(7, 5), from_v(1, 5), 0, to_v(1, 7), NONE);
                {2'd2, 8'd84}: entry = op_forward(from_l(7, 6), from_v(1, 6), 0, to_v(1, 7), LAST);
                {2'd2, 8'd86}: entry = op_scale(from_v(1, 3), from_ym(3), 3, to_v(1, 3), NONE);
                {2'd2, 8'd87}: entry = op_scale(from_v(0, 5), from_ym(5), 5, to_v(0, 5), NONE);
                {2'd2, 8'd88}: entry = op_scale(from_v(1, 6), from_ym(6), 6, to_v(1, 6), NONE);
                default: entry = '0;
            endcase
        end
        return entry;
    endfunction

    // estimate order, cell 7 to 0 and antenna 0 then 1
    function automatic logic [4:0] output_entry(input logic [7:0] step);
        logic [4:0] entry;
        entry = '0;
        if (LANES == 2) begin
            // written by model/solver_schedule.py 2
            case (step)
                8'd106: entry = out_entry(7, 0);
                8'd107: entry = out_entry(7, 1);
                8'd110: entry = out_entry(6, 0);
                8'd111: entry = out_entry(6, 1);
                8'd116: entry = out_entry(5, 0);
                8'd117: entry = out_entry(5, 1);
                8'd123: entry = out_entry(4, 0);
                8'd124: entry = out_entry(4, 1);
                8'd131: entry = out_entry(3, 0);
                8'd132: entry = out_entry(3, 1);
                8'd140: entry = out_entry(2, 0);
                8'd141: entry = out_entry(2, 1);
                8'd150: entry = out_entry(1, 0);
                8'd151: entry = out_entry(1, 1);
                8'd161: entry = out_entry(0, 0);
                8'd162: entry = out_entry(0, 1);
                default: entry = '0;
            endcase
        end else begin
            // written by model/solver_schedule.py 3
            case (step)
                8'd95: entry = out_entry(7, 0);
                8'd96: entry = out_entry(7, 1);
                8'd99: entry = out_entry(6, 0);
                8'd100: entry = out_entry(6, 1);
                8'd105: entry = out_entry(5, 0);
                8'd106: entry = out_entry(5, 1);
                8'd112: entry = out_entry(4, 0);
                8'd113: entry = out_entry(4, 1);
                8'd120: entry = out_entry(3, 0);
                8'd121: entry = out_entry(3, 1);
                8'd129: entry = out_entry(2, 0);
                8'd130: entry = out_entry(2, 1);
                8'd139: entry = out_entry(1, 0);
                8'd140: entry = out_entry(1, 1);
                8'd150: entry = out_entry(0, 0);
                8'd151: entry = out_entry(0, 1);
                default: entry = '0;
            endcase
        end
        return entry;
    endfunction

    logic [6:0]  bin_held;
    logic [3:0]  count_held;
    logic        start_delayed;

    logic [15:0] diag_view [8];
    logic [31:0] off_view [32];
    logic [31:0] rhs_view [16];
    logic [15:0] ym_value [8];
    logic [3:0]  p_value [8];

    logic [31:0] lane_scale_data [LANES];
    logic [31:0] lane_scale_next [LANES];
    logic        lane_acc_valid [LANES];
    logic [31:0] lane_acc_data [LANES];
    logic [15:0] lane_pivot_data [LANES];
    logic        lane_result_valid [LANES];
    logic [6:0]  lane_result_tag [LANES];
    logic [31:0] lane_result_data [LANES];

    logic        pivot_valid;
    logic [15:0] pivot_value;
    logic [2:0]  pivot_column;
    logic        recip_valid;
    logic [15:0] recip_mantissa;
    logic [3:0]  recip_shift;
    logic [2:0]  recip_column;

    logic [7:0]  control_step;
    logic [4:0]  output_select;

    logic        window_open;
    logic        unit_enable;
    logic        control_clock;
    logic        tag_clock;
    logic        output_clock;
    logic        lane_pivot_done [LANES];
    logic        pivot_request;
    logic [2:0]  recip_pending;
    logic        recip_enable;
    logic        recip_clock;

    // solver window
    // It opens in the cycle of solv_start and closes after the last step of the bin, when the step counters
    // return to 0. The lanes and the output select have drained by then, and the registers behind the unit
    // gates hold their reset values, which they would also load while the solver waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
        end else begin
            window_open <= solv_start || ((control_step != 8'd0) && (control_step != 8'(INTERVAL - 1)));
        end
    end

    assign unit_enable = solv_start || window_open || !rst_n;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gclk        (control_clock)
    );

    // bin tags
    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (solv_start || !rst_n),
        .test_enable (scan_en),
        .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
        if (!rst_n) begin
            bin_held <= 7'd0;
            count_held <= 4'd0;
        end else begin
            bin_held <= solv_bin;
            count_held <= solv_count;
        end
    end

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            start_delayed <= 1'b0;
        end else begin
            start_delayed <= solv_start;
        end
    end

    // pivot into the reciprocal
    // The pivot of column 0 comes from the register file one cycle after solv_start, the others from the
    // accumulator that finished the diagonal.
    always_comb begin
        pivot_valid = start_delayed;
        pivot_column = 3'd0;
        pivot_value = (diag_view[0] == 16'd0) ? 16'd1 : diag_view[0];
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_acc_valid[lane] && (lane_result_tag[lane][6:5] == 2'd1)) begin
                pivot_valid = 1'b1;
                pivot_column = lane_result_tag[lane][2:0];
                pivot_value = lane_pivot_data[lane];
            end
        end
    end

    // working register file
    // The normalizer fills the input bank, and solv_start copies it into the working bank in one cycle, so the
    // lanes read a single bank and the normalizer can fill the next system at once. Entry e is written only
    // from write port e mod 4, the order in which the normalizer sends a group of four. The solver writes d, l,
    // u, z and x over the working entries they replace.
    for (genvar entry = 0; entry < 52; entry++) begin : g_entry
        localparam int PORT = entry % 4;
        localparam int WIDTH = (entry < 8) ? 16 : 32;

        logic             input_write;
        logic             input_clock;
        logic [WIDTH-1:0] input_value;
        logic             solver_write;
        logic [31:0]      solver_data;
        logic             working_write;
        logic             working_clock;
        logic [WIDTH-1:0] working_value;

        assign input_write = rf_wr_en[PORT] && (rf_wr_index[6*PORT +: 6] == 6'(entry));

        clock_gate u_input_gate (
            .clk         (clk),
            .enable      (input_write || !rst_n),
            .test_enable (scan_en),
            .gclk        (input_clock)
        );

        always_ff @(posedge input_clock) begin
            input_value <= rf_wr_data[32*PORT +: WIDTH];
        end

        if (entry < 8) begin : g_pivot
            assign solver_write = pivot_valid && (pivot_column == 3'(entry));
            assign solver_data = {16'd0, pivot_value};
        end else begin : g_result
            localparam logic [6:0] TAG = (entry < 36) ? {2'd0, 5'(entry - 8)} : {2'd2, 5'(entry - 36)};

            always_comb begin
                solver_write = 1'b0;
                solver_data = lane_result_data[0];
                for (int lane = 0; lane < LANES; lane++) begin
                    if (lane_result_valid[lane] && (lane_result_tag[lane] == TAG)) begin
                        solver_write = 1'b1;
                        solver_data = lane_result_data[lane];
                    end
                end
            end
        end

        assign working_write = solv_start || solver_write;

        clock_gate u_working_gate (
            .clk         (clk),
            .enable      (working_write || !rst_n),
            .test_enable (scan_en),
            .gclk        (working_clock)
        );

        always_ff @(posedge working_clock) begin
            if (solv_start) begin
                working_value <= input_value;
            end else begin
                working_value <= solver_data[WIDTH-1:0];
            end
        end

        if (entry < 8) begin : g_diag_view
            assign diag_view[entry] = working_value;
        end else if (entry < 36) begin : g_off_view
            assign off_view[entry - 8] = working_value;
        end else begin : g_rhs_view
            assign rhs_view[entry - 36] = working_value;
        end
    end

    for (genvar entry = 28; entry < 32; entry++) begin : g_off_pad
        assign off_view[entry] = 32'd0;
    end

    // reciprocal clock, from a pivot's arrival until its result has left
    // Scaled results never go to a diagonal, so a lane's pivot always comes with acc_valid and a diagonal tag.
    always_comb begin
        pivot_request = start_delayed;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_pivot_done[lane]) begin
                pivot_request = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_pending <= 3'd0;
        end else begin
            recip_pending <= {recip_pending[1:0], pivot_request};
        end
    end

    assign recip_enable = pivot_request || (recip_pending != 3'd0) || recip_valid || !rst_n;

    clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_enable),
        .test_enable (scan_en),
        .gclk        (recip_clock)
    );

    recip_unit u_recip (
        .clk          (recip_clock),
        .rst_n        (rst_n),
        .in_valid     (pivot_valid),
        .in_value     (pivot_value),
        .out_valid    (recip_valid),
        .out_mantissa (recip_mantissa),
        .out_shift    (recip_shift)
    );

    // reciprocal store, one column per result
    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            recip_column <= 3'd0;
        end else if (solv_start) begin
            recip_column <= 3'd0;
        end else if (recip_valid) begin
            recip_column <= recip_column + 3'd1;
        end
    end

    for (genvar column = 0; column < 8; column++) begin : g_ym
        logic        entry_clock;
        logic [15:0] stored_mantissa;
        logic [3:0]  stored_shift;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((recip_valid && (recip_column == 3'(column))) || !rst_n),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_mantissa <= recip_mantissa;
            stored_shift <= recip_shift;
        end

        assign ym_value[column] = stored_mantissa;
        assign p_value[column] = stored_shift;
    end

    // lanes with their own step, select and operand registers
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic                step_clock;
        logic                operand_clock;
        logic [7:0]          step;
        logic [OP_WIDTH-1:0] op;

        logic        op_valid;
        logic [1:0]  op_kind;
        logic        op_first;
        logic        op_last;
        logic        op_slot;
        logic        op_pivot;
        logic [6:0]  op_a;
        logic [6:0]  op_b;
        logic [2:0]  op_column;
        logic [6:0]  op_dest;

        logic [31:0] a_stored;
        logic [31:0] a_own;
        logic [31:0] a_next;
        logic [31:0] b_stored;
        logic [31:0] b_own;
        logic [31:0] b_next;

        logic        issue;
        logic [1:0]  kind;
        logic [2:0]  flags;
        logic [31:0] a_operand;
        logic [31:0] b_operand;
        logic [15:0] scale;
        logic [3:0]  shift;
        logic [6:0]  tag;
        logic [31:0] init;

        logic        scale_valid;
        logic [6:0]  scale_tag;
        logic        acc_valid;
        logic [6:0]  acc_tag;

        clock_gate u_step_gate (
            .clk         (clk),
            .enable      (unit_enable),
            .test_enable (scan_en),
            .gclk        (step_clock)
        );

        // step counter copy
        always_ff @(posedge step_clock or negedge rst_n) begin
            if (!rst_n) begin
                step <= 8'd0;
            end else if (solv_start) begin
                step <= 8'd1;
            end else if (step == 8'(INTERVAL - 1)) begin
                step <= 8'd0;
            end else if (step != 8'd0) begin
                step <= step + 8'd1;
            end
        end

        // select register copy
        always_ff @(posedge step_clock or negedge rst_n) begin
            if (!rst_n) begin
                op <= '0;
                issue <= 1'b0;
            end else begin
                issue <= op_valid;
                if (solv_start || (step != 8'd0)) begin
                    op <= schedule_entry(n, step);
                end else begin
                    op <= '0;
                end
            end
        end

        assign {op_valid, op_kind, op_first, op_last, op_slot, op_pivot, op_a, op_b, op_column, op_dest} = op;

        // operand selection
        // The lane's own results enter at the last level, because the scaled result being formed arrives late
        // in the cycle.
        always_comb begin
            case (op_a[6:5])
                2'd0: a_stored = off_view[op_a[4:0]];
                2'd2: a_stored = rhs_view[op_a[3:0]];
                default: a_stored = 32'd0;
            endcase
            case (op_a[1:0])
                2'd0: a_own = lane_acc_data[n];
                2'd1: a_own = lane_scale_data[n];
                default: a_own = lane_scale_next[n];
            endcase
            a_next = (op_a[6:5] == 2'd3) ? a_own : a_stored;
        end

        always_comb begin
            case (op_b[6:5])
                2'd0: b_stored = off_view[op_b[4:0]];
                2'd2: b_stored = rhs_view[op_b[3:0]];
                default: b_stored = {16'd0, ym_value[op_b[2:0]]};
            endcase
            case (op_b[1:0])
                2'd0: b_own = lane_acc_data[n];
                2'd1: b_own = lane_scale_data[n];
                default: b_own = lane_scale_next[n];
            endcase
            b_next = ((op_b[6:5] == 2'd3) && !op_b[3]) ? b_own : b_stored;
        end

        // operand registers, loaded for valid ops only
        // The multipliers then hold still between ops.
        clock_gate u_operand_gate (
            .clk         (clk),
            .enable      (op_valid || !rst_n),
            .test_enable (scan_en),
            .gclk        (operand_clock)
        );

        always_ff @(posedge operand_clock or negedge rst_n) begin
            if (!rst_n) begin
                kind <= 2'd0;
                flags <= 3'd0;
                tag <= 7'd0;
            end else begin
                kind <= op_kind;
                flags <= {op_first, op_last, op_slot};
                tag <= op_dest;
            end
        end

        always_ff @(posedge operand_clock) begin
            a_operand <= a_next;
            scale <= diag_view[op_column];
        end

        // pivot broadcast copy
        // A scaling by the newest pivot takes the reciprocal straight into the lane's own operand register in
        // the one cycle the reciprocal output is valid.
        always_ff @(posedge operand_clock) begin
            if (op_pivot) begin
                b_operand <= {16'd0, recip_mantissa};
                shift <= recip_shift;
            end else begin
                b_operand <= b_next;
                shift <= p_value[op_column];
            end
        end

        // accumulator start
        // A sum starts from the entry it will replace, read when its first term reaches the accumulator.
        always_comb begin
            case (scale_tag[6:5])
                2'd0: init = off_view[scale_tag[4:0]];
                2'd1: init = {16'd0, diag_view[scale_tag[2:0]]};
                default: init = rhs_view[scale_tag[3:0]];
            endcase
        end

        mac_lane u_lane (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .issue          (issue),
            .kind           (kind),
            .first          (flags[2]),
            .last           (flags[1]),
            .slot           (flags[0]),
            .a_operand      (a_operand),
            .b_operand      (b_operand),
            .scale          (scale),
            .shift          (shift),
            .tag            (tag),
            .init           (init),
            .scale_valid    (scale_valid),
            .scale_tag      (scale_tag),
            .scale_data     (lane_scale_data[n]),
            .scale_next     (lane_scale_next[n]),
            .acc_valid      (acc_valid),
            .acc_tag        (acc_tag),
            .acc_data       (lane_acc_data[n]),
            .pivot_data     (lane_pivot_data[n])
        );

        // one result a cycle, kept apart by the schedule
        assign lane_acc_valid[n] = acc_valid;
        assign lane_pivot_done[n] = acc_valid && (acc_tag[6:5] == 2'd1);
        assign lane_result_valid[n] = scale_valid || acc_valid;
        assign lane_result_tag[n] = scale_valid ? scale_tag : acc_tag;
        assign lane_result_data[n] = scale_valid ? lane_scale_data[n] : lane_acc_data[n];
    end

    // estimate sequence
    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            control_step <= 8'd0;
        end else if (solv_start) begin
            control_step <= 8'd1;
        end else if (control_step == 8'(INTERVAL - 1)) begin
            control_step <= 8'd0;
        end else if (control_step != 8'd0) begin
            control_step <= control_step + 8'd1;
        end
    end

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            output_select <= 5'd0;
        end else if (control_step != 8'd0) begin
            output_select <= output_entry(control_step);
        end else begin
            output_select <= 5'd0;
        end
    end

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            sol_valid <= 1'b0;
        end else begin
            sol_valid <= output_select[4];
        end
    end

    // estimate registers, loaded with each estimate
    // est_data shows them while the output port register is empty, so the gate opens for their own load alone.
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_select[4] || !rst_n),
        .test_enable (scan_en),
        .gclk        (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            sol_data <= 32'd0;
            sol_cell <= 3'd0;
            sol_ant <= 1'b0;
            sol_bin <= 7'd0;
            sol_count <= 4'd0;
        end else begin
            sol_data <= rhs_view[{output_select[0], output_select[3:1]}];
            sol_cell <= output_select[3:1];
            sol_ant <= output_select[0];
            sol_bin <= bin_held;
            sol_count <= count_held;
        end
    end

endmodule
