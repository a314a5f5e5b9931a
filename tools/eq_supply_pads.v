// ============================================================================
// eq_supply_pads.v: supply pads as empty cells for the reference
// ============================================================================

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
