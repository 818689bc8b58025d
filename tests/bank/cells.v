// Behavioral cell models for the bank testbench

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enabled;

    // Latch the enable while the clock is low
    always @(*) begin
        if (!CLK)
            enabled = GATE | SCE;
    end

    assign GCLK = CLK & enabled;

endmodule
