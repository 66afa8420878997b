// Soft-bit overflow trace
module overflow_trace
  import dmp_pkg::*;
#(
  parameter int LOST_ENTRIES = 3
) (
  input logic                          clk,
  input logic                          rst,

  // staging store, cycle 11
  input fragment_t [3:0]               fragment,
  input logic [2:0]                    write,
  input logic [2:0]                    placed,
  input logic [2:0]                    full,
  input logic [2:0]                    keep_lost,
  input logic [2:0][RING_BITS+2:0]     channel_key,
  input logic [2:0][15:0]              channel_mask,
  input logic [2:0][127:0]             channel_data,
  input logic [2:0][WINDOW_BITS-1:0]   channel_window,
  input logic [2:0][RING_BITS-1:0]     channel_address,
  input logic                          open_alone,
  input logic                          keep_open,
  input logic [RING_BITS+2:0]          next_open_key,
  input logic [LOST_ENTRIES-1:0]       lost_valid,

  // staging store, cycle 12
  input logic [2:0]                    slot_complete,
  input logic [2:0]                    spilled,
  input logic [2:0][RING_BITS-1:0]     slot_address,
  input logic [2:0][WINDOW_BITS-1:0]   slot_window,

  // window table
  input logic                          accept,
  input logic [WINDOW_BITS-1:0]        accept_pointer,
  input logic [RING_BITS-1:0]          head,
  input window_desc_t                  window,

  // SRAM pins and the window of each write register
  input logic [3:0]                    sram_ce,
  input logic [3:0]                    sram_we,
  input logic [3:0][7:0]               sram_addr,
  input logic [3:0][127:0]             sram_wdata,
  input logic [3:0][WINDOW_BITS-1:0]   write_window,

  // reader
  input logic                          ready_valid,
  input logic                          ready_ready,
  input ready_window_t                 ready_window,
  input logic                          read_valid,
  input logic [RING_BITS-1:0]          read_address,

  // LLR port
  input logic                          llr_tvalid,
  input logic                          llr_tready,
  input logic [127:0]                  llr_tdata,
  input logic [2:0]                    llr_tuser,
  input logic                          llr_tlast
);

  longint cycle = 0;
  logic   in_reset = 1'b0;

  // full word index of the open word, which its key holds only in part
  logic [WORD_BITS-1:0] open_word = '0;

  // channel words of the last cycle, for the completions that the queue spills
  logic [2:0][RING_BITS+2:0] last_key;
  logic [2:0][WORD_BITS-1:0] last_word;

  function automatic logic [RING_BITS+2:0] fragment_key(int f);
    return {fragment[f].carrier, fragment[f].occasion, fragment[f].word[RING_BITS-1:0]};
  endfunction

  // find the full index of a channel's word
  function automatic logic [WORD_BITS-1:0] channel_word(int c);
    if (c == 2 && open_alone)
      return open_word;
    return fragment[c].word;
  endfunction

  function automatic string outcome(int c);
    if (full[c])
      return "complete";
    if (keep_lost[c])
      return "lost";
    return "none";
  endfunction

  // log every event of the soft-bit buffer and the port, sampled as the edge takes it
  always @(posedge clk) begin
    cycle++;
    if (rst === 1'b1 && in_reset !== 1'b1)
      $display("OVERFLOW reset %0d", cycle);
    if (rst === 1'b0 && in_reset === 1'b1)
      $display("OVERFLOW release %0d", cycle);
    in_reset = rst;
    if (!rst) begin

      // drops
      for (int c = 0; c < 3; c++) begin
        if (write[c] && !placed[c])
          $display("OVERFLOW drop %0d channel=%0d carrier=%0d occasion=%0d word=%0d key=%0d mask=%h data=%h window=%0d address=%0d outcome=%s lost_free=%0d writes=%b placed=%b",
                   cycle, c, channel_key[c][RING_BITS+2 -: 2], channel_key[c][RING_BITS], channel_word(c),
                   channel_key[c][RING_BITS-1:0], channel_mask[c], channel_data[c], channel_window[c],
                   channel_address[c], outcome(c), LOST_ENTRIES - $countones(lost_valid), write, placed);
      end

      // completions that the full queue does not take
      for (int c = 0; c < 3; c++) begin
        if (slot_complete[c] && spilled[c])
          $display("OVERFLOW spill %0d channel=%0d carrier=%0d occasion=%0d word=%0d key=%0d window=%0d address=%0d",
                   cycle, c, last_key[c][RING_BITS+2 -: 2], last_key[c][RING_BITS], last_word[c],
                   last_key[c][RING_BITS-1:0], slot_window[c], slot_address[c]);
      end

      // windows
      if (accept)
        $display("OVERFLOW accept %0d slot=%0d base=%0d carrier=%0d words=%0d,%0d first=%0d,%0d final=%0d,%0d",
                 cycle, accept_pointer, head, window.carrier, window.words0, window.words1, window.first_word0,
                 window.first_word1, window.final0, window.final1);
      if (ready_valid && ready_ready)
        $display("OVERFLOW take %0d base=%0d carrier=%0d words=%0d,%0d", cycle, ready_window.base,
                 ready_window.carrier, ready_window.words0, ready_window.words1);

      // ring writes and reads
      for (int s = 0; s < 4; s++) begin
        if (sram_ce[s] && sram_we[s])
          $display("OVERFLOW write %0d address=%0d window=%0d data=%h", cycle, {sram_addr[s], 2'(s)},
                   write_window[s], sram_wdata[s]);
      end
      if (read_valid)
        $display("OVERFLOW read %0d address=%0d", cycle, read_address);
    end

    // words at the port, which the reset takes off at once
    if (llr_tvalid && llr_tready)
      $display("OVERFLOW word %0d tuser=%0d tlast=%0d data=%h", cycle, llr_tuser, llr_tlast, llr_tdata);

    // follow the channels' words and then the open word
    for (int c = 0; c < 3; c++) begin
      last_key[c] = channel_key[c];
      last_word[c] = channel_word(c);
    end
    if (!rst && keep_open) begin
      for (int f = 3; f >= 0; f--)
        if (fragment[f].valid && fragment_key(f) == next_open_key)
          open_word = fragment[f].word;
    end
  end

endmodule

bind hoorn_dmp overflow_trace #(
  .LOST_ENTRIES (STORE_LOST_ENTRIES)
) u_overflow_trace (
  .clk             (clk),
  .rst             (core_reset),
  .fragment        (u_softbit.u_staging_store.fragment),
  .write           (u_softbit.u_staging_store.write),
  .placed          (u_softbit.u_staging_store.placed),
  .full            (u_softbit.u_staging_store.full),
  .keep_lost       (u_softbit.u_staging_store.keep_lost),
  .channel_key     (u_softbit.u_staging_store.channel_key),
  .channel_mask    (u_softbit.u_staging_store.channel_mask),
  .channel_data    (u_softbit.u_staging_store.channel_data),
  .channel_window  (u_softbit.u_staging_store.channel_window),
  .channel_address (u_softbit.u_staging_store.channel_address),
  .open_alone      (u_softbit.u_staging_store.open_alone),
  .keep_open       (u_softbit.u_staging_store.keep_open),
  .next_open_key   (u_softbit.u_staging_store.next_open_key),
  .lost_valid      (u_softbit.u_staging_store.entry_valid[3*STORE_BANK_ENTRIES +: STORE_LOST_ENTRIES]),
  .slot_complete   (u_softbit.u_staging_store.slot_complete),
  .spilled         (u_softbit.u_staging_store.spilled),
  .slot_address    (u_softbit.u_staging_store.slot_address),
  .slot_window     (u_softbit.u_staging_store.slot_window),
  .accept          (u_softbit.u_window_table.accept),
  .accept_pointer  (u_softbit.u_window_table.accept_pointer),
  .head            (u_softbit.u_window_table.head),
  .window          (u_softbit.u_window_table.window),
  .sram_ce         (u_softbit.sram_ce),
  .sram_we         (u_softbit.sram_we),
  .sram_addr       (u_softbit.sram_addr),
  .sram_wdata      (u_softbit.sram_wdata),
  .write_window    ({u_softbit.g_queue[3].u_write_queue.window, u_softbit.g_queue[2].u_write_queue.window,
                     u_softbit.g_queue[1].u_write_queue.window, u_softbit.g_queue[0].u_write_queue.window}),
  // Windows as they leave the table for the reader, which reads them in that order, directly or through its queue
  .ready_valid     (u_softbit.u_window_table.ready_valid),
  .ready_ready     (u_softbit.u_window_table.ready_ready),
  .ready_window    (u_softbit.u_window_table.ready_window),
  .read_valid      (ring_read_valid),
  .read_address    (ring_read_address),
  .llr_tvalid      (llr_tvalid),
  .llr_tready      (llr_tready),
  .llr_tdata       (llr_tdata),
  .llr_tuser       (llr_tuser),
  .llr_tlast       (llr_tlast)
);
