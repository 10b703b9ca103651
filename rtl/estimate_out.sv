module estimate_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        unit_enable,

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
    logic [5:0]       committed_q;
    logic             room_q;

    logic [DEPTH-1:0] entry_write;
    logic [DEPTH-1:0] entry_clk;
    logic [WIDTH-1:0] entry_word [DEPTH];
    logic [WIDTH-1:0] next_entry;

    logic             valid_q;
    logic [WIDTH-1:0] port_q;
    logic             refill_valid;
    logic [WIDTH-1:0] refill_word;
    logic             stay_valid;
    logic [WIDTH-1:0] stay_word;
    logic [5:0]       held_stay;
    logic [5:0]       committed_stay;

    logic             unit_clock;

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
            .enable      (entry_write[i] || !rst_n),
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
    assign refill_valid = held_q > 6'd1 || push;
    assign refill_word = held_q > 6'd1 ? next_entry : incoming;
    assign stay_valid = valid_q || push;
    assign stay_word = valid_q ? port_q : incoming;

    // Every register that a transfer changes has both next values ready, because est_ready comes late from the
    // port and only picks one of them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            port_q <= '0;
        end else if (pop) begin
            valid_q <= refill_valid;
            port_q <= refill_word;
        end else begin
            valid_q <= stay_valid;
            port_q <= stay_word;
        end
    end

    // The pointers and counts change only on a push, a dropped estimate, a reservation or a pop. The first three
    // fall in the bin window, and a pop needs valid_q, which stays high while any estimate waits for est_ready.
    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable || valid_q || !rst_n),
        .test_enable (scan_en),
        .gclk        (unit_clock)
    );

    // pointers and fill level
    assign held_stay = held_q + 6'(push);

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_next_q <= 5'd1;
            held_q <= 6'd0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 5'd1;
            end
            if (pop) begin
                held_q <= held_stay - 6'd1;
                read_next_q <= read_next_q + 5'd1;
            end else begin
                held_q <= held_stay;
            end
        end
    end

    // Entries held plus entries reserved for estimates still to come. A dropped estimate returns its
    // reservation at once, a kept one when it leaves the port.
    assign committed_stay = committed_q + (out_reserve ? BIN_ENTRIES : 6'd0) - 6'(sol_valid && !keep);

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            committed_q <= 6'd0;
            room_q <= 1'b1;
        end else if (pop) begin
            committed_q <= committed_stay - 6'd1;
            room_q <= committed_stay <= 6'(DEPTH) - BIN_ENTRIES + 6'd1;
        end else begin
            committed_q <= committed_stay;
            room_q <= committed_stay <= 6'(DEPTH) - BIN_ENTRIES;
        end
    end

    assign out_room = room_q;

    assign est_valid = valid_q;
    assign est_data = port_q[31:0];
    assign est_cell = port_q[34:32];
    assign est_ant = port_q[35];
    assign est_bin = port_q[42:36];

endmodule
