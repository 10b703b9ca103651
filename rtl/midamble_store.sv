module midamble_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         midrd_en,
    input  logic [7:0]   midrd_addr,
    output logic [127:0] midrd_data,

    input  logic         mapb_en,
    input  logic         mapb_wr,
    input  logic [2:0]   mapb_cell,
    input  logic [6:0]   mapb_bin,
    input  logic [31:0]  mapb_wdata,
    output logic [31:0]  mapb_rdata,

    input  logic         bist_en,
    input  logic [3:0]   bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [7:0]   bist_addr,
    input  logic [31:0]  bist_wdata,
    input  logic [3:0]   bist_select,
    input  logic [31:0]  merge_in,
    output logic [31:0]  merge_out
);

    logic [3:0]  apb_hit;
    logic [3:0]  address_write;
    logic [3:0]  address_clock;
    logic [3:0]  data_write;
    logic [3:0]  data_clock;

    logic [3:0]  mem_men_q;
    logic [3:0]  mem_wen_q;
    logic [3:0]  mem_ren_q;
    logic [7:0]  mem_addr [4];
    logic [31:0] mem_wdata [4];
    logic [31:0] mem_rdata [4];
    logic [31:0] merge [5];

    logic [1:0]  select_1_q;
    logic [1:0]  select_2_q;
    logic [1:0]  select_3_q;

    // memory m holds cells 2m and 2m+1
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            apb_hit[m] = mapb_en && mapb_cell[2:1] == 2'(m);
        end
    end

    // Each memory has its own input flip-flops beside its pins, and an idle memory keeps its address and data.
    // Builder reads win over the APB port, which apb_regs opens only while the core is idle.
    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            mem_men_q[m] <= midrd_en || apb_hit[m];
            mem_wen_q[m] <= !midrd_en && apb_hit[m] && mapb_wr;
            mem_ren_q[m] <= midrd_en || (apb_hit[m] && !mapb_wr);
        end
    end

    // Address and write data drive macro pins and must hold while the core reset opens their gates, so they keep
    // their load enables.
    for (genvar m = 0; m < 4; m++) begin : g_port
        logic [7:0]  addr_q;
        logic [31:0] wdata_q;

        assign address_write[m] = midrd_en || apb_hit[m];
        assign data_write[m] = apb_hit[m] && mapb_wr;

        clock_gate u_address_gate (
            .clk         (clk),
            .enable      (address_write[m] || !rst_n),
            .test_enable (scan_en),
            .gclk        (address_clock[m])
        );

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_write[m] || !rst_n),
            .test_enable (scan_en),
            .gclk        (data_clock[m])
        );

        always_ff @(posedge address_clock[m]) begin
            if (midrd_en) begin
                addr_q <= midrd_addr;
            end else if (apb_hit[m]) begin
                addr_q <= {mapb_cell[0], mapb_bin};
            end
        end

        always_ff @(posedge data_clock[m]) begin
            if (data_write[m]) begin
                wdata_q <= mapb_wdata;
            end
        end

        assign mem_addr[m] = addr_q;
        assign mem_wdata[m] = wdata_q;
    end

    // memories, in row order from the west end for the memory test read
    assign merge[0] = merge_in;
    assign merge_out = merge[4];

    sram_sp_256x32 u_mid0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .men         (mem_men_q[0]),
        .wen         (mem_wen_q[0]),
        .ren         (mem_ren_q[0]),
        .addr        (mem_addr[0]),
        .wdata       (mem_wdata[0]),
        .bmask       (32'hffff_ffff),
        .rdata       (mem_rdata[0]),
        .bist_en     (bist_en),
        .bist_men    (bist_men[0]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[0]),
        .merge_in    (merge[0]),
        .merge_out   (merge[1])
    );

    sram_sp_256x32 u_mid1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .men         (mem_men_q[1]),
        .wen         (mem_wen_q[1]),
        .ren         (mem_ren_q[1]),
        .addr        (mem_addr[1]),
        .wdata       (mem_wdata[1]),
        .bmask       (32'hffff_ffff),
        .rdata       (mem_rdata[1]),
        .bist_en     (bist_en),
        .bist_men    (bist_men[1]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[1]),
        .merge_in    (merge[1]),
        .merge_out   (merge[2])
    );

    sram_sp_256x32 u_mid2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .men         (mem_men_q[2]),
        .wen         (mem_wen_q[2]),
        .ren         (mem_ren_q[2]),
        .addr        (mem_addr[2]),
        .wdata       (mem_wdata[2]),
        .bmask       (32'hffff_ffff),
        .rdata       (mem_rdata[2]),
        .bist_en     (bist_en),
        .bist_men    (bist_men[2]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[2]),
        .merge_in    (merge[2]),
        .merge_out   (merge[3])
    );

    sram_sp_256x32 u_mid3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .men         (mem_men_q[3]),
        .wen         (mem_wen_q[3]),
        .ren         (mem_ren_q[3]),
        .addr        (mem_addr[3]),
        .wdata       (mem_wdata[3]),
        .bmask       (32'hffff_ffff),
        .rdata       (mem_rdata[3]),
        .bist_en     (bist_en),
        .bist_men    (bist_men[3]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_select (bist_select[3]),
        .merge_in    (merge[3]),
        .merge_out   (merge[4])
    );

    // builder read data
    assign midrd_data = {mem_rdata[3], mem_rdata[2], mem_rdata[1], mem_rdata[0]};

    // apb read select, three cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_1_q <= 2'd0;
            select_2_q <= 2'd0;
            select_3_q <= 2'd0;
        end else begin
            select_1_q <= mapb_cell[2:1];
            select_2_q <= select_1_q;
            select_3_q <= select_2_q;
        end
    end

    assign mapb_rdata = mem_rdata[select_3_q];

endmodule
