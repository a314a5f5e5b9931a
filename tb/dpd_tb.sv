// ============================================================================
// dpd_tb.sv: chip-level self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module dpd_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_CTRL    = 16'h0001;
  localparam logic [15:0] REG_STATUS  = 16'h0002;
  localparam logic [15:0] REG_THRESH  = 16'h0003;
  localparam logic [15:0] REG_WINDOW  = 16'h0004;
  localparam logic [15:0] REG_EXPOSE  = 16'h0005;
  localparam logic [15:0] REG_XCOEF   = 16'h0008;
  localparam logic [15:0] REG_YCOEF   = 16'h0009;
  localparam logic [15:0] REG_COMMAND = 16'h000A;
  localparam logic [15:0] REG_FRAME   = 16'h0010;
  localparam logic [15:0] REG_RESULT  = 16'h0011;
  localparam logic [15:0] REG_POS_X   = 16'h0012;
  localparam logic [15:0] REG_POS_Y   = 16'h0013;
  localparam logic [15:0] REG_CYCLES  = 16'h0014;
  localparam logic [15:0] REG_IRQ_ACK = 16'h0015;
  localparam logic [15:0] REG_BIST    = 16'h0018;
  localparam logic [15:0] REG_SYMBOLS = 16'h0020;

  localparam logic [31:0] CHIP_ID     = 32'h4450_4431;
  localparam int          RESULT_WORDS = 26;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  wire  [7:0] pix_d;
  wire        pix_fval;
  wire        pix_lval;
  wire        pix_clk;
  wire        pix_exp;
  wire        pix_led;
  wire        pix_rst_n;
  wire        pix_stby;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;

  dpd_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_d     (pix_d),
    .pix_fval  (pix_fval),
    .pix_lval  (pix_lval),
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  spi_host u_host (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  sensor_model u_sensor (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .pix_stby  (pix_stby),
    .pix_d     (pix_d),
    .pix_fval  (pix_fval),
    .pix_lval  (pix_lval)
  );

  pin_monitor u_pins (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_clk   (pix_clk),
    .irq       (irq),
    .pix_exp   (pix_exp),
    .pix_led   (pix_led),
    .pix_rst_n (pix_rst_n),
    .pix_stby  (pix_stby),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_miso  (spi_miso)
  );

  // ==========================================================================
  // Core clock and watchdog
  // ==========================================================================
  real    period_ns = 8.68;
  longint cycle = 0;
  longint watchdog_cycles = 400_000;
  int     failures = 0;
  string  test_name = "";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish();
    end
  end

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0t %s: %s", $time, test_name, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish();
    int total;
    total = failures + u_pins.failures;
    $display("bench: run %s ended after %0d cycles with %0d failures", test_name, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", total);
    $finish;
  endtask

  // ==========================================================================
  // Reset and register access
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n moves on falling clk, away from the edge that the synchronizer
  // samples.
  task automatic pulse_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    u_host.read_word(address, data);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    u_host.write_word(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_registers();
    watchdog_cycles = 200_000;
    pulse_reset(16);
    cycles(8);
    expect_reg(REG_ID, CHIP_ID, '1, "ID after reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    rst_n = 1'b0;
    cycles(4);

    case (test_name)
      "registers": run_registers();
      default:     fail($sformatf("no run named %s", test_name));
    endcase

    finish();
  end

endmodule
