// Staging store

module dmp_staging_store
  import dmp_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  fragment_t [3:0]                                 fragment,
  input  logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin,
  output logic [2:0]                                      complete_valid,
  output logic [2:0][RING_BITS-1:0]                       complete_address,
  output logic [2:0][WINDOW_BITS-1:0]                     complete_window,
  output logic [2:0][127:0]                               complete_data,
  output logic                                            overflow
);

  localparam int ENTRIES = 32;
  localparam int KEY_BITS = 3 + WORD_BITS;

  typedef logic [KEY_BITS-1:0] key_t;

  // bit r set: at least r+1 spare entries
  typedef logic [3:0] tally_t;

  function automatic tally_t tally_sum(tally_t low, tally_t high);
    tally_t sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    return sum;
  endfunction

  // store
  logic [ENTRIES-1:0]        entry_valid;
  key_t [ENTRIES-1:0]        entry_key;
  logic [ENTRIES-1:0][15:0]  entry_mask;
  logic [ENTRIES-1:0][127:0] entry_data;

  // Cycle 11 works on keys and masks: it finds or allocates each fragment's entry, updates the masks
  // and decides which words are complete. The data of fragments 0 to 2 follow in cycle 12, beside the
  // complete-word read, so that the wide merge stays off the associative compare.

  // fragment keys
  key_t [3:0] key;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      key[f] = {fragment[f].carrier, fragment[f].occasion, fragment[f].word};
    end
  end

  // compare with the store
  logic [3:0][ENTRIES-1:0] hit;
  logic [2:0]              miss;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        hit[f][e] = fragment[f].valid & entry_valid[e] & (entry_key[e] == key[f]);
      end
    end
    for (int f = 0; f < 3; f++) begin
      miss[f] = ~|hit[f];
    end
  end

  // Run 1 is the first RE of a PRG of at least three REs. Its first word can share a key with a word of
  // run 0, but its second word is always new, shares no key and is never complete.
  logic same02;
  logic same12;

  assign same02 = fragment[0].valid & fragment[2].valid & (key[0] == key[2]);
  assign same12 = fragment[1].valid & fragment[2].valid & (key[1] == key[2]);

  // merge masks within the cycle
  logic [2:0][15:0] group_mask;
  logic [2:0]       leader;

  always_comb begin
    group_mask[0] = fragment[0].mask | (same02 ? fragment[2].mask : 16'h0);
    group_mask[1] = fragment[1].mask | (same12 ? fragment[2].mask : 16'h0);
    group_mask[2] = fragment[2].mask | (same02 ? fragment[0].mask : 16'h0) | (same12 ? fragment[1].mask : 16'h0);
    leader = {~same02 & ~same12, 2'b11};
  end

  // find complete words
  logic [2:0][15:0] stored_mask;
  logic [2:0]       done;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      stored_mask[f] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        stored_mask[f] = stored_mask[f] | (hit[f][e] ? entry_mask[e] : 16'h0);
      end
      done[f] = fragment[f].valid & (&(group_mask[f] | stored_mask[f]));
    end
  end

  // Keep four free entries ready in registers, one for each fragment, so that neither a count of the
  // allocating fragments nor a search of the store stands between the compare and the entry updates.
  // The next four are searched among the entries that are free and not offered now, so that an entry
  // offered and not taken waits one cycle before it is offered again.
  logic [3:0][ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0]      spare;
  tally_t [ENTRIES-1:0]    below;
  logic [3:0][ENTRIES-1:0] next_candidate;

  assign spare = ~entry_valid & ~(candidate[0] | candidate[1] | candidate[2] | candidate[3]);

  for (genvar d = 0; d <= 5; d++) begin : g_tally
    tally_t [ENTRIES-1:0] tally;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      if (d == 0) begin : g_leaf
        assign tally[e] = {3'b000, spare[e]};
      end else if (e >= (1 << (d - 1))) begin : g_sum
        assign tally[e] = tally_sum(g_tally[d-1].tally[e-(1<<(d-1))], g_tally[d-1].tally[e]);
      end else begin : g_pass
        assign tally[e] = g_tally[d-1].tally[e];
      end
    end
  end

  always_comb begin
    below[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      below[e] = g_tally[5].tally[e-1];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      next_candidate[0][e] = spare[e] & ~below[e][0];
      next_candidate[1][e] = spare[e] & below[e][0] & ~below[e][1];
      next_candidate[2][e] = spare[e] & below[e][1] & ~below[e][2];
      next_candidate[3][e] = spare[e] & below[e][2] & ~below[e][3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < 4; f++) begin
        candidate[f] <= ENTRIES'(1) << f;
      end
    end else begin
      candidate <= next_candidate;
    end
  end

  // allocate entries for new part words
  logic [3:0]              allocate;
  logic [3:0][ENTRIES-1:0] allocated;
  logic                    store_full;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      allocate[f] = fragment[f].valid & leader[f] & miss[f] & ~&group_mask[f];
    end
    allocate[3] = fragment[3].valid;
    store_full = 1'b0;
    for (int f = 0; f < 4; f++) begin
      allocated[f] = allocate[f] ? candidate[f] : '0;
      store_full = store_full | (allocate[f] & ~|candidate[f]);
    end
  end

  // update keys and masks
  logic [ENTRIES-1:0]        entry_allocated;
  logic [ENTRIES-1:0]        entry_hit;
  logic [ENTRIES-1:0][15:0]  merged_mask;
  logic [ENTRIES-1:0]        entry_complete;
  key_t [ENTRIES-1:0]        new_key;
  logic [ENTRIES-1:0][15:0]  new_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocated[e] = 1'b0;
      entry_hit[e] = 1'b0;
      merged_mask[e] = entry_mask[e];
      new_key[e] = '0;
      new_mask[e] = '0;
      for (int f = 0; f < 3; f++) begin
        entry_hit[e] = entry_hit[e] | hit[f][e];
        merged_mask[e] = merged_mask[e] | (hit[f][e] ? fragment[f].mask : 16'h0);
        new_mask[e] = new_mask[e] | (allocated[f][e] ? group_mask[f] : 16'h0);
      end
      for (int f = 0; f < 4; f++) begin
        entry_allocated[e] = entry_allocated[e] | allocated[f][e];
        new_key[e] = new_key[e] | (allocated[f][e] ? key[f] : '0);
      end
      new_mask[e] = new_mask[e] | (allocated[3][e] ? fragment[3].mask : 16'h0);
      entry_complete[e] = entry_hit[e] & (&merged_mask[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_allocated | (entry_valid & ~entry_complete);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocated[e]) begin
        entry_key[e] <= new_key[e];
        entry_mask[e] <= new_mask[e];
      end else if (entry_hit[e]) begin
        entry_mask[e] <= merged_mask[e];
      end
    end
  end

  // ring address of words that complete
  logic [1:0][RING_BITS-1:0] word_address;

  always_comb begin
    word_address[0] = origin[fragment[0].window][fragment[0].occasion] + fragment[0].word[RING_BITS-1:0];
    word_address[1] = origin[fragment[2].window][fragment[2].occasion] + fragment[2].word[RING_BITS-1:0];
  end

  // hand entries, fragments and complete words to cycle 12
  logic [2:0][ENTRIES-1:0]     slot_entry;
  logic [2:0]                  slot_done;
  logic [2:0]                  slot_emit;
  logic [2:0][15:0]            slot_mask;
  logic [2:0][127:0]           slot_data;
  logic                        slot_join02;
  logic [2:0][RING_BITS-1:0]   slot_address;
  logic [2:0][WINDOW_BITS-1:0] slot_window;
  logic [ENTRIES-1:0]          leader_entry2;

  always_comb begin
    if (same02) begin
      leader_entry2 = allocated[0];
    end else if (same12) begin
      leader_entry2 = allocated[1];
    end else begin
      leader_entry2 = allocated[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_entry <= '0;
      slot_done <= '0;
      slot_emit <= '0;
    end else begin
      slot_entry[0] <= hit[0] | allocated[0];
      slot_entry[1] <= hit[1] | allocated[1];
      slot_entry[2] <= hit[2] | leader_entry2;
      slot_done <= done;
      slot_emit[0] <= done[0] & ~same02;
      slot_emit[1] <= done[1] & ~same12;
      slot_emit[2] <= done[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      slot_mask[f] <= fragment[f].mask;
      slot_data[f] <= fragment[f].data;
    end
    slot_join02 <= same02;
    slot_address[0] <= word_address[0];
    slot_address[1] <= word_address[0] + RING_BITS'(1);
    slot_address[2] <= word_address[1];
    slot_window[0] <= fragment[0].window;
    slot_window[1] <= fragment[1].window;
    slot_window[2] <= fragment[2].window;
  end

  // Merge the data of part words into their entries: fragments 0 to 2 in cycle 12, fragment 3 at
  // once into its new entry. No entry is written by both in one cycle, because fragment 3 takes an
  // entry that was free at the start of cycle 11.
  logic [3:0][ENTRIES-1:0]   write_entry;
  logic [3:0][15:0]          write_mask;
  logic [3:0][127:0]         write_data;
  logic [ENTRIES-1:0][15:0]  byte_write;
  logic [ENTRIES-1:0][127:0] next_data;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      write_entry[f] = slot_done[f] ? '0 : slot_entry[f];
      write_mask[f] = slot_mask[f];
      write_data[f] = slot_data[f];
    end
    write_entry[3] = allocated[3];
    write_mask[3] = fragment[3].mask;
    write_data[3] = fragment[3].data;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 16; j++) begin
        logic [7:0] value;
        byte_write[e][j] = 1'b0;
        value = 8'h00;
        for (int f = 0; f < 4; f++) begin
          byte_write[e][j] = byte_write[e][j] | (write_entry[f][e] & write_mask[f][j]);
          value = value | ((write_entry[f][e] & write_mask[f][j]) ? write_data[f][8*j +: 8] : 8'h00);
        end
        next_data[e][8*j +: 8] = value;
      end
    end
  end

  // Each byte of an entry has its own clock gate, so that a byte loads its fragment without a hold path.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_data
    for (genvar j = 0; j < 16; j++) begin : g_byte
      logic       byte_clk;
      logic [7:0] data;

      dmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_write[e][j]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        data <= next_data[e][8*j +: 8];
      end

      assign entry_data[e][8*j +: 8] = data;
    end
  end

  // assemble complete words from the stored part and the fragments
  logic [2:0][127:0] stored_data;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      stored_data[c] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        stored_data[c] = stored_data[c] | (slot_entry[c][e] ? entry_data[e] : 128'h0);
      end
    end
    for (int j = 0; j < 16; j++) begin
      complete_data[0][8*j +: 8] = slot_mask[0][j] ? slot_data[0][8*j +: 8] : stored_data[0][8*j +: 8];
      complete_data[1][8*j +: 8] = slot_mask[1][j] ? slot_data[1][8*j +: 8] : stored_data[1][8*j +: 8];
      if (slot_mask[2][j]) begin
        complete_data[2][8*j +: 8] = slot_data[2][8*j +: 8];
      end else if (slot_join02 & slot_mask[0][j]) begin
        complete_data[2][8*j +: 8] = slot_data[0][8*j +: 8];
      end else begin
        complete_data[2][8*j +: 8] = stored_data[2][8*j +: 8];
      end
    end
  end

  assign complete_valid = slot_emit;
  assign complete_address = slot_address;
  assign complete_window = slot_window;
  assign overflow = store_full;

  // check the rules of run 1 that the store relies on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fragment[3].valid & |hit[3]))
        else $error("run 1 second word found in the store");
      assert (!(fragment[3].valid & ((fragment[0].valid & (key[0] == key[3])) | (fragment[1].valid & (key[1] == key[3])))))
        else $error("run 1 second word shared with run 0");
      assert (!(fragment[3].valid & (&fragment[3].mask)))
        else $error("run 1 second word complete");
      assert (!(done[2] & same12))
        else $error("run 0 second word completed with run 1");
      assert (!store_full)
        else $error("staging store overflow");
    end
  end

endmodule
