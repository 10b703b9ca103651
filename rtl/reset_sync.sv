module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_out_n
);

    logic stage1_q;
    logic stage2_q;

    generate
        if (ASYNC_ASSERT) begin : g_async
            // asserted at once, released after two edges
            always_ff @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    stage1_q <= 1'b0;
                    stage2_q <= 1'b0;
                end else begin
                    stage1_q <= 1'b1;
                    stage2_q <= stage1_q;
                end
            end
        end else begin : g_sync
            // Both edges of the reset pass through the two flip-flops, so flip-flops that drive macro inputs never
            // see an asynchronous event. The pin must stay low for three edges for the assertion to be seen.
            always_ff @(posedge clk) begin
                stage1_q <= rst_in_n;
                stage2_q <= stage1_q;
            end
        end
    endgenerate

    // test mode takes the reset from the pins
    assign rst_out_n = test_mode ? test_rst_n : stage2_q;

endmodule
