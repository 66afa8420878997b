// SRAM write queue

module dmp_write_queue
  import dmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push_first,
  input  logic [7:0]             first_row,
  input  logic [WINDOW_BITS-1:0] first_window,
  input  logic [127:0]           first_data,
  input  logic                   push_second,
  input  logic [7:0]             second_row,
  input  logic [WINDOW_BITS-1:0] second_window,
  input  logic [127:0]           second_data,
  input  logic                   read_here,
  input  logic [7:0]             read_row,
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [7:0]             sram_addr,
  output logic [127:0]           sram_wdata,
  output logic                   written,
  output logic [WINDOW_BITS-1:0] written_window,
  output logic                   overflow
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [7:0]             row;
    logic [WINDOW_BITS-1:0] window;
    logic [127:0]           data;
  } queued_word_t;

  // Entry 0 is the head and drives the SRAM pins, so the queue shifts instead of moving a pointer.
  queued_word_t [DEPTH-1:0] entry;
  logic [2:0]               count;

  queued_word_t first_word;
  queued_word_t second_word;

  assign first_word = '{row: first_row, window: first_window, data: first_data};
  assign second_word = '{row: second_row, window: second_window, data: second_data};

  // write the head unless the reader has the SRAM
  logic pop;

  assign pop = (count != '0) & ~read_here;

  assign sram_ce = read_here | (count != '0);
  assign sram_we = pop;
  assign sram_addr = read_here ? read_row : entry[0].row;
  assign sram_wdata = entry[0].data;
  assign written = pop;
  assign written_window = entry[0].window;

  // shift out the head and append the new words behind the rest
  logic [2:0] kept;
  logic [2:0] filled;

  assign kept = count - {2'b00, pop};
  assign filled = kept + {2'b00, push_first} + {2'b00, push_second};
  assign overflow = filled > 3'(DEPTH);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
      if (3'(i) == kept) begin
        if (push_first) begin
          entry[i] <= first_word;
        end else if (push_second) begin
          entry[i] <= second_word;
        end
      end
      if (3'(i) == kept + 3'd1 && push_first && push_second) begin
        entry[i] <= second_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (overflow) begin
      count <= 3'(DEPTH);
    end else begin
      count <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!overflow)
        else $error("SRAM write queue overflow");
    end
  end

endmodule
