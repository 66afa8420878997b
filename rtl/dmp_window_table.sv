// Window table

module dmp_window_table
  import dmp_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            window_valid,
  output logic                                            window_ready,
  input  window_desc_t                                    window,
  output logic                                            ready_valid,
  input  logic                                            ready_ready,
  output ready_window_t                                   ready_window,
  input  logic                                            read_valid,
  input  logic [3:0]                                      written,
  input  logic [3:0][WINDOW_BITS-1:0]                     written_window,
  input  logic [2:0]                                      unwritten,
  input  logic [2:0][WINDOW_BITS-1:0]                     unwritten_window,
  output logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin
);

  localparam int SLOTS = 1 << WINDOW_BITS;

  // slots
  logic [SLOTS-1:0]              slot_valid;
  ready_window_t [SLOTS-1:0]     slot_window;
  logic [SLOTS-1:0][RING_BITS:0] remaining;
  logic [WINDOW_BITS-1:0]        accept_pointer;
  logic [WINDOW_BITS-1:0]        ready_pointer;

  // ring space
  logic [RING_BITS-1:0] head;
  logic [RING_BITS:0]   free_words;

  // accept a window when its slot and its ring words are free
  logic [RING_BITS:0] total;
  logic               accept;

  assign total = {1'b0, window.words0} + {1'b0, window.words1};
  assign window_ready = ~slot_valid[accept_pointer] & (free_words >= total);
  assign accept = window_valid & window_ready;

  // Hand complete windows to the reader in order. A window without words is passed over: it goes
  // with the window behind it when that one can be offered, and is dropped on its own otherwise. The
  // reader takes one window a cycle, so it would lose a cycle to every window without words.
  logic [WINDOW_BITS-1:0] behind_pointer;
  logic                   head_done;
  logic                   head_empty;
  logic                   behind_done;
  logic                   behind_empty;
  logic                   offer_behind;
  logic                   release_window;
  logic                   drop_empty;

  always_comb begin
    behind_pointer = ready_pointer + WINDOW_BITS'(1);
    head_done = slot_valid[ready_pointer] & (remaining[ready_pointer] == '0);
    head_empty = (slot_window[ready_pointer].words0 == '0) & (slot_window[ready_pointer].words1 == '0);
    behind_done = slot_valid[behind_pointer] & (remaining[behind_pointer] == '0);
    behind_empty = (slot_window[behind_pointer].words0 == '0) & (slot_window[behind_pointer].words1 == '0);
    offer_behind = head_done & head_empty & behind_done & ~behind_empty;
    ready_valid = (head_done & ~head_empty) | offer_behind;
    ready_window = offer_behind ? slot_window[behind_pointer] : slot_window[ready_pointer];
    release_window = ready_valid & ready_ready;
    drop_empty = head_done & head_empty & ~offer_behind;
  end

  // Count the words that reach the SRAMs, and those that an overflow of the completion queue lost
  logic [SLOTS-1:0][2:0] landed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      landed[s] = '0;
      for (int q = 0; q < 4; q++) begin
        landed[s] = landed[s] + {2'b00, written[q] & (written_window[q] == WINDOW_BITS'(s))};
      end
      for (int c = 0; c < 3; c++) begin
        landed[s] = landed[s] + {2'b00, unwritten[c] & (unwritten_window[c] == WINDOW_BITS'(s))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      accept_pointer <= '0;
      ready_pointer <= '0;
      head <= '0;
      free_words <= (RING_BITS+1)'(1 << RING_BITS);
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic leaves;
        leaves = ((release_window | drop_empty) & (ready_pointer == WINDOW_BITS'(s)))
               | (release_window & offer_behind & (behind_pointer == WINDOW_BITS'(s)));
        if (accept & (accept_pointer == WINDOW_BITS'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (leaves) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (accept) begin
        accept_pointer <= accept_pointer + WINDOW_BITS'(1);
        head <= head + total[RING_BITS-1:0];
      end
      if (release_window & offer_behind) begin
        ready_pointer <= ready_pointer + WINDOW_BITS'(2);
      end else if (release_window | drop_empty) begin
        ready_pointer <= ready_pointer + WINDOW_BITS'(1);
      end
      free_words <= free_words - (accept ? total : '0) + {{RING_BITS{1'b0}}, read_valid};
    end
  end

  // Keep each occasion's ring origin, the address of its word 0 modulo the ring, so that a word's
  // address is one addition in the staging store.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accept & (accept_pointer == WINDOW_BITS'(s))) begin
        slot_window[s].base <= head;
        slot_window[s].carrier <= window.carrier;
        slot_window[s].final1 <= window.final1;
        slot_window[s].final0 <= window.final0;
        slot_window[s].words1 <= window.words1;
        slot_window[s].words0 <= window.words0;
        origin[s][0] <= head - window.first_word0[RING_BITS-1:0];
        origin[s][1] <= head + window.words0 - window.first_word1[RING_BITS-1:0];
        remaining[s] <= total;
      end else begin
        remaining[s] <= remaining[s] - {{(RING_BITS-2){1'b0}}, landed[s]};
      end
    end
  end

  // check the word counts
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        assert (landed[s] == '0 || (slot_valid[s] && remaining[s] >= {{(RING_BITS-2){1'b0}}, landed[s]}))
          else $error("word written for window slot %0d beyond its count", s);
      end
    end
  end

endmodule
