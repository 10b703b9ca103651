// Gate-level model of the kit's scan clock gate, which the Liberty reader leaves out: the enable is
// transparent while CLK is low and held while it is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
