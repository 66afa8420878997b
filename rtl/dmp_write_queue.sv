// SRAM write register

module dmp_write_queue
  import dmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [7:0]             push_row,
  input  logic [WINDOW_BITS-1:0] push_window,
  input  logic [127:0]           push_data,
  input  logic                   read_here,
  input  logic [7:0]             read_row,
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [7:0]             sram_addr,
  output logic [127:0]           sram_wdata,
  output logic                   written,
  output logic [WINDOW_BITS-1:0] written_window,
  output logic                   room,
  output logic                   overflow
);

  // The register drives the SRAM pins and holds one word, which it writes in the first cycle in which
  // the reader does not take the SRAM. It keeps the LLRs inverted, because the flops of the library
  // have an inverting output only: so the flops drive the data pins with no cell in between.
  logic                   held;
  logic [7:0]             row;
  logic [WINDOW_BITS-1:0] window;
  logic [127:0]           data_inverted;

  // write the word unless the reader has the SRAM
  logic pop;

  assign pop = held & ~read_here;
  assign room = ~held | pop;
  assign overflow = push & ~room;

  assign sram_ce = read_here | held;
  assign sram_we = pop;
  assign sram_addr = read_here ? read_row : row;
  assign sram_wdata = ~data_inverted;
  assign written = pop;
  assign written_window = window;

  // take a new word
  logic word_clk;

  dmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (push & room),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    row <= push_row;
    window <= push_window;
    data_inverted <= ~push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= (held & ~pop) | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!overflow)
        else $error("SRAM write register overflow");
    end
  end

endmodule
