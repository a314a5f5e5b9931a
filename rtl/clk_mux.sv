// ============================================================================
// clk_mux.sv: clock selection mux cell wrapper
// ============================================================================

module clk_mux (
    input  logic a,
    input  logic b,
    input  logic select,
    output logic y
);

    // Only switched while both clocks are idle (test mode is static), so a
    // plain mux cell serves. It is a kit cell so synthesis keeps it whole.
    sg13g2_mux2_2 u_cell (
        .A0 (a),
        .A1 (b),
        .S  (select),
        .X  (y)
    );

endmodule
