module apb_regs (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        cbridge_rst_n,
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        pbridge_rst_n,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [12:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        ctrl_enable,
    output logic [2:0]  ctrl_count_m1,
    output logic [2:0]  ctrl_smooth,
    input  logic        core_busy,
    input  logic        slot_done,
    input  logic        prof_init_done,
    input  logic        frame_error,
    input  logic [15:0] noise,

    output logic        mapb_en,
    output logic        mapb_wr,
    output logic [2:0]  mapb_cell,
    output logic [6:0]  mapb_bin,
    output logic [31:0] mapb_wdata,
    input  logic [31:0] mapb_rdata,

    output logic        memtest_request,
    output logic        memtest_data,
    output logic        memtest_write,
    output logic [7:0]  memtest_addr,
    output logic [31:0] memtest_wdata,
    output logic        memtest_allowed,
    input  logic        memtest_done,
    input  logic        memtest_error,
    input  logic [31:0] memtest_rdata,
    input  logic        memtest_test
);

    localparam logic [9:0] INDEX_CTRL = 10'd0;
    localparam logic [9:0] INDEX_STATUS = 10'd1;
    localparam logic [9:0] INDEX_NOISE = 10'd2;
    localparam logic [9:0] INDEX_SLOT_COUNT = 10'd3;
    localparam logic [9:0] INDEX_MEMTEST = 10'd4;

    typedef enum logic [2:0] {
        P_IDLE,
        P_WAIT_BRIDGE,
        P_SENT,
        P_REQUEST,
        P_CONFIRM,
        P_DONE
    } apb_state_t;

    typedef enum logic [1:0] {
        C_IDLE,
        C_EXECUTE,
        C_MIDAMBLE,
        C_ACKNOWLEDGE
    } core_state_t;

    apb_state_t  apb_state;
    core_state_t core_state;

    logic        request_q;
    logic [10:0] hold_addr_q;
    logic [31:0] hold_wdata_q;
    logic        hold_write_q;
    logic        acknowledge_sync;
    logic        bridge_up;
    logic        core_up;
    logic        core_up_q;
    logic        bridge_up_q;
    logic        acknowledged_q;

    logic        request_sync;
    logic        request_seen_q;
    logic        acknowledge_q;
    logic [10:0] core_addr_q;
    logic [31:0] core_wdata_q;
    logic        core_write_q;
    logic [31:0] response_data_q;
    logic        response_error_q;
    logic [1:0]  read_wait_q;

    logic        frame_error_q;
    logic [15:0] slot_count_q;
    logic        slot_count_clock;
    logic        status_busy_q;
    logic        status_ready_q;
    logic        busy_p;
    logic        ready_p;
    logic        frame_error_p;

    logic [9:0]  apb_index;
    logic        apb_window;
    logic        access;
    logic        needs_core;
    logic        issue;
    logic [31:0] status_word;

    logic        core_window;
    logic [9:0]  core_index;
    logic        core_start;
    logic        midamble_allowed;
    logic        ctrl_write;
    logic        status_write;
    logic [31:0] register_data;
    logic        register_error;
    logic        memtest_window;
    logic        memtest_access;
    logic        ctrl_refused;

    // apb decode
    assign access = psel && penable;
    assign apb_window = paddr[12];
    assign apb_index = paddr[11:2];

    always_comb begin
        needs_core = 1'b0;
        if (apb_window) begin
            needs_core = 1'b1;
        end else begin
            case (apb_index)
                INDEX_CTRL:       needs_core = 1'b1;
                INDEX_STATUS:     needs_core = pwrite;
                INDEX_NOISE:      needs_core = !pwrite;
                INDEX_SLOT_COUNT: needs_core = !pwrite;
                INDEX_MEMTEST:    needs_core = 1'b1;
                default:          needs_core = apb_index[9:8] == 2'b01;
            endcase
        end
    end

    // status seen from pclk
    assign status_word = {23'd0, frame_error_p, 5'd0, ready_p, busy_p, !core_up_q};

    // core reset seen from pclk, asserted at once
    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_core_up (
        .clk        (pclk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_up)
    );

    // bridge reset seen from pclk
    sync_cell u_bridge_up (
        .clk   (pclk),
        .rst_n (pbridge_rst_n),
        .d     (1'b1),
        .q     (bridge_up)
    );

    // acknowledge into pclk
    sync_cell u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (pbridge_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_sync)
    );

    // status bits into pclk
    // These sample through both resets, so STATUS is valid in the first cycle after the APB reset ends.
    sync_cell u_busy_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (status_busy_q),
        .q     (busy_p)
    );

    sync_cell u_ready_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (status_ready_q),
        .q     (ready_p)
    );

    sync_cell u_frame_error_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (frame_error_q),
        .q     (frame_error_p)
    );

    // A bridge reset asserts at any time, so the toggles, bridge_up and core_up can change close to a pclk edge.
    // The state machine sees them only through these flip-flops, which have a cycle to settle, and no decision
    // rests on a single sample taken at the moment of a reset.
    always_ff @(posedge pclk) begin
        core_up_q <= core_up;
        bridge_up_q <= bridge_up;
        acknowledged_q <= acknowledge_sync == request_q;
    end

    // A bridge reset clears both toggles, so they can compare equal although the core never acknowledged. It also
    // holds bridge_up low from before the first edge that samples the cleared toggles until at least two edges
    // after the reset ends, however short the pulse. An equality sampled into acknowledged_q at edge E moves the
    // machine to P_CONFIRM at E+1, and the access is reported good at E+2 only if bridge_up_q, sampled at E+1,
    // is high; after such a reset it is low there, and the access ends with pslverr.
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_state <= P_IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            case (apb_state)
                // An access is taken in its first access cycle, so one that a reset cut in half is still answered.
                P_IDLE: begin
                    pready <= 1'b0;
                    pslverr <= 1'b0;
                    if (access) begin
                        if (!needs_core) begin
                            apb_state <= P_DONE;
                            pready <= 1'b1;
                            pslverr <= apb_index != INDEX_STATUS;
                            prdata <= status_word;
                        end else if (!core_up_q) begin
                            apb_state <= P_DONE;
                            pready <= 1'b1;
                            pslverr <= 1'b1;
                        end else if (!bridge_up_q) begin
                            apb_state <= P_WAIT_BRIDGE;
                        end else begin
                            apb_state <= P_SENT;
                        end
                    end
                end

                // first access after an apb reset waits for the bridge
                P_WAIT_BRIDGE: begin
                    if (!core_up_q) begin
                        apb_state <= P_DONE;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (bridge_up_q) begin
                        apb_state <= P_SENT;
                    end
                end

                // acknowledged_q still holds the comparison from before the toggle
                P_SENT: begin
                    apb_state <= P_REQUEST;
                end

                P_REQUEST: begin
                    if (!bridge_up_q) begin
                        apb_state <= P_DONE;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (acknowledged_q) begin
                        apb_state <= P_CONFIRM;
                    end
                end

                P_CONFIRM: begin
                    apb_state <= P_DONE;
                    pready <= 1'b1;
                    if (!bridge_up_q) begin
                        pslverr <= 1'b1;
                    end else begin
                        pslverr <= response_error_q;
                        prdata <= response_data_q;
                    end
                end

                P_DONE: begin
                    apb_state <= P_IDLE;
                    pready <= 1'b0;
                    pslverr <= 1'b0;
                end

                default: begin
                    apb_state <= P_IDLE;
                    pready <= 1'b0;
                    pslverr <= 1'b0;
                end
            endcase
        end
    end

    // request toggle
    assign issue = ((apb_state == P_IDLE) && access && needs_core && core_up_q && bridge_up_q)
                || ((apb_state == P_WAIT_BRIDGE) && core_up_q && bridge_up_q);

    always_ff @(posedge pclk or negedge pbridge_rst_n) begin
        if (!pbridge_rst_n) begin
            request_q <= 1'b0;
        end else if (issue) begin
            request_q <= !request_q;
        end
    end

    // held request, stable until the core acknowledges
    always_ff @(posedge pclk) begin
        if (issue) begin
            hold_addr_q <= paddr[12:2];
            hold_wdata_q <= pwdata;
            hold_write_q <= pwrite;
        end
    end

    // request into clk
    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (cbridge_rst_n),
        .d     (request_q),
        .q     (request_sync)
    );

    // The core acts on a request one edge after it leaves the synchronizer. A bridge reset clears the APB side's
    // toggle only after the core's own reset synchronizer has seen the same reset pin, so this extra edge lets the
    // core side enter reset before the cleared toggle could look like a new request.
    assign core_start = (core_state == C_IDLE) && (request_sync == request_seen_q) && (request_sync != acknowledge_q);

    // core decode
    assign core_window = core_addr_q[10];
    assign core_index = core_addr_q[9:0];
    assign midamble_allowed = !core_busy && prof_init_done && !ctrl_enable;
    assign memtest_window = core_index[9:8] == 2'b01;
    assign memtest_access = !core_window && (core_index == INDEX_MEMTEST || memtest_window);
    assign ctrl_refused = memtest_test && core_wdata_q[0];
    assign ctrl_write = (core_state == C_EXECUTE) && !core_window && core_write_q && (core_index == INDEX_CTRL)
                     && !ctrl_refused;
    assign status_write = (core_state == C_EXECUTE) && !core_window && core_write_q && (core_index == INDEX_STATUS);

    // The APB side answers STATUS reads and writes to read-only registers, so they never reach the core.
    always_comb begin
        register_data = 32'd0;
        register_error = 1'b0;
        case (core_index)
            INDEX_CTRL: begin
                register_data = {13'd0, ctrl_smooth, 5'd0, ctrl_count_m1, 7'd0, ctrl_enable};
                register_error = core_write_q && ctrl_refused;
            end
            INDEX_STATUS: begin
                register_data = 32'd0;
            end
            INDEX_NOISE: begin
                register_data = {16'd0, noise};
            end
            INDEX_SLOT_COUNT: begin
                register_data = {16'd0, slot_count_q};
            end
            INDEX_MEMTEST: begin
                register_data = memtest_rdata;
                register_error = memtest_error;
            end
            default: begin
                if (memtest_window) begin
                    register_data = memtest_rdata;
                    register_error = memtest_error;
                end else begin
                    register_error = 1'b1;
                end
            end
        endcase
    end

    // core side of the bridge
    always_ff @(posedge clk or negedge cbridge_rst_n) begin
        if (!cbridge_rst_n) begin
            core_state <= C_IDLE;
            request_seen_q <= 1'b0;
            acknowledge_q <= 1'b0;
            mapb_en <= 1'b0;
            read_wait_q <= 2'd0;
        end else begin
            request_seen_q <= request_sync;
            mapb_en <= 1'b0;
            case (core_state)
                C_IDLE: begin
                    if (core_start) begin
                        core_state <= C_EXECUTE;
                    end
                end

                // a memory test access waits for memory_test
                C_EXECUTE: begin
                    if (memtest_access) begin
                        if (memtest_done) begin
                            core_state <= C_ACKNOWLEDGE;
                        end
                    end else if (!core_window || !midamble_allowed || memtest_test) begin
                        core_state <= C_ACKNOWLEDGE;
                    end else begin
                        mapb_en <= 1'b1;
                        if (core_write_q) begin
                            core_state <= C_ACKNOWLEDGE;
                        end else begin
                            core_state <= C_MIDAMBLE;
                            read_wait_q <= 2'd3;
                        end
                    end
                end

                // midamble read data three cycles after mapb_en
                C_MIDAMBLE: begin
                    read_wait_q <= read_wait_q - 2'd1;
                    if (read_wait_q == 2'd0) begin
                        core_state <= C_ACKNOWLEDGE;
                    end
                end

                C_ACKNOWLEDGE: begin
                    core_state <= C_IDLE;
                    acknowledge_q <= !acknowledge_q;
                end
            endcase
        end
    end

    // The response has no reset, so that a core reset between the acknowledge and the APB side's confirmation
    // cannot turn a refused access into a good one.
    always_ff @(posedge clk) begin
        if (core_start) begin
            core_addr_q <= hold_addr_q;
            core_wdata_q <= hold_wdata_q;
            core_write_q <= hold_write_q;
        end
        if (core_state == C_EXECUTE) begin
            response_error_q <= core_window ? !midamble_allowed || memtest_test : register_error;
        end
        if (core_state == C_EXECUTE && !core_window) begin
            response_data_q <= register_data;
        end
        if (core_state == C_MIDAMBLE && read_wait_q == 2'd0) begin
            response_data_q <= mapb_rdata;
        end
    end

    // midamble port
    assign mapb_wr = core_write_q;
    assign mapb_cell = core_addr_q[9:7];
    assign mapb_bin = core_addr_q[6:0];
    assign mapb_wdata = core_wdata_q;

    // memory test port
    assign memtest_request = (core_state == C_EXECUTE) && memtest_access;
    assign memtest_data = memtest_window;
    assign memtest_write = core_write_q;
    assign memtest_addr = core_addr_q[7:0];
    assign memtest_wdata = core_wdata_q;
    assign memtest_allowed = midamble_allowed;

    // control register
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_count_m1 <= 3'd0;
            ctrl_smooth <= 3'd0;
        end else if (ctrl_write) begin
            ctrl_enable <= core_wdata_q[0];
            ctrl_count_m1 <= core_wdata_q[10:8];
            ctrl_smooth <= core_wdata_q[18:16];
        end
    end

    // status sources
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_error_q <= 1'b0;
            status_busy_q <= 1'b0;
            status_ready_q <= 1'b0;
        end else begin
            if (frame_error) begin
                frame_error_q <= 1'b1;
            end else if (status_write && core_wdata_q[8]) begin
                frame_error_q <= 1'b0;
            end
            status_busy_q <= core_busy || !prof_init_done;
            status_ready_q <= prof_init_done;
        end
    end

    // slot counter
    clock_gate u_slot_count_gate (
        .clk         (clk),
        .enable      (slot_done || !core_rst_n),
        .test_enable (scan_en),
        .gclk        (slot_count_clock)
    );

    always_ff @(posedge slot_count_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_count_q <= 16'd0;
        end else begin
            slot_count_q <= slot_count_q + 16'd1;
        end
    end

endmodule
