// ============================================================================
// clk_rst.sv: clock divider, resets and unit clock gates
// ============================================================================

module clk_rst (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       spi_sck,
    input  logic       spi_cs_n,

    input  logic       fe_wake,
    input  logic       blob_wake,
    input  logic       gf_wake,
    input  logic       dec_wake,
    input  logic       bist_wake,

    output logic       core_rst_n,
    output logic       spi_clk,
    output logic       spi_rst_n,
    output logic [1:0] phase,
    output logic       phase0,
    output logic       phase1,
    output logic       pix_clk,
    output logic       booting,

    output logic       fe_clk,
    output logic       blob_clk,
    output logic       gf_clk,
    output logic       dec_clk,
    output logic       bist_clk
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    logic rst_sync_n;

    sync_2ff u_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (rst_sync_n)
    );

    // Scan controls every asynchronous reset from the pad.
    assign core_rst_n = test_mode ? rst_n : rst_sync_n;

    // ------------------------------------------------------------------------
    // Pixel clock and phase strobes
    // ------------------------------------------------------------------------
    // phase is 0 in the cycle that follows the edge raising pix_clk, so
    // phase0 (phase 3) enables the registers that load on that edge.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase   <= 2'd0;
            phase0  <= 1'b0;
            phase1  <= 1'b0;
            pix_clk <= 1'b0;
        end else begin
            phase   <= phase + 2'd1;
            phase0  <= (phase == 2'd2);
            phase1  <= (phase == 2'd3);
            pix_clk <= (phase == 2'd3) || (phase == 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Start-up window
    // ------------------------------------------------------------------------
    // Keeps the decoder clock running after reset, so that the table
    // generator starts its first build without a wake-up of its own.
    logic [3:0] boot_count;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            boot_count <= 4'd0;
        end else if (booting) begin
            boot_count <= boot_count + 4'd1;
        end
    end

    assign booting = (boot_count != 4'd15);

    // ------------------------------------------------------------------------
    // SPI clock and reset
    // ------------------------------------------------------------------------
    clk_mux u_spi_clk_mux (
        .a      (spi_sck),
        .b      (clk),
        .select (test_mode),
        .y      (spi_clk)
    );

    // A core reset clears spi_armed, and only a falling spi_cs_n sets it
    // again, so a transfer cut by a core reset stays in reset to its end.
    logic spi_armed;

    always_ff @(negedge spi_cs_n or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spi_armed <= 1'b0;
        end else begin
            spi_armed <= 1'b1;
        end
    end

    assign spi_rst_n = test_mode ? rst_n : (spi_armed & ~spi_cs_n);

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------
    clk_gate u_fe_gate (
        .clk         (clk),
        .enable      (fe_wake),
        .test_enable (test_mode),
        .gated_clk   (fe_clk)
    );

    clk_gate u_blob_gate (
        .clk         (clk),
        .enable      (blob_wake),
        .test_enable (test_mode),
        .gated_clk   (blob_clk)
    );

    clk_gate u_gf_gate (
        .clk         (clk),
        .enable      (gf_wake),
        .test_enable (test_mode),
        .gated_clk   (gf_clk)
    );

    clk_gate u_dec_gate (
        .clk         (clk),
        .enable      (dec_wake | booting),
        .test_enable (test_mode),
        .gated_clk   (dec_clk)
    );

    clk_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_wake),
        .test_enable (test_mode),
        .gated_clk   (bist_clk)
    );

endmodule
