// ============================================================================
// pin_monitor.sv: output timing assertions at the chip pins
// ============================================================================
`timescale 1ns/1ps

module pin_monitor (
  input logic clk,
  input logic rst_n,
  input logic pix_clk,
  input logic irq,
  input logic pix_exp,
  input logic pix_led,
  input logic pix_rst_n,
  input logic pix_stby,
  input logic spi_sck,
  input logic spi_cs_n,
  input logic spi_miso,
  input logic [3:0] scan_out
);

  localparam int SETTLE_CYCLES = 8;

  int failures = 0;

  // ==========================================================================
  // Reset awareness
  // ==========================================================================
  // Nothing is judged until reset has acted and pix_clk has risen once after
  // it, because gate-level runs start from random states.
  logic    armed = 1'b0;
  int      high_cycles = 0;
  realtime reset_edge = -1.0;

  always @(negedge rst_n) begin
    armed = 1'b0;
    high_cycles = 0;
    reset_edge = $realtime;
  end

  // ==========================================================================
  // Core edge phase
  // ==========================================================================
  // Pins are sampled on falling clk, so exactly one core edge lies between
  // two samples. phase is the phase of that edge, 0 being the edge that
  // raises pix_clk.
  logic       last_pix_clk = 1'b0;
  logic       last_irq = 1'b0;
  logic [3:0] last_pixel_out = '0;
  int         phase = 0;
  logic       judged = 1'b0;
  longint     cycle = 0;

  longint irq_rise_cycle [$];
  int     irq_rises = 0;
  int     irq_falls = 0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    logic [3:0] pixel_out;
    logic       rose;

    pixel_out = {pix_exp, pix_led, pix_rst_n, pix_stby};
    rose = pix_clk === 1'b1 && last_pix_clk === 1'b0;
    phase = rose ? 0 : phase + 1;

    if (rst_n !== 1'b1) begin
      high_cycles = 0;
      armed = 1'b0;
    end else begin
      high_cycles++;
      if (!armed && high_cycles >= SETTLE_CYCLES && rose)
        armed = 1'b1;
    end

    if (armed && judged) begin
      if ($isunknown({pix_clk, irq, pixel_out, spi_miso}))
        fail($sformatf("unknown output pix_clk=%b irq=%b pixel=%b spi_miso=%b", pix_clk, irq, pixel_out, spi_miso));
      if (scan_out !== 4'h0)
        fail($sformatf("scan_out is %b with test_mode low", scan_out));
      if (phase > 3 || pix_clk !== (phase < 2))
        fail($sformatf("pix_clk=%b at phase %0d, expected high in phases 0 and 1 of 4", pix_clk, phase));
      if (irq !== last_irq && phase != 0)
        fail($sformatf("irq changed to %b on a phase-%0d edge, only phase 0 is allowed", irq, phase));
      if (pixel_out !== last_pixel_out && phase != 1)
        fail($sformatf("pixel outputs {exp,led,rst_n,stby} changed %b -> %b on a phase-%0d edge, only phase 1 is allowed",
                       last_pixel_out, pixel_out, phase));
      if (spi_cs_n === 1'b1 && spi_miso !== 1'b0)
        fail("spi_miso not low while spi_cs_n is high");
      if (irq === 1'b1 && last_irq === 1'b0) begin
        irq_rise_cycle.push_back(cycle);
        irq_rises++;
      end
      if (irq === 1'b0 && last_irq === 1'b1)
        irq_falls++;
    end

    judged = armed;
    last_pix_clk = pix_clk;
    last_irq = irq;
    last_pixel_out = pixel_out;
  end

  // ==========================================================================
  // MISO launch edge
  // ==========================================================================
  // While selected, spi_miso may change only on a rising spi_sck, on a
  // spi_cs_n edge or when rst_n falls.
  realtime sck_rise = -1.0;
  realtime cs_edge = -1.0;

  always @(posedge spi_sck)
    sck_rise = $realtime;

  always @(spi_cs_n)
    cs_edge = $realtime;

  always @(spi_miso) begin
    if (armed && spi_cs_n === 1'b0 && $realtime != sck_rise && $realtime != cs_edge && $realtime != reset_edge)
      fail($sformatf("spi_miso changed to %b between rising spi_sck edges", spi_miso));
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %0t pins: %s", $time, message);
  endfunction

  // ==========================================================================
  // Interrupt spacing
  // ==========================================================================
  function automatic longint max_irq_interval();
    longint longest = 0;
    for (int i = 1; i < irq_rise_cycle.size(); i++)
      if (irq_rise_cycle[i] - irq_rise_cycle[i - 1] > longest)
        longest = irq_rise_cycle[i] - irq_rise_cycle[i - 1];
    return longest;
  endfunction

endmodule
