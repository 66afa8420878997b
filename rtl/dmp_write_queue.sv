// SRAM write queue

module dmp_write_queue
  import dmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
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

  // Clock only the entries that change. The last entry is empty after a pop, so it takes no word from
  // behind.
  logic [DEPTH-1:0]         entry_load;
  queued_word_t [DEPTH-1:0] entry_next;
  queued_word_t [DEPTH-1:0] following;

  assign following = {second_word, entry[DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic take_first;
      logic take_second;
      take_first = push_first & (3'(i) == kept);
      take_second = push_second & (3'(i) == kept + {2'b00, push_first});
      entry_load[i] = take_first | take_second | (pop & (i < DEPTH - 1));
      if (take_first) begin
        entry_next[i] = first_word;
      end else if (take_second) begin
        entry_next[i] = second_word;
      end else begin
        entry_next[i] = following[i];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    queued_word_t word;

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_next[i];
    end

    assign entry[i] = word;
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
