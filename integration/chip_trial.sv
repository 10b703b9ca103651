module chip_trial (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [12:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [63:0] rx_data,
    input  logic        rx_last,

    output logic        est_valid,
    input  logic        est_ready,
    output logic [31:0] est_data,
    output logic [2:0]  est_cell,
    output logic        est_ant,
    output logic [6:0]  est_bin,

    input  logic        prof_valid,
    output logic        prof_ready,
    input  logic [15:0] prof_data,
    input  logic [2:0]  prof_cell,
    input  logic [6:0]  prof_bin,
    input  logic        prof_noise
);

    logic        psel_q;
    logic        penable_q;
    logic        pwrite_q;
    logic [12:0] paddr_q;
    logic [31:0] pwdata_q;
    logic [31:0] block_prdata;
    logic        block_pready;
    logic        block_pslverr;

    logic        rx_valid_q;
    logic        block_rx_ready;
    logic [63:0] rx_data_q;
    logic        rx_last_q;

    logic        block_est_valid;
    logic        est_ready_q;
    logic [31:0] block_est_data;
    logic [2:0]  block_est_cell;
    logic        block_est_ant;
    logic [6:0]  block_est_bin;

    logic        prof_valid_q;
    logic        block_prof_ready;
    logic [15:0] prof_data_q;
    logic [2:0]  prof_cell_q;
    logic [6:0]  prof_bin_q;
    logic        prof_noise_q;

    // apb port registers
    always_ff @(posedge pclk) begin
        psel_q <= psel;
        penable_q <= penable;
        pwrite_q <= pwrite;
        paddr_q <= paddr;
        pwdata_q <= pwdata;
        prdata <= block_prdata;
        pready <= block_pready;
        pslverr <= block_pslverr;
    end

    // stream port registers
    always_ff @(posedge clk) begin
        rx_valid_q <= rx_valid;
        rx_data_q <= rx_data;
        rx_last_q <= rx_last;
        rx_ready <= block_rx_ready;

        est_valid <= block_est_valid;
        est_ready_q <= est_ready;
        est_data <= block_est_data;
        est_cell <= block_est_cell;
        est_ant <= block_est_ant;
        est_bin <= block_est_bin;

        prof_valid_q <= prof_valid;
        prof_data_q <= prof_data;
        prof_cell_q <= prof_cell;
        prof_bin_q <= prof_bin;
        prof_noise_q <= prof_noise;
        prof_ready <= block_prof_ready;
    end

    // the block as a hard macro, resets and test pins straight from the ports
    charente_ce u_block (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out),

        .psel       (psel_q),
        .penable    (penable_q),
        .pwrite     (pwrite_q),
        .paddr      (paddr_q),
        .pwdata     (pwdata_q),
        .prdata     (block_prdata),
        .pready     (block_pready),
        .pslverr    (block_pslverr),

        .rx_valid   (rx_valid_q),
        .rx_ready   (block_rx_ready),
        .rx_data    (rx_data_q),
        .rx_last    (rx_last_q),

        .est_valid  (block_est_valid),
        .est_ready  (est_ready_q),
        .est_data   (block_est_data),
        .est_cell   (block_est_cell),
        .est_ant    (block_est_ant),
        .est_bin    (block_est_bin),

        .prof_valid (prof_valid_q),
        .prof_ready (block_prof_ready),
        .prof_data  (prof_data_q),
        .prof_cell  (prof_cell_q),
        .prof_bin   (prof_bin_q),
        .prof_noise (prof_noise_q)
    );

endmodule
