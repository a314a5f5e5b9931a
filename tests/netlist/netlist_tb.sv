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

    // Window of the run
    // The simulator's SAIF counts every net from time 0, so a window of the
    // run is taken as the difference of two records that stop at its edges.
    real stop_ns;

    initial begin
        if ($value$plusargs("stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("ACTIVITY stopped at %0.3f ns", $realtime);
            $finish;
        end
    end

    always @(posedge bench.irq) begin
        $display("ACTIVITY irq rises at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

endmodule
