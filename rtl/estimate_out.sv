module estimate_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sol_valid,
    input  logic [31:0] sol_data,
    input  logic [2:0]  sol_cell,
    input  logic        sol_ant,
    input  logic [6:0]  sol_bin,
    input  logic [3:0]  sol_count,

    output logic        est_valid,
    input  logic        est_ready,
    output logic [31:0] est_data,
    output logic [2:0]  est_cell,
    output logic        est_ant,
    output logic [6:0]  est_bin,

    output logic        out_room,
    input  logic        out_reserve
);

    localparam int DEPTH = 32;
    localparam int WIDTH = 43;
    localparam logic [5:0] BIN_ENTRIES = 6'd16;

    logic             keep;
    logic             push;
    logic             pop;
    logic [WIDTH-1:0] incoming;

    logic [4:0]       write_pointer_q;
    logic [4:0]       read_next_q;
    logic [5:0]       held_q;
    logic [5:0]       held_d;
    logic [5:0]       committed_q;
    logic [5:0]       committed_d;
    logic             room_q;

    logic [DEPTH-1:0] entry_write;
    logic [DEPTH-1:0] entry_clk;
    logic [WIDTH-1:0] entry_word [DEPTH];
    logic [WIDTH-1:0] next_entry;

    logic             valid_q;
    logic [WIDTH-1:0] port_q;

    // estimates of cells at or above the bin's count are dropped
    assign keep = {1'b0, sol_cell} < sol_count;
    assign push = sol_valid && keep;
    assign pop = valid_q && est_ready;
    assign incoming = {sol_bin, sol_ant, sol_cell, sol_data};

    // buffer entries, one clock gate each
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            entry_write[i] = push && write_pointer_q == 5'(i);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic [WIDTH-1:0] word_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write[i]),
            .test_enable (scan_en),
            .gclk        (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            word_q <= incoming;
        end

        assign entry_word[i] = word_q;
    end

    assign next_entry = entry_word[read_next_q];

    // The port register holds a copy of the oldest entry, which stays counted until it is accepted. An empty
    // buffer passes an estimate straight to the port register, one cycle after sol_valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            port_q <= '0;
        end else if (pop) begin
            valid_q <= held_q > 6'd1 || push;
            if (held_q > 6'd1) begin
                port_q <= next_entry;
            end else if (push) begin
                port_q <= incoming;
            end
        end else if (!valid_q && push) begin
            valid_q <= 1'b1;
            port_q <= incoming;
        end
    end

    // pointers and fill level
    assign held_d = held_q + 6'(push) - 6'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_next_q <= 5'd1;
            held_q <= 6'd0;
        end else begin
            held_q <= held_d;
            if (push) begin
                write_pointer_q <= write_pointer_q + 5'd1;
            end
            if (pop) begin
                read_next_q <= read_next_q + 5'd1;
            end
        end
    end

    // Entries held plus entries reserved for estimates still to come. A dropped estimate returns its
    // reservation at once, a kept one when it leaves the port.
    assign committed_d = committed_q
                       + (out_reserve ? BIN_ENTRIES : 6'd0)
                       - 6'(sol_valid && !keep)
                       - 6'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_q <= 6'd0;
            room_q <= 1'b1;
        end else begin
            committed_q <= committed_d;
            room_q <= committed_d <= 6'(DEPTH) - BIN_ENTRIES;
        end
    end

    assign out_room = room_q;

    assign est_valid = valid_q;
    assign est_data = port_q[31:0];
    assign est_cell = port_q[34:32];
    assign est_ant = port_q[35];
    assign est_bin = port_q[42:36];

endmodule
