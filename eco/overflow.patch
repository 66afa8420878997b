diff --git a/rtl/dmp_crossbar.sv b/rtl/dmp_crossbar.sv
index aa8a233..e30a2e8 100644
--- a/rtl/dmp_crossbar.sv
+++ b/rtl/dmp_crossbar.sv
@@ -2,12 +2,19 @@
 
 module dmp_crossbar
   import dmp_pkg::*;
-(
-  input  logic                 clk,
-  input  logic                 rst,
-  input  lane_meta_t [1:0]     meta,
-  input  logic [1:0][7:0][7:0] llr,
-  output fragment_t [3:0]      fragment
+#(
+  parameter int LANE_STAGES = 9
+) (
+  input  logic                   clk,
+  input  logic                   rst,
+  input  lane_meta_t [1:0]       meta,
+  input  logic [1:0][7:0][7:0]   llr,
+  input  logic [1:0]             lane_window_end,
+  input  logic                   lane_end_lap,
+  output fragment_t [3:0]        fragment,
+  output logic                   window_end,
+  output logic [WINDOW_BITS-1:0] window_end_window,
+  output logic                   window_end_lap
 );
 
   // place each RE in a 32-slot window from its position modulo 16
@@ -132,6 +139,37 @@ module dmp_crossbar
     end
   end
 
+  // Delay the window-end marks by the lanes' stages, so that each meets its RE here, and pass the window
+  // that ends with the fragments and its lap of the window table. The lanes never stall, so the delay is
+  // fixed.
+  logic [LANE_STAGES-1:0][1:0] end_delay;
+  logic [LANE_STAGES-1:0]      lap_delay;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      end_delay <= '0;
+      window_end <= 1'b0;
+    end else begin
+      end_delay <= {end_delay[LANE_STAGES-2:0], lane_window_end};
+      window_end <= |end_delay[LANE_STAGES-1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lap_delay <= {lap_delay[LANE_STAGES-2:0], lane_end_lap};
+    window_end_window <= end_delay[LANE_STAGES-1][1] ? meta[1].window : meta[0].window;
+    window_end_lap <= lap_delay[LANE_STAGES-1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      for (int l = 0; l < 2; l++) begin
+        assert (!end_delay[LANE_STAGES-1][l] || meta[l].valid)
+          else $error("window end mark of lane %0d without its RE", l);
+      end
+    end
+  end
+
   always_comb begin
     for (int f = 0; f < 4; f++) begin
       fragment[f].valid = fragment_valid[f];
diff --git a/rtl/dmp_input.sv b/rtl/dmp_input.sv
index a3a6c80..7841e3d 100644
--- a/rtl/dmp_input.sv
+++ b/rtl/dmp_input.sv
@@ -17,11 +17,15 @@ module dmp_input
   output logic                       expected_ready,
   input  expected_beat_t             expected,
   input  logic [1:0]                 last_carrier,
+  input  logic [1:0]                 expected_window_end,
+  input  logic                       expected_end_lap,
 
   output logic [3:0][ENTRY_BITS-1:0] read_entry,
   output lane_meta_t [1:0]           lane_meta,
   output logic [1:0][39:0]           lane_samples,
   output logic [1:0]                 lane_use_next,
+  output logic [1:0]                 lane_window_end,
+  output logic                       lane_end_lap,
 
   output logic                       tag_error,
   output logic [1:0]                 tag_error_carrier
@@ -156,6 +160,21 @@ module dmp_input
     end
   end
 
+  // mark the RE that ends its window, beside the stage register
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lane_window_end <= '0;
+    end else begin
+      for (int lane = 0; lane < 2; lane++) begin
+        lane_window_end[lane] <= (take_paired || take_fill) && expected.re[lane].valid && expected_window_end[lane];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lane_end_lap <= expected_end_lap;
+  end
+
   always_ff @(posedge clk) begin
     if (take_paired || take_fill) begin
       stage_mismatch     <= beat_mismatch;
diff --git a/rtl/dmp_re_walker.sv b/rtl/dmp_re_walker.sv
index 27bae09..c363475 100644
--- a/rtl/dmp_re_walker.sv
+++ b/rtl/dmp_re_walker.sv
@@ -25,6 +25,8 @@ module dmp_re_walker
   input  logic                              expected_ready,
   output expected_beat_t                    expected,
   output logic [1:0]                        last_carrier,
+  output logic [1:0]                        expected_window_end,
+  output logic                              expected_end_lap,
   output logic                              walk_done
 );
 
@@ -68,6 +70,12 @@ module dmp_re_walker
   logic                            spare_beat_valid;
   expected_beat_t                  spare_beat;
   logic [1:0]                      spare_last_carrier;
+  logic                            current_window_last;
+  logic                            next_window_last;
+  logic                            spare_window_last;
+  logic [1:0]                      beat_window_end;
+  logic [1:0]                      spare_window_end;
+  logic                            spare_end_lap;
   logic                            spare_release;
   logic                            spare_release_trp;
   logic                            release_pending;
@@ -186,6 +194,10 @@ module dmp_re_walker
     beat.slot_last = current.slot_last && ends;
   end
 
+  // mark the RE that ends its window; RE 1 of a beat with a PRG boundary starts a PRG of three REs or more
+  assign beat_window_end[0] = current_window_last && one_left;
+  assign beat_window_end[1] = current_window_last && two_left;
+
   // current PRG
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -196,6 +208,12 @@ module dmp_re_walker
   end
 
   // the current PRG's count and position run down as its REs go out
+  always_ff @(posedge clk) begin
+    if (current_take) begin
+      current_window_last <= next_window_last;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (current_take) begin
       current <= next;
@@ -248,6 +266,16 @@ module dmp_re_walker
     end
   end
 
+  // whether each PRG ends its window, kept beside the PRG records
+  always_ff @(posedge clk) begin
+    if (!next_valid || next_pop) begin
+      next_window_last <= spare_valid ? spare_window_last : last_in_window;
+    end
+    if (go && next_valid && !next_pop) begin
+      spare_window_last <= last_in_window;
+    end
+  end
+
   // expected beat register and a spare, so that expected_ready only moves the pair
   assign pop = expected_valid && expected_ready;
 
@@ -271,11 +299,15 @@ module dmp_re_walker
     if (pop || !expected_valid) begin
       if (spare_beat_valid) begin
         expected        <= spare_beat;
+        expected_window_end <= spare_window_end;
+        expected_end_lap <= spare_end_lap;
         last_carrier    <= spare_last_carrier;
         release_pending <= spare_release;
         release_trp     <= spare_release_trp;
       end else begin
         expected        <= beat;
+        expected_window_end <= beat_window_end;
+        expected_end_lap <= current.window[WINDOW_BITS];
         last_carrier    <= current.last_carrier;
         release_pending <= ends;
         release_trp     <= current.tag.trp;
@@ -283,6 +315,8 @@ module dmp_re_walker
     end
     if (step && expected_valid && !pop) begin
       spare_beat         <= beat;
+      spare_window_end   <= beat_window_end;
+      spare_end_lap      <= current.window[WINDOW_BITS];
       spare_last_carrier <= current.last_carrier;
       spare_release      <= ends;
       spare_release_trp  <= current.tag.trp;
diff --git a/rtl/dmp_sequencer.sv b/rtl/dmp_sequencer.sv
index fa462ad..e93ee2b 100644
--- a/rtl/dmp_sequencer.sv
+++ b/rtl/dmp_sequencer.sv
@@ -19,6 +19,8 @@ module dmp_sequencer
   input  logic                             expected_ready,
   output expected_beat_t                   expected,
   output logic [1:0]                       last_carrier,
+  output logic [1:0]                       expected_window_end,
+  output logic                             expected_end_lap,
 
   output logic [1:0]                       job_valid,
   input  logic [1:0]                       job_ready,
@@ -118,6 +120,8 @@ module dmp_sequencer
     .expected_ready   (expected_ready),
     .expected         (expected),
     .last_carrier     (last_carrier),
+    .expected_window_end (expected_window_end),
+    .expected_end_lap (expected_end_lap),
     .walk_done        (walk_done)
   );
 
diff --git a/rtl/dmp_softbit.sv b/rtl/dmp_softbit.sv
index 13cbf8d..61704e7 100644
--- a/rtl/dmp_softbit.sv
+++ b/rtl/dmp_softbit.sv
@@ -11,6 +11,9 @@ module dmp_softbit
   input  logic                  rst,
   input  logic                  scan_en,
   input  fragment_t [3:0]       fragment,
+  input  logic                  window_end,
+  input  logic [WINDOW_BITS-1:0] window_end_window,
+  input  logic                  window_end_lap,
   input  logic                  window_valid,
   output logic                  window_ready,
   input  window_desc_t          window,
@@ -30,6 +33,14 @@ module dmp_softbit
   logic [2:0]                                      unwritten;
   logic [2:0][WINDOW_BITS-1:0]                     unwritten_window;
   logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin;
+  logic                                            end_current;
+  logic [1:0]                                      end_carrier;
+  logic [1:0][RING_BITS-1:0]                       end_carry;
+  logic                                            close;
+  logic [WINDOW_BITS-1:0]                          close_window;
+  logic                                            close_lap;
+  logic                                            store_quiet;
+  logic [3:0]                                      queue_holding;
 
   dmp_window_table u_window_table (
     .clk              (clk),
@@ -45,7 +56,16 @@ module dmp_softbit
     .written_window   (written_window),
     .unwritten        (unwritten),
     .unwritten_window (unwritten_window),
-    .origin           (origin)
+    .origin           (origin),
+    .end_window       (window_end_window),
+    .end_lap          (window_end_lap),
+    .end_current      (end_current),
+    .end_carrier      (end_carrier),
+    .end_carry        (end_carry),
+    .close            (close),
+    .close_window     (close_window),
+    .close_lap        (close_lap),
+    .quiet            (store_quiet & ~|queue_holding)
   );
 
   // staging store
@@ -70,6 +90,15 @@ module dmp_softbit
     .origin           (origin),
     .queue_free       (queue_free),
     .drain_ready      (drain_ready),
+    .window_end       (window_end & end_current),
+    .window_end_window (window_end_window),
+    .window_end_lap   (window_end_lap),
+    .end_carrier      (end_carrier),
+    .end_carry        (end_carry),
+    .window_closed    (close),
+    .closed_window    (close_window),
+    .closed_lap       (close_lap),
+    .quiet            (store_quiet),
     .complete_valid   (complete_valid),
     .complete_address (complete_address),
     .complete_window  (complete_window),
@@ -154,6 +183,7 @@ module dmp_softbit
       .written        (written[s]),
       .written_window (written_window[s]),
       .room           (queue_room[s]),
+      .holding        (queue_holding[s]),
       .overflow       (queue_overflow[s])
     );
   end
diff --git a/rtl/dmp_staging_store.sv b/rtl/dmp_staging_store.sv
index b09e3c1..4b259ce 100644
--- a/rtl/dmp_staging_store.sv
+++ b/rtl/dmp_staging_store.sv
@@ -14,6 +14,15 @@ module dmp_staging_store
   input  logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin,
   input  logic [3:0]                                      queue_free,
   input  logic                                            drain_ready,
+  input  logic                                            window_end,
+  input  logic [WINDOW_BITS-1:0]                          window_end_window,
+  input  logic                                            window_end_lap,
+  input  logic [1:0]                                      end_carrier,
+  input  logic [1:0][RING_BITS-1:0]                       end_carry,
+  output logic                                            window_closed,
+  output logic [WINDOW_BITS-1:0]                          closed_window,
+  output logic                                            closed_lap,
+  output logic                                            quiet,
   output logic [2:0]                                      complete_valid,
   output logic [2:0][RING_BITS-1:0]                       complete_address,
   output logic [2:0][WINDOW_BITS-1:0]                     complete_window,
@@ -33,6 +42,13 @@ module dmp_staging_store
 
   typedef logic [KEY_BITS-1:0] key_t;
 
+  // whether a word lies before its occasion's carry word, within half a ring
+  function automatic logic before_carry(key_t word_key, logic [1:0][RING_BITS-1:0] carry);
+    logic [RING_BITS-1:0] distance;
+    distance = carry[word_key[RING_BITS]] + ~word_key[RING_BITS-1:0];
+    return ~distance[RING_BITS-1];
+  endfunction
+
   function automatic logic [BANK_ENTRIES-1:0] first_one(logic [BANK_ENTRIES-1:0] value);
     logic [BANK_ENTRIES-1:0] result;
     logic                    seen;
@@ -133,6 +149,7 @@ module dmp_staging_store
   // Compare the fragments' own keys, not the grouped ones, to keep the compare near the registers. The
   // pieces of an open word that completes now belong to channel C.
   logic [ALL_ENTRIES-1:0]      unclaimed;
+  logic [ALL_ENTRIES-1:0]      freed;
   logic [2:0][ALL_ENTRIES-1:0] hit;
   logic [2:0][15:0]        stored_mask;
   logic [2:0]              whole;
@@ -145,7 +162,7 @@ module dmp_staging_store
       present = (c == 2) ? alone2 : fragment[c].valid;
       stored_mask[c] = '0;
       for (int e = 0; e < ALL_ENTRIES; e++) begin
-        hit[c][e] = present & unclaimed[e] & (entry_key[e] == key[c]);
+        hit[c][e] = present & unclaimed[e] & ~freed[e] & (entry_key[e] == key[c]);
         stored_mask[c] = stored_mask[c] | (hit[c][e] ? entry_mask[e] : 16'h0);
       end
       whole[c] = &channel_mask[c];
@@ -292,11 +309,11 @@ module dmp_staging_store
     end
   end
 
-  // A word that finds no entry loses the LLRs that it brings. When they complete its word, or no lost
-  // entry is free, the word is completed at once with the pieces it has, so it is written with zeros
-  // in their place. Otherwise a lost entry keeps their key and mask, and the word completes later as
-  // usual. Each writing channel is offered its own free lost entry, so that the offer waits for no
-  // placement.
+  // A word that finds no entry loses the LLRs that it brings. When they complete its word, the word is
+  // completed at once with the pieces it has, so it is written with zeros in their place. Otherwise a free
+  // lost entry keeps their key and mask, and the word completes later as usual. With no lost entry free,
+  // the word cannot complete, and its pieces are freed when its window ends. Each writing channel is
+  // offered its own free lost entry, so that the offer waits for no placement.
   logic [LOST_ENTRIES-1:0]      lost_free;
   logic [2:0][LOST_ENTRIES-1:0] lost_offer;
   logic [2:0]                   dropped;
@@ -319,7 +336,7 @@ module dmp_staging_store
     for (int c = 0; c < 3; c++) begin
       dropped[c] = write[c] & ~placed[c];
       keep_lost[c] = dropped[c] & ~full[c] & |lost_offer[c];
-      finish[c] = (completes[c] & placed[c]) | (dropped[c] & ~keep_lost[c]);
+      finish[c] = completes[c];
       dropped_carrier = dropped_carrier | (dropped[c] ? 4'b0001 << channel_key[c][KEY_BITS-1 -: 2] : 4'b0000);
     end
   end
@@ -362,7 +379,7 @@ module dmp_staging_store
       entry_valid <= '0;
       entry_complete <= '0;
     end else begin
-      entry_valid <= (entry_valid | entry_allocated | entry_lost) & ~drained_group & ~spilled_group;
+      entry_valid <= (entry_valid | entry_allocated | entry_lost) & ~drained_group & ~spilled_group & ~freed;
       entry_complete <= (entry_complete | entry_completed) & ~drained_group & ~spilled_group;
     end
   end
@@ -551,13 +568,56 @@ module dmp_staging_store
     .gated_clk   (open_clk)
   );
 
+  // A word that stays open as its window ends lies before the carry word only if it lost LLRs. It is then
+  // marked complete, so that it closes in the next cycle and is written with what it has.
+  logic end_lost_open;
+
+  assign end_lost_open = window_end & ~next_open_full & (next_open_key[KEY_BITS-1 -: 2] == end_carrier)
+                       & before_carry(next_open_key, end_carry);
+
   always_ff @(posedge open_clk) begin
     open_key <= next_open_key;
     open_mask <= next_open_mask;
     open_window <= next_open_window;
     open_data <= next_open_data;
     open_hit <= next_open_hit;
-    open_full <= next_open_full;
+    open_full <= next_open_full | end_lost_open;
+  end
+
+  // A cycle after a window's last RE, every word of its carrier before the carry word of its occasion is
+  // complete, unless it lost LLRs. Free the pieces of such words: the window is completed without them.
+  // No fragment of the window arrives after its end, and a word of a later window is not before the carry
+  // word. A fragment of a later slot can carry the same key, so it is kept from the pieces being freed.
+  logic                        sweep;
+  logic [1:0]                  sweep_carrier;
+  logic [1:0][RING_BITS-1:0]   sweep_carry;
+  logic [WINDOW_BITS-1:0]      sweep_window;
+  logic                        sweep_lap;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sweep <= 1'b0;
+      window_closed <= 1'b0;
+    end else begin
+      sweep <= window_end;
+      window_closed <= sweep;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    sweep_carrier <= end_carrier;
+    sweep_carry <= end_carry;
+    sweep_window <= window_end_window;
+    sweep_lap <= window_end_lap;
+    closed_window <= sweep_window;
+    closed_lap <= sweep_lap;
+  end
+
+  always_comb begin
+    for (int e = 0; e < ALL_ENTRIES; e++) begin
+      freed[e] = sweep & unclaimed[e] & (entry_key[e][KEY_BITS-1 -: 2] == sweep_carrier)
+               & before_carry(entry_key[e], sweep_carry);
+    end
   end
 
   // hand the new pieces, the whole word and the completions to cycle 12
@@ -725,6 +785,9 @@ module dmp_staging_store
   assign complete_window = {completion[0].window, slot_window[1], slot_window[0]};
   assign complete_data = {drain_data, slot_data[1], slot_data[0]};
   assign overflow = store_full | completion_overflow;
+
+  // nothing waits to be written
+  assign quiet = (completion_count == '0) & ~|slot_complete & ~|slot_direct & ~|unwritten_valid;
   assign overflow_carrier = dropped_carrier | spilled_carrier;
 
   // check the rules that the store relies on
@@ -760,6 +823,12 @@ module dmp_staging_store
         else $error("two whole words for one SRAM");
       assert (!store_full)
         else $error("staging store overflow");
+      assert (!(window_end & ~busy))
+        else $error("window end without fragments");
+      assert (!(end_lost_open & keep_open))
+        else $error("open word with lost LLRs completed at its window end");
+      assert (!(|freed))
+        else $error("pieces of a word with lost LLRs freed at its window end");
       assert (!completion_overflow)
         else $error("completion queue overflow");
     end
diff --git a/rtl/dmp_window_table.sv b/rtl/dmp_window_table.sv
index b39a4db..14e44df 100644
--- a/rtl/dmp_window_table.sv
+++ b/rtl/dmp_window_table.sv
@@ -16,7 +16,16 @@ module dmp_window_table
   input  logic [3:0][WINDOW_BITS-1:0]                     written_window,
   input  logic [2:0]                                      unwritten,
   input  logic [2:0][WINDOW_BITS-1:0]                     unwritten_window,
-  output logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin
+  output logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin,
+  input  logic [WINDOW_BITS-1:0]                          end_window,
+  input  logic                                            end_lap,
+  output logic                                            end_current,
+  output logic [1:0]                                      end_carrier,
+  output logic [1:0][RING_BITS-1:0]                       end_carry,
+  input  logic                                            close,
+  input  logic [WINDOW_BITS-1:0]                          close_window,
+  input  logic                                            close_lap,
+  input  logic                                            quiet
 );
 
   localparam int SLOTS = 1 << WINDOW_BITS;
@@ -111,6 +120,66 @@ module dmp_window_table
     end
   end
 
+  // Count the laps of the accept pointer, and keep the lap of each slot's window. A window without words
+  // leaves at once, and any window can leave before its last RE reaches the staging store when that RE
+  // only brings LLRs of the next window's carry word. Its slot can then hold a later window by the time the
+  // window ends, which the lap tells apart. Such a window has nothing left in the store.
+  logic             accept_lap;
+  logic [SLOTS-1:0] slot_lap;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      accept_lap <= 1'b0;
+    end else if (accept & (accept_pointer == WINDOW_BITS'(SLOTS - 1))) begin
+      accept_lap <= ~accept_lap;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SLOTS; s++) begin
+      if (accept & (accept_pointer == WINDOW_BITS'(s))) begin
+        slot_lap[s] <= accept_lap;
+      end
+    end
+  end
+
+  assign end_current = slot_valid[end_window] & (slot_lap[end_window] == end_lap);
+
+  // Give the carrier of a window that ends and the index of each occasion's carry word, the word after the
+  // last that the window owns
+  always_comb begin
+    end_carrier = slot_window[end_window].carrier;
+    end_carry[0] = slot_window[end_window].base + slot_window[end_window].words0 - origin[end_window][0];
+    end_carry[1] = slot_window[end_window].base + slot_window[end_window].words0 + slot_window[end_window].words1
+                 - origin[end_window][1];
+  end
+
+  // A window whose last RE has passed the staging store is closed. Once nothing is left to write anywhere in
+  // the buffer, a closed window that still waits for words can only have lost them to an overflow, and it is
+  // completed without them.
+  logic [SLOTS-1:0] closed;
+  logic [SLOTS-1:0] forced;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      closed <= '0;
+    end else begin
+      for (int s = 0; s < SLOTS; s++) begin
+        if (accept & (accept_pointer == WINDOW_BITS'(s))) begin
+          closed[s] <= 1'b0;
+        end else if (close & (close_window == WINDOW_BITS'(s)) & (close_lap == slot_lap[s])) begin
+          closed[s] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      forced[s] = quiet & slot_valid[s] & closed[s] & (remaining[s] != '0);
+    end
+  end
+
   // Keep each occasion's ring origin, the address of its word 0 modulo the ring, so that a word's
   // address is one addition in the staging store.
   always_ff @(posedge clk) begin
@@ -125,6 +194,8 @@ module dmp_window_table
         origin[s][0] <= head - window.first_word0[RING_BITS-1:0];
         origin[s][1] <= head + window.words0 - window.first_word1[RING_BITS-1:0];
         remaining[s] <= total;
+      end else if (forced[s]) begin
+        remaining[s] <= '0;
       end else begin
         remaining[s] <= remaining[s] - {{(RING_BITS-2){1'b0}}, landed[s]};
       end
@@ -137,6 +208,8 @@ module dmp_window_table
       for (int s = 0; s < SLOTS; s++) begin
         assert (landed[s] == '0 || (slot_valid[s] && remaining[s] >= {{(RING_BITS-2){1'b0}}, landed[s]}))
           else $error("word written for window slot %0d beyond its count", s);
+        assert (!forced[s])
+          else $error("window slot %0d completed without all its words", s);
       end
     end
   end
diff --git a/rtl/dmp_write_queue.sv b/rtl/dmp_write_queue.sv
index 56c6f5d..8ae9713 100644
--- a/rtl/dmp_write_queue.sv
+++ b/rtl/dmp_write_queue.sv
@@ -19,6 +19,7 @@ module dmp_write_queue
   output logic                   written,
   output logic [WINDOW_BITS-1:0] written_window,
   output logic                   room,
+  output logic                   holding,
   output logic                   overflow
 );
 
@@ -35,6 +36,7 @@ module dmp_write_queue
 
   assign pop = held & ~read_here;
   assign room = ~held | pop;
+  assign holding = held;
   assign overflow = push & ~room;
 
   assign sram_ce = read_here | held;
diff --git a/rtl/hoorn_dmp.sv b/rtl/hoorn_dmp.sv
index 728e10f..c5e919f 100644
--- a/rtl/hoorn_dmp.sv
+++ b/rtl/hoorn_dmp.sv
@@ -130,6 +130,8 @@ module hoorn_dmp
   logic                             expected_ready;
   expected_beat_t                   expected;
   logic [1:0]                       last_carrier;
+  logic [1:0]                       expected_window_end;
+  logic                             expected_end_lap;
   logic [1:0]                       job_valid;
   logic [1:0]                       job_ready;
   rotation_job_t [1:0]              job;
@@ -154,6 +156,8 @@ module hoorn_dmp
     .expected_ready   (expected_ready),
     .expected         (expected),
     .last_carrier     (last_carrier),
+    .expected_window_end (expected_window_end),
+    .expected_end_lap (expected_end_lap),
     .job_valid        (job_valid),
     .job_ready        (job_ready),
     .job              (job),
@@ -169,6 +173,8 @@ module hoorn_dmp
   lane_meta_t [1:0]           lane_meta;
   logic [1:0][39:0]           lane_samples;
   logic [1:0]                 lane_use_next;
+  logic [1:0]                 lane_window_end;
+  logic                       lane_end_lap;
 
   dmp_input u_input (
     .clk               (clk),
@@ -183,10 +189,14 @@ module hoorn_dmp
     .expected_ready    (expected_ready),
     .expected          (expected),
     .last_carrier      (last_carrier),
+    .expected_window_end (expected_window_end),
+    .expected_end_lap  (expected_end_lap),
     .read_entry        (read_entry),
     .lane_meta         (lane_meta),
     .lane_samples      (lane_samples),
     .lane_use_next     (lane_use_next),
+    .lane_window_end   (lane_window_end),
+    .lane_end_lap      (lane_end_lap),
     .tag_error         (tag_error),
     .tag_error_carrier (tag_error_carrier)
   );
@@ -286,14 +296,22 @@ module hoorn_dmp
   );
 
   // crossbar
-  fragment_t [3:0] fragment;
+  fragment_t [3:0]        fragment;
+  logic                   window_end;
+  logic [WINDOW_BITS-1:0] window_end_window;
+  logic                   window_end_lap;
 
   dmp_crossbar u_crossbar (
-    .clk      (clk),
-    .rst      (core_reset),
-    .meta     (llr_meta),
-    .llr      (llr),
-    .fragment (fragment)
+    .clk               (clk),
+    .rst               (core_reset),
+    .meta              (llr_meta),
+    .llr               (llr),
+    .lane_window_end   (lane_window_end),
+    .lane_end_lap      (lane_end_lap),
+    .fragment          (fragment),
+    .window_end        (window_end),
+    .window_end_window (window_end_window),
+    .window_end_lap    (window_end_lap)
   );
 
   // soft-bit buffer
@@ -313,6 +331,9 @@ module hoorn_dmp
     .rst              (core_reset),
     .scan_en          (scan_en),
     .fragment         (fragment),
+    .window_end       (window_end),
+    .window_end_window (window_end_window),
+    .window_end_lap   (window_end_lap),
     .window_valid     (window_valid),
     .window_ready     (window_ready),
     .window           (window),
