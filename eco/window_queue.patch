diff --git a/rtl/dmp_output.sv b/rtl/dmp_output.sv
index 0b25f24..a7fc6d0 100644
--- a/rtl/dmp_output.sv
+++ b/rtl/dmp_output.sv
@@ -7,7 +7,7 @@ module dmp_output
   input  logic                 rst,
   input  logic                 ready_valid,
   output logic                 ready_ready,
-  input  ready_window_t        ready_window,
+  input  queued_window_t       ready_window,
   output logic                 read_valid,
   output logic [RING_BITS-1:0] read_address,
   input  logic [3:0][127:0]    read_data,
@@ -21,8 +21,8 @@ module dmp_output
   localparam int SKID_DEPTH = 3;
 
   // window being read
-  logic [9:0]           window_words0;
-  logic [9:0]           window_words1;
+  logic [8:0]           window_words0;
+  logic [8:0]           window_words1;
   logic [1:0]           window_carrier;
   logic                 window_final0;
   logic                 window_final1;
@@ -51,8 +51,8 @@ module dmp_output
   // read from the current window, or straight from the next one when the current one is done
   logic                 window_busy;
   logic                 offer_words;
-  logic [9:0]           source_words0;
-  logic [9:0]           source_words1;
+  logic [8:0]           source_words0;
+  logic [8:0]           source_words1;
   logic [1:0]           source_carrier;
   logic                 source_final0;
   logic                 source_final1;
@@ -72,23 +72,22 @@ module dmp_output
       source_carrier = window_carrier;
       source_final0 = window_final0;
       source_final1 = window_final1;
-      source_address = window_address;
     end else begin
       source_words0 = ready_window.words0;
       source_words1 = ready_window.words1;
       source_carrier = ready_window.carrier;
       source_final0 = ready_window.final0;
       source_final1 = ready_window.final1;
-      source_address = ready_window.base;
     end
+    source_address = window_address;
     issue = room & (window_busy | (ready_valid & offer_words));
     source_occasion = (source_words0 == '0);
     if (source_occasion) begin
-      source_last = source_final1 & (source_words1 == 10'd1);
-      source_final_read = (source_words1 == 10'd1);
+      source_last = source_final1 & (source_words1 == 9'd1);
+      source_final_read = (source_words1 == 9'd1);
     end else begin
-      source_last = source_final0 & (source_words0 == 10'd1);
-      source_final_read = (source_words0 == 10'd1) & (source_words1 == '0);
+      source_last = source_final0 & (source_words0 == 9'd1);
+      source_final_read = (source_words0 == 9'd1) & (source_words1 == '0);
     end
     take = ready_valid & (~window_busy | (issue & source_final_read));
   end
@@ -96,16 +95,16 @@ module dmp_output
   assign ready_ready = take;
 
   // advance the window
-  logic [9:0] next_words0;
-  logic [9:0] next_words1;
+  logic [8:0] next_words0;
+  logic [8:0] next_words1;
 
   always_comb begin
     next_words0 = source_words0;
     next_words1 = source_words1;
     if (issue & source_occasion) begin
-      next_words1 = source_words1 - 10'd1;
+      next_words1 = source_words1 - 9'd1;
     end else if (issue) begin
-      next_words0 = source_words0 - 10'd1;
+      next_words0 = source_words0 - 9'd1;
     end
   end
 
@@ -127,12 +126,20 @@ module dmp_output
       window_carrier <= ready_window.carrier;
       window_final0 <= ready_window.final0;
       window_final1 <= ready_window.final1;
-      window_address <= ready_window.base;
     end else if (window_busy | take) begin
       window_carrier <= source_carrier;
       window_final0 <= source_final0;
       window_final1 <= source_final1;
-      window_address <= source_address + RING_BITS'(issue);
+    end
+  end
+
+  // Read the ring in order. Windows take their ranges in order and the reader reads every word of each, so
+  // the next window starts where the last read ended.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      window_address <= '0;
+    end else if (issue) begin
+      window_address <= window_address + RING_BITS'(1);
     end
   end
 
diff --git a/rtl/dmp_pkg.sv b/rtl/dmp_pkg.sv
index e1d6682..3707c21 100644
--- a/rtl/dmp_pkg.sv
+++ b/rtl/dmp_pkg.sv
@@ -7,7 +7,7 @@ package dmp_pkg;
   localparam int POSITION_BITS = 20;
   localparam int WORD_BITS = 16;
   localparam int RING_BITS = 10;
-  localparam int WINDOW_BITS = 3;
+  localparam int WINDOW_BITS = 4;
   localparam int ENTRY_BITS = 5;
   localparam int COUNT_BITS = 6;
 
@@ -111,6 +111,15 @@ package dmp_pkg;
     logic [9:0]           words0;
   } ready_window_t;
 
+  // a complete window in the reader's queue, its base implied by ring order
+  typedef struct packed {
+    logic [1:0] carrier;
+    logic       final1;
+    logic       final0;
+    logic [8:0] words1;
+    logic [8:0] words0;
+  } queued_window_t;
+
   // one PRG for a rotation path
   typedef struct packed {
     logic [7:0] weight_address;
diff --git a/rtl/dmp_re_walker.sv b/rtl/dmp_re_walker.sv
index c363475..cbe42aa 100644
--- a/rtl/dmp_re_walker.sv
+++ b/rtl/dmp_re_walker.sv
@@ -12,7 +12,7 @@ module dmp_re_walker
   input  window_info_t [7:0]                info,
   input  logic [3:0]                        info_pointer,
   output logic [3:0]                        pointer,
-  input  logic [3:0]                        accepted,
+  input  logic [WINDOW_BITS:0]              accepted,
 
   input  prg_record_t [1:0]                 record,
   input  logic [1:0][$clog2(QUEUE_DEPTH):0] record_count,
@@ -33,6 +33,7 @@ module dmp_re_walker
   localparam int HALF = RF_DEPTH / 2;
 
   logic [2:0]                      slot;
+  logic [WINDOW_BITS:0]            window_number;
   logic                            trp;
   logic [3:0]                      index;
   logic [3:0]                      trp_count;
@@ -100,7 +101,7 @@ module dmp_re_walker
   assign incoming.final_prg = record[trp].final_prg;
   assign incoming.entry = entry_count[trp];
   assign incoming.job = job_count[trp];
-  assign incoming.window = pointer;
+  assign incoming.window = window_number;
   assign incoming.occasion = info[slot].scheme_b && trp;
   assign incoming.modulation = info[slot].modulation;
   assign incoming.carrier_last = info[slot].carrier_last && last_in_window;
@@ -110,6 +111,7 @@ module dmp_re_walker
   always_ff @(posedge clk) begin
     if (rst) begin
       pointer        <= 4'd0;
+      window_number  <= '0;
       trp            <= 1'b0;
       index          <= 4'd0;
       entry_count[0] <= ENTRY_BITS'(0);
@@ -131,6 +133,7 @@ module dmp_re_walker
         index   <= 4'd0;
         trp     <= 1'b0;
         pointer <= pointer + 4'd1;
+        window_number <= window_number + 1'b1;
       end
     end
   end
diff --git a/rtl/dmp_ready_queue.sv b/rtl/dmp_ready_queue.sv
new file mode 100644
index 0000000..b7d4c2c
--- /dev/null
+++ b/rtl/dmp_ready_queue.sv
@@ -0,0 +1,121 @@
+// Ready-window queue
+
+module dmp_ready_queue
+  import dmp_pkg::*;
+#(
+  parameter int WINDOWS = 288
+) (
+  input  logic           clk,
+  input  logic           rst,
+  input  logic           scan_en,
+  input  logic           in_valid,
+  output logic           in_ready,
+  input  ready_window_t  in_window,
+  output logic           out_valid,
+  input  logic           out_ready,
+  output queued_window_t out_window
+);
+
+  localparam int ENTRIES = WINDOWS - 1;
+  localparam int POINTER_BITS = $clog2(ENTRIES);
+  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
+
+  logic [POINTER_BITS-1:0] write_pointer;
+  logic [POINTER_BITS-1:0] read_pointer;
+  logic [COUNT_BITS-1:0]   stored;
+  logic                    push;
+  logic                    pop;
+  logic                    load_head;
+  logic                    bypass;
+  logic                    store;
+  logic                    fetch;
+  queued_window_t          incoming;
+
+  // A window that the reader would take at once goes straight into the head register, the others into the
+  // entries. in_ready does not depend on the reader, so that no path runs from it into the window table.
+  assign incoming.carrier = in_window.carrier;
+  assign incoming.final1 = in_window.final1;
+  assign incoming.final0 = in_window.final0;
+  assign incoming.words1 = in_window.words1[8:0];
+  assign incoming.words0 = in_window.words0[8:0];
+
+  assign in_ready = stored != COUNT_BITS'(ENTRIES);
+  assign push = in_valid & in_ready;
+  assign pop = out_valid & out_ready;
+  assign load_head = ~out_valid | pop;
+  assign fetch = load_head & (stored != '0);
+  assign bypass = load_head & (stored == '0) & push;
+  assign store = push & ~bypass;
+
+  // store entries behind their own gates
+  logic [ENTRIES-1:0][$bits(queued_window_t)-1:0] storage;
+
+  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
+    logic                              write;
+    logic                              entry_clk;
+    logic [$bits(queued_window_t)-1:0] value;
+
+    assign write = store & (write_pointer == POINTER_BITS'(i));
+
+    dmp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (write),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      value <= incoming;
+    end
+
+    assign storage[i] = value;
+  end
+
+  // select the oldest entry
+  queued_window_t oldest;
+
+  always_comb begin
+    oldest = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      oldest = oldest | (storage[i] & {$bits(queued_window_t){read_pointer == POINTER_BITS'(i)}});
+    end
+  end
+
+  // advance the pointers
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_pointer <= '0;
+      read_pointer <= '0;
+      stored <= '0;
+      out_valid <= 1'b0;
+    end else begin
+      if (store) begin
+        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
+      end
+      if (fetch) begin
+        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
+      end
+      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(fetch);
+      if (load_head) begin
+        out_valid <= fetch | bypass;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fetch) begin
+      out_window <= oldest;
+    end else if (bypass) begin
+      out_window <= incoming;
+    end
+  end
+
+  // check the word counts
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!push || (in_window.words0[9] == 1'b0 && in_window.words1[9] == 1'b0))
+        else $error("window of more than 511 words in one occasion");
+    end
+  end
+
+endmodule
diff --git a/rtl/dmp_sequencer.sv b/rtl/dmp_sequencer.sv
index e93ee2b..e886f08 100644
--- a/rtl/dmp_sequencer.sv
+++ b/rtl/dmp_sequencer.sv
@@ -41,7 +41,7 @@ module dmp_sequencer
   logic [3:0]                      info_pointer;
   logic [3:0]                      walk_pointer;
   logic [1:0][3:0]                 job_pointer;
-  logic [3:0]                      accepted;
+  logic [WINDOW_BITS:0]            accepted;
   logic                            walk_done;
   logic [1:0]                      record_push;
   prg_record_t [1:0]               record;
diff --git a/rtl/dmp_softbit.sv b/rtl/dmp_softbit.sv
index 61704e7..cbe438c 100644
--- a/rtl/dmp_softbit.sv
+++ b/rtl/dmp_softbit.sv
@@ -5,7 +5,8 @@ module dmp_softbit
 #(
   parameter int STORE_BANK_ENTRIES = 9,
   parameter int STORE_COMPLETIONS = 5,
-  parameter int STORE_LOST_ENTRIES = 3
+  parameter int STORE_LOST_ENTRIES = 3,
+  parameter int READY_WINDOWS = 288
 ) (
   input  logic                  clk,
   input  logic                  rst,
@@ -19,7 +20,7 @@ module dmp_softbit
   input  window_desc_t          window,
   output logic                  ready_valid,
   input  logic                  ready_ready,
-  output ready_window_t         ready_window,
+  output queued_window_t        ready_window,
   input  logic                  read_valid,
   input  logic [RING_BITS-1:0]  read_address,
   output logic [3:0][127:0]     read_data,
@@ -28,6 +29,9 @@ module dmp_softbit
 );
 
   // window table
+  logic                                            table_ready_valid;
+  logic                                            table_ready_ready;
+  ready_window_t                                   table_ready_window;
   logic [3:0]                                      written;
   logic [3:0][WINDOW_BITS-1:0]                     written_window;
   logic [2:0]                                      unwritten;
@@ -48,9 +52,9 @@ module dmp_softbit
     .window_valid     (window_valid),
     .window_ready     (window_ready),
     .window           (window),
-    .ready_valid      (ready_valid),
-    .ready_ready      (ready_ready),
-    .ready_window     (ready_window),
+    .ready_valid      (table_ready_valid),
+    .ready_ready      (table_ready_ready),
+    .ready_window     (table_ready_window),
     .read_valid       (read_valid),
     .written          (written),
     .written_window   (written_window),
@@ -68,6 +72,22 @@ module dmp_softbit
     .quiet            (store_quiet & ~|queue_holding)
   );
 
+  // Queue the complete windows for the reader, so that a window leaves the table once its words have landed.
+  // A long window can take the reader hundreds of cycles, while short windows behind it complete.
+  dmp_ready_queue #(
+    .WINDOWS (READY_WINDOWS)
+  ) u_ready_queue (
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (scan_en),
+    .in_valid   (table_ready_valid),
+    .in_ready   (table_ready_ready),
+    .in_window  (table_ready_window),
+    .out_valid  (ready_valid),
+    .out_ready  (ready_ready),
+    .out_window (ready_window)
+  );
+
   // staging store
   logic [2:0]                  complete_valid;
   logic [2:0][RING_BITS-1:0]   complete_address;
diff --git a/rtl/dmp_window_planner.sv b/rtl/dmp_window_planner.sv
index 79d3692..92ffba8 100644
--- a/rtl/dmp_window_planner.sv
+++ b/rtl/dmp_window_planner.sv
@@ -28,7 +28,7 @@ module dmp_window_planner
   output logic                             window_valid,
   input  logic                             window_ready,
   output window_desc_t                     window,
-  output logic [3:0]                       accepted
+  output logic [WINDOW_BITS:0]             accepted
 );
 
   // one pair of PRGs between stages
@@ -532,10 +532,10 @@ module dmp_window_planner
   always_ff @(posedge clk) begin
     if (rst) begin
       desc_valid <= 2'b00;
-      accepted   <= 4'd0;
+      accepted   <= '0;
     end else begin
       if (desc_pop) begin
-        accepted <= accepted + 4'd1;
+        accepted <= accepted + 1'b1;
       end
       if (desc_pop) begin
         desc_valid[0] <= desc_valid[1] || span_go;
diff --git a/rtl/hoorn_dmp.sv b/rtl/hoorn_dmp.sv
index c5e919f..2dd06dd 100644
--- a/rtl/hoorn_dmp.sv
+++ b/rtl/hoorn_dmp.sv
@@ -6,7 +6,8 @@ module hoorn_dmp
   parameter int RF_DEPTH = 8,
   parameter int STORE_BANK_ENTRIES = 9,
   parameter int STORE_COMPLETIONS = 5,
-  parameter int STORE_LOST_ENTRIES = 3
+  parameter int STORE_LOST_ENTRIES = 3,
+  parameter int READY_WINDOWS = 288
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -317,7 +318,7 @@ module hoorn_dmp
   // soft-bit buffer
   logic                       ready_valid;
   logic                       ready_ready;
-  ready_window_t              ready_window;
+  queued_window_t             ready_window;
   logic                       ring_read_valid;
   logic [RING_BITS-1:0]       ring_read_address;
   logic [3:0][127:0]          ring_read_data;
@@ -325,7 +326,8 @@ module hoorn_dmp
   dmp_softbit #(
     .STORE_BANK_ENTRIES (STORE_BANK_ENTRIES),
     .STORE_COMPLETIONS  (STORE_COMPLETIONS),
-    .STORE_LOST_ENTRIES (STORE_LOST_ENTRIES)
+    .STORE_LOST_ENTRIES (STORE_LOST_ENTRIES),
+    .READY_WINDOWS      (READY_WINDOWS)
   ) u_softbit (
     .clk              (clk),
     .rst              (core_reset),
diff --git a/tb/hoorn_dmp_tb.sv b/tb/hoorn_dmp_tb.sv
index 44c7e6f..5c1e060 100644
--- a/tb/hoorn_dmp_tb.sv
+++ b/tb/hoorn_dmp_tb.sv
@@ -551,9 +551,13 @@ module hoorn_dmp_tb;
     request_before = reg_req;
   end
 
-  // Input stream counts
+  // Input stream counts. Throughput is counted from beat measure_from on, the first beat unless a test says
+  // otherwise.
   int beats_taken = 0;
-  int res_taken = 0;
+  int measure_from = 1;
+  int measured_beats = 0;
+  int measured_res = 0;
+  longint measure_start_cycle = -1;
   longint first_beat_cycle = -1;
   longint last_beat_cycle = -1;
   realtime first_beat_time = 0;
@@ -583,7 +587,12 @@ module hoorn_dmp_tb;
   always @(posedge clk) begin
     if (re_tvalid && re_tready) begin
       beats_taken++;
-      res_taken += int'(re_tkeep[0]) + int'(re_tkeep[1]);
+      if (beats_taken == measure_from)
+        measure_start_cycle = cycle;
+      if (beats_taken >= measure_from) begin
+        measured_beats++;
+        measured_res += int'(re_tkeep[0]) + int'(re_tkeep[1]);
+      end
       if (first_beat_cycle < 0) begin
         first_beat_cycle = cycle;
         first_beat_time = $realtime;
@@ -1078,7 +1087,9 @@ module hoorn_dmp_tb;
     word_index = 0;
     word_mismatches = 0;
     beats_taken = 0;
-    res_taken = 0;
+    measured_beats = 0;
+    measured_res = 0;
+    measure_start_cycle = -1;
     input_stall_cycles = 0;
     input_stall_run = 0;
     input_stall_longest = 0;
@@ -1108,11 +1119,12 @@ module hoorn_dmp_tb;
 
     // Throughput over the accepted beats
     rate = 0.0;
-    if (first_beat_cycle >= 0)
-      rate = real'(res_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
-    $display("case %s: %0d beats, %0d REs in %0d cycles (%0d to %0d), %0.4f REs a cycle, %0d words, %0d mismatches",
-             name, beats_taken, res_taken, last_beat_cycle - first_beat_cycle + 1, first_beat_cycle, last_beat_cycle,
-             rate, word_index, word_mismatches);
+    if (measure_start_cycle >= 0)
+      rate = real'(measured_res) / real'(last_beat_cycle - measure_start_cycle + 1);
+    $display("case %s: %0d beats, %0d REs in %0d cycles (%0d to %0d)%s, %0.4f REs a cycle, %0d words, %0d mismatches",
+             name, measured_beats, measured_res, last_beat_cycle - measure_start_cycle + 1, measure_start_cycle,
+             last_beat_cycle, measure_from > 1 ? $sformatf(" from beat %0d", measure_from) : "", rate, word_index,
+             word_mismatches);
     $display("case %s: re_tready held a valid beat for %0d cycles (longest %0d), llr_tready held a valid word for %0d cycles",
              name, input_stall_cycles, input_stall_longest, output_stall_cycles);
     if (case_workload && rate < 2.0)
@@ -1202,6 +1214,126 @@ module hoorn_dmp_tb;
       fail("no workload case completed, so re_per_cycle was not measured");
   endtask
 
+  // Beats up to the end of each slot of a case without tag errors. Every active carrier sends one re_tlast beat,
+  // so slot k ends with the re_tlast beat that completes the active carriers of slots 0 to k.
+  int slot_end_beat [16];
+
+  function automatic void find_slot_ends();
+    int carriers [16];
+    logic [47:0] line;
+    int slot;
+    int lasts;
+    for (int k = 0; k < 16; k++) begin
+      carriers[k] = 0;
+      slot_end_beat[k] = beat_count;
+    end
+
+    // Count the active carriers of each slot from its MODE writes
+    for (int i = 0; i < register_count; i++) begin
+      line = register_lines[i];
+      if (line[41:32] >= 10'h100 && line[41:32] < 10'h180 && line[35:32] == 4'd0 && line[0])
+        carriers[int'(line[47:44])]++;
+    end
+
+    // Walk the re_tlast beats
+    slot = 0;
+    lasts = 0;
+    for (int i = 0; i < beat_count && slot < slot_count; i++) begin
+      while (slot < slot_count && carriers[slot] == 0) begin
+        slot_end_beat[slot] = i;
+        slot++;
+      end
+      if (slot < slot_count && beat_lines[i][116]) begin
+        lasts++;
+        if (lasts == carriers[slot]) begin
+          slot_end_beat[slot] = i + 1;
+          slot++;
+          lasts = 0;
+        end
+      end
+    end
+  endfunction
+
+  // Report each slot's longest input stop, and fail when the next slot was not READY before the slot's last beat,
+  // since the bench itself would then leave a gap. Sampled in mid-cycle, where the handshake and counters are
+  // settled.
+  task automatic watch_slots();
+    int slot;
+    int run;
+    int longest;
+    int longest_beat;
+    logic [14:0] longest_tag;
+    int ready_beat [16];
+    wait (slots_configured >= 1 || !case_running);
+    if (!case_running)
+      return;
+    find_slot_ends();
+    for (int k = 0; k < 16; k++)
+      ready_beat[k] = -1;
+    slot = 0;
+    run = 0;
+    longest = 0;
+    longest_beat = -1;
+    longest_tag = '0;
+    while (case_running && slot < slot_count) begin
+      @(negedge clk);
+
+      // Note the beat at which each slot became READY
+      for (int k = 0; k < slot_count; k++)
+        if (ready_beat[k] < 0 && slots_configured > k)
+          ready_beat[k] = beats_taken;
+
+      // Close the slots whose last beat is taken
+      while (slot < slot_count && beats_taken >= slot_end_beat[slot]) begin
+        $display("%s: slot %0d took beats %0d to %0d, slot READY at beat %0d, %s", test_name, slot,
+                 slot > 0 ? slot_end_beat[slot - 1] : 0, slot_end_beat[slot] - 1, ready_beat[slot],
+                 longest == 0 ? "no input stop" :
+                 $sformatf("longest stop %0d cycles at beat %0d (carrier %0d, symbol %0d, TRP %0d, PRG %0d)", longest,
+                           longest_beat, longest_tag[14:13], longest_tag[12:9], longest_tag[8], longest_tag[7:0]));
+        if (slot + 1 < slot_count && (ready_beat[slot + 1] < 0 || ready_beat[slot + 1] >= slot_end_beat[slot]))
+          fail($sformatf("case %s: slot %0d was not READY before slot %0d took its last beat (%0d)", case_name,
+                         slot + 1, slot, slot_end_beat[slot] - 1));
+        slot++;
+        run = 0;
+        longest = 0;
+        longest_beat = -1;
+      end
+
+      // Follow the stops of the input
+      if (slot < slot_count && re_tvalid && !re_tready) begin
+        run++;
+        if (run > longest) begin
+          longest = run;
+          longest_beat = beats_taken;
+          longest_tag = re_tuser[14:0];
+        end
+      end else begin
+        run = 0;
+      end
+    end
+  endtask
+
+  // Back-to-back slots with every input as early as the block takes it. The count starts at the 16th beat, so that
+  // the walk into the first slot is left out.
+  localparam int LongWindowFirstBeat = 16;
+
+  task automatic test_long_window();
+    bit complete;
+    measure_from = LongWindowFirstBeat;
+    prepare_case();
+    fork
+      run_case(case_names[0], ProfileClean, 1'b0, complete);
+      watch_slots();
+    join
+    measure_from = 1;
+    if (!complete)
+      fail($sformatf("case %s did not complete, so its throughput was not measured", case_names[0]));
+    else if (!case_workload)
+      fail($sformatf("case %s is not a workload case, so its throughput was not judged", case_names[0]));
+    else
+      $display("FIGURE long_window_re_per_cycle %0.4f", last_rate);
+  endtask
+
   task automatic test_cases(int profile);
     bit complete;
     foreach (case_names[i])
@@ -1981,6 +2113,7 @@ module hoorn_dmp_tb;
 
     case (test_name)
       "workload": if (need_cases(1)) test_workload();
+      "long_window": if (need_cases(1)) test_long_window();
       "backpressure": if (need_cases(1)) test_cases(ProfileBackpressure);
       "conflicts": if (need_cases(1)) test_cases(ProfileAlignment);
       "late_phase": if (need_cases(1)) test_cases(ProfileLatePhase);
