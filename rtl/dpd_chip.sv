// ============================================================================
// dpd_chip.sv: pad ring and decoder core
// ============================================================================

module dpd_chip (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] pix_d,
    input  logic       pix_fval,
    input  logic       pix_lval,
    output logic       pix_clk,
    output logic       pix_exp,
    output logic       pix_led,
    output logic       pix_rst_n,
    output logic       pix_stby,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    logic       core_clk;
    logic       core_rst_n;
    logic [7:0] core_pix_d;
    logic       core_pix_fval;
    logic       core_pix_lval;
    logic       core_pix_clk;
    logic       core_pix_exp;
    logic       core_pix_led;
    logic       core_pix_rst_n;
    logic       core_pix_stby;
    logic       core_spi_sck;
    logic       core_spi_cs_n;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_irq;
    logic       core_test_mode;
    logic       core_scan_en;
    logic [3:0] core_scan_in;
    logic [3:0] core_scan_out;

    // ------------------------------------------------------------------------
    // Pads in placement order
    // ------------------------------------------------------------------------

    // West edge, north to south
    sg13g2_IOPadOut16mA u_pad_pix_rst_n        (.pad(pix_rst_n), .c2p(core_pix_rst_n));
    sg13g2_IOPadOut16mA u_pad_pix_stby         (.pad(pix_stby), .c2p(core_pix_stby));
    sg13g2_IOPadOut16mA u_pad_pix_exp          (.pad(pix_exp), .c2p(core_pix_exp));
    sg13g2_IOPadOut16mA u_pad_pix_led          (.pad(pix_led), .c2p(core_pix_led));
    sg13g2_IOPadIn      u_pad_pix_d7           (.pad(pix_d[7]), .p2c(core_pix_d[7]));
    sg13g2_IOPadIn      u_pad_pix_d6           (.pad(pix_d[6]), .p2c(core_pix_d[6]));
    sg13g2_IOPadIn      u_pad_pix_d5           (.pad(pix_d[5]), .p2c(core_pix_d[5]));
    sg13g2_IOPadIn      u_pad_pix_d4           (.pad(pix_d[4]), .p2c(core_pix_d[4]));
    sg13g2_IOPadOut16mA u_pad_pix_clk          (.pad(pix_clk), .c2p(core_pix_clk));
    sg13g2_IOPadIn      u_pad_pix_d3           (.pad(pix_d[3]), .p2c(core_pix_d[3]));
    sg13g2_IOPadIn      u_pad_pix_d2           (.pad(pix_d[2]), .p2c(core_pix_d[2]));
    sg13g2_IOPadIn      u_pad_pix_d1           (.pad(pix_d[1]), .p2c(core_pix_d[1]));
    sg13g2_IOPadIn      u_pad_pix_d0           (.pad(pix_d[0]), .p2c(core_pix_d[0]));
    sg13g2_IOPadIn      u_pad_pix_fval         (.pad(pix_fval), .p2c(core_pix_fval));
    sg13g2_IOPadIn      u_pad_pix_lval         (.pad(pix_lval), .p2c(core_pix_lval));

    // North edge, west to east
    (* keep *) sg13g2_IOPadIOVdd   u_pad_north_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_north_iovss0 ();
    (* keep *) sg13g2_IOPadVdd     u_pad_north_vdd0 ();
    (* keep *) sg13g2_IOPadVss     u_pad_north_vss0 ();
    sg13g2_IOPadIn      u_pad_scan_in0         (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn      u_pad_scan_in1         (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn      u_pad_clk              (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn      u_pad_test_mode        (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn      u_pad_scan_en          (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn      u_pad_scan_in2         (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadIn      u_pad_scan_in3         (.pad(scan_in[3]), .p2c(core_scan_in[3]));
    (* keep *) sg13g2_IOPadVdd     u_pad_north_vdd1 ();
    (* keep *) sg13g2_IOPadVss     u_pad_north_vss1 ();

    // East edge, north to south
    (* keep *) sg13g2_IOPadIOVdd   u_pad_east_iovdd0 ();
    (* keep *) sg13g2_IOPadVdd     u_pad_east_vdd0 ();
    sg13g2_IOPadIn      u_pad_spi_cs_n         (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn      u_pad_spi_sck          (.pad(spi_sck), .p2c(core_spi_sck));
    sg13g2_IOPadIn      u_pad_spi_mosi         (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso         (.pad(spi_miso), .c2p(core_spi_miso));
    sg13g2_IOPadOut16mA u_pad_irq              (.pad(irq), .c2p(core_irq));
    sg13g2_IOPadIn      u_pad_rst_n            (.pad(rst_n), .p2c(core_rst_n));
    (* keep *) sg13g2_IOPadVss     u_pad_east_vss0 ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_east_iovss0 ();

    // South edge, west to east
    (* keep *) sg13g2_IOPadIOVdd   u_pad_south_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_south_iovss0 ();
    (* keep *) sg13g2_IOPadVdd     u_pad_south_vdd0 ();
    (* keep *) sg13g2_IOPadVss     u_pad_south_vss0 ();
    sg13g2_IOPadOut16mA u_pad_scan_out0        (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out1        (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out2        (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out3        (.pad(scan_out[3]), .c2p(core_scan_out[3]));
    (* keep *) sg13g2_IOPadVdd     u_pad_south_vdd1 ();
    (* keep *) sg13g2_IOPadVss     u_pad_south_vss1 ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_south_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_south_iovss1 ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    dpd_core u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .pix_d     (core_pix_d),
        .pix_fval  (core_pix_fval),
        .pix_lval  (core_pix_lval),
        .pix_clk   (core_pix_clk),
        .pix_exp   (core_pix_exp),
        .pix_led   (core_pix_led),
        .pix_rst_n (core_pix_rst_n),
        .pix_stby  (core_pix_stby),
        .spi_sck   (core_spi_sck),
        .spi_cs_n  (core_spi_cs_n),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso),
        .irq       (core_irq),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .scan_in   (core_scan_in),
        .scan_out  (core_scan_out)
    );

endmodule
