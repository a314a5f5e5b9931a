// ============================================================================
// clk_mux.sv: kit mux cell for clock and reset selection
// ============================================================================

module clk_mux (
    input  logic a,
    input  logic b,
    input  logic select,
    output logic y
);

    // The select is static in every mode, so a plain mux cell serves. It is a
    // kit cell so that synthesis keeps it whole and free of hazards.
    sg13g2_mux2_2 u_cell (
        .A0 (a),
        .A1 (b),
        .S  (select),
        .X  (y)
    );

endmodule
