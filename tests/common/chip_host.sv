// ============================================================================
// chip_host.sv: chip with idle sensor and scan pins and an SPI host
// ============================================================================
`timescale 1ns/1ps

module chip_host (
    input  logic       clk,
    input  logic       rst_n,
    output wire        spi_sck,
    output wire        spi_cs_n,
    output wire        spi_mosi,
    output wire        spi_miso,
    output wire        pix_clk,
    output wire        pix_exp,
    output wire        pix_led,
    output wire        pix_rst_n,
    output wire        pix_stby,
    output wire        irq,
    output wire  [3:0] scan_out
);

    dpd_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_d     (8'h00),
        .pix_fval  (1'b0),
        .pix_lval  (1'b0),
        .pix_clk   (pix_clk),
        .pix_exp   (pix_exp),
        .pix_led   (pix_led),
        .pix_rst_n (pix_rst_n),
        .pix_stby  (pix_stby),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0),
        .scan_out  (scan_out)
    );

    spi_host u_host (
        .clk      (clk),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

endmodule
