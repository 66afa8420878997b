// Staging store

module dmp_staging_store
  import dmp_pkg::*;
#(
  parameter int BANK_ENTRIES = 9,
  parameter int COMPLETIONS = 5,
  parameter int LOST_ENTRIES = 3
) (
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  fragment_t [3:0]                                 fragment,
  input  logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin,
  input  logic [3:0]                                      queue_free,
  input  logic                                            drain_ready,
  output logic [2:0]                                      complete_valid,
  output logic [2:0][RING_BITS-1:0]                       complete_address,
  output logic [2:0][WINDOW_BITS-1:0]                     complete_window,
  output logic [2:0][127:0]                               complete_data,
  output logic [2:0]                                      unwritten_valid,
  output logic [2:0][WINDOW_BITS-1:0]                     unwritten_window,
  output logic                                            overflow,
  output logic [3:0]                                      overflow_carrier
);

  localparam int BANKS = 3;
  localparam int ENTRIES = BANKS * BANK_ENTRIES;
  localparam int ALL_ENTRIES = ENTRIES + LOST_ENTRIES;
  localparam int FREE_BITS = $clog2(BANK_ENTRIES + 1);
  localparam int TALLY_BITS = $clog2(COMPLETIONS + 4);
  localparam int KEY_BITS = 3 + RING_BITS;

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic logic [BANK_ENTRIES-1:0] first_one(logic [BANK_ENTRIES-1:0] value);
    logic [BANK_ENTRIES-1:0] result;
    logic                    seen;
    seen = 1'b0;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      result[e] = value[e] & ~seen;
      seen = seen | value[e];
    end
    return result;
  endfunction

  // An entry holds a piece of a word: its LLRs where its mask is set and zeros elsewhere. A word has
  // one piece unless two channels needed one bank in a cycle, and its pieces are joined by an OR when
  // it is drained. Each entry is written only from its bank's bus. The lost entries above the banks
  // hold only the key and mask of LLRs that found no entry, so that their word still completes.
  logic [ALL_ENTRIES-1:0]        entry_valid;
  logic [ALL_ENTRIES-1:0]        entry_complete;
  key_t [ALL_ENTRIES-1:0]        entry_key;
  logic [ALL_ENTRIES-1:0][15:0]  entry_mask;
  logic [ALL_ENTRIES-1:0][127:0] entry_data;

  // The open word is the word that the last run of the last beat is filling. It takes the next
  // fragments of its word without a search, so the store only sees the words at the ends of a run.
  // It may share its word with pieces in the store.
  logic                   open_valid;
  key_t                   open_key;
  logic [15:0]            open_mask;
  logic [WINDOW_BITS-1:0] open_window;
  logic [127:0]           open_data;

  // The open word's pieces in the store, and whether they complete it, are kept from the cycle in
  // which it was chosen. Its pieces cannot change while it is open, because a fragment of its word
  // joins it. No fragment joins an open word that its pieces complete: such a fragment can only
  // belong to a later slot.
  logic [ALL_ENTRIES-1:0] open_hit;
  logic                   open_full;

  // The part words of a codeword lie in its current window and the carry word before it, less than
  // a ring of words apart, so the low bits of the word index tell them apart.
  key_t [3:0] key;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      key[f] = {fragment[f].carrier, fragment[f].occasion, fragment[f].word[RING_BITS-1:0]};
    end
  end

  // Group the fragments and the open word by word. Run 1's first word can join either word of run 0,
  // and its second word is always new.
  logic same02;
  logic same12;
  logic alone2;
  logic open_to0;
  logic open_to1;
  logic open_to2;
  logic busy;
  logic open_alone;

  always_comb begin
    same02 = fragment[0].valid & fragment[2].valid & (key[0] == key[2]);
    same12 = fragment[1].valid & fragment[2].valid & (key[1] == key[2]);
    alone2 = fragment[2].valid & ~same02 & ~same12;
    open_to0 = open_valid & ~open_full & fragment[0].valid & (open_key == key[0]);
    open_to1 = open_valid & ~open_full & fragment[1].valid & (open_key == key[1]);
    open_to2 = open_valid & ~open_full & alone2 & (open_key == key[2]);
    busy = fragment[0].valid | fragment[2].valid;
    open_alone = (open_valid & open_full) | (open_valid & busy & ~open_to0 & ~open_to1 & ~open_to2);
  end

  // Three channels carry the grouped words: A the word of fragment 0, B that of fragment 1, and C that
  // of fragment 2 or the open word when no fragment joins it. The open word is alone only when the
  // beat starts a new PRG or its pieces complete it, and such a beat has no run 1. The crossbar leaves
  // a fragment's LLRs outside its mask at zero, so the parts of a word join by an OR.
  logic [2:0]                  channel_valid;
  key_t [2:0]                  channel_key;
  logic [2:0][15:0]            channel_mask;
  logic [2:0][WINDOW_BITS-1:0] channel_window;
  logic [2:0][127:0]           channel_data;

  always_comb begin
    channel_valid[0] = fragment[0].valid;
    channel_key[0] = key[0];
    channel_mask[0] = fragment[0].mask | (open_to0 ? open_mask : 16'h0) | (same02 ? fragment[2].mask : 16'h0);
    channel_window[0] = same02 ? fragment[2].window : fragment[0].window;
    channel_valid[1] = fragment[1].valid;
    channel_key[1] = key[1];
    channel_mask[1] = fragment[1].mask | (open_to1 ? open_mask : 16'h0) | (same12 ? fragment[2].mask : 16'h0);
    channel_window[1] = same12 ? fragment[2].window : fragment[1].window;
    channel_valid[2] = alone2 | open_alone;
    channel_key[2] = open_alone ? open_key : key[2];
    channel_mask[2] = open_alone ? open_mask : fragment[2].mask | (open_to2 ? open_mask : 16'h0);
    channel_window[2] = open_alone ? open_window : fragment[2].window;
    channel_data[0] = fragment[0].data | (open_to0 ? open_data : 128'h0) | (same02 ? fragment[2].data : 128'h0);
    channel_data[1] = fragment[1].data | (open_to1 ? open_data : 128'h0) | (same12 ? fragment[2].data : 128'h0);
    channel_data[2] = (open_alone ? 128'h0 : fragment[2].data) | (open_alone | open_to2 ? open_data : 128'h0);
  end

  // Compare the fragments' own keys, not the grouped ones, to keep the compare near the registers. The
  // pieces of an open word that completes now belong to channel C.
  logic [ALL_ENTRIES-1:0]      unclaimed;
  logic [2:0][ALL_ENTRIES-1:0] hit;
  logic [2:0][15:0]        stored_mask;
  logic [2:0]              whole;
  logic [2:0]              full;

  always_comb begin
    unclaimed = entry_valid & ~entry_complete & ~(open_valid & open_full ? open_hit : '0);
    for (int c = 0; c < 3; c++) begin
      logic present;
      present = (c == 2) ? alone2 : fragment[c].valid;
      stored_mask[c] = '0;
      for (int e = 0; e < ALL_ENTRIES; e++) begin
        hit[c][e] = present & unclaimed[e] & (entry_key[e] == key[c]);
        stored_mask[c] = stored_mask[c] | (hit[c][e] ? entry_mask[e] : 16'h0);
      end
      whole[c] = &channel_mask[c];
      full[c] = &(channel_mask[c] | stored_mask[c]);
    end
    if (open_alone) begin
      hit[2] = open_hit;
      full[2] = open_full;
    end
  end

  // The word of the last fragment stays open unless its run has reached the word's end or the word is
  // whole. Its pieces are not looked at here: a word that they complete closes in the next cycle.
  logic [3:0] last;
  logic       reach_end;
  logic [2:0] candidate;
  logic       keep_open;

  always_comb begin
    last[3] = fragment[3].valid;
    last[2] = fragment[2].valid & ~fragment[3].valid;
    last[1] = fragment[1].valid & ~fragment[2].valid;
    last[0] = fragment[0].valid & ~fragment[1].valid & ~fragment[2].valid;
    reach_end = (last[3] & fragment[3].mask[15]) | (last[2] & fragment[2].mask[15])
              | (last[1] & fragment[1].mask[15]) | (last[0] & fragment[0].mask[15]);
    candidate[0] = last[0] | (last[2] & same02);
    candidate[1] = last[1] | (last[2] & same12);
    candidate[2] = last[2] & alone2;
    keep_open = busy & ~reach_end & ~|(candidate & whole);
  end

  // ring addresses of the grouped words
  logic [RING_BITS-1:0]      address0;
  logic [RING_BITS-1:0]      address2;
  logic [RING_BITS-1:0]      open_address;
  logic [2:0][RING_BITS-1:0] channel_address;

  always_comb begin
    address0 = origin[fragment[0].window][fragment[0].occasion] + fragment[0].word[RING_BITS-1:0];
    address2 = origin[fragment[2].window][fragment[2].occasion] + fragment[2].word[RING_BITS-1:0];
    open_address = origin[open_window][open_key[RING_BITS]] + open_key[RING_BITS-1:0];
    channel_address[0] = same02 ? address2 : address0;
    channel_address[1] = same12 ? address2 : address0 + RING_BITS'(1);
    channel_address[2] = open_alone ? open_address : address2;
  end

  // Close every other word. A whole word of channel A or B goes straight to its SRAM when the SRAM's
  // register is sure to be empty in the next cycle, and any other closed word is written into the
  // store. The whole words of A and B lie at consecutive ring addresses, in different SRAMs.
  logic [2:0] close;
  logic [1:0] direct;
  logic [2:0] write;
  logic [2:0] completes;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      close[c] = channel_valid[c] & ~(candidate[c] & keep_open);
    end
    for (int c = 0; c < 2; c++) begin
      direct[c] = close[c] & whole[c] & queue_free[channel_address[c][1:0]];
    end
    write = close & {1'b1, ~direct};
    completes = write & full;
  end

  // Each bank takes one write a cycle. A writing channel merges into the first piece of its word unless
  // an earlier channel wants that piece's bank. The other writing channels take free entries in the
  // remaining banks, in channel order and the bank with most free entries first.
  logic [BANKS-1:0][BANK_ENTRIES-1:0] bank_free;
  logic [BANKS-1:0][BANK_ENTRIES-1:0] bank_first;
  logic [BANKS-1:0][FREE_BITS-1:0]    bank_count;
  logic [BANKS-1:0][BANKS-1:0]        bank_better;
  logic [2:0][BANKS-1:0]              hit_bank;
  logic [2:0][BANKS-1:0]              wanted_bank;
  logic [2:0][ALL_ENTRIES-1:0]        first_hit;
  logic [BANKS-1:0]                   claimed;
  logic [2:0]                         merge;
  logic [2:0]                         allocate;
  logic [2:0][1:0]                    turn;
  logic [2:0][BANKS-1:0]              channel_bank;
  logic [2:0][ALL_ENTRIES-1:0]        target;
  logic [2:0][ALL_ENTRIES-1:0]        allocated;
  logic [2:0]                         placed;
  logic                               store_full;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = ~entry_valid[b*BANK_ENTRIES +: BANK_ENTRIES];
      bank_first[b] = first_one(bank_free[b]);
      bank_count[b] = '0;
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        bank_count[b] = bank_count[b] + FREE_BITS'(bank_free[b][e]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int other = 0; other < BANKS; other++) begin
        bank_better[b][other] = (other < b) ? bank_count[other] >= bank_count[b] : bank_count[other] > bank_count[b];
      end
    end

    // the bank of each channel's first piece, and that piece
    for (int c = 0; c < 3; c++) begin
      logic seen;
      seen = 1'b0;
      first_hit[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit_bank[c][b] = |hit[c][b*BANK_ENTRIES +: BANK_ENTRIES];
        wanted_bank[c][b] = write[c] & hit_bank[c][b] & ~seen;
        seen = seen | hit_bank[c][b];
        first_hit[c][b*BANK_ENTRIES +: BANK_ENTRIES] = wanted_bank[c][b] ? first_one(hit[c][b*BANK_ENTRIES +: BANK_ENTRIES]) : '0;
      end
    end

    // settle the merges
    merge[0] = |wanted_bank[0];
    merge[1] = |(wanted_bank[1] & ~wanted_bank[0]);
    merge[2] = |(wanted_bank[2] & ~wanted_bank[0] & ~wanted_bank[1]);
    claimed = wanted_bank[0] | wanted_bank[1] | wanted_bank[2];
    allocate = write & ~merge;
    turn[0] = 2'd0;
    turn[1] = {1'b0, allocate[0]};
    turn[2] = {1'b0, allocate[0]} + {1'b0, allocate[1]};

    // the allocating channels take the unclaimed banks in order of their free entries
    store_full = 1'b0;
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [1:0] place;
        place = '0;
        for (int other = 0; other < BANKS; other++) begin
          if (other != b && !claimed[other] && bank_better[b][other]) begin
            place = place + 2'd1;
          end
        end
        channel_bank[c][b] = merge[c] ? wanted_bank[c][b] : allocate[c] & ~claimed[b] & (place == turn[c]);
      end
      allocated[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        allocated[c][b*BANK_ENTRIES +: BANK_ENTRIES] = (allocate[c] & channel_bank[c][b]) ? bank_first[b] : '0;
      end
      target[c] = merge[c] ? first_hit[c] : allocated[c];
      placed[c] = merge[c] | |allocated[c];
      store_full = store_full | (write[c] & ~placed[c]);
    end
  end

  // A word that finds no entry loses the LLRs that it brings. When they complete its word, or no lost
  // entry is free, the word is completed at once with the pieces it has, so it is written with zeros
  // in their place. Otherwise a lost entry keeps their key and mask, and the word completes later as
  // usual. Each writing channel is offered its own free lost entry, so that the offer waits for no
  // placement.
  logic [LOST_ENTRIES-1:0]      lost_free;
  logic [2:0][LOST_ENTRIES-1:0] lost_offer;
  logic [2:0]                   dropped;
  logic [2:0]                   keep_lost;
  logic [2:0]                   finish;
  logic [3:0]                   dropped_carrier;

  always_comb begin
    lost_free = ~entry_valid[ALL_ENTRIES-1:ENTRIES];
    for (int c = 0; c < 3; c++) begin
      logic seen;
      seen = 1'b0;
      for (int g = 0; g < LOST_ENTRIES; g++) begin
        lost_offer[c][g] = write[c] & lost_free[g] & ~seen;
        seen = seen | lost_free[g];
      end
      lost_free = lost_free & ~lost_offer[c];
    end
    dropped_carrier = '0;
    for (int c = 0; c < 3; c++) begin
      dropped[c] = write[c] & ~placed[c];
      keep_lost[c] = dropped[c] & ~full[c] & |lost_offer[c];
      finish[c] = (completes[c] & placed[c]) | (dropped[c] & ~keep_lost[c]);
      dropped_carrier = dropped_carrier | (dropped[c] ? 4'b0001 << channel_key[c][KEY_BITS-1 -: 2] : 4'b0000);
    end
  end

  // write the keys of new pieces and the masks of all written pieces, and mark the pieces of words
  // that complete
  logic [ALL_ENTRIES-1:0] entry_allocated;
  logic [ENTRIES-1:0]     entry_targeted;
  logic [ALL_ENTRIES-1:0] entry_completed;
  logic [ALL_ENTRIES-1:0] entry_lost;
  key_t [BANKS-1:0]       bank_key;
  logic [BANKS-1:0][15:0] bank_mask;

  always_comb begin
    entry_allocated = allocated[0] | allocated[1] | allocated[2];
    entry_targeted = target[0][ENTRIES-1:0] | target[1][ENTRIES-1:0] | target[2][ENTRIES-1:0];
    entry_completed = '0;
    entry_lost = '0;
    for (int c = 0; c < 3; c++) begin
      entry_completed = entry_completed | (finish[c] ? hit[c] | allocated[c] : '0);
      entry_lost[ALL_ENTRIES-1:ENTRIES] = entry_lost[ALL_ENTRIES-1:ENTRIES] | (keep_lost[c] ? lost_offer[c] : '0);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_key[b] = '0;
      bank_mask[b] = '0;
      for (int c = 0; c < 3; c++) begin
        bank_key[b] = bank_key[b] | (channel_bank[c][b] ? channel_key[c] : '0);
        bank_mask[b] = bank_mask[b] | (channel_bank[c][b] ? channel_mask[c] : 16'h0);
      end
    end
  end

  // take new pieces, and free the pieces of the drained word and of completions that the queue lost
  logic                   drained;
  logic [ALL_ENTRIES-1:0] drained_group;
  logic [ALL_ENTRIES-1:0] spilled_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_complete <= '0;
    end else begin
      entry_valid <= (entry_valid | entry_allocated | entry_lost) & ~drained_group & ~spilled_group;
      entry_complete <= (entry_complete | entry_completed) & ~drained_group & ~spilled_group;
    end
  end

  // Open the key gate of the first free entry of each bank whenever a channel writes, so that no gate
  // waits for the bank choice: a free entry's key is read only once the entry is taken. The masks load
  // without a gate for the same reason. The LLRs follow a cycle later, a new piece taking all bytes so
  // that those outside its mask are zero. Keys and LLRs are kept inverted, because the library's flops
  // have an inverting output only, so the compare and the drain read them directly.
  logic [ENTRIES-1:0]      slot_target;
  logic [ENTRIES-1:0]      slot_allocated;
  logic [BANKS-1:0][2:0]   slot_owner;
  logic [2:0][15:0]        slot_mask;
  logic [2:0][127:0]       slot_data;
  logic [BANKS-1:0][15:0]  write_mask;
  logic [BANKS-1:0][127:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_mask[b] = '0;
      bank_data[b] = '0;
      for (int c = 0; c < 3; c++) begin
        write_mask[b] = write_mask[b] | (slot_owner[b][c] ? slot_mask[c] : 16'h0);
        bank_data[b] = bank_data[b] | (slot_owner[b][c] ? slot_data[c] : 128'h0);
      end
    end
  end

  logic [ENTRIES-1:0] key_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      key_enable[b*BANK_ENTRIES +: BANK_ENTRIES] = |write ? bank_first[b] : '0;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int BANK = e / BANK_ENTRIES;

    logic        key_clk;
    key_t        key_inverted;
    logic [15:0] mask_value;

    dmp_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_inverted <= ~bank_key[BANK];
    end

    always_ff @(posedge clk) begin
      if (entry_targeted[e]) begin
        mask_value <= bank_mask[BANK] | (entry_allocated[e] ? 16'h0 : mask_value);
      end
    end

    for (genvar j = 0; j < 16; j++) begin : g_byte
      logic       byte_clk;
      logic [7:0] data_inverted;

      dmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_allocated[e] | (slot_target[e] & write_mask[BANK][j])),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        data_inverted <= ~bank_data[BANK][8*j +: 8];
      end

      assign entry_data[e][8*j +: 8] = ~data_inverted;
    end

    assign entry_key[e] = ~key_inverted;
    assign entry_mask[e] = mask_value;
  end

  // Load a free lost entry whenever the channel that it is offered to writes, as the key gates do
  for (genvar g = 0; g < LOST_ENTRIES; g++) begin : g_lost
    logic        load;
    logic        lost_clk;
    key_t        lost_key;
    logic [15:0] lost_mask;
    key_t        next_key;
    logic [15:0] next_mask;

    always_comb begin
      load = 1'b0;
      next_key = '0;
      next_mask = '0;
      for (int c = 0; c < 3; c++) begin
        load = load | lost_offer[c][g];
        next_key = next_key | (lost_offer[c][g] ? channel_key[c] : '0);
        next_mask = next_mask | (lost_offer[c][g] ? channel_mask[c] : 16'h0);
      end
    end

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lost_clk)
    );

    always_ff @(posedge lost_clk) begin
      lost_key <= next_key;
      lost_mask <= next_mask;
    end

    assign entry_key[ENTRIES + g] = lost_key;
    assign entry_mask[ENTRIES + g] = lost_mask;
    assign entry_data[ENTRIES + g] = '0;
  end

  // keep the word that stays open
  logic [15:0]            next_open_mask;
  key_t                   next_open_key;
  logic [WINDOW_BITS-1:0] next_open_window;
  logic [127:0]           next_open_data;

  always_comb begin
    if (last[3]) begin
      next_open_key = key[3];
      next_open_mask = fragment[3].mask;
      next_open_window = fragment[3].window;
      next_open_data = fragment[3].data;
    end else if (candidate[2]) begin
      next_open_key = channel_key[2];
      next_open_mask = channel_mask[2];
      next_open_window = channel_window[2];
      next_open_data = channel_data[2];
    end else if (candidate[1]) begin
      next_open_key = channel_key[1];
      next_open_mask = channel_mask[1];
      next_open_window = channel_window[1];
      next_open_data = channel_data[1];
    end else begin
      next_open_key = channel_key[0];
      next_open_mask = channel_mask[0];
      next_open_window = channel_window[0];
      next_open_data = channel_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (busy) begin
      open_valid <= ~reach_end & ~|(candidate & whole);
    end else if (open_full) begin
      open_valid <= 1'b0;
    end
  end

  // keep the pieces of the word that stays open
  logic [ALL_ENTRIES-1:0] next_open_hit;
  logic               next_open_full;

  always_comb begin
    if (last[3]) begin
      next_open_hit = '0;
      next_open_full = 1'b0;
    end else if (candidate[2]) begin
      next_open_hit = hit[2];
      next_open_full = full[2];
    end else if (candidate[1]) begin
      next_open_hit = hit[1];
      next_open_full = full[1];
    end else begin
      next_open_hit = hit[0];
      next_open_full = full[0];
    end
  end

  logic open_clk;

  dmp_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (keep_open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_key <= next_open_key;
    open_mask <= next_open_mask;
    open_window <= next_open_window;
    open_data <= next_open_data;
    open_hit <= next_open_hit;
    open_full <= next_open_full;
  end

  // hand the new pieces, the whole word and the completions to cycle 12
  logic [1:0]                  slot_direct;
  logic [2:0]                  slot_complete;
  logic [2:0][ALL_ENTRIES-1:0] slot_group;
  logic [2:0][RING_BITS-1:0]   slot_address;
  logic [2:0][WINDOW_BITS-1:0] slot_window;
  logic [2:0][1:0]             slot_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_target <= '0;
      slot_allocated <= '0;
      slot_direct <= '0;
      slot_complete <= '0;
    end else begin
      slot_target <= entry_targeted;
      slot_allocated <= entry_allocated[ENTRIES-1:0];
      slot_direct <= direct;
      slot_complete <= finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 3; c++) begin
        slot_owner[b][c] <= channel_bank[c][b];
      end
    end
    for (int c = 0; c < 3; c++) begin
      slot_mask[c] <= channel_mask[c];
      slot_data[c] <= channel_data[c];
      slot_group[c] <= hit[c] | allocated[c];
      slot_address[c] <= channel_address[c];
      slot_window[c] <= channel_window[c];
      slot_carrier[c] <= channel_key[c][KEY_BITS-1 -: 2];
    end
  end

  // queue complete words with their pieces, ring address and window
  typedef struct packed {
    logic [ALL_ENTRIES-1:0] group;
    logic [RING_BITS-1:0]   address;
    logic [WINDOW_BITS-1:0] window;
  } completion_t;

  completion_t [COMPLETIONS-1:0] completion;
  logic [TALLY_BITS-1:0]         completion_count;
  logic [TALLY_BITS-1:0]         completion_kept;
  logic [TALLY_BITS-1:0]         completion_filled;
  logic                          completion_overflow;
  completion_t [2:0]             completion_new;
  completion_t [COMPLETIONS-1:0] completion_following;

  always_comb begin
    drained = (completion_count != '0) & drain_ready;
    drained_group = drained ? completion[0].group : '0;
    completion_kept = completion_count - TALLY_BITS'(drained);
    completion_filled = completion_kept + TALLY_BITS'(slot_complete[0]) + TALLY_BITS'(slot_complete[1])
                      + TALLY_BITS'(slot_complete[2]);
    completion_overflow = completion_filled > TALLY_BITS'(COMPLETIONS);
    for (int c = 0; c < 3; c++) begin
      completion_new[c] = '{group: slot_group[c], address: slot_address[c], window: slot_window[c]};
    end
    completion_following = {completion_t'('0), completion[COMPLETIONS-1:1]};
  end

  for (genvar i = 0; i < COMPLETIONS; i++) begin : g_completion
    logic        load;
    logic        completion_clk;
    completion_t value;
    completion_t next_value;

    always_comb begin
      logic [TALLY_BITS-1:0] place0;
      logic [TALLY_BITS-1:0] place1;
      logic [TALLY_BITS-1:0] place2;
      place0 = completion_kept;
      place1 = completion_kept + TALLY_BITS'(slot_complete[0]);
      place2 = place1 + TALLY_BITS'(slot_complete[1]);
      load = 1'b1;
      if (slot_complete[0] && place0 == TALLY_BITS'(i)) begin
        next_value = completion_new[0];
      end else if (slot_complete[1] && place1 == TALLY_BITS'(i)) begin
        next_value = completion_new[1];
      end else if (slot_complete[2] && place2 == TALLY_BITS'(i)) begin
        next_value = completion_new[2];
      end else begin
        next_value = completion_following[i];
        load = drained & (i < COMPLETIONS - 1);
      end
    end

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (completion_clk)
    );

    always_ff @(posedge completion_clk) begin
      value <= next_value;
    end

    assign completion[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_count <= '0;
    end else if (completion_overflow) begin
      completion_count <= TALLY_BITS'(COMPLETIONS);
    end else begin
      completion_count <= completion_filled;
    end
  end

  // A completion that the full queue does not take frees its pieces, and its word is counted as written
  // in its window a cycle later, so that the window still completes.
  logic [2:0]            spilled;
  logic [3:0]            spilled_carrier;
  logic [TALLY_BITS-1:0] spill_place1;
  logic [TALLY_BITS-1:0] spill_place2;

  always_comb begin
    spill_place1 = completion_kept + TALLY_BITS'(slot_complete[0]);
    spill_place2 = spill_place1 + TALLY_BITS'(slot_complete[1]);
    spilled[0] = slot_complete[0] & (completion_kept >= TALLY_BITS'(COMPLETIONS));
    spilled[1] = slot_complete[1] & (spill_place1 >= TALLY_BITS'(COMPLETIONS));
    spilled[2] = slot_complete[2] & (spill_place2 >= TALLY_BITS'(COMPLETIONS));
    spilled_group = '0;
    spilled_carrier = '0;
    for (int c = 0; c < 3; c++) begin
      spilled_group = spilled_group | (spilled[c] ? slot_group[c] : '0);
      spilled_carrier = spilled_carrier | (spilled[c] ? 4'b0001 << slot_carrier[c] : 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unwritten_valid <= '0;
    end else begin
      unwritten_valid <= spilled;
    end
  end

  always_ff @(posedge clk) begin
    unwritten_window <= slot_window;
  end

  // join the pieces of the drained word
  logic [127:0] drain_data;

  always_comb begin
    drain_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      drain_data = drain_data | (completion[0].group[e] ? entry_data[e] : 128'h0);
    end
  end

  // the whole words of channels A and B, and the drained word once its queue takes it
  assign complete_valid = {drained, slot_direct};
  assign complete_address = {completion[0].address, slot_address[1], slot_address[0]};
  assign complete_window = {completion[0].window, slot_window[1], slot_window[0]};
  assign complete_data = {drain_data, slot_data[1], slot_data[0]};
  assign overflow = store_full | completion_overflow;
  assign overflow_carrier = dropped_carrier | spilled_carrier;

  // check the rules that the store relies on
  always_ff @(posedge clk) begin
    if (!rst) begin
      logic found3;
      found3 = 1'b0;
      for (int e = 0; e < ALL_ENTRIES; e++) begin
        found3 = found3 | (entry_valid[e] & ~entry_complete[e] & (entry_key[e] == key[3]));
      end
      assert (!(fragment[3].valid & found3))
        else $error("run 1 second word found in the store");
      assert (!(fragment[3].valid & ((fragment[0].valid & (key[0] == key[3])) | (fragment[1].valid & (key[1] == key[3]))
                                     | (open_valid & (open_key == key[3])))))
        else $error("run 1 second word shared with run 0 or the open word");
      assert (!(fragment[3].valid & (&fragment[3].mask)))
        else $error("run 1 second word complete");
      for (int f = 0; f < 4; f++) begin
        for (int j = 0; j < 16; j++) begin
          assert (!(fragment[f].valid & ~fragment[f].mask[j] & (fragment[f].data[8*j +: 8] != 8'h00)))
            else $error("fragment %0d has LLRs outside its mask", f);
        end
      end
      assert (!(open_alone & fragment[2].valid))
        else $error("open word and run 1 both on channel C");
      assert (!(open_valid & open_full & fragment[2].valid))
        else $error("run 1 beside an open word that completes");
      for (int e = 0; e < ALL_ENTRIES; e++) begin
        assert (!open_valid || open_hit[e] == (entry_valid[e] & ~entry_complete[e] & (entry_key[e] == open_key)))
          else $error("open word's pieces changed while it was open");
      end
      assert (!(slot_direct[0] & slot_direct[1] & (slot_address[0][1:0] == slot_address[1][1:0])))
        else $error("two whole words for one SRAM");
      assert (!store_full)
        else $error("staging store overflow");
      assert (!completion_overflow)
        else $error("completion queue overflow");
    end
  end

endmodule
