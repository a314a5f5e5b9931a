// ============================================================================
// bist_port_probe.sv: BIST operation counter at one SRAM port
// ============================================================================
`timescale 1ns/1ps

module bist_port_probe #(
    parameter string MACRO     = "",
    parameter string PORT      = "A",
    parameter int    ADDR_BITS = 8
) (
    input wire                 clk,
    input wire                 bist_en,
    input wire                 men,
    input wire                 wen,
    input wire                 ren,
    input wire [ADDR_BITS-1:0] addr
);

    localparam int WORDS = 1 << ADDR_BITS;

    // ------------------------------------------------------------------------
    // Counts while BIST_EN is high
    // ------------------------------------------------------------------------
    longint enable_cycles = 0;
    longint reads = 0;
    longint writes = 0;
    longint unknown = 0;
    longint first_operation = -1;
    longint last_operation = -1;
    int     per_address [WORDS];

    initial begin
        foreach (per_address[i])
            per_address[i] = 0;
    end

    always @(posedge clk) begin
        if (bist_en === 1'b1) begin
            enable_cycles++;
            if ($isunknown({men, wen, ren}) || (men === 1'b1 && $isunknown(addr))) begin
                unknown++;
            end else if (men && (wen || ren)) begin
                if (wen)
                    writes++;
                else
                    reads++;
                per_address[addr]++;
                if (first_operation < 0)
                    first_operation = enable_cycles;
                last_operation = enable_cycles;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report when BIST_EN falls
    // ------------------------------------------------------------------------
    // Every bound port reports once BIST_EN has been high, so a missing line
    // means a port that never saw BIST.
    always @(negedge bist_en) begin
        int fewest;
        int most;
        if (enable_cycles > 0) begin
            fewest = per_address[0];
            most = per_address[0];
            foreach (per_address[i]) begin
                if (per_address[i] < fewest)
                    fewest = per_address[i];
                if (per_address[i] > most)
                    most = per_address[i];
            end
            $display("BIST PORT %m macro %s port %s words %0d enable %0d reads %0d writes %0d unknown %0d span %0d per_address %0d %0d",
                     MACRO, PORT, WORDS, enable_cycles, reads, writes, unknown,
                     last_operation < 0 ? 0 : last_operation - first_operation + 1, fewest, most);
        end
    end

endmodule
