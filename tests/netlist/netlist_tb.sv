// ============================================================================
// netlist_tb.sv: chip bench on the netlist, activity on request
// ============================================================================
`timescale 1ns/1ps

module netlist_tb;

    dpd_tb bench ();

    // The chip's switching activity is written only when a file is named,
    // because the record makes the run about twenty times slower.
    string activity_file;

    initial begin
        if ($value$plusargs("activity=%s", activity_file)) begin
            $dumpfile(activity_file);
            $dumpvars(0, bench.dut);
        end
    end

endmodule
