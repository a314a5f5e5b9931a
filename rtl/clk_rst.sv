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

    // Scan controls every asynchronous reset from the pad. The bypass is a
    // kit mux cell, because gates built by synthesis can pass rst_n through
    // a consensus term whatever test_mode is.
    clk_mux u_rst_mux (
        .a      (rst_sync_n),
        .b      (rst_n),
        .select (test_mode),
        .y      (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Pixel clock and phase strobes
    // ------------------------------------------------------------------------

    // phase is 0 in the cycle that follows the edge raising pix_clk, so
    // phase0 (phase 3) enables the registers that load on that edge. Reset
    // leaves phase at 3, so the first edge raises a full pix_clk pulse. The
    // counter and phase0 are kept inverted to reset to those values.
    logic [1:0] phase_n;
    logic       phase0_n;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase_n  <= 2'd0;
            phase0_n <= 1'b0;
            phase1   <= 1'b0;
            pix_clk  <= 1'b0;
        end else begin
            phase_n  <= phase_n - 2'd1;
            phase0_n <= (phase != 2'd2);
            phase1   <= (phase == 2'd3);
            pix_clk  <= (phase == 2'd3) || (phase == 2'd0);
        end
    end

    assign phase  = ~phase_n;
    assign phase0 = ~phase0_n;

    // ------------------------------------------------------------------------
    // Start-up window
    // ------------------------------------------------------------------------

    // Every unit clock runs during reset and for 15 cycles after it, so that
    // each unit sees its reset on clock edges and the table generator starts
    // its first build without a wake-up of its own.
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

    // A core reset clears spi_armed, and only spi_cs_n seen high sets it
    // again, so a frame cut by a core reset stays in reset to its end. The
    // SPI domain then leaves reset only on a falling spi_cs_n.
    logic cs_high;
    logic spi_armed;
    logic spi_frame_rst_n;

    sync_2ff u_cs_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spi_armed <= 1'b0;
        end else if (cs_high) begin
            spi_armed <= 1'b1;
        end
    end

    assign spi_frame_rst_n = spi_armed & ~spi_cs_n;

    clk_mux u_spi_rst_mux (
        .a      (spi_frame_rst_n),
        .b      (rst_n),
        .select (test_mode),
        .y      (spi_rst_n)
    );

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    clk_gate u_fe_gate (
        .clk         (clk),
        .enable      (fe_wake | booting),
        .test_enable (test_mode),
        .gated_clk   (fe_clk)
    );

    clk_gate u_blob_gate (
        .clk         (clk),
        .enable      (blob_wake | booting),
        .test_enable (test_mode),
        .gated_clk   (blob_clk)
    );

    clk_gate u_gf_gate (
        .clk         (clk),
        .enable      (gf_wake | booting),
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
        .enable      (bist_wake | booting),
        .test_enable (test_mode),
        .gated_clk   (bist_clk)
    );

endmodule
