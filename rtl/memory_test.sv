module memory_test (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         request,
    input  logic         request_data,
    input  logic         request_write,
    input  logic [7:0]   request_addr,
    input  logic [31:0]  request_wdata,
    input  logic         test_allowed,
    output logic         done,
    output logic         error,
    output logic [31:0]  rdata,

    output logic         test,
    output logic         hold,
    output logic         restart,

    output logic         bist_en,
    output logic [8:0]   bist_men,
    output logic         bist_wen,
    output logic         bist_ren,
    output logic [7:0]   bist_addr,
    output logic [31:0]  bist_wdata,
    output logic [8:0]   bist_select,
    input  logic [31:0]  read_word
);

    localparam int PORTS = 9;

    // The last functional strobe that can follow the rise of hold_q at edge H is the smoother's port B write of
    // a return accepted at H+1, on the macro inputs in the cycle before H+5. TEST changes at H+6, so the macros
    // see no strobe in the cycle before the change nor in the cycle of the change.
    localparam logic [2:0] SETTLE_CYCLES = 3'd5;

    // read data, one cycle after the macro samples the read
    localparam logic [2:0] ACCESS_CYCLES = 3'd1;

    typedef enum logic [1:0] {
        M_IDLE,
        M_SETTLE,
        M_ACCESS,
        M_DONE
    } memtest_state_t;

    memtest_state_t state_q;
    logic [2:0]     count_q;
    logic           test_q;
    logic [3:0]     port_q;
    logic           hold_q;
    logic           error_q;
    logic [8:0]     select_q;

    logic [8:0]     bist_men_q;

    logic [3:0]     port_field;
    logic           test_field;
    logic           refused;
    logic           change;
    logic [8:0]     port_hit;

    logic           busy;
    logic           unit_clock;

    // request decode
    assign port_field = request_wdata[11:8];
    assign test_field = request_wdata[0];
    assign change = !request_data && request_write && test_field != test_q;

    always_comb begin
        if (request_data) begin
            refused = !test_q;
        end else begin
            refused = request_write && (port_field > 4'd8 || (test_field && !test_allowed));
        end
    end

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_hit[p] = port_q == 4'(p);
        end
    end

    // In the idle state without a request every flip-flop below holds, the strobes included, because they fall
    // back to zero in the cycle after the one in which they are set.
    assign busy = request || (state_q != M_IDLE);

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (busy || !rst_n),
        .test_enable (scan_en),
        .gclk        (unit_clock)
    );

    // The strobes and TEST drive macro pins and still take the core reset, because that reset asserts on a clk
    // edge and clears them as an edge would.
    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= M_IDLE;
            count_q <= 3'd0;
            test_q <= 1'b0;
            port_q <= 4'd0;
            hold_q <= 1'b0;
            error_q <= 1'b0;
            select_q <= 9'd0;
            bist_men_q <= 9'd0;
        end else begin
            bist_men_q <= 9'd0;
            case (state_q)
                M_IDLE: begin
                    if (request) begin
                        error_q <= refused;
                        if (refused) begin
                            state_q <= M_DONE;
                        end else if (request_data) begin
                            state_q <= M_ACCESS;
                            count_q <= ACCESS_CYCLES;
                            bist_men_q <= port_hit;
                            if (!request_write) begin
                                select_q <= port_hit;
                            end
                        end else if (change) begin
                            state_q <= M_SETTLE;
                            count_q <= SETTLE_CYCLES;
                            hold_q <= 1'b1;
                        end else begin
                            state_q <= M_DONE;
                            if (request_write) begin
                                port_q <= port_field;
                            end
                        end
                    end
                end

                // An APB reset alone takes the request away, and TEST then stays as it was.
                M_SETTLE: begin
                    count_q <= count_q - 3'd1;
                    if (!request) begin
                        state_q <= M_IDLE;
                        hold_q <= test_q;
                    end else if (count_q == 3'd0) begin
                        state_q <= M_DONE;
                        test_q <= test_field;
                        hold_q <= test_field;
                        port_q <= port_field;
                    end
                end

                M_ACCESS: begin
                    count_q <= count_q - 3'd1;
                    if (!request) begin
                        state_q <= M_IDLE;
                        select_q <= 9'd0;
                    end else if (count_q == 3'd0) begin
                        state_q <= M_DONE;
                    end
                end

                M_DONE: begin
                    state_q <= M_IDLE;
                    select_q <= 9'd0;
                end
            endcase
        end
    end

    assign rdata = request_data ? read_word : {20'd0, port_q, 7'd0, test_q};
    assign done = state_q == M_DONE;
    assign error = error_q;

    // The sweep and the intake restart on the edge at which TEST falls, so the first sweep write comes two
    // cycles after the change.
    assign restart = state_q == M_SETTLE && count_q == 3'd0 && request && test_q;

    assign test = test_q;
    assign hold = hold_q;

    assign bist_en = test_q;
    assign bist_men = bist_men_q;

    // The BIST address, direction and data come straight from the bridge's request registers, which hold them from
    // the core's start of the request to its acknowledge, so they are stable on the macro pins a cycle before the
    // strobe and through the access. The macros read them only while BIST_MEN is active.
    assign bist_wen = request_write;
    assign bist_ren = !request_write;
    assign bist_addr = request_addr;
    assign bist_wdata = request_wdata;

    // The read word comes from the capture flip-flops at the macro pins, each port's gated by its select beside
    // its memory, never from the macro outputs, so the read access keeps its whole cycle.
    assign bist_select = select_q;

endmodule
