module charente_ce #(
    parameter int LANES = 2
) (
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

    logic          core_rst_n;
    logic          cbridge_rst_n;
    logic          prst_n;
    logic          pbridge_rst_n;

    logic          ctrl_enable;
    logic [2:0]    ctrl_count_m1;
    logic [2:0]    ctrl_smooth;
    logic          core_busy;
    logic          slot_done;
    logic          frame_error;
    logic [15:0]   noise;
    logic          prof_init_done;
    logic [2:0]    smooth_shift;

    logic          mapb_en;
    logic          mapb_wr;
    logic [2:0]    mapb_cell;
    logic [6:0]    mapb_bin;
    logic [31:0]   mapb_wdata;
    logic [31:0]   mapb_rdata;

    logic          slot_ready;
    logic          slot_taken;
    logic          rx_free;
    logic          rx_release;
    logic          out_room;
    logic          out_reserve;

    logic          frame_start;
    logic          frame_prefix;
    logic          frame_first;
    logic [6:0]    frame_bin;
    logic [3:0]    frame_count;
    logic          builder_enable;
    logic          loader_enable;
    logic          normalizer_enable;
    logic          output_enable;

    logic          rxm_men;
    logic          rxm_wen;
    logic          rxm_ren;
    logic [7:0]    rxm_addr;
    logic [31:0]   rxm_wdata;
    logic [31:0]   rxm_bmask;
    logic [31:0]   rxm_rdata;
    logic          rxrd_en;
    logic [7:0]    rxrd_addr;
    logic [31:0]   rxrd_data;

    logic          midrd_en;
    logic [7:0]    midrd_addr;
    logic [127:0]  midrd_data;

    logic [3743:0] window_sums;
    logic [279:0]  loads;

    logic          pa_men;
    logic          pa_wen;
    logic          pa_ren;
    logic [7:0]    pa_addr;
    logic [31:0]   pa0_rdata;
    logic [31:0]   pa1_rdata;

    logic          pb0_men;
    logic          pb0_wen;
    logic          pb0_ren;
    logic [7:0]    pb0_addr;
    logic [31:0]   pb0_wdata;
    logic [31:0]   pb0_bmask;
    logic [31:0]   pb0_rdata;
    logic          pb1_men;
    logic          pb1_wen;
    logic          pb1_ren;
    logic [7:0]    pb1_addr;
    logic [31:0]   pb1_wdata;
    logic [31:0]   pb1_bmask;
    logic [31:0]   pb1_rdata;
    logic          pbw_en;
    logic          pbw_mem;
    logic [7:0]    pbw_addr;
    logic [31:0]   pbw_data;
    logic [31:0]   pbw_mask;

    logic [3:0]    rf_wr_en;
    logic          rf_wr_bank;
    logic [23:0]   rf_wr_index;
    logic [127:0]  rf_wr_data;
    logic          solv_start;
    logic          solv_bank;
    logic [6:0]    solv_bin;
    logic [3:0]    solv_count;

    logic          sol_valid;
    logic [31:0]   sol_data;
    logic [2:0]    sol_cell;
    logic          sol_ant;
    logic [6:0]    sol_bin;
    logic [3:0]    sol_count;

    logic          memtest_request;
    logic          memtest_data;
    logic          memtest_write;
    logic [7:0]    memtest_addr;
    logic [31:0]   memtest_wdata;
    logic          memtest_allowed;
    logic          memtest_done;
    logic          memtest_error;
    logic [31:0]   memtest_rdata;
    logic          memtest_test;
    logic          memtest_hold;
    logic          memtest_restart;
    logic          bist_en;
    logic [8:0]    bist_men;
    logic          bist_wen;
    logic          bist_ren;
    logic [7:0]    bist_addr;
    logic [31:0]   bist_wdata;
    logic [8:0]    bist_select;
    logic [31:0]   merge_rx;
    logic [31:0]   merge_midamble;
    logic [31:0]   merge_prof1;
    logic [31:0]   memtest_read;

    // core reset, asserted and released on clk edges
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset (
        .clk        (clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (core_rst_n)
    );

    // apb reset
    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_apb_reset (
        .clk        (pclk),
        .rst_in_n   (presetn),
        .test_mode  (test_mode),
        .test_rst_n (presetn),
        .rst_out_n  (prst_n)
    );

    // bridge resets, either pin on both sides
    reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_pbridge_reset (
        .clk        (pclk),
        .rst_in_n   (presetn & rst_n),
        .test_mode  (test_mode),
        .test_rst_n (presetn & rst_n),
        .rst_out_n  (pbridge_rst_n)
    );

    // The clk side takes presetn through the pclk-side bridge reset, which stays low for at least a pclk period
    // after any pulse on either pin, so a presetn pulse shorter than two clk cycles still clears the core's toggles.
    // Test mode takes the pins alone, so that test_mode reaches this reset by one way only.
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_cbridge_reset (
        .clk        (clk),
        .rst_in_n   (rst_n & pbridge_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n & presetn),
        .rst_out_n  (cbridge_rst_n)
    );

    // apb slave and registers
    apb_regs u_apb (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .cbridge_rst_n   (cbridge_rst_n),
        .pclk            (pclk),
        .prst_n          (prst_n),
        .pbridge_rst_n   (pbridge_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .ctrl_enable     (ctrl_enable),
        .ctrl_count_m1   (ctrl_count_m1),
        .ctrl_smooth     (ctrl_smooth),
        .core_busy       (core_busy),
        .slot_done       (slot_done),
        .prof_init_done  (prof_init_done),
        .frame_error     (frame_error),
        .noise           (noise),
        .mapb_en         (mapb_en),
        .mapb_wr         (mapb_wr),
        .mapb_cell       (mapb_cell),
        .mapb_bin        (mapb_bin),
        .mapb_wdata      (mapb_wdata),
        .mapb_rdata      (mapb_rdata),
        .memtest_request (memtest_request),
        .memtest_data    (memtest_data),
        .memtest_write   (memtest_write),
        .memtest_addr    (memtest_addr),
        .memtest_wdata   (memtest_wdata),
        .memtest_allowed (memtest_allowed),
        .memtest_done    (memtest_done),
        .memtest_error   (memtest_error),
        .memtest_rdata   (memtest_rdata),
        .memtest_test    (memtest_test)
    );

    // slot sequence
    slot_ctrl #(
        .LANES (LANES)
    ) u_slot (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .slot_ready        (slot_ready),
        .slot_taken        (slot_taken),
        .rx_free           (rx_free),
        .rx_release        (rx_release),
        .prof_init_done    (prof_init_done),
        .ctrl_enable       (ctrl_enable),
        .ctrl_count_m1     (ctrl_count_m1),
        .ctrl_smooth       (ctrl_smooth),
        .smooth_shift      (smooth_shift),
        .out_room          (out_room),
        .out_reserve       (out_reserve),
        .est_valid         (est_valid),
        .est_ready         (est_ready),
        .est_cell          (est_cell),
        .est_ant           (est_ant),
        .est_bin           (est_bin),
        .frame_start       (frame_start),
        .frame_prefix      (frame_prefix),
        .frame_first       (frame_first),
        .frame_bin         (frame_bin),
        .frame_count       (frame_count),
        .builder_enable    (builder_enable),
        .loader_enable     (loader_enable),
        .normalizer_enable (normalizer_enable),
        .output_enable     (output_enable),
        .core_busy         (core_busy),
        .slot_done         (slot_done)
    );

    // received spectrum
    rx_intake u_intake (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .rx_data         (rx_data),
        .rx_last         (rx_last),
        .rxm_men         (rxm_men),
        .rxm_wen         (rxm_wen),
        .rxm_ren         (rxm_ren),
        .rxm_addr        (rxm_addr),
        .rxm_wdata       (rxm_wdata),
        .rxm_bmask       (rxm_bmask),
        .rxm_rdata       (rxm_rdata),
        .rxrd_en         (rxrd_en),
        .rxrd_addr       (rxrd_addr),
        .rxrd_data       (rxrd_data),
        .slot_ready      (slot_ready),
        .slot_taken      (slot_taken),
        .rx_release      (rx_release),
        .frame_error     (frame_error),
        .memtest_hold    (memtest_hold),
        .memtest_restart (memtest_restart)
    );

    sram_sp_256x32 u_rx (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (rxm_men),
        .wen         (rxm_wen),
        .ren         (rxm_ren),
        .addr        (rxm_addr),
        .wdata       (rxm_wdata),
        .bmask       (rxm_bmask),
        .rdata       (rxm_rdata),
        .bist_en     (bist_en),
        .bist_men    (bist_men[4]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[4]),
        .merge_in    (32'd0),
        .merge_out   (merge_rx)
    );

    // midamble spectra
    midamble_store u_midamble (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .midrd_en    (midrd_en),
        .midrd_addr  (midrd_addr),
        .midrd_data  (midrd_data),
        .mapb_en     (mapb_en),
        .mapb_wr     (mapb_wr),
        .mapb_cell   (mapb_cell),
        .mapb_bin    (mapb_bin),
        .mapb_wdata  (mapb_wdata),
        .mapb_rdata  (mapb_rdata),
        .bist_en     (bist_en),
        .bist_men    (bist_men[3:0]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[3:0]),
        .merge_in    (merge_rx),
        .merge_out   (merge_midamble)
    );

    // window sums
    system_builder #(
        .LANES (LANES)
    ) u_builder (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .unit_enable  (builder_enable),
        .frame_start  (frame_start),
        .frame_prefix (frame_prefix),
        .frame_first  (frame_first),
        .frame_bin    (frame_bin),
        .midrd_en     (midrd_en),
        .midrd_addr   (midrd_addr),
        .midrd_data   (midrd_data),
        .rxrd_en      (rxrd_en),
        .rxrd_addr    (rxrd_addr),
        .rxrd_data    (rxrd_data),
        .rx_free      (rx_free),
        .window_sums  (window_sums)
    );

    // diagonal loading
    diag_loader u_loader (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .unit_enable  (loader_enable),
        .frame_start  (frame_start),
        .frame_prefix (frame_prefix),
        .frame_bin    (frame_bin),
        .pa_men       (pa_men),
        .pa_wen       (pa_wen),
        .pa_ren       (pa_ren),
        .pa_addr      (pa_addr),
        .pa0_rdata    (pa0_rdata),
        .pa1_rdata    (pa1_rdata),
        .noise        (noise),
        .pbw_en       (pbw_en),
        .pbw_mem      (pbw_mem),
        .pbw_addr     (pbw_addr),
        .pbw_data     (pbw_data),
        .pbw_mask     (pbw_mask),
        .loads        (loads)
    );

    // profile memories, port a to the loader, port b to the smoother
    // The loader only reads port A, so its write data and mask are tied low. The memory test's read word comes along
    // the south row into u_prof0, and u_prof1's joins it there: u_prof1's pins face north, so its word crosses the
    // pair's west end once.
    sram_tp_256x32 u_prof0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .a_men         (pa_men),
        .a_wen         (pa_wen),
        .a_ren         (pa_ren),
        .a_addr        (pa_addr),
        .a_wdata       (32'd0),
        .a_bmask       (32'd0),
        .a_rdata       (pa0_rdata),
        .b_men         (pb0_men),
        .b_wen         (pb0_wen),
        .b_ren         (pb0_ren),
        .b_addr        (pb0_addr),
        .b_wdata       (pb0_wdata),
        .b_bmask       (pb0_bmask),
        .b_rdata       (pb0_rdata),
        .bist_en       (bist_en),
        .a_bist_men    (bist_men[5]),
        .b_bist_men    (bist_men[6]),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .a_bist_select (bist_select[5]),
        .b_bist_select (bist_select[6]),
        .merge_in      (merge_midamble),
        .merge_branch  (merge_prof1),
        .merge_out     (memtest_read)
    );

    sram_tp_256x32 u_prof1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .a_men         (pa_men),
        .a_wen         (pa_wen),
        .a_ren         (pa_ren),
        .a_addr        (pa_addr),
        .a_wdata       (32'd0),
        .a_bmask       (32'd0),
        .a_rdata       (pa1_rdata),
        .b_men         (pb1_men),
        .b_wen         (pb1_wen),
        .b_ren         (pb1_ren),
        .b_addr        (pb1_addr),
        .b_wdata       (pb1_wdata),
        .b_bmask       (pb1_bmask),
        .b_rdata       (pb1_rdata),
        .bist_en       (bist_en),
        .a_bist_men    (bist_men[7]),
        .b_bist_men    (bist_men[8]),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .a_bist_select (bist_select[7]),
        .b_bist_select (bist_select[8]),
        .merge_in      (32'd0),
        .merge_branch  (32'd0),
        .merge_out     (merge_prof1)
    );

    // normalization into the solver's idle bank
    block_normalizer u_normalizer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .unit_enable  (normalizer_enable),
        .frame_start  (frame_start),
        .frame_prefix (frame_prefix),
        .frame_bin    (frame_bin),
        .frame_count  (frame_count),
        .window_sums  (window_sums),
        .loads        (loads),
        .rf_wr_en     (rf_wr_en),
        .rf_wr_bank   (rf_wr_bank),
        .rf_wr_index  (rf_wr_index),
        .rf_wr_data   (rf_wr_data),
        .solv_start   (solv_start),
        .solv_bank    (solv_bank),
        .solv_bin     (solv_bin),
        .solv_count   (solv_count)
    );

    // factorization and substitution
    ldl_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rf_wr_en    (rf_wr_en),
        .rf_wr_bank  (rf_wr_bank),
        .rf_wr_index (rf_wr_index),
        .rf_wr_data  (rf_wr_data),
        .solv_start  (solv_start),
        .solv_bank   (solv_bank),
        .solv_bin    (solv_bin),
        .solv_count  (solv_count),
        .sol_valid   (sol_valid),
        .sol_data    (sol_data),
        .sol_cell    (sol_cell),
        .sol_ant     (sol_ant),
        .sol_bin     (sol_bin),
        .sol_count   (sol_count)
    );

    // estimates out
    estimate_out u_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .unit_enable (output_enable),
        .sol_valid   (sol_valid),
        .sol_data    (sol_data),
        .sol_cell    (sol_cell),
        .sol_ant     (sol_ant),
        .sol_bin     (sol_bin),
        .sol_count   (sol_count),
        .est_valid   (est_valid),
        .est_ready   (est_ready),
        .est_data    (est_data),
        .est_cell    (est_cell),
        .est_ant     (est_ant),
        .est_bin     (est_bin),
        .out_room    (out_room),
        .out_reserve (out_reserve)
    );

    // profile returns
    profile_smoother u_smoother (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .prof_valid      (prof_valid),
        .prof_ready      (prof_ready),
        .prof_data       (prof_data),
        .prof_cell       (prof_cell),
        .prof_bin        (prof_bin),
        .prof_noise      (prof_noise),
        .pb0_men         (pb0_men),
        .pb0_wen         (pb0_wen),
        .pb0_ren         (pb0_ren),
        .pb0_addr        (pb0_addr),
        .pb0_wdata       (pb0_wdata),
        .pb0_bmask       (pb0_bmask),
        .pb0_rdata       (pb0_rdata),
        .pb1_men         (pb1_men),
        .pb1_wen         (pb1_wen),
        .pb1_ren         (pb1_ren),
        .pb1_addr        (pb1_addr),
        .pb1_wdata       (pb1_wdata),
        .pb1_bmask       (pb1_bmask),
        .pb1_rdata       (pb1_rdata),
        .pbw_en          (pbw_en),
        .pbw_mem         (pbw_mem),
        .pbw_addr        (pbw_addr),
        .pbw_data        (pbw_data),
        .pbw_mask        (pbw_mask),
        .smooth_shift    (smooth_shift),
        .noise           (noise),
        .prof_init_done  (prof_init_done),
        .memtest_hold    (memtest_hold),
        .memtest_restart (memtest_restart)
    );

    // memory test access through the bist ports
    memory_test u_memory_test (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .request       (memtest_request),
        .request_data  (memtest_data),
        .request_write (memtest_write),
        .request_addr  (memtest_addr),
        .request_wdata (memtest_wdata),
        .test_allowed  (memtest_allowed),
        .done          (memtest_done),
        .error         (memtest_error),
        .rdata         (memtest_rdata),
        .test          (memtest_test),
        .hold          (memtest_hold),
        .restart       (memtest_restart),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_select   (bist_select),
        .read_word     (memtest_read)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
