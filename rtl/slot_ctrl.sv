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

    output logic       builder_enable,
    output logic       loader_enable,
    output logic       normalizer_enable,
    output logic       output_enable,

    output logic       core_busy,
    output logic       slot_done
);

    localparam int FRAME_CYCLES = (LANES == 3) ? 120 : 170;
    localparam int PREFIX_FRAMES = (LANES == 3) ? 4 : 3;

    // Unit clock windows in cycles of the frame timer. An enable opened with a frame is high from offset 0, so
    // its unit sees the edge that samples frame_start.
    localparam int BUILDER_PREFIX_WINDOW = 215;
    localparam int BUILDER_BIN_OPEN = 68;
    localparam int BUILDER_BIN_WINDOW = 119;
    localparam int LOADER_WINDOW = 20;
    localparam int NORMALIZER_WINDOW = 38;
    localparam int OUTPUT_WINDOW = 202;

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

    logic [7:0] builder_left;
    logic [7:0] bin_age;

    logic       frame_end;
    logic       last_frame;
    logic       start_slot;
    logic       drop_slot;
    logic [6:0] next_bin;
    logic       frame_next;
    logic       prefix_next;
    logic       bin_open;
    logic       builder_prefix_open;
    logic       builder_bin_open;

    // slot start and drop
    assign start_slot = (state == IDLE) && slot_ready && ctrl_enable && prof_init_done && out_room;
    assign drop_slot = (state == IDLE) && slot_ready && !ctrl_enable;

    // frame boundaries
    assign frame_end = (state == RUN) && (frame_timer == 8'(FRAME_CYCLES - 1));
    assign last_frame = !frame_prefix && (frame_bin == 7'd127);
    assign next_bin = frame_prefix ? 7'd0 : frame_bin + 7'd1;

    // frame starting at the next edge, and whether it is a prefix frame
    always_comb begin
        frame_next = 1'b0;
        prefix_next = 1'b0;
        case (state)
            IDLE: begin
                frame_next = start_slot;
                prefix_next = 1'b1;
            end
            RUN: begin
                frame_next = frame_end && (prefix_left != 3'd0 || (!last_frame && out_room));
                prefix_next = prefix_left != 3'd0;
            end
            WAIT_ROOM: begin
                frame_next = out_room;
            end
            default: begin
                frame_next = 1'b0;
            end
        endcase
    end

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

    // unit clock enables
    assign bin_open = frame_next && !prefix_next;
    assign builder_prefix_open = frame_next && prefix_next;
    assign builder_bin_open = (state == RUN) && !frame_prefix && (frame_bin != 7'd127)
                           && (frame_timer == 8'(BUILDER_BIN_OPEN - 1));

    // The builder's run of a frame ends in the next frame, later still when that frame waits for room, so its
    // window counts down from its own opening and a new opening restarts it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            builder_left <= 8'd0;
            builder_enable <= 1'b0;
        end else if (builder_prefix_open) begin
            builder_left <= 8'(BUILDER_PREFIX_WINDOW - 1);
            builder_enable <= 1'b1;
        end else if (builder_bin_open) begin
            builder_left <= 8'(BUILDER_BIN_WINDOW - 1);
            builder_enable <= 1'b1;
        end else begin
            builder_enable <= builder_left != 8'd0;
            if (builder_left != 8'd0) begin
                builder_left <= builder_left - 8'd1;
            end
        end
    end

    // The loader, normalizer and output stage work at fixed offsets of each bin frame. bin_age is the offset in
    // the latest bin frame and stops at 255, so the output window of bin 127 runs on into the next slot's prefix.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_age <= 8'hff;
            loader_enable <= 1'b0;
            normalizer_enable <= 1'b0;
            output_enable <= 1'b0;
        end else begin
            if (bin_open) begin
                bin_age <= 8'd0;
            end else if (bin_age != 8'hff) begin
                bin_age <= bin_age + 8'd1;
            end
            loader_enable <= bin_open || bin_age < 8'(LOADER_WINDOW - 1);
            normalizer_enable <= bin_open || bin_age < 8'(NORMALIZER_WINDOW - 1);
            output_enable <= bin_open || bin_age < 8'(OUTPUT_WINDOW - 1);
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
