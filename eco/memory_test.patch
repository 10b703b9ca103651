diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,13 +31,25 @@
     output logic [2:0]  mapb_cell,
     output logic [6:0]  mapb_bin,
     output logic [31:0] mapb_wdata,
-    input  logic [31:0] mapb_rdata
+    input  logic [31:0] mapb_rdata,
+
+    output logic        memtest_request,
+    output logic        memtest_data,
+    output logic        memtest_write,
+    output logic [7:0]  memtest_addr,
+    output logic [31:0] memtest_wdata,
+    output logic        memtest_allowed,
+    input  logic        memtest_done,
+    input  logic        memtest_error,
+    input  logic [31:0] memtest_rdata,
+    input  logic        memtest_test
 );
 
     localparam logic [9:0] INDEX_CTRL = 10'd0;
     localparam logic [9:0] INDEX_STATUS = 10'd1;
     localparam logic [9:0] INDEX_NOISE = 10'd2;
     localparam logic [9:0] INDEX_SLOT_COUNT = 10'd3;
+    localparam logic [9:0] INDEX_MEMTEST = 10'd4;
 
     typedef enum logic [2:0] {
         P_IDLE,
@@ -102,6 +114,9 @@
     logic        status_write;
     logic [31:0] register_data;
     logic        register_error;
+    logic        memtest_window;
+    logic        memtest_access;
+    logic        ctrl_refused;
 
     // apb decode
     assign access = psel && penable;
@@ -118,7 +133,8 @@
                 INDEX_STATUS:     needs_core = pwrite;
                 INDEX_NOISE:      needs_core = !pwrite;
                 INDEX_SLOT_COUNT: needs_core = !pwrite;
-                default:          needs_core = 1'b0;
+                INDEX_MEMTEST:    needs_core = 1'b1;
+                default:          needs_core = apb_index[9:8] == 2'b01;
             endcase
         end
     end
@@ -310,7 +326,11 @@
     assign core_window = core_addr_q[10];
     assign core_index = core_addr_q[9:0];
     assign midamble_allowed = !core_busy && prof_init_done && !ctrl_enable;
-    assign ctrl_write = (core_state == C_EXECUTE) && !core_window && core_write_q && (core_index == INDEX_CTRL);
+    assign memtest_window = core_index[9:8] == 2'b01;
+    assign memtest_access = !core_window && (core_index == INDEX_MEMTEST || memtest_window);
+    assign ctrl_refused = memtest_test && core_wdata_q[0];
+    assign ctrl_write = (core_state == C_EXECUTE) && !core_window && core_write_q && (core_index == INDEX_CTRL)
+                     && !ctrl_refused;
     assign status_write = (core_state == C_EXECUTE) && !core_window && core_write_q && (core_index == INDEX_STATUS);
 
     // The APB side answers STATUS reads and writes to read-only registers, so they never reach the core.
@@ -320,6 +340,7 @@
         case (core_index)
             INDEX_CTRL: begin
                 register_data = {13'd0, ctrl_smooth, 5'd0, ctrl_count_m1, 7'd0, ctrl_enable};
+                register_error = core_write_q && ctrl_refused;
             end
             INDEX_STATUS: begin
                 register_data = 32'd0;
@@ -330,8 +351,17 @@
             INDEX_SLOT_COUNT: begin
                 register_data = {16'd0, slot_count_q};
             end
+            INDEX_MEMTEST: begin
+                register_data = memtest_rdata;
+                register_error = memtest_error;
+            end
             default: begin
-                register_error = 1'b1;
+                if (memtest_window) begin
+                    register_data = memtest_rdata;
+                    register_error = memtest_error;
+                end else begin
+                    register_error = 1'b1;
+                end
             end
         endcase
     end
@@ -354,8 +384,13 @@
                     end
                 end
 
+                // a memory test access waits for memory_test
                 C_EXECUTE: begin
-                    if (!core_window || !midamble_allowed) begin
+                    if (memtest_access) begin
+                        if (memtest_done) begin
+                            core_state <= C_ACKNOWLEDGE;
+                        end
+                    end else if (!core_window || !midamble_allowed || memtest_test) begin
                         core_state <= C_ACKNOWLEDGE;
                     end else begin
                         mapb_en <= 1'b1;
@@ -393,7 +428,7 @@
             core_write_q <= hold_write_q;
         end
         if (core_state == C_EXECUTE) begin
-            response_error_q <= core_window ? !midamble_allowed : register_error;
+            response_error_q <= core_window ? !midamble_allowed || memtest_test : register_error;
         end
         if (core_state == C_EXECUTE && !core_window) begin
             response_data_q <= register_data;
@@ -409,6 +444,14 @@
     assign mapb_bin = core_addr_q[6:0];
     assign mapb_wdata = core_wdata_q;
 
+    // memory test port
+    assign memtest_request = (core_state == C_EXECUTE) && memtest_access;
+    assign memtest_data = memtest_window;
+    assign memtest_write = core_write_q;
+    assign memtest_addr = core_addr_q[7:0];
+    assign memtest_wdata = core_wdata_q;
+    assign memtest_allowed = midamble_allowed;
+
     // control register
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
diff -ruN a/rtl/charente_ce.sv b/rtl/charente_ce.sv
--- a/rtl/charente_ce.sv
+++ b/rtl/charente_ce.sv
@@ -135,6 +135,25 @@
     logic [6:0]    sol_bin;
     logic [3:0]    sol_count;
 
+    logic          memtest_request;
+    logic          memtest_data;
+    logic          memtest_write;
+    logic [7:0]    memtest_addr;
+    logic [31:0]   memtest_wdata;
+    logic          memtest_allowed;
+    logic          memtest_done;
+    logic          memtest_error;
+    logic [31:0]   memtest_rdata;
+    logic          memtest_test;
+    logic          memtest_hold;
+    logic          memtest_restart;
+    logic          bist_en;
+    logic [8:0]    bist_men;
+    logic          bist_wen;
+    logic          bist_ren;
+    logic [7:0]    bist_addr;
+    logic [31:0]   bist_wdata;
+
     // core reset, asserted and released on clk edges
     reset_sync #(
         .ASYNC_ASSERT (1'b0)
@@ -183,36 +202,46 @@
 
     // apb slave and registers
     apb_regs u_apb (
-        .clk            (clk),
-        .core_rst_n     (core_rst_n),
-        .cbridge_rst_n  (cbridge_rst_n),
-        .pclk           (pclk),
-        .prst_n         (prst_n),
-        .pbridge_rst_n  (pbridge_rst_n),
-        .rst_n          (rst_n),
-        .test_mode      (test_mode),
-        .psel           (psel),
-        .penable        (penable),
-        .pwrite         (pwrite),
-        .paddr          (paddr),
-        .pwdata         (pwdata),
-        .prdata         (prdata),
-        .pready         (pready),
-        .pslverr        (pslverr),
-        .ctrl_enable    (ctrl_enable),
-        .ctrl_count_m1  (ctrl_count_m1),
-        .ctrl_smooth    (ctrl_smooth),
-        .core_busy      (core_busy),
-        .slot_done      (slot_done),
-        .prof_init_done (prof_init_done),
-        .frame_error    (frame_error),
-        .noise          (noise),
-        .mapb_en        (mapb_en),
-        .mapb_wr        (mapb_wr),
-        .mapb_cell      (mapb_cell),
-        .mapb_bin       (mapb_bin),
-        .mapb_wdata     (mapb_wdata),
-        .mapb_rdata     (mapb_rdata)
+        .clk             (clk),
+        .core_rst_n      (core_rst_n),
+        .cbridge_rst_n   (cbridge_rst_n),
+        .pclk            (pclk),
+        .prst_n          (prst_n),
+        .pbridge_rst_n   (pbridge_rst_n),
+        .rst_n           (rst_n),
+        .test_mode       (test_mode),
+        .psel            (psel),
+        .penable         (penable),
+        .pwrite          (pwrite),
+        .paddr           (paddr),
+        .pwdata          (pwdata),
+        .prdata          (prdata),
+        .pready          (pready),
+        .pslverr         (pslverr),
+        .ctrl_enable     (ctrl_enable),
+        .ctrl_count_m1   (ctrl_count_m1),
+        .ctrl_smooth     (ctrl_smooth),
+        .core_busy       (core_busy),
+        .slot_done       (slot_done),
+        .prof_init_done  (prof_init_done),
+        .frame_error     (frame_error),
+        .noise           (noise),
+        .mapb_en         (mapb_en),
+        .mapb_wr         (mapb_wr),
+        .mapb_cell       (mapb_cell),
+        .mapb_bin        (mapb_bin),
+        .mapb_wdata      (mapb_wdata),
+        .mapb_rdata      (mapb_rdata),
+        .memtest_request (memtest_request),
+        .memtest_data    (memtest_data),
+        .memtest_write   (memtest_write),
+        .memtest_addr    (memtest_addr),
+        .memtest_wdata   (memtest_wdata),
+        .memtest_allowed (memtest_allowed),
+        .memtest_done    (memtest_done),
+        .memtest_error   (memtest_error),
+        .memtest_rdata   (memtest_rdata),
+        .memtest_test    (memtest_test)
     );
 
     // slot sequence
@@ -248,37 +277,45 @@
 
     // received spectrum
     rx_intake u_intake (
-        .clk         (clk),
-        .rst_n       (core_rst_n),
-        .rx_valid    (rx_valid),
-        .rx_ready    (rx_ready),
-        .rx_data     (rx_data),
-        .rx_last     (rx_last),
-        .rxm_men     (rxm_men),
-        .rxm_wen     (rxm_wen),
-        .rxm_ren     (rxm_ren),
-        .rxm_addr    (rxm_addr),
-        .rxm_wdata   (rxm_wdata),
-        .rxm_bmask   (rxm_bmask),
-        .rxm_rdata   (rxm_rdata),
-        .rxrd_en     (rxrd_en),
-        .rxrd_addr   (rxrd_addr),
-        .rxrd_data   (rxrd_data),
-        .slot_ready  (slot_ready),
-        .slot_taken  (slot_taken),
-        .rx_release  (rx_release),
-        .frame_error (frame_error)
+        .clk             (clk),
+        .rst_n           (core_rst_n),
+        .rx_valid        (rx_valid),
+        .rx_ready        (rx_ready),
+        .rx_data         (rx_data),
+        .rx_last         (rx_last),
+        .rxm_men         (rxm_men),
+        .rxm_wen         (rxm_wen),
+        .rxm_ren         (rxm_ren),
+        .rxm_addr        (rxm_addr),
+        .rxm_wdata       (rxm_wdata),
+        .rxm_bmask       (rxm_bmask),
+        .rxm_rdata       (rxm_rdata),
+        .rxrd_en         (rxrd_en),
+        .rxrd_addr       (rxrd_addr),
+        .rxrd_data       (rxrd_data),
+        .slot_ready      (slot_ready),
+        .slot_taken      (slot_taken),
+        .rx_release      (rx_release),
+        .frame_error     (frame_error),
+        .memtest_hold    (memtest_hold),
+        .memtest_restart (memtest_restart)
     );
 
     sram_sp_256x32 u_rx (
-        .clk   (clk),
-        .men   (rxm_men),
-        .wen   (rxm_wen),
-        .ren   (rxm_ren),
-        .addr  (rxm_addr),
-        .wdata (rxm_wdata),
-        .bmask (rxm_bmask),
-        .rdata (rxm_rdata)
+        .clk        (clk),
+        .men        (rxm_men),
+        .wen        (rxm_wen),
+        .ren        (rxm_ren),
+        .addr       (rxm_addr),
+        .wdata      (rxm_wdata),
+        .bmask      (rxm_bmask),
+        .rdata      (rxm_rdata),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[4]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     // midamble spectra
@@ -293,7 +330,13 @@
         .mapb_cell  (mapb_cell),
         .mapb_bin   (mapb_bin),
         .mapb_wdata (mapb_wdata),
-        .mapb_rdata (mapb_rdata)
+        .mapb_rdata (mapb_rdata),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[3:0]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     // window sums
@@ -342,39 +385,53 @@
     // profile memories, port a to the loader, port b to the smoother
     // The loader only reads port A, so its write data and mask are tied low.
     sram_tp_256x32 u_prof0 (
-        .clk     (clk),
-        .a_men   (pa_men),
-        .a_wen   (pa_wen),
-        .a_ren   (pa_ren),
-        .a_addr  (pa_addr),
-        .a_wdata (32'd0),
-        .a_bmask (32'd0),
-        .a_rdata (pa0_rdata),
-        .b_men   (pb0_men),
-        .b_wen   (pb0_wen),
-        .b_ren   (pb0_ren),
-        .b_addr  (pb0_addr),
-        .b_wdata (pb0_wdata),
-        .b_bmask (pb0_bmask),
-        .b_rdata (pb0_rdata)
+        .clk        (clk),
+        .a_men      (pa_men),
+        .a_wen      (pa_wen),
+        .a_ren      (pa_ren),
+        .a_addr     (pa_addr),
+        .a_wdata    (32'd0),
+        .a_bmask    (32'd0),
+        .a_rdata    (pa0_rdata),
+        .b_men      (pb0_men),
+        .b_wen      (pb0_wen),
+        .b_ren      (pb0_ren),
+        .b_addr     (pb0_addr),
+        .b_wdata    (pb0_wdata),
+        .b_bmask    (pb0_bmask),
+        .b_rdata    (pb0_rdata),
+        .bist_en    (bist_en),
+        .a_bist_men (bist_men[5]),
+        .b_bist_men (bist_men[6]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     sram_tp_256x32 u_prof1 (
-        .clk     (clk),
-        .a_men   (pa_men),
-        .a_wen   (pa_wen),
-        .a_ren   (pa_ren),
-        .a_addr  (pa_addr),
-        .a_wdata (32'd0),
-        .a_bmask (32'd0),
-        .a_rdata (pa1_rdata),
-        .b_men   (pb1_men),
-        .b_wen   (pb1_wen),
-        .b_ren   (pb1_ren),
-        .b_addr  (pb1_addr),
-        .b_wdata (pb1_wdata),
-        .b_bmask (pb1_bmask),
-        .b_rdata (pb1_rdata)
+        .clk        (clk),
+        .a_men      (pa_men),
+        .a_wen      (pa_wen),
+        .a_ren      (pa_ren),
+        .a_addr     (pa_addr),
+        .a_wdata    (32'd0),
+        .a_bmask    (32'd0),
+        .a_rdata    (pa1_rdata),
+        .b_men      (pb1_men),
+        .b_wen      (pb1_wen),
+        .b_ren      (pb1_ren),
+        .b_addr     (pb1_addr),
+        .b_wdata    (pb1_wdata),
+        .b_bmask    (pb1_bmask),
+        .b_rdata    (pb1_rdata),
+        .bist_en    (bist_en),
+        .a_bist_men (bist_men[7]),
+        .b_bist_men (bist_men[8]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     // normalization into the solver's idle bank
@@ -443,36 +500,68 @@
 
     // profile returns
     profile_smoother u_smoother (
-        .clk            (clk),
-        .rst_n          (core_rst_n),
-        .prof_valid     (prof_valid),
-        .prof_ready     (prof_ready),
-        .prof_data      (prof_data),
-        .prof_cell      (prof_cell),
-        .prof_bin       (prof_bin),
-        .prof_noise     (prof_noise),
-        .pb0_men        (pb0_men),
-        .pb0_wen        (pb0_wen),
-        .pb0_ren        (pb0_ren),
-        .pb0_addr       (pb0_addr),
-        .pb0_wdata      (pb0_wdata),
-        .pb0_bmask      (pb0_bmask),
-        .pb0_rdata      (pb0_rdata),
-        .pb1_men        (pb1_men),
-        .pb1_wen        (pb1_wen),
-        .pb1_ren        (pb1_ren),
-        .pb1_addr       (pb1_addr),
-        .pb1_wdata      (pb1_wdata),
-        .pb1_bmask      (pb1_bmask),
-        .pb1_rdata      (pb1_rdata),
-        .pbw_en         (pbw_en),
-        .pbw_mem        (pbw_mem),
-        .pbw_addr       (pbw_addr),
-        .pbw_data       (pbw_data),
-        .pbw_mask       (pbw_mask),
-        .smooth_shift   (smooth_shift),
-        .noise          (noise),
-        .prof_init_done (prof_init_done)
+        .clk             (clk),
+        .rst_n           (core_rst_n),
+        .prof_valid      (prof_valid),
+        .prof_ready      (prof_ready),
+        .prof_data       (prof_data),
+        .prof_cell       (prof_cell),
+        .prof_bin        (prof_bin),
+        .prof_noise      (prof_noise),
+        .pb0_men         (pb0_men),
+        .pb0_wen         (pb0_wen),
+        .pb0_ren         (pb0_ren),
+        .pb0_addr        (pb0_addr),
+        .pb0_wdata       (pb0_wdata),
+        .pb0_bmask       (pb0_bmask),
+        .pb0_rdata       (pb0_rdata),
+        .pb1_men         (pb1_men),
+        .pb1_wen         (pb1_wen),
+        .pb1_ren         (pb1_ren),
+        .pb1_addr        (pb1_addr),
+        .pb1_wdata       (pb1_wdata),
+        .pb1_bmask       (pb1_bmask),
+        .pb1_rdata       (pb1_rdata),
+        .pbw_en          (pbw_en),
+        .pbw_mem         (pbw_mem),
+        .pbw_addr        (pbw_addr),
+        .pbw_data        (pbw_data),
+        .pbw_mask        (pbw_mask),
+        .smooth_shift    (smooth_shift),
+        .noise           (noise),
+        .prof_init_done  (prof_init_done),
+        .memtest_hold    (memtest_hold),
+        .memtest_restart (memtest_restart)
+    );
+
+    // memory test access through the bist ports
+    memory_test u_memory_test (
+        .clk           (clk),
+        .rst_n         (core_rst_n),
+        .request       (memtest_request),
+        .request_data  (memtest_data),
+        .request_write (memtest_write),
+        .request_addr  (memtest_addr),
+        .request_wdata (memtest_wdata),
+        .test_allowed  (memtest_allowed),
+        .done          (memtest_done),
+        .error         (memtest_error),
+        .rdata         (memtest_rdata),
+        .test          (memtest_test),
+        .hold          (memtest_hold),
+        .restart       (memtest_restart),
+        .bist_en       (bist_en),
+        .bist_men      (bist_men),
+        .bist_wen      (bist_wen),
+        .bist_ren      (bist_ren),
+        .bist_addr     (bist_addr),
+        .bist_wdata    (bist_wdata),
+        .mid_rdata     (midrd_data),
+        .rx_rdata      (rxm_rdata),
+        .pa0_rdata     (pa0_rdata),
+        .pb0_rdata     (pb0_rdata),
+        .pa1_rdata     (pa1_rdata),
+        .pb1_rdata     (pb1_rdata)
     );
 
     // scan chains are stitched in the layout
diff -ruN a/rtl/memory_test.sv b/rtl/memory_test.sv
--- a/rtl/memory_test.sv
+++ b/rtl/memory_test.sv
@@ -0,0 +1,214 @@
+module memory_test (
+    input  logic         clk,
+    input  logic         rst_n,
+
+    input  logic         request,
+    input  logic         request_data,
+    input  logic         request_write,
+    input  logic [7:0]   request_addr,
+    input  logic [31:0]  request_wdata,
+    input  logic         test_allowed,
+    output logic         done,
+    output logic         error,
+    output logic [31:0]  rdata,
+
+    output logic         test,
+    output logic         hold,
+    output logic         restart,
+
+    output logic         bist_en,
+    output logic [8:0]   bist_men,
+    output logic         bist_wen,
+    output logic         bist_ren,
+    output logic [7:0]   bist_addr,
+    output logic [31:0]  bist_wdata,
+
+    input  logic [127:0] mid_rdata,
+    input  logic [31:0]  rx_rdata,
+    input  logic [31:0]  pa0_rdata,
+    input  logic [31:0]  pb0_rdata,
+    input  logic [31:0]  pa1_rdata,
+    input  logic [31:0]  pb1_rdata
+);
+
+    localparam int PORTS = 9;
+
+    // The last functional strobe that can follow the rise of hold_q at edge H is the smoother's port B write of
+    // a return accepted at H+1, on the macro inputs in the cycle before H+5. TEST changes at H+6, so the macros
+    // see no strobe in the cycle before the change nor in the cycle of the change.
+    localparam logic [2:0] SETTLE_CYCLES = 3'd5;
+
+    // read data, one cycle after the macro samples the read
+    localparam logic [2:0] ACCESS_CYCLES = 3'd1;
+
+    typedef enum logic [1:0] {
+        M_IDLE,
+        M_SETTLE,
+        M_ACCESS,
+        M_DONE
+    } memtest_state_t;
+
+    memtest_state_t state_q;
+    logic [2:0]     count_q;
+    logic           test_q;
+    logic [3:0]     port_q;
+    logic           hold_q;
+    logic           error_q;
+    logic [8:0]     select_q;
+
+    logic [8:0]     bist_men_q;
+    logic           bist_wen_q;
+    logic           bist_ren_q;
+    logic [7:0]     bist_addr_q;
+    logic [31:0]    bist_wdata_q;
+
+    logic [3:0]     port_field;
+    logic           test_field;
+    logic           refused;
+    logic           change;
+    logic [8:0]     port_hit;
+    logic [31:0]    port_rdata [PORTS];
+    logic [31:0]    read_word;
+
+    // request decode
+    assign port_field = request_wdata[11:8];
+    assign test_field = request_wdata[0];
+    assign change = !request_data && request_write && test_field != test_q;
+
+    always_comb begin
+        if (request_data) begin
+            refused = !test_q;
+        end else begin
+            refused = request_write && (port_field > 4'd8 || (test_field && !test_allowed));
+        end
+    end
+
+    always_comb begin
+        for (int p = 0; p < PORTS; p++) begin
+            port_hit[p] = port_q == 4'(p);
+        end
+    end
+
+    // The strobes and TEST drive macro pins and still take the core reset, because that reset asserts on a clk
+    // edge and clears them as an edge would.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            state_q <= M_IDLE;
+            count_q <= 3'd0;
+            test_q <= 1'b0;
+            port_q <= 4'd0;
+            hold_q <= 1'b0;
+            error_q <= 1'b0;
+            select_q <= 9'd0;
+            bist_men_q <= 9'd0;
+        end else begin
+            bist_men_q <= 9'd0;
+            case (state_q)
+                M_IDLE: begin
+                    if (request) begin
+                        error_q <= refused;
+                        if (refused) begin
+                            state_q <= M_DONE;
+                        end else if (request_data) begin
+                            state_q <= M_ACCESS;
+                            count_q <= ACCESS_CYCLES;
+                            bist_men_q <= port_hit;
+                            if (!request_write) begin
+                                select_q <= port_hit;
+                            end
+                        end else if (change) begin
+                            state_q <= M_SETTLE;
+                            count_q <= SETTLE_CYCLES;
+                            hold_q <= 1'b1;
+                        end else begin
+                            state_q <= M_DONE;
+                            if (request_write) begin
+                                port_q <= port_field;
+                            end
+                        end
+                    end
+                end
+
+                // An APB reset alone takes the request away, and TEST then stays as it was.
+                M_SETTLE: begin
+                    count_q <= count_q - 3'd1;
+                    if (!request) begin
+                        state_q <= M_IDLE;
+                        hold_q <= test_q;
+                    end else if (count_q == 3'd0) begin
+                        state_q <= M_DONE;
+                        test_q <= test_field;
+                        hold_q <= test_field;
+                        port_q <= port_field;
+                    end
+                end
+
+                M_ACCESS: begin
+                    count_q <= count_q - 3'd1;
+                    if (!request) begin
+                        state_q <= M_IDLE;
+                        select_q <= 9'd0;
+                    end else if (count_q == 3'd0) begin
+                        state_q <= M_DONE;
+                    end
+                end
+
+                M_DONE: begin
+                    state_q <= M_IDLE;
+                    select_q <= 9'd0;
+                end
+            endcase
+        end
+    end
+
+    // bist address, direction and data, shared by every port
+    always_ff @(posedge clk) begin
+        if (state_q == M_IDLE && request && request_data) begin
+            bist_wen_q <= request_write;
+            bist_ren_q <= !request_write;
+            bist_addr_q <= request_addr;
+            if (request_write) begin
+                bist_wdata_q <= request_wdata;
+            end
+        end
+    end
+
+    // ports in PORT order
+    assign port_rdata[0] = mid_rdata[31:0];
+    assign port_rdata[1] = mid_rdata[63:32];
+    assign port_rdata[2] = mid_rdata[95:64];
+    assign port_rdata[3] = mid_rdata[127:96];
+    assign port_rdata[4] = rx_rdata;
+    assign port_rdata[5] = pa0_rdata;
+    assign port_rdata[6] = pb0_rdata;
+    assign port_rdata[7] = pa1_rdata;
+    assign port_rdata[8] = pb1_rdata;
+
+    // The multiplexer takes the words from the capture flip-flops at the macro pins, never from the macro
+    // outputs, so the read access keeps its whole cycle.
+    always_comb begin
+        read_word = 32'd0;
+        for (int p = 0; p < PORTS; p++) begin
+            read_word = read_word | ({32{select_q[p]}} & port_rdata[p]);
+        end
+    end
+
+    assign rdata = request_data ? read_word : {20'd0, port_q, 7'd0, test_q};
+    assign done = state_q == M_DONE;
+    assign error = error_q;
+
+    // The sweep and the intake restart on the edge at which TEST falls, so the first sweep write comes two
+    // cycles after the change.
+    assign restart = state_q == M_SETTLE && count_q == 3'd0 && request && test_q;
+
+    assign test = test_q;
+    assign hold = hold_q;
+
+    assign bist_en = test_q;
+    assign bist_men = bist_men_q;
+    assign bist_wen = bist_wen_q;
+    assign bist_ren = bist_ren_q;
+    assign bist_addr = bist_addr_q;
+    assign bist_wdata = bist_wdata_q;
+
+endmodule
diff -ruN a/rtl/midamble_store.sv b/rtl/midamble_store.sv
--- a/rtl/midamble_store.sv
+++ b/rtl/midamble_store.sv
@@ -11,7 +11,14 @@
     input  logic [2:0]   mapb_cell,
     input  logic [6:0]   mapb_bin,
     input  logic [31:0]  mapb_wdata,
-    output logic [31:0]  mapb_rdata
+    output logic [31:0]  mapb_rdata,
+
+    input  logic         bist_en,
+    input  logic [3:0]   bist_men,
+    input  logic         bist_wen,
+    input  logic         bist_ren,
+    input  logic [7:0]   bist_addr,
+    input  logic [31:0]  bist_wdata
 );
 
     logic [3:0]  apb_hit;
@@ -54,47 +61,71 @@
 
     // memories
     sram_sp_256x32 u_mid0 (
-        .clk   (clk),
-        .men   (mem_men_q[0]),
-        .wen   (mem_wen_q[0]),
-        .ren   (mem_ren_q[0]),
-        .addr  (mem_addr_q[0]),
-        .wdata (mem_wdata_q[0]),
-        .bmask (32'hffff_ffff),
-        .rdata (mem_rdata[0])
+        .clk        (clk),
+        .men        (mem_men_q[0]),
+        .wen        (mem_wen_q[0]),
+        .ren        (mem_ren_q[0]),
+        .addr       (mem_addr_q[0]),
+        .wdata      (mem_wdata_q[0]),
+        .bmask      (32'hffff_ffff),
+        .rdata      (mem_rdata[0]),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[0]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     sram_sp_256x32 u_mid1 (
-        .clk   (clk),
-        .men   (mem_men_q[1]),
-        .wen   (mem_wen_q[1]),
-        .ren   (mem_ren_q[1]),
-        .addr  (mem_addr_q[1]),
-        .wdata (mem_wdata_q[1]),
-        .bmask (32'hffff_ffff),
-        .rdata (mem_rdata[1])
+        .clk        (clk),
+        .men        (mem_men_q[1]),
+        .wen        (mem_wen_q[1]),
+        .ren        (mem_ren_q[1]),
+        .addr       (mem_addr_q[1]),
+        .wdata      (mem_wdata_q[1]),
+        .bmask      (32'hffff_ffff),
+        .rdata      (mem_rdata[1]),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[1]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     sram_sp_256x32 u_mid2 (
-        .clk   (clk),
-        .men   (mem_men_q[2]),
-        .wen   (mem_wen_q[2]),
-        .ren   (mem_ren_q[2]),
-        .addr  (mem_addr_q[2]),
-        .wdata (mem_wdata_q[2]),
-        .bmask (32'hffff_ffff),
-        .rdata (mem_rdata[2])
+        .clk        (clk),
+        .men        (mem_men_q[2]),
+        .wen        (mem_wen_q[2]),
+        .ren        (mem_ren_q[2]),
+        .addr       (mem_addr_q[2]),
+        .wdata      (mem_wdata_q[2]),
+        .bmask      (32'hffff_ffff),
+        .rdata      (mem_rdata[2]),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[2]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     sram_sp_256x32 u_mid3 (
-        .clk   (clk),
-        .men   (mem_men_q[3]),
-        .wen   (mem_wen_q[3]),
-        .ren   (mem_ren_q[3]),
-        .addr  (mem_addr_q[3]),
-        .wdata (mem_wdata_q[3]),
-        .bmask (32'hffff_ffff),
-        .rdata (mem_rdata[3])
+        .clk        (clk),
+        .men        (mem_men_q[3]),
+        .wen        (mem_wen_q[3]),
+        .ren        (mem_ren_q[3]),
+        .addr       (mem_addr_q[3]),
+        .wdata      (mem_wdata_q[3]),
+        .bmask      (32'hffff_ffff),
+        .rdata      (mem_rdata[3]),
+        .bist_en    (bist_en),
+        .bist_men   (bist_men[3]),
+        .bist_wen   (bist_wen),
+        .bist_ren   (bist_ren),
+        .bist_addr  (bist_addr),
+        .bist_wdata (bist_wdata)
     );
 
     // builder read data
diff -ruN a/rtl/profile_smoother.sv b/rtl/profile_smoother.sv
--- a/rtl/profile_smoother.sv
+++ b/rtl/profile_smoother.sv
@@ -33,7 +33,10 @@
 
     input  logic [2:0]  smooth_shift,
     output logic [15:0] noise,
-    output logic        prof_init_done
+    output logic        prof_init_done,
+
+    input  logic        memtest_hold,
+    input  logic        memtest_restart
 );
 
     localparam logic [15:0] INITIAL_POWER = 16'd4096;
@@ -117,13 +120,14 @@
             ready_q <= 1'b0;
         end else begin
             phase_q <= !phase_q;
-            ready_q <= !phase_q && sweep_done_q;
+            ready_q <= !phase_q && sweep_done_q && !memtest_hold;
         end
     end
 
     assign accept = prof_valid && ready_q;
 
-    // init sweep after every core reset
+    // init sweep after every core reset and every memory test
+    // A test starts only after a finished sweep, whose address has wrapped to 0, so the restart clears done alone.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sweep_active_q <= 1'b0;
@@ -140,6 +144,9 @@
                     sweep_done_q <= 1'b1;
                 end
             end
+            if (memtest_restart) begin
+                sweep_done_q <= 1'b0;
+            end
         end
     end
 
diff -ruN a/rtl/rx_intake.sv b/rtl/rx_intake.sv
--- a/rtl/rx_intake.sv
+++ b/rtl/rx_intake.sv
@@ -22,7 +22,10 @@
     output logic        slot_ready,
     input  logic        slot_taken,
     input  logic        rx_release,
-    output logic        frame_error
+    output logic        frame_error,
+
+    input  logic        memtest_hold,
+    input  logic        memtest_restart
 );
 
     typedef enum logic [1:0] {
@@ -106,18 +109,18 @@
             bin_q <= 7'd0;
             error_q <= 1'b0;
         end else begin
-            state_q <= state_d;
+            state_q <= memtest_restart ? DISCARD : state_d;
             bin_q <= bin_d;
             error_q <= error_d;
         end
     end
 
-    // ready in every second cycle at most
+    // ready in every second cycle at most, and never while the memory test holds the ports
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ready_q <= 1'b0;
         end else begin
-            ready_q <= !ready_q && (state_d == DISCARD || state_d == FILL);
+            ready_q <= !ready_q && (state_d == DISCARD || state_d == FILL) && !memtest_hold;
         end
     end
 
diff -ruN a/rtl/sram_sp_256x32.sv b/rtl/sram_sp_256x32.sv
--- a/rtl/sram_sp_256x32.sv
+++ b/rtl/sram_sp_256x32.sv
@@ -6,13 +6,19 @@
     input  logic [7:0]  addr,
     input  logic [31:0] wdata,
     input  logic [31:0] bmask,
-    output logic [31:0] rdata
+    output logic [31:0] rdata,
+    input  logic        bist_en,
+    input  logic        bist_men,
+    input  logic        bist_wen,
+    input  logic        bist_ren,
+    input  logic [7:0]  bist_addr,
+    input  logic [31:0] bist_wdata
 );
 
     logic [31:0] dout;
     logic [31:0] capture_q;
 
-    // macro, bist inputs inactive
+    // macro, bist port on the functional clock, bist writes unmasked
     RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
         .A_MEN       (men),
@@ -23,14 +29,14 @@
         .A_DLY       (1'b1),
         .A_DOUT      (dout),
         .A_BM        (bmask),
-        .A_BIST_CLK  (1'b0),
-        .A_BIST_EN   (1'b0),
-        .A_BIST_MEN  (1'b0),
-        .A_BIST_WEN  (1'b0),
-        .A_BIST_REN  (1'b0),
-        .A_BIST_ADDR (8'd0),
-        .A_BIST_DIN  (32'd0),
-        .A_BIST_BM   (32'd0)
+        .A_BIST_CLK  (clk),
+        .A_BIST_EN   (bist_en),
+        .A_BIST_MEN  (bist_men),
+        .A_BIST_WEN  (bist_wen),
+        .A_BIST_REN  (bist_ren),
+        .A_BIST_ADDR (bist_addr),
+        .A_BIST_DIN  (bist_wdata),
+        .A_BIST_BM   (32'hffff_ffff)
     );
 
     // The read access takes most of the cycle at the slow corner, so the macro output goes straight into these
@@ -41,4 +47,10 @@
 
     assign rdata = capture_q;
 
+    // BIST_EN changes at one edge and the macro samples it at the next. No strobe may be on the pins in the
+    // cycle between, because the enable switches every input and the clock select of the macro.
+    bist_enable_quiet: assert property (
+        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !men && !bist_men
+    ) else $error("%m: BIST_EN changed in a cycle with MEN or BIST_MEN active");
+
 endmodule
diff -ruN a/rtl/sram_tp_256x32.sv b/rtl/sram_tp_256x32.sv
--- a/rtl/sram_tp_256x32.sv
+++ b/rtl/sram_tp_256x32.sv
@@ -13,7 +13,14 @@
     input  logic [7:0]  b_addr,
     input  logic [31:0] b_wdata,
     input  logic [31:0] b_bmask,
-    output logic [31:0] b_rdata
+    output logic [31:0] b_rdata,
+    input  logic        bist_en,
+    input  logic        a_bist_men,
+    input  logic        b_bist_men,
+    input  logic        bist_wen,
+    input  logic        bist_ren,
+    input  logic [7:0]  bist_addr,
+    input  logic [31:0] bist_wdata
 );
 
     logic [31:0] a_dout;
@@ -21,7 +28,7 @@
     logic [31:0] a_capture_q;
     logic [31:0] b_capture_q;
 
-    // macro, both ports on clk, bist inputs inactive
+    // macro, both ports and both bist ports on clk, bist writes unmasked
     RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
         .A_MEN       (a_men),
@@ -32,14 +39,14 @@
         .A_DLY       (1'b1),
         .A_DOUT      (a_dout),
         .A_BM        (a_bmask),
-        .A_BIST_CLK  (1'b0),
-        .A_BIST_EN   (1'b0),
-        .A_BIST_MEN  (1'b0),
-        .A_BIST_WEN  (1'b0),
-        .A_BIST_REN  (1'b0),
-        .A_BIST_ADDR (8'd0),
-        .A_BIST_DIN  (32'd0),
-        .A_BIST_BM   (32'd0),
+        .A_BIST_CLK  (clk),
+        .A_BIST_EN   (bist_en),
+        .A_BIST_MEN  (a_bist_men),
+        .A_BIST_WEN  (bist_wen),
+        .A_BIST_REN  (bist_ren),
+        .A_BIST_ADDR (bist_addr),
+        .A_BIST_DIN  (bist_wdata),
+        .A_BIST_BM   (32'hffff_ffff),
         .B_CLK       (clk),
         .B_MEN       (b_men),
         .B_WEN       (b_wen),
@@ -49,14 +56,14 @@
         .B_DLY       (1'b1),
         .B_DOUT      (b_dout),
         .B_BM        (b_bmask),
-        .B_BIST_CLK  (1'b0),
-        .B_BIST_EN   (1'b0),
-        .B_BIST_MEN  (1'b0),
-        .B_BIST_WEN  (1'b0),
-        .B_BIST_REN  (1'b0),
-        .B_BIST_ADDR (8'd0),
-        .B_BIST_DIN  (32'd0),
-        .B_BIST_BM   (32'd0)
+        .B_BIST_CLK  (clk),
+        .B_BIST_EN   (bist_en),
+        .B_BIST_MEN  (b_bist_men),
+        .B_BIST_WEN  (bist_wen),
+        .B_BIST_REN  (bist_ren),
+        .B_BIST_ADDR (bist_addr),
+        .B_BIST_DIN  (bist_wdata),
+        .B_BIST_BM   (32'hffff_ffff)
     );
 
     // read capture at the macro pins, no logic ahead
@@ -68,4 +75,14 @@
     assign a_rdata = a_capture_q;
     assign b_rdata = b_capture_q;
 
+    // BIST_EN changes at one edge and the macro samples it at the next. No strobe may be on either port's pins
+    // in the cycle between, because the enable switches every input and the clock select of the port.
+    a_bist_enable_quiet: assert property (
+        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !a_men && !a_bist_men
+    ) else $error("%m: BIST_EN changed in a cycle with A_MEN or A_BIST_MEN active");
+
+    b_bist_enable_quiet: assert property (
+        @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !b_men && !b_bist_men
+    ) else $error("%m: BIST_EN changed in a cycle with B_MEN or B_BIST_MEN active");
+
 endmodule
