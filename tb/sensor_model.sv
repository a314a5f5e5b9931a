// ============================================================================
// sensor_model.sv: camera sensor driving frames on pix_clk
// ============================================================================
`timescale 1ns/1ps

module sensor_model (
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic       pix_stby,
  output logic [7:0] pix_d,
  output logic       pix_fval,
  output logic       pix_lval
);

  localparam int      SIDE   = 128;
  localparam realtime LAUNCH = 2.0;

  // ==========================================================================
  // Frame timing in pix_clk periods
  // ==========================================================================
  int line_blank  = 32;
  int frame_blank = 1024;
  int fval_lead   = 8;
  int fval_trail  = 8;
  int rows        = SIDE;
  int wake        = 16;

  logic [7:0] image [SIDE * SIDE];
  logic       streaming = 1'b0;
  int         row_now = -1;

  initial begin
    pix_d    = 8'h00;
    pix_fval = 1'b0;
    pix_lval = 1'b0;
    fill(8'hC8);
  end

  function automatic logic running();
    return pix_rst_n === 1'b1 && pix_stby === 1'b0;
  endfunction

  // A value of 9'h100 cannot come from a two-digit entry, so it marks pixels
  // that the file did not supply.
  task automatic load(input string path);
    logic [8:0] staging [SIDE * SIDE];
    int         handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL sensor: cannot read %s", path);
    $fclose(handle);
    for (int i = 0; i < SIDE * SIDE; i++)
      staging[i] = 9'h100;
    $readmemh(path, staging);
    for (int i = 0; i < SIDE * SIDE; i++) begin
      if (staging[i][8])
        $fatal(1, "BENCH FAIL sensor: %s has fewer than %0d pixels", path, SIDE * SIDE);
      image[i] = staging[i][7:0];
    end
  endtask

  task automatic fill(input logic [7:0] value);
    for (int i = 0; i < SIDE * SIDE; i++)
      image[i] = value;
  endtask

  // Each value is launched shortly after the rising pix_clk at the chip's pin
  // and held one pix_clk period, so the chip samples it on the next rise.
  task automatic tick(input logic fval, input logic lval, input logic [7:0] data);
    @(posedge pix_clk);
    #(LAUNCH);
    pix_fval = fval;
    pix_lval = lval;
    pix_d    = data;
  endtask

  task automatic idle(input int periods);
    for (int i = 0; i < periods; i++)
      tick(1'b0, 1'b0, 8'($urandom));
  endtask

  // ==========================================================================
  // One frame
  // ==========================================================================
  // A sensor held in reset drops the frame at once. One put in standby
  // finishes the line under way first, because the front end takes only
  // whole lines of 128 pixels. Either returns with cut set.
  task automatic send_frame(output logic cut);
    cut = 1'b0;
    streaming = 1'b1;
    if (!running()) begin
      while (!running())
        idle(1);
      idle(wake);
    end

    for (int i = 0; i < fval_lead && !cut; i++) begin
      tick(1'b1, 1'b0, 8'($urandom));
      cut = !running();
    end

    for (int row = 0; row < rows && !cut; row++) begin
      row_now = row;
      for (int col = 0; col < SIDE && !cut; col++) begin
        tick(1'b1, 1'b1, image[row * SIDE + col]);
        cut = pix_rst_n !== 1'b1;
      end
      cut |= !running();
      for (int i = 0; i < line_blank && !cut && row < rows - 1; i++) begin
        tick(1'b1, 1'b0, 8'($urandom));
        cut = !running();
      end
    end

    for (int i = 0; i < fval_trail && !cut; i++) begin
      tick(1'b1, 1'b0, 8'($urandom));
      cut = !running();
    end

    tick(1'b0, 1'b0, 8'($urandom));
    row_now = -1;
    idle(frame_blank - 1);
    streaming = 1'b0;
  endtask

endmodule
