// Soft-bit path testbench: crossbar, soft-bit buffer and output

module softbit_tb;
  import dmp_pkg::*;

  localparam int LANE_DELAY = 10;
  localparam int BEAT_LIMIT = 200000;
  localparam int WINDOW_LIMIT = 20000;
  localparam int WORD_LIMIT = 200000;
  localparam int STALL_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // units under test
  lane_meta_t [1:0]     meta;
  logic [1:0][7:0][7:0] llr;
  fragment_t [3:0]      fragment;
  logic                 window_valid;
  logic                 window_ready;
  window_desc_t         window;
  logic                 ready_valid;
  logic                 ready_ready;
  ready_window_t        ready_window;
  logic                 read_valid;
  logic [RING_BITS-1:0] read_address;
  logic [3:0][127:0]    read_data;
  logic                 overflow;
  logic                 llr_tvalid;
  logic                 llr_tready;
  logic [127:0]         llr_tdata;
  logic [2:0]           llr_tuser;
  logic                 llr_tlast;

  dmp_crossbar u_crossbar (
    .clk      (clk),
    .rst      (rst),
    .meta     (meta),
    .llr      (llr),
    .fragment (fragment)
  );

  dmp_softbit u_softbit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fragment     (fragment),
    .window_valid (window_valid),
    .window_ready (window_ready),
    .window       (window),
    .ready_valid  (ready_valid),
    .ready_ready  (ready_ready),
    .ready_window (ready_window),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .overflow     (overflow)
  );

  dmp_output u_output (
    .clk          (clk),
    .rst          (rst),
    .ready_valid  (ready_valid),
    .ready_ready  (ready_ready),
    .ready_window (ready_window),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (llr_tready),
    .llr_tdata    (llr_tdata),
    .llr_tuser    (llr_tuser),
    .llr_tlast    (llr_tlast)
  );

  // vectors
  int           beat_needed [BEAT_LIMIT];
  lane_meta_t   beat_meta [BEAT_LIMIT][2];
  logic [63:0]  beat_llr [BEAT_LIMIT][2];
  window_desc_t window_list [WINDOW_LIMIT];
  logic         word_last [WORD_LIMIT];
  logic [2:0]   word_user [WORD_LIMIT];
  logic [127:0] word_data [WORD_LIMIT];
  int           word_done [WORD_LIMIT];
  int           beat_count;
  int           window_count;
  int           word_count;

  task automatic open_file(input string path, output int file);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
  endtask

  task automatic read_vectors(input string folder);
    int file;
    int fields;
    logic [31:0] needed;
    logic [31:0] meta0;
    logic [31:0] meta1;
    logic [63:0] llr0;
    logic [63:0] llr1;
    logic [63:0] desc;
    logic [3:0]  last;
    logic [3:0]  user;
    logic [127:0] data;
    logic [31:0] done;
    open_file({folder, "/beats.txt"}, file);
    beat_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", needed, meta0, llr0, meta1, llr1);
      if (fields == 5 && beat_count < BEAT_LIMIT) begin
        beat_needed[beat_count] = int'(needed);
        beat_meta[beat_count][0] = lane_meta_t'(meta0[30:0]);
        beat_meta[beat_count][1] = lane_meta_t'(meta1[30:0]);
        beat_llr[beat_count][0] = llr0;
        beat_llr[beat_count][1] = llr1;
        beat_count++;
      end else if (fields != -1) begin
        $display("FAIL: unparsed beat line %0d", beat_count + 1);
        $finish;
      end
    end
    $fclose(file);
    open_file({folder, "/windows.txt"}, file);
    window_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h\n", desc);
      if (fields == 1 && window_count < WINDOW_LIMIT) begin
        window_list[window_count] = window_desc_t'(desc[55:0]);
        window_count++;
      end else if (fields != -1) begin
        $display("FAIL: unparsed window line %0d", window_count + 1);
        $finish;
      end
    end
    $fclose(file);
    open_file({folder, "/words.txt"}, file);
    word_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", last, user, data, done);
      if (fields == 4 && word_count < WORD_LIMIT) begin
        word_last[word_count] = last[0];
        word_user[word_count] = user[2:0];
        word_data[word_count] = data;
        word_done[word_count] = int'(done);
        word_count++;
      end else if (fields != -1) begin
        $display("FAIL: unparsed word line %0d", word_count + 1);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // traffic
  int cycle;
  int errors;
  int accepted;
  int issued;
  int received;
  int lane_cycle [BEAT_LIMIT];
  int lane_pipe [LANE_DELAY];
  int gap_left;
  int ready_mode;
  int ready_hold;
  int last_progress;

  function automatic lane_meta_t idle_meta();
    lane_meta_t value;
    value = lane_meta_t'(31'($urandom));
    value.valid = 1'b0;
    return value;
  endfunction

  // Hand the sequencer's windows over in order, and let a beat in only when its windows were accepted,
  // as the sequencer does at the input. The lanes then deliver it ten cycles later.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      window_valid <= 1'b0;
      accepted <= 0;
      issued <= 0;
      gap_left <= 0;
      for (int i = 0; i < LANE_DELAY; i++) begin
        lane_pipe[i] <= -1;
      end
      meta <= '0;
      llr <= '0;
      window <= '0;
    end else begin
      int next_accepted;
      int entering;
      next_accepted = accepted + int'(window_valid & window_ready);
      accepted <= next_accepted;
      if (!(window_valid && !window_ready)) begin
        window_valid <= next_accepted < window_count && $urandom_range(0, 15) != 0;
      end
      if (next_accepted < window_count) begin
        window <= window_list[next_accepted];
      end

      entering = -1;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (issued < beat_count && beat_needed[issued] < accepted) begin
        entering = issued;
        issued <= issued + 1;
        if ($urandom_range(0, 199) == 0) begin
          gap_left <= $urandom_range(1, 40);
        end
      end
      for (int i = 0; i < LANE_DELAY - 1; i++) begin
        lane_pipe[i] <= lane_pipe[i+1];
      end
      lane_pipe[LANE_DELAY-1] <= entering;

      if (lane_pipe[0] >= 0) begin
        meta[0] <= beat_meta[lane_pipe[0]][0];
        meta[1] <= beat_meta[lane_pipe[0]][1];
        llr[0] <= beat_llr[lane_pipe[0]][0];
        llr[1] <= beat_llr[lane_pipe[0]][1];
        lane_cycle[lane_pipe[0]] <= cycle + 1;
      end else begin
        meta[0] <= idle_meta();
        meta[1] <= idle_meta();
        llr <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Vary llr_tready: always high, random, long stalls, single-cycle gaps, and a receiver that raises
  // it only after it has seen llr_tvalid, which the sender must not wait for.
  always @(posedge clk) begin
    if (rst) begin
      llr_tready <= 1'b0;
      ready_mode <= 0;
      ready_hold <= 0;
    end else begin
      if (cycle % 3000 == 0) begin
        ready_mode <= (ready_mode + 1) % 5;
      end
      case (ready_mode)
        0: llr_tready <= 1'b1;
        1: llr_tready <= $urandom_range(0, 9) < 7;
        2: begin
          if (ready_hold > 0) begin
            ready_hold <= ready_hold - 1;
          end else begin
            llr_tready <= ~llr_tready;
            ready_hold <= llr_tready ? $urandom_range(20, 200) : $urandom_range(20, 400);
          end
        end
        3: llr_tready <= $urandom_range(0, 5) != 0;
        default: llr_tready <= llr_tvalid && !llr_tready && $urandom_range(0, 3) != 0;
      endcase
    end
  end

  // check every output word, and that the output is idle from the first cycle after a reset edge
  logic rst_seen;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst) begin
      received <= 0;
    end
    if (rst_seen && (llr_tvalid !== 1'b0 || read_valid !== 1'b0 || ready_ready !== 1'b0 || window_ready === 1'bx)) begin
      errors++;
      $display("ERROR: cycle %0d: output, read or handshake active after a reset edge", cycle);
    end
    if (!rst && llr_tvalid && llr_tready) begin
      if (received >= word_count) begin
        errors++;
        $display("ERROR: cycle %0d: word beyond the %0d expected", cycle, word_count);
      end else if (llr_tdata !== word_data[received] || llr_tuser !== word_user[received]
                   || llr_tlast !== word_last[received]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: word %0d: data %h user %0d last %0b, expected %h user %0d last %0b",
                   received, llr_tdata, llr_tuser, llr_tlast, word_data[received],
                   word_user[received], word_last[received]);
        end
      end
      received <= received + 1;
      last_progress <= cycle;
    end
    if (!rst && !llr_tvalid && u_output.skid_count != '0) begin
      errors++;
      $display("ERROR: cycle %0d: a word waits in the skid queue without llr_tvalid", cycle);
    end
    if (!rst && overflow) begin
      errors++;
      $display("ERROR: cycle %0d: overflow", cycle);
    end
  end

  // SRAM writes: latency from the lanes and the queue that each word went through
  int written [1 << RING_BITS];
  int latency_count [16];
  int latency_late;

  function automatic logic sram_write(input int s);
    case (s)
      0: return u_softbit.u_sram0.ce & u_softbit.u_sram0.we;
      1: return u_softbit.u_sram1.ce & u_softbit.u_sram1.we;
      2: return u_softbit.u_sram2.ce & u_softbit.u_sram2.we;
      default: return u_softbit.u_sram3.ce & u_softbit.u_sram3.we;
    endcase
  endfunction

  function automatic logic [7:0] sram_row(input int s);
    case (s)
      0: return u_softbit.u_sram0.addr;
      1: return u_softbit.u_sram1.addr;
      2: return u_softbit.u_sram2.addr;
      default: return u_softbit.u_sram3.addr;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 4; s++) begin
        if (sram_write(s)) begin
          int address;
          int index;
          int delay;
          address = 4 * int'(sram_row(s)) + s;
          index = (written[address] << RING_BITS) + address;
          written[address]++;
          if (index >= word_count) begin
            errors++;
            $display("ERROR: cycle %0d: SRAM %0d written at %0d beyond the expected words", cycle, s, address);
          end else begin
            delay = cycle - lane_cycle[word_done[index]];
            if (delay < 3) begin
              errors++;
              $display("ERROR: word %0d written %0d cycles after its last beat left the lanes", index, delay);
            end else if (delay < 16) begin
              latency_count[delay]++;
            end else begin
              latency_late++;
            end
          end
        end
      end
    end
  end

  // coverage of the cases that the vectors aim at
  int store_peak;
  int queue_peak;
  int completion_peak;
  int double_push [4][4];
  int pending_double [4];
  int pending_age [4];
  int same_key;
  int zero_windows;
  int wraps;
  int gap_single;
  int gap_long;
  int ready_low;
  int reused_key;
  int held_key;
  logic [2:0] completed_before;
  logic [2:0][12:0] completed_key;
  int drained_words;
  int drain_held;
  int open_joins;
  int open_completed;
  int second_pieces;

  function automatic int queue_count(input int s);
    case (s)
      0: return int'(u_softbit.g_queue[0].u_write_queue.held);
      1: return int'(u_softbit.g_queue[1].u_write_queue.held);
      2: return int'(u_softbit.g_queue[2].u_write_queue.held);
      default: return int'(u_softbit.g_queue[3].u_write_queue.held);
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      int occupancy;
      occupancy = $countones(u_softbit.u_staging_store.entry_valid);
      if (occupancy > store_peak) begin
        store_peak <= occupancy;
      end
      if (int'(u_softbit.u_staging_store.completion_count) > completion_peak) begin
        completion_peak <= int'(u_softbit.u_staging_store.completion_count);
      end
      if (int'(u_softbit.g_queue[0].u_write_queue.held) > queue_peak) begin
        queue_peak <= int'(u_softbit.g_queue[0].u_write_queue.held);
      end
      if (int'(u_softbit.g_queue[1].u_write_queue.held) > queue_peak) begin
        queue_peak <= int'(u_softbit.g_queue[1].u_write_queue.held);
      end
      if (int'(u_softbit.g_queue[2].u_write_queue.held) > queue_peak) begin
        queue_peak <= int'(u_softbit.g_queue[2].u_write_queue.held);
      end
      if (int'(u_softbit.g_queue[3].u_write_queue.held) > queue_peak) begin
        queue_peak <= int'(u_softbit.g_queue[3].u_write_queue.held);
      end

      // a word pushed behind another in one queue, and where the reader is in the next four cycles
      for (int s = 0; s < 4; s++) begin
        if (pending_double[s] >= 0) begin
          if (read_valid && int'(read_address[1:0]) == s) begin
            double_push[s][pending_age[s]]++;
            pending_double[s] = -1;
          end else if (pending_age[s] == 3) begin
            pending_double[s] = -1;
          end else begin
            pending_age[s]++;
          end
        end
        if (u_softbit.push[s] && queue_count(s) != 0) begin
          pending_double[s] = s;
          pending_age[s] = 0;
        end
      end

      // words drained from the store, drains held back by their queue, and words that the open word joined
      if (u_softbit.u_staging_store.drained) begin
        drained_words++;
      end
      if (u_softbit.u_staging_store.completion_count != '0 && !u_softbit.drain_ready) begin
        drain_held++;
      end
      if (u_softbit.u_staging_store.open_to0 || u_softbit.u_staging_store.open_to1
          || u_softbit.u_staging_store.open_to2) begin
        open_joins++;
      end
      if (u_softbit.u_staging_store.open_valid && u_softbit.u_staging_store.open_full) begin
        open_completed++;
      end
      for (int c = 0; c < 3; c++) begin
        if (u_softbit.u_staging_store.allocate[c] && u_softbit.u_staging_store.hit[c] != '0) begin
          second_pieces++;
        end
      end

      if (u_softbit.u_staging_store.same02 || u_softbit.u_staging_store.same12) begin
        same_key++;
      end
      if (window_valid && window_ready && window.words0 == 0 && window.words1 == 0) begin
        zero_windows++;
      end
      if (read_valid && read_address == '1) begin
        wraps++;
      end

      // a fragment of a word that completed one cycle before, or whose key a complete word still holds
      for (int f = 0; f < 4; f++) begin
        logic [12:0] fragment_key;
        fragment_key = {fragment[f].carrier, fragment[f].occasion, fragment[f].word[9:0]};
        for (int c = 0; c < 3; c++) begin
          if (fragment[f].valid && completed_before[c] && completed_key[c] == fragment_key) begin
            reused_key++;
          end
        end
        for (int e = 0; e < $size(u_softbit.u_staging_store.entry_complete); e++) begin
          if (fragment[f].valid && u_softbit.u_staging_store.entry_complete[e]
              && u_softbit.u_staging_store.entry_key[e] == fragment_key) begin
            held_key++;
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        completed_before[c] <= (c < 2 && u_softbit.u_staging_store.direct[c % 2]) | u_softbit.u_staging_store.completes[c]
                             | (u_softbit.u_staging_store.candidate[c] & u_softbit.u_staging_store.full[c]);
        completed_key[c] <= u_softbit.u_staging_store.channel_key[c];
      end

      if (llr_tvalid && !llr_tready) begin
        ready_low++;
      end else if (llr_tvalid && llr_tready) begin
        if (ready_low == 1) begin
          gap_single++;
        end else if (ready_low >= 20) begin
          gap_long++;
        end
        ready_low = 0;
      end
    end
  end

  // The reader must not leave a cycle unused while a complete window with words waits. A window
  // without words costs a cycle only right after another one, when the window table drops it alone.
  int  dead_cycles;
  int  zero_in_row;

  function automatic logic words_waiting();
    logic [WINDOW_BITS-1:0] slot;
    for (int i = 0; i < 8; i++) begin
      slot = u_softbit.u_window_table.ready_pointer + WINDOW_BITS'(i);
      if (!u_softbit.u_window_table.slot_valid[slot] || u_softbit.u_window_table.remaining[slot] != '0) begin
        return 1'b0;
      end
      if (u_softbit.u_window_table.slot_window[slot].words0 != '0
          || u_softbit.u_window_table.slot_window[slot].words1 != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (ready_valid && ready_window.words0 == '0 && ready_window.words1 == '0) begin
        errors++;
        $display("ERROR: cycle %0d: a window without words offered to the reader", cycle);
      end
      if (u_output.room && !u_output.issue && words_waiting()) begin
        if (u_softbit.u_window_table.drop_empty) begin
          zero_in_row++;
        end else begin
          dead_cycles++;
          errors++;
          if (dead_cycles < 10) begin
            $display("ERROR: cycle %0d: no read while a complete window waits", cycle);
          end
        end
      end
    end
  end

  initial begin
    string folder;
    int stalled;
    int missing;
    int reset_at;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    read_vectors(folder);
    $display("softbit: %0d beats, %0d windows, %0d words read", beat_count, window_count, word_count);
    cycle = 0;
    errors = 0;
    received = 0;
    last_progress = 0;
    latency_late = 0;
    for (int s = 0; s < 4; s++) begin
      pending_double[s] = -1;
      pending_age[s] = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // Reset in mid-traffic, with a read in flight, a word at the output and part words stored, then send
    // the whole stream again: every word must come out as if the first part had never been sent.
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 7000;
    end
    while (cycle < reset_at || !read_valid || !llr_tvalid || u_softbit.u_staging_store.entry_valid == '0) begin
      @(posedge clk);
    end
    $display("softbit: reset at cycle %0d with %0d beats in and %0d words out", cycle, issued, received);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    for (int a = 0; a < (1 << RING_BITS); a++) begin
      written[a] = 0;
    end
    rst <= 1'b0;
    last_progress = cycle;

    // run until every word is out or nothing moves
    stalled = 0;
    while (received < word_count && stalled == 0) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("softbit: cycle %0d, %0d windows accepted, %0d beats in, %0d words out", cycle,
                 accepted, issued, received);
      end
      if (cycle - last_progress > STALL_LIMIT && cycle > STALL_LIMIT) begin
        stalled = 1;
      end
    end
    repeat (40) @(posedge clk);
    if (llr_tvalid) begin
      errors++;
      $display("ERROR: output valid after the last word");
    end
    if (received != word_count) begin
      errors++;
      $display("ERROR: %0d of %0d words came out (%0d windows accepted, %0d beats in)", received,
               word_count, accepted, issued);
    end

    // report the measured latencies and what the run covered
    $display("softbit: %0d cycles, store peak %0d entries, queue peak %0d words, %0d complete words waiting at most",
             cycle, store_peak, queue_peak, completion_peak);
    for (int d = 3; d < 16; d++) begin
      if (latency_count[d] != 0) begin
        $display("softbit: %0d words written %0d cycles after the lanes", latency_count[d], d);
      end
    end
    if (latency_late != 0) begin
      $display("softbit: %0d words written 16 or more cycles after the lanes", latency_late);
    end
    $display("softbit: %0d cycles with two fragments of one word, %0d windows without words, %0d ring wraps",
             same_key, zero_windows, wraps);
    $display("softbit: %0d keys reused one cycle after completing, %0d while a complete word held the key",
             reused_key, held_key);
    $display("softbit: %0d single-cycle and %0d long ready gaps", gap_single, gap_long);
    $display("softbit: %0d words drained from the store, %0d cycles with a drain held back, %0d fragments joined the open word",
             drained_words, drain_held, open_joins);
    $display("softbit: %0d open words completed by their pieces, %0d second pieces for a busy bank", open_completed,
             second_pieces);
    $display("softbit: %0d read cycles spent on a second window without words", zero_in_row);
    missing = 0;
    for (int a = 0; a < 4; a++) begin
      int hits;
      hits = 0;
      for (int s = 0; s < 4; s++) begin
        hits += double_push[s][a];
      end
      $display("softbit: a word pushed behind another with the reader on it %0d cycles later: %0d", a, hits);
      if (hits == 0) begin
        missing++;
      end
    end
    if (latency_count[3] == 0) begin
      missing++;
    end
    if (same_key == 0 || zero_windows == 0 || wraps == 0 || reused_key == 0 || gap_single == 0 || gap_long == 0
        || drained_words == 0 || drain_held == 0 || open_joins == 0 || open_completed == 0 || second_pieces == 0) begin
      missing++;
    end
    if (missing != 0) begin
      errors++;
      $display("ERROR: %0d aimed cases were not covered", missing);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
