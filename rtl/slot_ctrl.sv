module slot_ctrl #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       slot_ready,
    output logic       slot_taken,
    input  logic       rx_free,
    output logic       rx_release,
    input  logic       prof_init_done,

    input  logic       ctrl_enable,
    input  logic [2:0] ctrl_count_m1,
    input  logic [2:0] ctrl_smooth,
    output logic [2:0] smooth_shift,

    input  logic       out_room,
    output logic       out_reserve,
    input  logic       est_valid,
    input  logic       est_ready,
    input  logic [2:0] est_cell,
    input  logic       est_ant,
    input  logic [6:0] est_bin,

    output logic       frame_start,
    output logic       frame_prefix,
    output logic       frame_first,
    output logic [6:0] frame_bin,
    output logic [3:0] frame_count,

    output logic       core_busy,
    output logic       slot_done
);

    localparam int FRAME_CYCLES = (LANES == 3) ? 120 : 170;
    localparam int PREFIX_FRAMES = (LANES == 3) ? 4 : 3;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        WAIT_ROOM,
        DROP
    } state_t;

    state_t     state;
    logic [7:0] frame_timer;
    logic [2:0] prefix_left;
    logic [1:0] slots_open;
    logic [1:0] slots_next;
    logic       last_estimate;

    logic       frame_end;
    logic       last_frame;
    logic       start_slot;
    logic       drop_slot;
    logic [6:0] next_bin;

    // slot start and drop
    assign start_slot = (state == IDLE) && slot_ready && ctrl_enable && prof_init_done && out_room;
    assign drop_slot = (state == IDLE) && slot_ready && !ctrl_enable;

    // frame boundaries
    assign frame_end = (state == RUN) && (frame_timer == 8'(FRAME_CYCLES - 1));
    assign last_frame = !frame_prefix && (frame_bin == 7'd127);
    assign next_bin = frame_prefix ? 7'd0 : frame_bin + 7'd1;

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            frame_timer <= 8'd0;
            prefix_left <= 3'd0;
            slot_taken <= 1'b0;
            out_reserve <= 1'b0;
            frame_start <= 1'b0;
            frame_prefix <= 1'b0;
            frame_first <= 1'b0;
            frame_bin <= 7'd0;
            frame_count <= 4'd1;
            smooth_shift <= 3'd0;
        end else begin
            slot_taken <= 1'b0;
            out_reserve <= 1'b0;
            frame_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_slot) begin
                        state <= RUN;
                        slot_taken <= 1'b1;
                        frame_timer <= 8'd0;
                        prefix_left <= 3'(PREFIX_FRAMES - 1);
                        frame_start <= 1'b1;
                        frame_prefix <= 1'b1;
                        frame_first <= 1'b1;
                        frame_bin <= 7'd0;
                        frame_count <= {1'b0, ctrl_count_m1} + 4'd1;
                        smooth_shift <= ctrl_smooth;
                    end else if (drop_slot) begin
                        state <= DROP;
                        slot_taken <= 1'b1;
                    end
                end

                RUN: begin
                    frame_timer <= frame_timer + 8'd1;
                    if (frame_end) begin
                        if (prefix_left != 3'd0) begin
                            prefix_left <= prefix_left - 3'd1;
                            frame_timer <= 8'd0;
                            frame_start <= 1'b1;
                            frame_first <= 1'b0;
                        end else if (last_frame) begin
                            state <= IDLE;
                        end else if (out_room) begin
                            frame_timer <= 8'd0;
                            frame_start <= 1'b1;
                            out_reserve <= 1'b1;
                            frame_prefix <= 1'b0;
                            frame_first <= 1'b0;
                            frame_bin <= next_bin;
                        end else begin
                            state <= WAIT_ROOM;
                        end
                    end
                end

                // backpressure on the estimates stretches the gap between bin frames
                WAIT_ROOM: begin
                    if (out_room) begin
                        state <= RUN;
                        frame_timer <= 8'd0;
                        frame_start <= 1'b1;
                        out_reserve <= 1'b1;
                        frame_prefix <= 1'b0;
                        frame_first <= 1'b0;
                        frame_bin <= next_bin;
                    end
                end

                // a slot completed with the enable clear is released unprocessed
                DROP: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // release of the received-spectrum memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_release <= 1'b0;
        end else begin
            rx_release <= rx_free || (state == DROP);
        end
    end

    // A slot is complete when its last estimate (bin 127, cell 0, antenna 1) leaves the port. Every slot ends
    // on that estimate whatever its count, and backpressure on the port only delays it.
    assign last_estimate = est_valid && est_ready && (est_bin == 7'd127) && (est_cell == 3'd0) && est_ant;

    // slots started and not yet complete
    always_comb begin
        slots_next = slots_open;
        if (start_slot && !last_estimate) begin
            slots_next = slots_open + 2'd1;
        end else if (last_estimate && !start_slot) begin
            slots_next = slots_open - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_open <= 2'd0;
            slot_done <= 1'b0;
            core_busy <= 1'b0;
        end else begin
            slots_open <= slots_next;
            slot_done <= last_estimate;
            core_busy <= slots_next != 2'd0;
        end
    end

endmodule
