// Hoorn-DMP white-box probe
module hoorn_dmp_probe
  import dmp_pkg::*;
(
  input logic                       clk,
  input logic                       re_tvalid,
  input logic                       re_tready,
  input logic [1:0]                 rf_write_enable,
  input logic [1:0][ENTRY_BITS-1:0] rf_write_entry,
  input logic [1:0][63:0]           rf_write_data,
  input logic [3:0][ENTRY_BITS-1:0] read_entry,
  input logic [3:0][63:0]           read_data,
  input lane_meta_t [1:0]           lane_meta,
  input logic [1:0]                 lane_use_next,
  input fragment_t [3:0]            fragment,
  input logic [3:0]                 sram_write,
  input logic [3:0][127:0]          sram_data,
  input logic                       ring_read_valid,
  input logic [9:0]                 ring_read_address,
  input logic [2:0]                 complete_valid,
  input logic [2:0][9:0]            complete_address,
  input logic [2:0][127:0]          complete_data
);

  longint edge_count = 0;
  int latency_limit = 14;

  initial
    void'($value$plusargs("latency_limit=%d", latency_limit));

  // Register file against a shadow of its write ports
  logic [63:0] shadow [32];
  bit shadow_known [32];
  bit written_before [32];
  bit written_now [32];
  longint reads_checked = 0;
  longint read_mismatches = 0;
  longint immediate_reads [2] = '{0, 0};
  longint write_edge [32];
  bit read_since_write [32];
  longint closest_use = -1;

  always @(posedge clk) begin
    int entry;
    int port;
    for (int i = 0; i < 32; i++)
      written_now[i] = 1'b0;

    // Reads in this cycle see every write up to the previous edge and none of this edge
    for (int r = 0; r < 4; r++) begin
      entry = int'(read_entry[r]);
      if (shadow_known[entry]) begin
        reads_checked++;
        if (read_data[r] !== shadow[entry]) begin
          read_mismatches++;
          if (read_mismatches <= 5)
            $display("WHITEBOX regfile mismatch at edge %0d: read port %0d entry %0d gives %h, expected %h",
                     edge_count, r, entry, read_data[r], shadow[entry]);
        end
      end
    end

    // Count lane operands taken from an entry written one cycle before, and the closest use of a fresh entry
    for (int lane = 0; lane < 2; lane++) begin
      port = 2 * lane + int'(lane_use_next[lane]);
      entry = int'(read_entry[port]);
      if (lane_meta[lane].valid && written_before[entry])
        immediate_reads[lane]++;
      if (lane_meta[lane].valid && shadow_known[entry] && !read_since_write[entry]) begin
        read_since_write[entry] = 1'b1;
        if (closest_use < 0 || edge_count - write_edge[entry] < closest_use)
          closest_use = edge_count - write_edge[entry];
      end
    end

    for (int w = 0; w < 2; w++)
      if (rf_write_enable[w]) begin
        entry = int'(rf_write_entry[w]);
        shadow[entry] = rf_write_data[w];
        shadow_known[entry] = 1'b1;
        written_now[entry] = 1'b1;
        write_edge[entry] = edge_count;
        read_since_write[entry] = 1'b0;
      end
    for (int i = 0; i < 32; i++)
      written_before[i] = written_now[i];
  end

  // Latency from an accepted beat to its LLRs in the soft-bit buffer, which is the SRAMs with the open word, the
  // staging store and the SRAM write registers. An LLR is counted until one edge after the store samples its
  // fragment, when the store or the open word holds it, and a whole word also until it enters its write
  // register. A word drained from the store later was already in the buffer, so its drain is only reported.
  typedef struct {
    logic [127:0] data;
    longint       last_accept;
    bit           queued;
  } full_word_t;

  longint accepted_at [$];
  longint position_accept [bit [22:0]];
  logic [15:0] word_mask [bit [18:0]];
  logic [127:0] word_data [bit [18:0]];
  longint word_last_accept [bit [18:0]];
  full_word_t pending_words [$];
  longint res_seen = 0;
  longint part_measured = 0;
  longint words_written = 0;
  longint words_queued = 0;
  longint unmatched_writes = 0;
  longint latency_max = -1;
  longint part_max = -1;
  longint sram_max = -1;
  longint queue_max = -1;
  longint drain_max = -1;
  longint sram_histogram [32] = '{default: 0};

  function automatic int order_of(logic [1:0] modulation);
    return 2 * (int'(modulation) + 1);
  endfunction

  always @(posedge clk) begin
    longint accept;
    longint latest;
    longint latency;
    bit [22:0] position_key;
    bit [18:0] word_key;
    logic [15:0] mask;
    logic [127:0] data;
    int order;
    int found;

    // Beats accepted at the port, in order
    if (re_tvalid && re_tready)
      accepted_at.push_back(edge_count);

    // Each beat reaches the lanes as one pair of RE records
    if ((lane_meta[0].valid && !lane_meta[0].zero) || (lane_meta[1].valid && !lane_meta[1].zero)) begin
      if (accepted_at.size() == 0) begin
        $display("WHITEBOX latency: lane records without an accepted beat at edge %0d", edge_count);
      end else begin
        accept = accepted_at.pop_front();
        for (int lane = 0; lane < 2; lane++)
          if (lane_meta[lane].valid && !lane_meta[lane].zero) begin
            order = order_of(lane_meta[lane].modulation);
            res_seen++;
            for (int b = 0; b < order; b++) begin
              position_key = {lane_meta[lane].carrier, lane_meta[lane].occasion, 20'(lane_meta[lane].position + b)};
              position_accept[position_key] = accept;
            end
          end
      end
    end

    // Fragments as the staging store samples them, whose LLRs it holds from the next edge
    for (int f = 0; f < 4; f++) begin
      if (!fragment[f].valid)
        continue;
      word_key = {fragment[f].carrier, fragment[f].occasion, fragment[f].word};
      if (!word_mask.exists(word_key)) begin
        word_mask[word_key] = '0;
        word_data[word_key] = '0;
        word_last_accept[word_key] = -1;
      end
      mask = word_mask[word_key];
      data = word_data[word_key];
      latest = word_last_accept[word_key];
      for (int j = 0; j < 16; j++) begin
        if (!fragment[f].mask[j])
          continue;
        mask[j] = 1'b1;
        data[8*j +: 8] = fragment[f].data[8*j +: 8];
        position_key = {fragment[f].carrier, fragment[f].occasion, 20'(32'(fragment[f].word) * 16 + j)};
        if (position_accept.exists(position_key)) begin
          accept = position_accept[position_key];
          position_accept.delete(position_key);
          if (accept > latest)
            latest = accept;
          latency = edge_count + 1 - accept;
          part_measured++;
          if (latency > part_max)
            part_max = latency;
        end
      end
      if (mask == 16'hFFFF) begin
        pending_words.push_back('{data: data, last_accept: latest, queued: 1'b0});
        word_mask.delete(word_key);
        word_data.delete(word_key);
        word_last_accept.delete(word_key);
      end else begin
        word_mask[word_key] = mask;
        word_data[word_key] = data;
        word_last_accept[word_key] = latest;
      end
    end

    // Full words as they leave the staging store for a write register, whole (channels A and B) or drained
    for (int c = 0; c < 3; c++) begin
      if (!complete_valid[c])
        continue;
      found = -1;
      foreach (pending_words[i])
        if (found < 0 && !pending_words[i].queued && pending_words[i].data == complete_data[c])
          found = i;
      if (found >= 0) begin
        pending_words[found].queued = 1'b1;
        words_queued++;
        if (pending_words[found].last_accept >= 0) begin
          latency = edge_count - pending_words[found].last_accept;
          if (c < 2 && latency > queue_max)
            queue_max = latency;
          if (c == 2 && latency > drain_max)
            drain_max = latency;
        end
      end
    end

    // Full words as the SRAMs write them, matched by their data
    for (int s = 0; s < 4; s++) begin
      if (!sram_write[s])
        continue;
      found = -1;
      foreach (pending_words[i])
        if (found < 0 && pending_words[i].data == sram_data[s])
          found = i;
      if (found < 0) begin
        unmatched_writes++;
      end else begin
        words_written++;
        if (pending_words[found].last_accept >= 0) begin
          latency = edge_count - pending_words[found].last_accept;
          if (latency > sram_max)
            sram_max = latency;
          sram_histogram[latency < 31 ? latency : 31]++;
        end
        pending_words.delete(found);
      end
    end

    edge_count++;
  end

  // SRAM of each word leaving the staging store against the SRAM that the reader reads in that cycle
  longint alignment [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    if (ring_read_valid)
      for (int c = 0; c < 3; c++)
        if (complete_valid[c])
          alignment[(int'(complete_address[c]) - int'(ring_read_address)) & 3]++;

  final begin
    bit regfile_pass;
    bit latency_pass;
    bit alignment_pass;
    alignment_pass = alignment[0] > 0 && alignment[1] > 0 && alignment[2] > 0 && alignment[3] > 0;
    $display("WHITEBOX alignment: words completed while the reader reads, by SRAM offset from the reader: 0: %0d, 1: %0d, 2: %0d, 3: %0d: %s",
             alignment[0], alignment[1], alignment[2], alignment[3], alignment_pass ? "PASS" : "FAIL");
    regfile_pass = reads_checked > 0 && read_mismatches == 0;
    $display("WHITEBOX regfile: a lane first used a written entry %0d cycles after the write at the closest", closest_use);
    $display("WHITEBOX regfile: %0d reads checked, %0d mismatches, operands read one cycle after their write: lane 0 %0d, lane 1 %0d: %s",
             reads_checked, read_mismatches, immediate_reads[0], immediate_reads[1], regfile_pass ? "PASS" : "FAIL");
    latency_max = part_max > queue_max ? part_max : queue_max;
    latency_pass = res_seen > 0 && part_measured > 0 && words_queued > 0 && words_written == words_queued &&
                   pending_words.size() == 0 && latency_max <= longint'(latency_limit);
    $display("WHITEBOX latency: %0d REs, %0d LLRs, %0d full words into write registers, %0d written, %0d words never written, %0d SRAM writes unmatched",
             res_seen, part_measured, words_queued, words_written, pending_words.size(), unmatched_writes);
    for (int i = 0; i < 32; i++)
      if (sram_histogram[i] > 0)
        $display("WHITEBOX latency: %0d full words written into an SRAM %0d cycles after their last RE", sram_histogram[i], i);
    $display("WHITEBOX latency: words drained from the store into a write register %0d cycles after their last RE at most",
             drain_max);
    $display("WHITEBOX latency: full words written into an SRAM %0d cycles after their last RE at most", sram_max);
    $display("WHITEBOX latency: maximum %0d cycles into the soft-bit buffer (LLR into the store or open word %0d, whole word into a write register %0d), limit %0d: %s",
             latency_max, part_max, queue_max, latency_limit, latency_pass ? "PASS" : "FAIL");
  end

endmodule

bind hoorn_dmp hoorn_dmp_probe u_probe (
  .clk             (clk),
  .re_tvalid       (re_tvalid),
  .re_tready       (re_tready),
  .rf_write_enable (rf_write_enable),
  .rf_write_entry  (rf_write_entry),
  .rf_write_data   (rf_write_data),
  .read_entry      (read_entry),
  .read_data       (read_data),
  .lane_meta       (lane_meta),
  .lane_use_next   (lane_use_next),
  .fragment        (fragment),
  .sram_write      ({u_softbit.u_sram3.ce & u_softbit.u_sram3.we, u_softbit.u_sram2.ce & u_softbit.u_sram2.we,
                     u_softbit.u_sram1.ce & u_softbit.u_sram1.we, u_softbit.u_sram0.ce & u_softbit.u_sram0.we}),
  .sram_data       ({u_softbit.u_sram3.wdata, u_softbit.u_sram2.wdata, u_softbit.u_sram1.wdata,
                     u_softbit.u_sram0.wdata}),
  .ring_read_valid   (ring_read_valid),
  .ring_read_address (ring_read_address),
  .complete_valid    (u_softbit.u_staging_store.complete_valid),
  .complete_address  (u_softbit.u_staging_store.complete_address),
  .complete_data     (u_softbit.u_staging_store.complete_data)
);
