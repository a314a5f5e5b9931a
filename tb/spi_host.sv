// ============================================================================
// spi_host.sv: SPI mode 0 master for the host port
// ============================================================================
`timescale 1ns/1ps

module spi_host (
  input  logic clk,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam realtime HALF_PERIOD  = 50.0;
  localparam int      MAX_WORDS    = 64;
  localparam int      READ_HEADER  = 32;
  localparam int      WRITE_HEADER = 24;

  // A frame starts a little after a core clock edge, at one of four offsets.
  // No offset is a multiple of 20 ps, so no SCK or select edge ever falls on
  // a core clock edge, where the order of events would be a simulator race.
  localparam realtime ALIGN [4] = '{1.003, 3.173, 5.343, 7.513};

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  logic [31:0] words [MAX_WORDS];
  logic [31:0] header_miso;
  logic        write_miso;
  int          cut_at_bit = -1;
  logic [7:0]  command_override = 8'h00;
  logic        cut;
  logic        busy = 1'b0;
  int          transfers = 0;
  int          bits_done = 0;

  initial begin
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // ==========================================================================
  // Bit and frame
  // ==========================================================================
  // The slave launches each MISO bit on the rising edge that samples the
  // previous one, so the master samples just before it raises SCK.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(HALF_PERIOD);
    in_bit = spi_miso;
    spi_sck = 1'b1;
    bits_done++;
    #(HALF_PERIOD);
    spi_sck = 1'b0;
  endtask

  task automatic select();
    @(posedge clk);
    #(ALIGN[transfers % 4]);
    spi_cs_n = 1'b0;
  endtask

  task automatic deselect();
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * HALF_PERIOD);
  endtask

  // words[] holds the write data and receives the read data. A frame stops
  // with spi_cs_n high after cut_at_bit bits when that is not negative.
  task automatic transfer(input logic read, input logic [15:0] address, input int count);
    logic [7:0]  command;
    logic [31:0] header;
    int          header_bits;
    int          bit_index;
    logic        in_bit;

    busy = 1'b1;
    cut = 1'b0;
    command = command_override != 8'h00 ? command_override : {read, 7'b0};
    header = {command, address, 8'h00};
    header_bits = read ? READ_HEADER : WRITE_HEADER;
    header_miso = '0;
    write_miso = 1'b0;
    bit_index = 0;
    bits_done = 0;
    select();
    #(HALF_PERIOD);

    // command, address and turnaround
    for (int b = 0; b < header_bits; b++) begin
      if (bit_index == cut_at_bit) begin
        cut = 1'b1;
        break;
      end
      shift_bit(header[31 - b], in_bit);
      header_miso[31 - b] = in_bit;
      bit_index++;
    end

    // data words
    for (int w = 0; w < count && !cut; w++) begin
      for (int b = 31; b >= 0; b--) begin
        if (bit_index == cut_at_bit) begin
          cut = 1'b1;
          break;
        end
        shift_bit(read ? 1'b0 : words[w][b], in_bit);
        if (read)
          words[w][b] = in_bit;
        else
          write_miso |= in_bit;
        bit_index++;
      end
    end

    deselect();
    cut_at_bit = -1;
    command_override = 8'h00;
    transfers++;
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b1, address, 1);
    data = words[0];
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    words[0] = data;
    transfer(1'b0, address, 1);
  endtask

  task automatic read_burst(input logic [15:0] address, input int count);
    transfer(1'b1, address, count);
  endtask

  task automatic write_burst(input logic [15:0] address, input int count);
    transfer(1'b0, address, count);
  endtask

endmodule
