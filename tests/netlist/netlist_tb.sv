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

    // Window edges
    // Every edge is printed with its time and the core cycle whose rising
    // clock edge it follows, so that windows are cut from these lines. At an
    // interrupt's fall the host has read the frame's result in every run
    // that streams frames, so the CYCLES word printed there is that frame's.
    always @(posedge bench.irq) begin
        $display("ACTIVITY irq rises at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(negedge bench.irq) begin
        $display("ACTIVITY irq falls at %0.3f ns, cycle %0d, result frame %0d cycles %0d", $realtime, bench.cycle,
                 bench.result_block[bench.WORD_FRAME], bench.result_block[bench.WORD_CYCLES]);
    end

    always @(posedge bench.pix_fval) begin
        $display("ACTIVITY fval rises at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(negedge bench.pix_fval) begin
        $display("ACTIVITY fval falls at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(negedge bench.spi_cs_n) begin
        $display("ACTIVITY select falls at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(posedge bench.spi_cs_n) begin
        $display("ACTIVITY select rises at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(posedge bench.rst_n) begin
        $display("ACTIVITY reset ends at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(negedge bench.u_sensor.streaming) begin
        $display("ACTIVITY sensor stops at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    always @(posedge bench.u_sensor.streaming) begin
        $display("ACTIVITY sensor starts at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

    final begin
        $display("ACTIVITY run ends at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    end

endmodule
