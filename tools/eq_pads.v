// ============================================================================
// eq_pads.v: pad cells as logic for the equivalence check
// ============================================================================

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule
