module rx_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [63:0] rx_data,
    input  logic        rx_last,

    output logic        rxm_men,
    output logic        rxm_wen,
    output logic        rxm_ren,
    output logic [7:0]  rxm_addr,
    output logic [31:0] rxm_wdata,
    output logic [31:0] rxm_bmask,
    input  logic [31:0] rxm_rdata,

    input  logic        rxrd_en,
    input  logic [7:0]  rxrd_addr,
    output logic [31:0] rxrd_data,

    output logic        slot_ready,
    input  logic        slot_taken,
    input  logic        rx_release,
    output logic        frame_error,

    input  logic        memtest_hold,
    input  logic        memtest_restart
);

    typedef enum logic [1:0] {
        DISCARD,
        FILL,
        HELD,
        BUSY
    } intake_state_t;

    intake_state_t state_q;
    intake_state_t state_d;

    logic        ready_q;
    logic        transfer;
    logic [6:0]  bin_q;
    logic [6:0]  bin_d;
    logic        error_d;
    logic        error_q;

    logic [63:0] beat_q;
    logic [6:0]  beat_bin_q;
    logic        write_first_q;
    logic        write_second_q;
    logic        write_request;

    logic        mem_men_q;
    logic        mem_wen_q;
    logic        mem_ren_q;
    logic [7:0]  mem_addr_q;
    logic [31:0] mem_wdata_q;

    logic        beat_clock;
    logic        port_write;
    logic        port_clock;

    assign transfer = rx_valid && ready_q;

    // slot framing
    always_comb begin
        state_d = state_q;
        bin_d = bin_q;
        error_d = 1'b0;
        case (state_q)
            DISCARD: begin
                if (transfer && rx_last) begin
                    state_d = FILL;
                    bin_d = 7'd0;
                end
            end
            FILL: begin
                if (transfer) begin
                    bin_d = bin_q + 7'd1;
                    if (rx_last && bin_q == 7'd127) begin
                        state_d = HELD;
                        bin_d = 7'd0;
                    end else if (rx_last) begin
                        error_d = 1'b1;
                        bin_d = 7'd0;
                    end else if (bin_q == 7'd127) begin
                        error_d = 1'b1;
                        state_d = DISCARD;
                        bin_d = 7'd0;
                    end
                end
            end
            HELD: begin
                if (rx_release) begin
                    state_d = FILL;
                end else if (slot_taken) begin
                    state_d = BUSY;
                end
            end
            default: begin
                if (rx_release) begin
                    state_d = FILL;
                end
            end
        endcase
    end

    // beats are discarded until the first rx_last after a core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= DISCARD;
            bin_q <= 7'd0;
            error_q <= 1'b0;
        end else begin
            state_q <= memtest_restart ? DISCARD : state_d;
            bin_q <= bin_d;
            error_q <= error_d;
        end
    end

    // ready in every second cycle at most, and never while the memory test holds the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= !ready_q && (state_d == DISCARD || state_d == FILL) && !memtest_hold;
        end
    end

    // The beat register loads in every ready cycle, so rx_valid reaches only the control flip-flops. A load
    // without a transfer is never written, and a taken beat stays for its two writes.
    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (ready_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_q <= rx_data;
        beat_bin_q <= bin_q;
    end

    // two word writes per beat, antenna 0 first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_first_q <= 1'b0;
            write_second_q <= 1'b0;
        end else begin
            write_first_q <= transfer && state_q == FILL;
            write_second_q <= write_first_q;
        end
    end

    assign write_request = write_first_q || write_second_q;

    // Builder reads take the port. They never meet a write, because the builder reads only a held slot and
    // the intake writes only after rx_release.
    always_ff @(posedge clk) begin
        mem_men_q <= rxrd_en || write_request;
        mem_wen_q <= !rxrd_en && write_request;
        mem_ren_q <= rxrd_en;
    end

    // Address and data drive macro pins and must hold while the core reset opens their gate, so they keep their
    // load enables.
    assign port_write = rxrd_en || write_request;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (port_clock)
    );

    always_ff @(posedge port_clock) begin
        if (rxrd_en) begin
            mem_addr_q <= rxrd_addr;
        end else if (write_request) begin
            mem_addr_q <= {beat_bin_q, write_second_q};
        end
        if (write_first_q) begin
            mem_wdata_q <= beat_q[31:0];
        end else if (write_second_q) begin
            mem_wdata_q <= beat_q[63:32];
        end
    end

    assign rxm_men = mem_men_q;
    assign rxm_wen = mem_wen_q;
    assign rxm_ren = mem_ren_q;
    assign rxm_addr = mem_addr_q;
    assign rxm_wdata = mem_wdata_q;
    assign rxm_bmask = 32'hffff_ffff;

    assign rxrd_data = rxm_rdata;

    // the slot is offered once its last write is on the macro inputs
    assign slot_ready = state_q == HELD && !write_request;

    assign rx_ready = ready_q;
    assign frame_error = error_q;

endmodule
