// ============================================================================
// dpd_pkg.sv: shared constants of the decoder core
// ============================================================================

package dpd_pkg;

    // ------------------------------------------------------------------------
    // Frame and dot list
    // ------------------------------------------------------------------------

    localparam int           FRAME_SIZE        = 128;
    localparam int           DOT_WIDTH         = 48;
    localparam int           DOT_DEPTH         = 256;
    localparam int           DOT_ADDR_BITS     = 8;
    localparam int           DOT_COUNT_BITS    = 9;
    localparam int           FRAME_BITS        = 16;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    localparam int           POS_BITS          = 20;
    localparam int           STATUS_BITS       = 8;
    localparam int           MATRIX_SIZE       = 10;
    localparam int           MATRIX_CELLS      = 100;
    localparam int           CELL_BITS         = 3;

    // ------------------------------------------------------------------------
    // Memories in BIST order
    // ------------------------------------------------------------------------

    localparam int           SRAM_COUNT        = 7;
    localparam int           SRAM_RAW          = 0;
    localparam int           SRAM_BKG          = 1;
    localparam int           SRAM_ACC          = 2;
    localparam int           SRAM_DOTS0        = 3;
    localparam int           SRAM_DOTS1        = 4;
    localparam int           SRAM_XTAB         = 5;
    localparam int           SRAM_YTAB         = 6;

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    localparam int           REG_ADDR_BITS     = 16;
    localparam int           REG_DATA_BITS     = 32;

    localparam logic [31:0]  CHIP_ID           = 32'h4450_4431;

    localparam logic [15:0]  ADDR_ID           = 16'h0000;
    localparam logic [15:0]  ADDR_CTRL         = 16'h0001;
    localparam logic [15:0]  ADDR_STATUS       = 16'h0002;
    localparam logic [15:0]  ADDR_THRESH       = 16'h0003;
    localparam logic [15:0]  ADDR_WINDOW       = 16'h0004;
    localparam logic [15:0]  ADDR_EXPOSE       = 16'h0005;
    localparam logic [15:0]  ADDR_CONFIG       = 16'h0006;
    localparam logic [15:0]  ADDR_DROPPED      = 16'h0007;
    localparam logic [15:0]  ADDR_XCOEF        = 16'h0008;
    localparam logic [15:0]  ADDR_YCOEF        = 16'h0009;
    localparam logic [15:0]  ADDR_COMMAND      = 16'h000A;
    localparam logic [15:0]  ADDR_FRAME        = 16'h0010;
    localparam logic [15:0]  ADDR_RESULT       = 16'h0011;
    localparam logic [15:0]  ADDR_POS_X        = 16'h0012;
    localparam logic [15:0]  ADDR_POS_Y        = 16'h0013;
    localparam logic [15:0]  ADDR_CYCLES       = 16'h0014;
    localparam logic [15:0]  ADDR_IRQ_ACK      = 16'h0015;
    localparam logic [15:0]  ADDR_BIST         = 16'h0018;
    localparam logic [15:0]  ADDR_SYMBOLS      = 16'h0020;
    localparam logic [15:0]  ADDR_SYMBOLS_LAST = 16'h0029;

    // ------------------------------------------------------------------------
    // Register reset values
    // ------------------------------------------------------------------------

    localparam logic [7:0]   THRESH_RESET      = 8'h20;
    localparam logic [6:0]   WINDOW_RESET      = 7'h40;
    localparam logic [15:0]  EXPOSE_RESET      = 16'h0100;

    // Coefficients are {seed, taps}, 9 bits each.
    localparam logic [17:0]  XCOEF_RESET       = {9'h001, 9'h110};
    localparam logic [17:0]  YCOEF_RESET       = {9'h001, 9'h12C};

endpackage
