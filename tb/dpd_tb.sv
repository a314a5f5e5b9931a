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
  localparam logic [15:0] REG_CONFIG  = 16'h0006;
  localparam logic [15:0] REG_DROPPED = 16'h0007;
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

  localparam logic [31:0] CHIP_ID = 32'h4450_4431;

  // CTRL bits
  localparam int CTRL_CAPTURE = 0;
  localparam int CTRL_SENSOR  = 1;
  localparam int CTRL_STANDBY = 2;
  localparam int CTRL_LED     = 3;
  localparam logic [31:0] CTRL_RUN = 32'h0000_000B;

  // STATUS bits
  localparam int STATUS_TABLE        = 2;
  localparam int STATUS_BIST         = 3;
  localparam int STATUS_BIST_REFUSED = 8;
  localparam int STATUS_COEF_REFUSED = 9;
  localparam int STATUS_DROPPED      = 10;

  // COMMAND bits
  localparam logic [31:0] COMMAND_REBUILD = 32'h0000_0001;
  localparam logic [31:0] COMMAND_BIST    = 32'h0000_0002;

  // Result block, read as one burst from FRAME
  localparam int RESULT_WORDS = 26;
  localparam int WORD_FRAME   = 0;
  localparam int WORD_RESULT  = 1;
  localparam int WORD_POS_X   = 2;
  localparam int WORD_POS_Y   = 3;
  localparam int WORD_CYCLES  = 4;
  localparam int WORD_IRQ_ACK = 5;
  localparam int WORD_BIST    = 8;
  localparam int WORD_SYMBOLS = 16;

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
    .clk      (clk),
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
    .spi_miso  (spi_miso),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Core clock, watchdog and verdict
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
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish();
    end
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %0t %s: %s", $time, test_name, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1)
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

  // The SPI port takes frames whose spi_cs_n falls at least 70 ns after
  // rst_n rises, so this is the first moment for an access.
  localparam realtime RESET_TO_SELECT = 71.0;

  task automatic reset_chip(input int length);
    pulse_reset(length);
    #(RESET_TO_SELECT);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    u_host.read_word(address, data);
    check_header();
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    u_host.write_word(address, data);
    note_write(address, data);
    check_header();
  endtask

  task automatic write_burst(input logic [15:0] address, input logic [31:0] data [$]);
    foreach (data[i])
      u_host.words[i] = data[i];
    u_host.write_burst(address, data.size());
    foreach (data[i])
      note_write(address + 16'(i), data[i]);
    check_header();
  endtask

  // spi_miso is low until the chip launches read data, and in write frames.
  function automatic void check_header();
    if (u_host.header_miso !== 32'h0)
      fail($sformatf("spi_miso not low during command and address: 0x%08h", u_host.header_miso));
    if (u_host.write_miso !== 1'b0)
      fail("spi_miso not low in a write frame");
  endfunction

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  task automatic wait_status_clear(input int bit_index, input int limit, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[bit_index] && polls < limit);
    if (status[bit_index])
      fail($sformatf("%s: STATUS bit %0d still set after %0d polls", what, bit_index, polls));
  endtask

  // ==========================================================================
  // Expected results
  // ==========================================================================
  localparam int EXPECT_WORDS  = 15;
  localparam int EXPECT_DOTS   = 0;
  localparam int EXPECT_OVER   = 1;
  localparam int EXPECT_STATUS = 2;
  localparam int EXPECT_X      = 3;
  localparam int EXPECT_Y      = 4;
  localparam int EXPECT_ROW0   = 5;

  typedef struct {
    string       name;
    logic [31:0] word [EXPECT_WORDS];
  } expected_t;

  // A value with bit 32 set cannot come from an eight-digit entry, so it marks
  // words that the file did not supply.
  task automatic load_expected(input string name, output expected_t result);
    logic [32:0] staging [EXPECT_WORDS];
    string       path;
    int          handle;

    path = {"tests/cases/", name, ".exp"};
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL cannot read %s", path);
    $fclose(handle);
    for (int i = 0; i < EXPECT_WORDS; i++)
      staging[i] = {1'b1, 32'h0};
    $readmemh(path, staging);
    result.name = name;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (staging[i][32])
        $fatal(1, "BENCH FAIL %s has fewer than %0d values", path, EXPECT_WORDS);
      result.word[i] = staging[i][31:0];
    end
  endtask

  task automatic load_image(input string name);
    u_sensor.load({"tests/cases/", name, ".pix"});
  endtask

  // ==========================================================================
  // Result scoreboard
  // ==========================================================================
  logic [31:0] result_block [RESULT_WORDS];
  longint      max_decode_cycles = 0;
  logic [31:0] acknowledged = 32'h0;
  logic [31:0] bist_word = 32'h0;

  always @(negedge rst_n) begin
    acknowledged = 32'h0;
    bist_word = 32'h0;
  end

  task automatic read_results();
    u_host.read_burst(REG_FRAME, RESULT_WORDS);
    check_header();
    for (int i = 0; i < RESULT_WORDS; i++)
      result_block[i] = u_host.words[i];
  endtask

  function automatic logic [31:0] result_word(input expected_t expected);
    return {6'h0, expected.word[EXPECT_OVER][0], expected.word[EXPECT_DOTS][8:0], 8'h0, expected.word[EXPECT_STATUS][7:0]};
  endfunction

  function automatic void compare_results(input expected_t expected, input logic [31:0] frame_number);
    string tag;
    tag = $sformatf("frame %0d (%s)", frame_number, expected.name);
    check(result_block[WORD_FRAME] === frame_number,
          $sformatf("%s: FRAME read %0d", tag, result_block[WORD_FRAME]));
    check(result_block[WORD_RESULT] === result_word(expected),
          $sformatf("%s: RESULT read 0x%08h, expected 0x%08h", tag, result_block[WORD_RESULT], result_word(expected)));
    check(result_block[WORD_POS_X] === {12'h0, expected.word[EXPECT_X][19:0]},
          $sformatf("%s: POS_X read 0x%08h, expected 0x%05h", tag, result_block[WORD_POS_X], expected.word[EXPECT_X]));
    check(result_block[WORD_POS_Y] === {12'h0, expected.word[EXPECT_Y][19:0]},
          $sformatf("%s: POS_Y read 0x%08h, expected 0x%05h", tag, result_block[WORD_POS_Y], expected.word[EXPECT_Y]));
    check(result_block[WORD_IRQ_ACK] === acknowledged && result_block[WORD_BIST] === bist_word,
          $sformatf("%s: IRQ_ACK and BIST in the result burst read 0x%08h 0x%08h, expected 0x%08h 0x%08h", tag,
                    result_block[WORD_IRQ_ACK], result_block[WORD_BIST], acknowledged, bist_word));
    for (int i = WORD_IRQ_ACK + 1; i < WORD_SYMBOLS; i++)
      check(i == WORD_BIST || result_block[i] === 32'h0,
            $sformatf("%s: unmapped word 0x%04h of the result burst read 0x%08h", tag, REG_FRAME + 16'(i), result_block[i]));
    for (int row = 0; row < 10; row++)
      check(result_block[WORD_SYMBOLS + row] === {2'b00, expected.word[EXPECT_ROW0 + row][29:0]},
            $sformatf("%s: SYMBOLS row %0d read 0x%08h, expected 0x%08h", tag, row,
                      result_block[WORD_SYMBOLS + row], expected.word[EXPECT_ROW0 + row]));
    check(result_block[WORD_CYCLES] > 0 && result_block[WORD_CYCLES] <= 32'hF_FFFF,
          $sformatf("%s: CYCLES read 0x%08h", tag, result_block[WORD_CYCLES]));
    if (result_block[WORD_CYCLES] > max_decode_cycles)
      max_decode_cycles = result_block[WORD_CYCLES];
  endfunction

  // FRAME and RESULT alone, where the frames come too fast for whole reads
  task automatic expect_frame_head(input expected_t expected, input logic [31:0] frame_number);
    u_host.read_burst(REG_FRAME, 2);
    check_header();
    check(u_host.words[0] === frame_number, $sformatf("FRAME read %0d, expected %0d", u_host.words[0], frame_number));
    check(u_host.words[1] === result_word(expected),
          $sformatf("frame %0d: RESULT read 0x%08h, expected 0x%08h", frame_number, u_host.words[1], result_word(expected)));
  endtask

  task automatic acknowledge(input logic [31:0] frame_number);
    write_reg(REG_IRQ_ACK, frame_number);
    acknowledged = frame_number & 32'hFFFF;
  endtask

  task automatic wait_irq(input longint limit, input string what);
    longint start;
    start = cycle;
    while (irq !== 1'b1 && cycle - start < limit)
      @(posedge clk);
    if (irq !== 1'b1)
      fail($sformatf("%s: no interrupt within %0d cycles", what, limit));
  endtask

  // ==========================================================================
  // Chip bring-up and streaming
  // ==========================================================================
  localparam int FRAME_CYCLES = 86_016;
  localparam int TABLE_POLLS  = 8;

  // Short frames of 8 lines of the empty case complete like a whole blank
  // frame in a sixth of the time, where a run needs many completions but no
  // particular result. Their longer blanking leaves the host time to read.
  localparam int SHORT_LINES  = 8;
  localparam int SHORT_BLANK  = 2560;
  localparam int SHORT_CYCLES = 16_000;

  logic [31:0] next_frame = 1;
  logic [31:0] lanes = 32'h4;

  // LANES is the design's choice, so the bench reads it and checks only its
  // range.
  task automatic read_lanes();
    read_reg(REG_CONFIG, lanes);
    check(lanes >= 2 && lanes <= 6, $sformatf("CONFIG reports %0d lanes", lanes));
  endtask

  task automatic start_chip();
    reset_chip(16);
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table build after reset");
    write_reg(REG_CTRL, CTRL_RUN);
    next_frame = 1;
  endtask

  string stream_names [$];
  logic  stream_done = 1'b0;

  task automatic stream_frames();
    logic cut;
    stream_done = 1'b0;
    foreach (stream_names[i]) begin
      load_image(stream_names[i]);
      u_sensor.send_frame(cut);
    end
    stream_done = 1'b1;
  endtask

  // The front end and the blob extractor take almost the same time from the
  // end of a whole frame to the back end's start, and irq follows the result
  // by 1 to 4 cycles. So the interrupt's delay after pix_fval falls, less
  // CYCLES, is the same for every whole frame within a few cycles, which
  // checks CYCLES itself. 3,300 to 3,308 cycles were seen over the cases.
  localparam int CYCLES_SPREAD = 12;

  longint handover = -1;

  function automatic void check_handover(input int fall_index, input int rise_index, input string tag);
    longint delay;
    if (fall_index >= fval_falls.size() || rise_index >= u_pins.irq_rise_cycle.size()) begin
      fail($sformatf("%s: no pix_fval fall or irq rise to time CYCLES against", tag));
      return;
    end
    delay = u_pins.irq_rise_cycle[rise_index] - fval_falls[fall_index] - longint'(result_block[WORD_CYCLES]);
    if (handover < 0)
      handover = delay;
    else if (delay > handover + CYCLES_SPREAD || delay < handover - CYCLES_SPREAD)
      fail($sformatf("%s: irq came %0d cycles after pix_fval fell and CYCLES is %0d, so the hand-over took %0d cycles, against %0d for an earlier frame",
                     tag, delay + result_block[WORD_CYCLES], result_block[WORD_CYCLES], delay, handover));
  endfunction

  // Frames go out back to back while the host takes each interrupt, reads the
  // result in one burst, checks it and acknowledges it.
  task automatic decode_stream(input string names [$]);
    expected_t expected [$];
    expected_t one;
    int        fall_base;
    int        rise_base;

    foreach (names[i]) begin
      load_expected(names[i], one);
      expected.push_back(one);
    end
    stream_names = names;
    fall_base = fval_falls.size();
    rise_base = u_pins.irq_rise_cycle.size();
    fork
      stream_frames();
    join_none
    foreach (expected[i]) begin
      wait_irq(3 * FRAME_CYCLES, $sformatf("frame %0d (%s)", next_frame, expected[i].name));
      read_results();
      compare_results(expected[i], next_frame);
      check_handover(fall_base + i, rise_base + i, $sformatf("frame %0d (%s)", next_frame, expected[i].name));
      acknowledge(next_frame);
      check(irq === 1'b0, $sformatf("irq still high after acknowledging frame %0d", next_frame));
      next_frame++;
    end
    wait (stream_done);
  endtask


  // ==========================================================================
  // Sensor control outputs
  // ==========================================================================
  // The bench keeps its own copy of CTRL and EXPOSE as last written. Once a
  // transfer has been over for SETTLE cycles, the pixel outputs must follow it.
  localparam logic [31:0] CTRL_RESET   = 32'h0000_0000;
  localparam logic [31:0] EXPOSE_RESET = 32'h0000_0100;
  localparam int          SETTLE       = 4;

  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_expose = EXPOSE_RESET;
  int          quiet_cycles = 0;
  longint      exposure_start = -1;
  int          exposures = 0;
  longint      fval_fall_cycle = 0;
  longint      fval_falls [$];

  always @(negedge rst_n) begin
    shadow_ctrl = CTRL_RESET;
    shadow_expose = EXPOSE_RESET;
  end

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_CTRL)
      shadow_ctrl = data & 32'h0000_000F;
    if (address == REG_EXPOSE)
      shadow_expose = data & 32'h0000_FFFF;
  endfunction

  always @(negedge clk) begin
    if (u_host.busy || rst_n !== 1'b1)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (u_pins.armed && quiet_cycles > SETTLE) begin
      if (pix_rst_n !== shadow_ctrl[CTRL_SENSOR])
        fail($sformatf("pix_rst_n is %b with CTRL 0x%0h", pix_rst_n, shadow_ctrl));
      if (pix_stby !== shadow_ctrl[CTRL_STANDBY])
        fail($sformatf("pix_stby is %b with CTRL 0x%0h", pix_stby, shadow_ctrl));
      if (pix_led !== (pix_exp & shadow_ctrl[CTRL_LED]))
        fail($sformatf("pix_led is %b with pix_exp %b and CTRL 0x%0h", pix_led, pix_exp, shadow_ctrl));
    end
  end

  // Every fall of pix_fval that the chip samples with the sensor running
  // starts a strobe on the phase-1 edge after that sample, EXPOSE pix_clk
  // periods long. The sensor launches the fall just after a phase-0 edge, so
  // the chip samples it 4 cycles later and the strobe rises 5 cycles later.
  localparam int EXPOSE_DELAY = 5;

  always @(negedge clk) begin
    if (!u_pins.armed || quiet_cycles <= SETTLE) begin
      exposure_start = pix_exp === 1'b1 ? 0 : -1;
    end else if (pix_exp === 1'b1 && exposure_start < 0) begin
      exposure_start = cycle;
      if (cycle != fval_fall_cycle + EXPOSE_DELAY)
        fail($sformatf("pix_exp rose %0d cycles after pix_fval fell", cycle - fval_fall_cycle));
    end else if (pix_exp === 1'b0 && exposure_start >= 0) begin
      if (exposure_start > 0) begin
        exposures++;
        if (cycle - exposure_start != 4 * shadow_expose)
          fail($sformatf("pix_exp lasted %0d cycles with EXPOSE %0d", cycle - exposure_start, shadow_expose));
      end
      exposure_start = -1;
    end
    if (u_pins.armed && quiet_cycles > SETTLE && cycle == fval_fall_cycle + EXPOSE_DELAY + 1 &&
        fval_fall_cycle > 0 && shadow_ctrl[CTRL_SENSOR] && shadow_expose != 0 && pix_exp !== 1'b1)
      fail("no exposure strobe after pix_fval fell");
  end

  // ==========================================================================
  // Register classes
  // ==========================================================================
  typedef struct packed {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  register_t register_list [$];

  function automatic void add_register(input logic [15:0] address, input logic [31:0] reset_value,
                                       input logic [31:0] writable);
    register_t entry;
    entry.address = address;
    entry.reset_value = reset_value;
    entry.writable = writable;
    register_list.push_back(entry);
  endfunction

  function automatic void build_register_list();
    register_list.delete();
    add_register(REG_ID,      CHIP_ID,      32'h0000_0000);
    add_register(REG_CTRL,    CTRL_RESET,   32'h0000_000F);
    add_register(REG_THRESH,  32'h0000_0020, 32'h0000_00FF);
    add_register(REG_WINDOW,  32'h0000_0040, 32'h0000_007F);
    add_register(REG_EXPOSE,  EXPOSE_RESET, 32'h0000_FFFF);
    add_register(REG_CONFIG,  lanes,        32'h0000_0000);
    add_register(REG_DROPPED, 32'h0000_0000, 32'h0000_0000);
    add_register(REG_XCOEF,   32'h0001_0110, 32'h01FF_01FF);
    add_register(REG_YCOEF,   32'h0001_012C, 32'h01FF_01FF);
    add_register(REG_COMMAND, 32'h0000_0000, 32'h0000_0000);
    add_register(REG_FRAME,   32'h0000_0000, 32'h0000_0000);
    add_register(REG_RESULT,  32'h0000_0000, 32'h0000_0000);
    add_register(REG_POS_X,   32'h0000_0000, 32'h0000_0000);
    add_register(REG_POS_Y,   32'h0000_0000, 32'h0000_0000);
    add_register(REG_CYCLES,  32'h0000_0000, 32'h0000_0000);
    add_register(REG_IRQ_ACK, 32'h0000_0000, 32'h0000_0000);
    add_register(REG_BIST,    32'h0000_0000, 32'h0000_0000);
    for (int row = 0; row < 10; row++)
      add_register(REG_SYMBOLS + 16'(row), 32'h0000_0000, 32'h0000_0000);
  endfunction

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  localparam logic [15:0] UNMAPPED [10] = '{16'h000C, 16'h000D, 16'h000B, 16'h000F, 16'h0016,
                                            16'h0019, 16'h001F, 16'h002A, 16'h0103, 16'hFFFF};

  function automatic logic skip_pattern(input logic [15:0] address);
    return address == REG_COMMAND || address == REG_IRQ_ACK || address == REG_STATUS;
  endfunction

  task automatic expect_all_registers(input string what, input logic [31:0] values [$]);
    foreach (register_list[i])
      expect_reg(register_list[i].address, values[i], '1, what);
  endtask

  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [31:0] values [$];
    logic [31:0] burst [$];
    logic [31:0] data;

    watchdog_cycles = 900_000;
    reset_chip(16);
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table build after reset");

    // reset values, read back to back
    read_lanes();
    build_register_list();
    values.delete();
    foreach (register_list[i])
      values.push_back(register_list[i].reset_value);
    expect_all_registers("reset value", values);
    expect_reg(REG_STATUS, 32'h0, '1, "STATUS after the table build");

    // stuck and bridged bits
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    foreach (patterns[p]) begin
      values.delete();
      foreach (register_list[i]) begin
        if (!skip_pattern(register_list[i].address))
          write_reg(register_list[i].address, patterns[p]);
        values.push_back((patterns[p] & register_list[i].writable) |
                         (register_list[i].reset_value & ~register_list[i].writable));
      end
      expect_all_registers($sformatf("after writing 0x%08h", patterns[p]), values);
    end

    // address decode, one value per register
    values.delete();
    foreach (register_list[i]) begin
      data = {register_list[i].address ^ 16'h5A3C, ~register_list[i].address};
      if (!skip_pattern(register_list[i].address))
        write_reg(register_list[i].address, data);
      values.push_back((data & register_list[i].writable) |
                       (register_list[i].reset_value & ~register_list[i].writable));
    end
    expect_all_registers("distinct values", values);

    // unmapped addresses
    foreach (UNMAPPED[i]) begin
      write_reg(UNMAPPED[i], 32'hFFFF_FFFF);
      expect_reg(UNMAPPED[i], 32'h0, '1, "unmapped address");
    end
    expect_all_registers("after writes to unmapped addresses", values);

    // interrupt against the acknowledged number
    check(irq === 1'b0, "irq high with no frame");
    write_reg(REG_IRQ_ACK, 32'hFFFF_A5C3);
    cycles(6);
    check(irq === 1'b1, "irq low with IRQ_ACK 0xA5C3 and FRAME 0");
    expect_reg(REG_IRQ_ACK, 32'h0000_A5C3, '1, "IRQ_ACK read back");
    write_reg(REG_IRQ_ACK, 32'h0001_0000);
    cycles(6);
    check(irq === 1'b0, "irq high with IRQ_ACK 0 and FRAME 0");

    // bursts, and the address wrapping from 0xFFFF
    u_host.read_burst(16'hFFFF, 2);
    check_header();
    check(u_host.words[0] === 32'h0 && u_host.words[1] === CHIP_ID,
          $sformatf("burst from 0xFFFF read 0x%08h 0x%08h", u_host.words[0], u_host.words[1]));
    u_host.read_burst(16'h7FFF, 2);
    check(u_host.words[0] === 32'h0 && u_host.words[1] === 32'h0,
          $sformatf("burst from 0x7FFF read 0x%08h 0x%08h", u_host.words[0], u_host.words[1]));
    u_host.words[0] = 32'h0000_00E1;
    u_host.words[1] = 32'h0000_00E2;
    u_host.write_burst(16'h8002, 2);
    burst = '{32'h0000_0031, 32'h0000_0019, 32'h0000_0123};
    expect_all_registers("after a burst write from 0x8002", values);
    write_burst(REG_THRESH, burst);
    u_host.read_burst(REG_ID, 11);
    check_header();
    check(u_host.words[0] === CHIP_ID, $sformatf("burst word ID read 0x%08h", u_host.words[0]));
    check(u_host.words[3] === 32'h31, $sformatf("burst word THRESH read 0x%08h", u_host.words[3]));
    check(u_host.words[4] === 32'h19, $sformatf("burst word WINDOW read 0x%08h", u_host.words[4]));
    check(u_host.words[5] === 32'h123, $sformatf("burst word EXPOSE read 0x%08h", u_host.words[5]));
    check(u_host.words[6] === lanes && u_host.words[7] === 32'h0,
          $sformatf("burst words CONFIG and DROPPED read 0x%08h 0x%08h", u_host.words[6], u_host.words[7]));
    check(u_host.words[10] === 32'h0, $sformatf("burst word COMMAND read 0x%08h", u_host.words[10]));
    expect_reg(REG_THRESH, 32'h31, '1, "THRESH after burst");
    expect_reg(REG_EXPOSE, 32'h123, '1, "EXPOSE after burst");

    // other command bytes are ignored to the end of the frame
    u_host.command_override = 8'h40;
    u_host.words[0] = 32'h0000_0099;
    u_host.write_burst(REG_THRESH, 1);
    u_host.command_override = 8'h81;
    u_host.read_burst(REG_ID, 1);
    check(u_host.words[0] === 32'h0 && u_host.header_miso === 32'h0,
          $sformatf("read with command 0x81 returned 0x%08h", u_host.words[0]));
    u_host.command_override = 8'hC0;
    u_host.words[0] = 32'h0000_0099;
    u_host.write_burst(REG_THRESH, 1);
    expect_reg(REG_THRESH, 32'h31, '1, "THRESH after frames with other command bytes");

    // sticky flags: a coefficient write during a rebuild and a BIST start with
    // CTRL.CAPTURE set, each cleared alone
    write_reg(REG_CTRL, 32'h1 << CTRL_CAPTURE);
    write_reg(REG_XCOEF, 32'h0001_0110);
    write_reg(REG_COMMAND, COMMAND_REBUILD);
    write_reg(REG_XCOEF, 32'h0003_0185);
    write_reg(REG_COMMAND, COMMAND_BIST);
    read_reg(REG_STATUS, data);
    check(data[10:8] === 3'b011, $sformatf("STATUS 0x%08h after a refused coefficient write and BIST start", data));
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table rebuild");
    expect_reg(REG_XCOEF, 32'h0001_0110, '1, "XCOEF after a refused write");
    write_reg(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h300, '1, "STATUS after writing 0");
    write_reg(REG_STATUS, 32'h1 << STATUS_COEF_REFUSED);
    expect_reg(REG_STATUS, 32'h100, '1, "STATUS after clearing COEF_REFUSED");
    write_reg(REG_STATUS, 32'h1 << STATUS_BIST_REFUSED);
    expect_reg(REG_STATUS, 32'h0, '1, "STATUS after clearing BIST_REFUSED");
    write_reg(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================
  localparam int          BIST_BUSY   = 2;
  localparam logic [31:0] BIST_PASSED = 32'h0000_0003;
  localparam int          BIST_POLLS  = 20;

  task automatic expect_bist_refused(input string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    check(status[STATUS_BIST_REFUSED] === 1'b1, $sformatf("%s: BIST start not refused, STATUS 0x%08h", what, status));
    check(status[STATUS_BIST] === 1'b0, $sformatf("%s: BIST running, STATUS 0x%08h", what, status));
    expect_reg(REG_BIST, 32'h0, '1, {what, ": BIST register after a refused start"});
    write_reg(REG_STATUS, 32'h1 << STATUS_BIST_REFUSED);
    read_reg(REG_STATUS, status);
    check(status[10:8] === 3'b000, $sformatf("%s: STATUS 0x%08h after clearing BIST_REFUSED", what, status));
  endtask

  // BIST takes 10,252 cycles and ends with a table rebuild of about 1,025.
  // STATUS is polled back to back, about 750 cycles apart, so the first poll
  // without BIST still sees the rebuild. TABLES stays set through BIST.
  task automatic run_clean_bist(input logic [31:0] command, input logic [31:0] ctrl_meanwhile);
    logic [31:0] data;
    int          polls;

    write_reg(REG_COMMAND, command);
    read_reg(REG_STATUS, data);
    check(data[3:0] === 4'b1100, $sformatf("STATUS 0x%08h after a BIST start, expected BIST and TABLES", data));
    check(data[STATUS_BIST_REFUSED] === 1'b0, $sformatf("idle BIST start refused, STATUS 0x%08h", data));
    expect_reg(REG_BIST, 32'h1 << BIST_BUSY, '1, "BIST register while running");
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_reg(REG_STATUS, 32'h1 << STATUS_BIST_REFUSED | 32'hC, '1, "STATUS after a start during BIST");
    write_reg(REG_STATUS, 32'h1 << STATUS_BIST_REFUSED);
    write_reg(REG_CTRL, ctrl_meanwhile);
    expect_reg(REG_CTRL, ctrl_meanwhile, '1, "CTRL written during BIST");
    polls = 0;
    do begin
      read_reg(REG_STATUS, data);
      polls++;
    end while (data[STATUS_BIST] && polls < BIST_POLLS);
    check(data[3:0] === 4'b0100, $sformatf("STATUS 0x%08h after BIST, expected the table rebuild alone", data));
    expect_reg(REG_BIST, BIST_PASSED, '1, "BIST result");
    bist_word = BIST_PASSED;
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table rebuild after BIST");
  endtask

  task automatic run_bist();
    expected_t   expected;
    logic [31:0] data;
    logic        cut;

    watchdog_cycles = 5 * FRAME_CYCLES;
    load_expected("rot00_s120", expected);
    load_image("rot00_s120");

    // refused during the table build after reset
    reset_chip(16);
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_bist_refused("start during the table build after reset");
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table build after reset");

    // refused with CTRL.CAPTURE set on an idle chip
    write_reg(REG_CTRL, 32'h1 << CTRL_CAPTURE);
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_bist_refused("start with CTRL.CAPTURE set");

    // refused while a frame streams, while it is still captured after
    // CTRL.CAPTURE falls, and while the back end decodes it
    write_reg(REG_CTRL, CTRL_RUN);
    fork
      u_sensor.send_frame(cut);
    join_none
    wait (u_sensor.row_now == 30);
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_bist_refused("start during a streaming frame");
    write_reg(REG_CTRL, CTRL_RUN & ~(32'h1 << CTRL_CAPTURE));
    wait (u_sensor.row_now == 90);
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_bist_refused("start during a frame captured after CTRL.CAPTURE fell");
    wait_frame_end();
    cycles(4000);
    read_reg(REG_STATUS, data);
    check(data[3:0] === 4'b0010, $sformatf("STATUS 0x%08h while the back end decodes", data));
    write_reg(REG_COMMAND, COMMAND_BIST);
    expect_bist_refused("start while the back end decodes");
    wait_irq(2 * FRAME_CYCLES, "frame under refused BIST starts");
    read_results();
    compare_results(expected, 1);
    acknowledge(1);
    wait (!u_sensor.streaming);

    // clean run, with CTRL.CAPTURE set again while it runs
    run_clean_bist(COMMAND_BIST, CTRL_RUN);

    // frame after BIST
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "frame after BIST");
    read_results();
    compare_results(expected, 2);
    acknowledge(2);
  endtask

  // ==========================================================================
  // Run: tables
  // ==========================================================================
  // A register file holds two values: XCOEF and YCOEF of its cases, or
  // THRESH and WINDOW.
  task automatic load_coefficients(input string name, output logic [31:0] values [$]);
    logic [32:0] staging [2];
    string       path;
    int          handle;

    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL cannot read %s", path);
    $fclose(handle);
    staging = '{{1'b1, 32'h0}, {1'b1, 32'h0}};
    $readmemh(path, staging);
    values.delete();
    foreach (staging[i]) begin
      if (staging[i][32])
        $fatal(1, "BENCH FAIL %s has fewer than 2 values", path);
      values.push_back(staging[i][31:0]);
    end
  endtask

  // A write takes effect about 650 cycles after its frame starts, and the
  // decoder reads the tables in the last 70 cycles before a result.
  localparam int WRITE_LATENCY  = 650;
  localparam int DECODE_WINDOW  = 70;

  task automatic run_tables();
    expected_t   plain;
    expected_t   other;
    logic [31:0] data;
    logic [31:0] coefficients [$];
    logic [31:0] plain_coefficients [$];
    logic [31:0] other_coefficients [$];
    logic        cut;
    longint      plain_lead;
    longint      other_lead;

    watchdog_cycles = 8 * FRAME_CYCLES;
    load_expected("rot15_s110", plain);
    load_expected("altseq0", other);
    load_coefficients("coef", plain_coefficients);
    load_coefficients("altseq", other_coefficients);
    start_chip();

    // BIST with a rebuild in the same command, then a frame
    write_reg(REG_CTRL, CTRL_RUN & ~(32'h1 << CTRL_CAPTURE));
    run_clean_bist(COMMAND_BIST | COMMAND_REBUILD, CTRL_RUN);
    load_image("rot15_s110");
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "frame after BIST");
    plain_lead = u_pins.irq_rise_cycle[$] - fval_fall_cycle;
    read_results();
    compare_results(plain, 1);
    acknowledge(1);

    // coefficient write during a build
    write_reg(REG_COMMAND, COMMAND_REBUILD);
    write_reg(REG_XCOEF, other_coefficients[0]);
    read_reg(REG_STATUS, data);
    check(data[STATUS_COEF_REFUSED] === 1'b1, $sformatf("coefficient write during a build not refused: 0x%08h", data));
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "commanded rebuild");
    expect_reg(REG_XCOEF, plain_coefficients[0], '1, "XCOEF after a refused write");
    write_reg(REG_STATUS, 32'h1 << STATUS_COEF_REFUSED);
    expect_reg(REG_STATUS, 32'h0, '1, "STATUS after clearing the refused flag");

    // new sequence
    write_burst(REG_XCOEF, other_coefficients);
    write_reg(REG_COMMAND, COMMAND_REBUILD);
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "rebuild with new coefficients");
    load_image("altseq0");
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "frame with the new sequence");
    other_lead = u_pins.irq_rise_cycle[$] - fval_fall_cycle;
    read_results();
    compare_results(other, 2);
    acknowledge(2);

    // rebuild command while the decoder reads the tables: it waits
    write_burst(REG_XCOEF, plain_coefficients);
    fork
      u_sensor.send_frame(cut);
    join_none
    wait_frame_end();
    wait_until(fval_fall_cycle + other_lead - DECODE_WINDOW / 2 - WRITE_LATENCY);
    write_reg(REG_COMMAND, COMMAND_REBUILD);
    check(irq === 1'b0, "rebuild command landed after the decode, not during it");
    wait_irq(2 * FRAME_CYCLES, "frame decoded across a rebuild command");
    read_results();
    compare_results(other, 3);
    acknowledge(3);
    wait (!u_sensor.streaming);
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "rebuild after the decode");

    // rebuild command just before the decoder starts: the frame is not decoded
    load_image("rot15_s110");
    fork
      u_sensor.send_frame(cut);
    join_none
    wait_frame_end();
    wait_until(fval_fall_cycle + plain_lead - 4 * DECODE_WINDOW - WRITE_LATENCY);
    write_reg(REG_COMMAND, COMMAND_REBUILD);
    wait_irq(2 * FRAME_CYCLES, "frame that met a rebuild");
    read_results();
    check(result_block[WORD_FRAME] === 4, $sformatf("FRAME read %0d, expected 4", result_block[WORD_FRAME]));
    check(result_block[WORD_RESULT] === {6'h0, plain.word[EXPECT_OVER][0], plain.word[EXPECT_DOTS][8:0], 16'h0022},
          $sformatf("frame that met a rebuild: RESULT read 0x%08h", result_block[WORD_RESULT]));
    check(result_block[WORD_POS_X] === 32'h0 && result_block[WORD_POS_Y] === 32'h0,
          "frame that met a rebuild has a position");
    acknowledge(4);
    wait (!u_sensor.streaming);
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "rebuild before the decode");

    // default sequence again
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "frame with the default sequence");
    read_results();
    compare_results(plain, 5);
    acknowledge(5);
  endtask

  // ==========================================================================
  // Timing helpers
  // ==========================================================================
  always @(negedge pix_fval) begin
    fval_fall_cycle = cycle;
    fval_falls.push_back(cycle);
  end

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_frame_end();
    @(negedge pix_fval);
    fval_fall_cycle = cycle;
  endtask

  // ==========================================================================
  // Run: irq
  // ==========================================================================
  // The acknowledge of frame k-1 is timed to reach the core on each cycle
  // from SWEEP before to SWEEP after frame k completes. Frame k must still
  // interrupt, and no low pulse may be shorter than a pix_clk period, which
  // the pin monitor's phase rule enforces.
  localparam int SWEEP = 6;

  task automatic run_irq();
    expected_t expected;
    string     names [$];
    longint    lead;
    longint    latency;
    longint    start;
    longint    target;
    int        falls;
    int        frame_number;

    watchdog_cycles = (2 * SWEEP + 6) * SHORT_CYCLES;
    load_expected("empty", expected);
    for (int i = 0; i < 2 * SWEEP + 3; i++)
      names.push_back("empty");
    u_sensor.rows = SHORT_LINES;
    u_sensor.frame_blank = SHORT_BLANK;
    start_chip();
    stream_names = names;
    fork
      stream_frames();
    join_none

    // frame 1: completion time after the frame's end, and acknowledge latency
    wait_frame_end();
    wait_irq(2 * SHORT_CYCLES, "frame 1");
    lead = u_pins.irq_rise_cycle[$] - fval_fall_cycle;
    read_results();
    compare_results(expected, 1);
    start = cycle;
    fork
      acknowledge(1);
    join_none
    while (irq !== 1'b0 && cycle < start + 4000)
      @(posedge clk);
    latency = cycle - start;
    check(irq === 1'b0, "irq still high after acknowledging frame 1");
    wait (!u_host.busy);
    $display("bench: frame completes %0d cycles after pix_fval falls, acknowledge takes %0d cycles", lead, latency);

    // frame 2 stays unacknowledged
    wait_irq(2 * SHORT_CYCLES, "frame 2");
    expect_frame_head(expected, 2);

    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      frame_number = offset + SWEEP + 3;
      wait_frame_end();
      target = fval_fall_cycle + lead + offset - latency;
      wait_until(target);
      falls = u_pins.irq_falls;
      acknowledge(frame_number - 1);
      wait_until(fval_fall_cycle + lead + 64);
      check(irq === 1'b1, $sformatf("frame %0d lost its interrupt, acknowledge at offset %0d", frame_number, offset));
      check(u_pins.irq_falls - falls <= 1,
            $sformatf("irq fell %0d times around frame %0d", u_pins.irq_falls - falls, frame_number));
      expect_frame_head(expected, frame_number);
    end

    // last acknowledge clears it
    acknowledge(2 * SWEEP + 3);
    cycles(64);
    check(irq === 1'b0, "irq still high after acknowledging the last frame");
    falls = u_pins.irq_falls;
    cycles(2000);
    check(irq === 1'b0 && u_pins.irq_falls == falls, "irq moved with no new frame");
    check(u_pins.irq_rises <= 2 * SWEEP + 3, $sformatf("%0d interrupts for %0d frames", u_pins.irq_rises, 2 * SWEEP + 3));
  endtask

  // ==========================================================================
  // Run: snapshot
  // ==========================================================================
  // A burst into the result block copies the whole result at its first word,
  // so a burst that overlaps a completion returns one frame or the other.
  localparam int SNAPSHOT_DELAY = 285;

  function automatic void compare_either(input expected_t older, input expected_t newer, input int frame_number,
                                         output int seen);
    seen = result_block[WORD_FRAME];
    if (seen == frame_number - 1)
      compare_results(older, frame_number - 1);
    else
      compare_results(newer, frame_number);
  endfunction

  task automatic run_snapshot();
    expected_t cases [2];
    string     names [$];
    longint    lead;
    int        offsets [3];
    int        seen;

    watchdog_cycles = 8 * FRAME_CYCLES;
    load_expected("rot00_s110", cases[0]);
    load_expected("rot45_s132", cases[1]);
    names = '{"rot00_s110", "rot45_s132", "rot00_s110", "rot45_s132", "rot00_s110"};
    start_chip();
    stream_names = names;
    fork
      stream_frames();
    join_none

    wait_frame_end();
    wait_irq(2 * FRAME_CYCLES, "frame 1");
    lead = u_pins.irq_rise_cycle[$] - fval_fall_cycle;
    read_results();
    compare_results(cases[0], 1);
    acknowledge(1);

    // burst that spans the completion of frame 2
    wait_frame_end();
    wait_until(fval_fall_cycle + lead - 4000);
    read_results();
    check(irq === 1'b1, "frame 2 completed outside the long burst");
    compare_results(cases[0], 1);
    read_results();
    compare_results(cases[1], 2);
    acknowledge(2);

    // bursts whose first word meets the completion
    offsets = '{-6, 0, 6};
    foreach (offsets[i]) begin
      wait_frame_end();
      wait_until(fval_fall_cycle + lead - SNAPSHOT_DELAY + offsets[i]);
      read_results();
      compare_either(cases[(i + 1) % 2], cases[i % 2], i + 3, seen);
      $display("bench: burst at offset %0d returned frame %0d", offsets[i], seen);
      read_results();
      compare_results(cases[i % 2], i + 3);
      acknowledge(i + 3);
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  // Pulses rst_n while the host is at the given bit of its transfer.
  task automatic reset_at_bit(input int bit_number);
    wait (u_host.busy && u_host.bits_done == bit_number);
    pulse_reset(3);
  endtask

  task automatic run_resets();
    expected_t   blank;
    expected_t   whole [2];
    logic [31:0] data;
    logic [31:0] burst [$];
    logic        cut;

    watchdog_cycles = 6 * FRAME_CYCLES;
    load_expected("empty", blank);
    load_expected("rot30_s132", whole[0]);
    load_expected("rot15_s120", whole[1]);
    start_chip();

    // core reset in a read: bits after the reset read as zero
    fork
      u_host.read_word(REG_ID, data);
      reset_at_bit(44);
    join
    check(data === (CHIP_ID & 32'hFFF0_0000), $sformatf("read cut by a core reset returned 0x%08h", data));
    expect_reg(REG_ID, CHIP_ID, '1, "first read after a core reset in a read");

    // core reset in a burst write. From the bit after the reset the frame
    // reads as a write of 0x77 to THRESH, and from the bit before it as a
    // write of 0xB to CTRL, so an SPI port that restarts there is seen.
    burst = '{32'h0044_0000, 32'h0300_0000, 32'h7700_0000, 32'h0000_0099};
    foreach (burst[i])
      u_host.words[i] = burst[i];
    fork
      u_host.write_burst(REG_THRESH, 4);
      reset_at_bit(40);
    join
    shadow_ctrl = CTRL_RESET;
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after a core reset in a burst write");
    expect_reg(REG_THRESH, 32'h20, '1, "THRESH after a core reset in a burst write");
    expect_reg(REG_WINDOW, 32'h40, '1, "WINDOW after a core reset in a burst write");
    expect_reg(REG_EXPOSE, EXPOSE_RESET, '1, "EXPOSE after a core reset in a burst write");
    burst = '{32'h0000_0033, 32'h0000_0022, 32'h0000_0011};
    write_burst(REG_THRESH, burst);
    u_host.read_burst(REG_THRESH, 3);
    check(u_host.words[0] === 32'h33 && u_host.words[1] === 32'h22 && u_host.words[2] === 32'h11,
          "burst write after a core reset in a burst write");

    // a frame that starts while rst_n is low writes nothing
    fork
      reset_chip(16);
      begin
        wait (rst_n === 1'b0);
        write_reg(REG_THRESH, 32'h0000_0066);
      end
    join
    expect_reg(REG_THRESH, 32'h20, '1, "THRESH after a write that started in reset");

    // core reset with spi_cs_n high, then an access at once
    reset_chip(16);
    write_reg(REG_THRESH, 32'h0000_0077);
    expect_reg(REG_THRESH, 32'h77, '1, "first write after a core reset");
    reset_chip(16);
    expect_reg(REG_ID, CHIP_ID, '1, "first read after a core reset");
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table build after reset");

    // spi_cs_n cut in a header, in a word and in a burst
    u_host.cut_at_bit = 10;
    u_host.read_word(REG_ID, data);
    expect_reg(REG_ID, CHIP_ID, '1, "read after a cut header");
    u_host.cut_at_bit = 40;
    u_host.write_word(REG_THRESH, 32'h0000_0055);
    expect_reg(REG_THRESH, 32'h20, '1, "THRESH after a cut write word");
    u_host.cut_at_bit = 44;
    u_host.read_word(REG_ID, data);
    expect_reg(REG_ID, CHIP_ID, '1, "read after a cut read word");
    burst = '{32'h0000_0041, 32'h0000_0042};
    foreach (burst[i])
      u_host.words[i] = burst[i];
    u_host.cut_at_bit = 24 + 32 + 20;
    u_host.write_burst(REG_THRESH, 2);
    expect_reg(REG_THRESH, 32'h41, '1, "first word of a cut burst");
    expect_reg(REG_WINDOW, 32'h40, '1, "cut second word of a burst");

    // core reset in a short blank frame, then a whole frame
    write_reg(REG_CTRL, CTRL_RUN);
    load_image("empty");
    u_sensor.rows = SHORT_LINES;
    u_sensor.frame_blank = SHORT_BLANK;
    u_sensor.send_frame(cut);
    wait_irq(SHORT_CYCLES, "blank frame before the core reset");
    read_results();
    compare_results(blank, 1);
    acknowledge(1);
    fork
      u_sensor.send_frame(cut);
    join_none
    wait (u_sensor.row_now == SHORT_LINES / 2);
    reset_chip(16);
    read_reg(REG_STATUS, data);
    check(data === 32'h1 << STATUS_TABLE, $sformatf("STATUS 0x%08h in the first access after a core reset", data));
    check(irq === 1'b0, "irq high after a core reset");
    expect_reg(REG_FRAME, 32'h0, '1, "FRAME after a core reset");
    wait (!u_sensor.streaming);
    check(cut === 1'b1, "sensor not stopped by the core reset");
    wait_status_clear(STATUS_TABLE, TABLE_POLLS, "table build after reset");
    write_reg(REG_CTRL, CTRL_RUN);
    load_image(whole[0].name);
    u_sensor.rows = 128;
    u_sensor.frame_blank = 1024;
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "first frame after a core reset");
    read_results();
    compare_results(whole[0], 1);
    acknowledge(1);

    // sensor reset, then standby, each in a short blank frame: the lines
    // received in full still make a frame
    load_image("empty");
    u_sensor.rows = SHORT_LINES;
    u_sensor.frame_blank = SHORT_BLANK;
    fork
      u_sensor.send_frame(cut);
    join_none
    wait (u_sensor.row_now == SHORT_LINES / 2);
    write_reg(REG_CTRL, CTRL_RUN & ~(32'h1 << CTRL_SENSOR));
    wait (!u_sensor.streaming);
    check(cut === 1'b1, "sensor not stopped by pix_rst_n");
    write_reg(REG_CTRL, CTRL_RUN);
    wait_irq(SHORT_CYCLES, "frame cut by the sensor reset");
    read_results();
    compare_results(blank, 2);
    acknowledge(2);

    fork
      u_sensor.send_frame(cut);
    join_none
    wait (u_sensor.row_now == SHORT_LINES / 2);
    write_reg(REG_CTRL, CTRL_RUN | (32'h1 << CTRL_STANDBY));
    wait (!u_sensor.streaming);
    check(cut === 1'b1, "sensor not stopped by pix_stby");
    write_reg(REG_CTRL, CTRL_RUN);
    wait_irq(SHORT_CYCLES, "frame cut by the sensor standby");
    read_results();
    compare_results(blank, 3);
    acknowledge(3);

    load_image(whole[1].name);
    u_sensor.rows = 128;
    u_sensor.frame_blank = 1024;
    u_sensor.send_frame(cut);
    wait_irq(2 * FRAME_CYCLES, "frame after the sensor reset and standby");
    read_results();
    compare_results(whole[1], 4);
    acknowledge(4);
  endtask

  // ==========================================================================
  // Run: rotations, extremes and workload
  // ==========================================================================
  task automatic run_rotations();
    string names [$];
    names = '{"rot30_s110", "rot45_s110", "rot30_s120", "rot45_s120", "rot00_s132", "rot15_s132",
              "turn060", "turn150", "turn240", "turn330"};
    watchdog_cycles = (names.size() + 3) * FRAME_CYCLES;
    start_chip();
    decode_stream(names);
  endtask

  // A 2-line frame that follows a whole frame completes about 5,000 cycles
  // after it, long before any back end at 2 to 6 lanes is done, so it is
  // dropped. One sent after the result is taken.
  task automatic run_extremes();
    string       names [$];
    expected_t   whole;
    expected_t   blank;
    logic [31:0] data;
    logic [31:0] settings [$];
    string       setting_names [2];
    logic        cut;

    names = '{"saturate", "blobs300", "empty", "noisy", "speckle", "tilt25", "margin0", "margin1", "margin2", "margin3"};
    watchdog_cycles = (names.size() + 6) * FRAME_CYCLES;
    setting_names = '{"setting0", "setting1"};
    load_expected("rot45_s120", whole);
    load_expected("empty", blank);
    start_chip();
    decode_stream(names);

    // other thresholds and windows: setting0 has more blobs than labels but
    // keeps fewer dots than a bank holds
    foreach (setting_names[i]) begin
      load_coefficients(setting_names[i], settings);
      write_reg(REG_THRESH, settings[0]);
      write_reg(REG_WINDOW, settings[1]);
      decode_stream('{setting_names[i]});
    end
    write_reg(REG_THRESH, 32'h20);
    write_reg(REG_WINDOW, 32'h40);

    // a frame dropped while the back end is busy
    expect_reg(REG_DROPPED, 32'h0, '1, "DROPPED before any drop");
    load_image(whole.name);
    u_sensor.send_frame(cut);
    load_image("empty");
    u_sensor.rows = 2;
    u_sensor.send_frame(cut);
    wait_irq(FRAME_CYCLES, "whole frame before the dropped one");
    read_results();
    compare_results(whole, next_frame);
    acknowledge(next_frame);
    u_sensor.send_frame(cut);
    wait_irq(SHORT_CYCLES, "frame after the dropped one");
    read_results();
    compare_results(blank, next_frame + 2);
    acknowledge(next_frame + 2);
    expect_reg(REG_DROPPED, 32'h1, '1, "DROPPED after one drop");
    read_reg(REG_STATUS, data);
    check(data[10:8] === 3'b100, $sformatf("STATUS 0x%08h after a dropped frame", data));
    write_reg(REG_STATUS, 32'h1 << STATUS_DROPPED);
    expect_reg(REG_STATUS, 32'h0, '1, "STATUS after clearing DROPPED");
  endtask

  task automatic run_workload();
    string names [$];
    names = '{"dense0", "dense1", "dense2", "dense0"};
    watchdog_cycles = (names.size() + 3) * FRAME_CYCLES;
    start_chip();
    read_lanes();
    decode_stream(names);
    check(u_pins.irq_rises == names.size(), $sformatf("%0d interrupts for %0d frames", u_pins.irq_rises, names.size()));
    $display("FIGURE decode_cycles %0d", max_decode_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE frame_cycles %0d", u_pins.max_irq_interval());
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run: pixel
  // ==========================================================================
  task automatic run_pixel();
    logic [31:0] lengths [3];
    logic        cut;
    int          strobes_before;

    watchdog_cycles = 400_000;
    reset_chip(16);
    cycles(16);
    check(pix_rst_n === 1'b0 && pix_stby === 1'b0 && pix_exp === 1'b0 && pix_led === 1'b0,
          $sformatf("sensor outputs after reset rst_n=%b stby=%b exp=%b led=%b", pix_rst_n, pix_stby, pix_exp, pix_led));

    // every CTRL value, each bit set and cleared
    for (int value = 0; value < 16; value++) begin
      write_reg(REG_CTRL, 32'(value ^ (value >> 1)));
      cycles(SETTLE + 2);
    end

    // exposure strobes after short frames
    load_image("empty");
    lengths = '{32'd1, 32'd2, 32'd37};
    u_sensor.rows = 2;
    u_sensor.frame_blank = 64;
    foreach (lengths[i]) begin
      write_reg(REG_EXPOSE, lengths[i]);
      write_reg(REG_CTRL, i == 1 ? (CTRL_RUN & ~(32'h1 << CTRL_LED)) : CTRL_RUN);
      strobes_before = exposures;
      fork
        u_sensor.send_frame(cut);
      join_none
      wait_frame_end();
      cycles(EXPOSE_DELAY + 2);
      check(pix_exp === 1'b1, $sformatf("no exposure strobe after the frame with EXPOSE %0d", lengths[i]));
      wait (!u_sensor.streaming);
      cycles(4 * lengths[i] + 16);
      check(exposures == strobes_before + 1, $sformatf("%0d exposure strobes after one frame", exposures - strobes_before));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    rst_n = 1'b0;
    cycles(4);

    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "bist":      run_bist();
      "resets":    run_resets();
      "tables":    run_tables();
      "irq":       run_irq();
      "rotations": run_rotations();
      "extremes":  run_extremes();
      "snapshot":  run_snapshot();
      "pixel":     run_pixel();
      default:     fail($sformatf("no run named %s", test_name));
    endcase

    finish();
  end

endmodule
