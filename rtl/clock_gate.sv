module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // The latch of the kit's gate cell must be instantiated, not written as an always_latch, so that every
    // simulator opens it on the same side of the clock edge as the silicon.
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
