// ============================================================================
// sg13g2_slgcp_1.v: clock gate cell for two-state netlist runs
// ============================================================================
// The cell models made from the Liberty views leave the integrated clock
// gate out, so this one stands in: a latch that is open while CLK is low,
// then an AND with CLK.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
