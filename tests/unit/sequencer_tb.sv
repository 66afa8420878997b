// Sequencer testbench

module sequencer_tb #(
  parameter int RF_DEPTH = 16
);
  import dmp_pkg::*;

  localparam int HALF = RF_DEPTH / 2;
  localparam int TIMEOUT = 400000;
  localparam int LIMIT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // design under test
  carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg;
  logic [1:0]                       bank_ready;
  logic                             active_bank;
  logic                             slot_busy;
  logic                             slot_done;
  logic                             count_mismatch;
  logic                             expected_valid;
  logic                             expected_ready;
  expected_beat_t                   expected;
  logic [1:0]                       last_carrier;
  logic [1:0]                       job_valid;
  logic [1:0]                       job_ready;
  rotation_job_t [1:0]              job;
  logic [1:0][COUNT_BITS-1:0]       entries_written;
  logic [1:0][COUNT_BITS-1:0]       entries_released;
  logic                             window_valid;
  logic                             window_ready;
  window_desc_t                     window;

  dmp_sequencer #(
    .RF_DEPTH (RF_DEPTH)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .bank_cfg         (bank_cfg),
    .bank_ready       (bank_ready),
    .active_bank      (active_bank),
    .slot_busy        (slot_busy),
    .slot_done        (slot_done),
    .count_mismatch   (count_mismatch),
    .expected_valid   (expected_valid),
    .expected_ready   (expected_ready),
    .expected         (expected),
    .last_carrier     (last_carrier),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job              (job),
    .entries_written  (entries_written),
    .entries_released (entries_released),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window           (window)
  );

  // expectations read from the vector file
  int           slot_bank [16];
  logic [31:0]  slot_registers [16][32];
  int           slots;
  logic [95:0]  windows [$];
  logic [31:0]  jobs [2][$];
  logic [199:0] beats [$];
  int           mismatches_expected;
  int           slots_expected;
  int           prgs_expected [2];

  int errors = 0;
  int stall = 0;
  int rotation_latency = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic carrier_cfg_t decode(input logic [31:0] r [8]);
    carrier_cfg_t cfg;
    cfg.active       = r[0][0];
    cfg.scheme_b     = r[0][1];
    cfg.modulation   = r[0][3:2];
    cfg.prg_4rb      = r[0][4];
    cfg.ptrs_k4      = r[0][5];
    cfg.first_prg    = r[1][7:0];
    cfg.num_prg      = r[1][15:8];
    cfg.first_rbs    = r[1][18:16];
    cfg.last_rbs     = r[1][22:20];
    cfg.ptrs_symbols = r[2][13:0];
    cfg.ptrs_offset0 = r[2][17:16];
    cfg.ptrs_offset1 = r[2][21:20];
    cfg.data_res     = {r[4][23:0], r[3]};
    cfg.llr_count0   = r[5][19:0];
    cfg.llr_count1   = r[6][19:0];
    cfg.weight_base0 = r[7][7:0];
    cfg.weight_base1 = r[7][15:8];
    return cfg;
  endfunction

  task automatic load_bank(input int slot);
    logic [31:0] r [8];
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = 0; i < 8; i++) begin
        r[i] = slot_registers[slot][8 * c + i];
      end
      bank_cfg[slot_bank[slot]][c] = decode(r);
    end
  endtask

  task automatic read_vectors(input string path);
    int    fd;
    string tag;
    logic [31:0] value;
    logic [31:0] fields [32];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("FAIL");
      $finish;
    end
    slots = 0;
    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "S") begin
        void'($fscanf(fd, "%h", value));
        slot_bank[slots] = int'(value);
        for (int i = 0; i < 32; i++) begin
          void'($fscanf(fd, "%h", slot_registers[slots][i]));
        end
        slots++;
      end else if (tag == "W") begin
        for (int i = 0; i < 7; i++) begin
          void'($fscanf(fd, "%h", fields[i]));
        end
        windows.push_back({fields[0][1:0], fields[6][0], fields[3][0], fields[5][9:0],
                           fields[2][9:0], fields[4][15:0], fields[1][15:0]});
      end else if (tag == "J") begin
        for (int i = 0; i < 5; i++) begin
          void'($fscanf(fd, "%h", fields[i]));
        end
        jobs[fields[0]].push_back({17'd0, fields[1][7:0], fields[2][0], fields[3][1:0], fields[4][3:0]});
      end else if (tag == "B") begin
        logic [199:0] line;
        for (int i = 0; i < 22; i++) begin
          void'($fscanf(fd, "%h", fields[i]));
        end
        line = '0;
        line[1:0] = {fields[0][0], fields[1][0]};
        for (int lane = 0; lane < 2; lane++) begin
          int b;
          b = 2 + 10 * lane;
          line[2 + 80 * lane +: 80] = {fields[b][0], fields[b + 1][14:0], fields[b + 2][19:0],
                                       fields[b + 3][0], fields[b + 4][0], fields[b + 5][2:0],
                                       fields[b + 6][1:0], fields[b + 7][5:0], fields[b + 8][5:0],
                                       fields[b + 9][0], 24'd0};
        end
        beats.push_back(line);
      end else if (tag == "M") begin
        for (int i = 0; i < 4; i++) begin
          void'($fscanf(fd, "%h", fields[i]));
        end
        mismatches_expected = int'(fields[0]);
        slots_expected = int'(fields[1]);
        prgs_expected[0] = int'(fields[2]);
        prgs_expected[1] = int'(fields[3]);
      end
    end
    $fclose(fd);
  endtask

  // bank control: a bank gets its next slot's context once its slot has ended
  int next_slot;
  int slots_done = 0;
  int mismatches = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (count_mismatch) begin
        mismatches++;
      end
      if (slot_done) begin
        slots_done++;
        bank_ready[active_bank] <= 1'b0;
        if (next_slot < slots && slot_bank[next_slot] == int'(active_bank)) begin
          load_bank(next_slot);
          next_slot++;
          bank_ready[active_bank] <= 1'b1;
        end
      end
    end
  end

  // rotator stand-in: a job is taken when its entry is free and written a few cycles later
  int jobs_taken [2] = '{0, 0};
  int written_at [2][$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  for (genvar t = 0; t < 2; t++) begin : gen_rotator
    int released_wraps = 0;
    logic [COUNT_BITS-1:0] released_last = '0;

    assign job_ready[t] = !rst && jobs_taken[t] < int'(entries_released[t]) + HALF + 64 * released_wraps
                          && (stall == 0 || $urandom_range(0, 3) != 0);

    always @(posedge clk) begin
      if (rst) begin
        entries_written[t] <= '0;
      end else begin
        if (entries_released[t] < released_last) begin
          released_wraps++;
        end
        released_last <= entries_released[t];
        if (job_valid[t] && job_ready[t]) begin
          logic [31:0] want;
          if (jobs[t].size() == 0) begin
            fail($sformatf("TRP %0d: job beyond the expected ones", t));
          end else begin
            want = jobs[t].pop_front();
            if ({job[t].weight_address, job[t].new_phase, job[t].carrier, job[t].symbol} != want[14:0]) begin
              fail($sformatf("TRP %0d job %0d: got address %0d phase %0d carrier %0d symbol %0d, want %h",
                             t, jobs_taken[t], job[t].weight_address, job[t].new_phase, job[t].carrier,
                             job[t].symbol, want[14:0]));
            end
          end
          jobs_taken[t]++;
          written_at[t].push_back(cycle + rotation_latency);
        end
        if (written_at[t].size() != 0 && written_at[t][0] <= cycle) begin
          void'(written_at[t].pop_front());
          entries_written[t] <= entries_written[t] + 1'b1;
        end
      end
    end
  end

  // soft-bit stand-in: descriptors checked in order
  int windows_taken = 0;
  assign window_ready = !rst && (stall == 0 || $urandom_range(0, 2) != 0);

  always @(posedge clk) begin
    if (!rst && window_valid && window_ready) begin
      logic [95:0] want;
      if (windows.size() == 0) begin
        fail("descriptor beyond the expected ones");
      end else begin
        want = windows.pop_front();
        if (window != want[55:0]) begin
          fail($sformatf("window %0d: carrier %0d first %h/%h words %0d/%0d final %0d/%0d, want %h",
                         windows_taken, window.carrier, window.first_word0, window.first_word1,
                         window.words0, window.words1, window.final0, window.final1, want[55:0]));
        end
      end
      windows_taken++;
    end
  end

  // input stand-in: every beat checked, and no empty cycle once the walk has begun
  int beats_taken = 0;
  int bubbles = 0;
  logic started = 1'b0;
  assign expected_ready = !rst && (stall == 0 || $urandom_range(0, 4) != 0);

  always @(posedge clk) begin
    if (!rst) begin
      if (expected_valid) begin
        started <= 1'b1;
      end
      if (started && !expected_valid && beats.size() != 0) begin
        bubbles++;
        if (stall == 0 && bubbles <= 5) begin
          $display("bubble at beat %0d, cycle %0d", beats_taken, cycle);
        end
      end
      if (expected_valid && expected_ready) begin
        check_beat();
      end
    end
  end

  task automatic check_beat();
    logic [199:0] want;
    if (beats.size() == 0) begin
      fail("beat beyond the expected ones");
      return;
    end
    want = beats.pop_front();
    if ({expected.last, expected.slot_last} != want[1:0]) begin
      fail($sformatf("beat %0d: last %0d slot_last %0d, want %b", beats_taken, expected.last,
                     expected.slot_last, want[1:0]));
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic [79:0] w;
      expected_re_t re;
      w = want[2 + 80 * lane +: 80];
      re = expected.re[lane];
      if (re.valid != w[79]) begin
        fail($sformatf("beat %0d RE %0d: valid %0d", beats_taken, lane, re.valid));
      end else if (w[79]) begin
        if (re.tag != w[78:64] || re.position != w[63:44] || re.occasion != w[43]
            || re.final_re != w[42] || re.window != w[41:39] || re.modulation != w[38:37]) begin
          fail($sformatf("beat %0d RE %0d: tag %h position %0d occasion %0d final %0d window %0d mod %0d, want tag %h position %0d occasion %0d final %0d window %0d mod %0d",
                         beats_taken, lane, re.tag, re.position, re.occasion, re.final_re, re.window,
                         re.modulation, w[78:64], w[63:44], w[43], w[42], w[41:39], w[38:37]));
        end
        if (re.entry_current != w[35:31] || re.use_next != w[24]
            || (w[30:25] != 6'h3F && re.entry_next != w[29:25])) begin
          fail($sformatf("beat %0d RE %0d: entries %0d/%0d use_next %0d, want %0d/%0d use_next %0d",
                         beats_taken, lane, re.entry_current, re.entry_next, re.use_next,
                         w[35:31], w[29:25], w[24]));
        end
      end
    end
    beats_taken++;
  endtask

  // run
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("latency=%d", rotation_latency));
    read_vectors(path);
    $display("sequencer: %0d slots, %0d beats, %0d windows, RF_DEPTH %0d, rotation latency %0d, stalls %0s",
             slots, beats.size(), windows.size(), RF_DEPTH, rotation_latency, stall != 0 ? "on" : "off");
    bank_cfg = '0;
    bank_ready = 2'b00;
    next_slot = 0;
    for (int i = 0; i < 2 && i < slots; i++) begin
      load_bank(i);
      next_slot++;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    bank_ready <= next_slot == 2 ? 2'b11 : 2'b01;

    while (slots_done < slots_expected && cycle < TIMEOUT) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d beats, %0d slots done", cycle, beats_taken, slots_done);
      end
    end
    repeat (20) @(posedge clk);

    // totals
    if (slots_done != slots_expected) fail($sformatf("%0d slots done, want %0d", slots_done, slots_expected));
    if (beats.size() != 0) fail($sformatf("%0d beats never came", beats.size()));
    if (windows.size() != 0) fail($sformatf("%0d descriptors never came", windows.size()));
    if (jobs[0].size() != 0 || jobs[1].size() != 0) fail("jobs never came");
    if (mismatches != mismatches_expected) fail($sformatf("%0d count mismatches, want %0d", mismatches, mismatches_expected));
    for (int t = 0; t < 2; t++) begin
      if (int'(entries_released[t]) != prgs_expected[t] % 64) begin
        fail($sformatf("TRP %0d released %0d, want %0d mod 64", t, entries_released[t], prgs_expected[t]));
      end
    end
    if (slot_busy) fail("slot still in progress at the end");
    if (stall == 0 && rotation_latency == 1 && bubbles != 0) fail($sformatf("%0d bubbles", bubbles));
    $display("%0d beats, %0d descriptors, %0d slots in %0d cycles, %0d empty cycles after the first beat",
             beats_taken, windows_taken, slots_done, cycle, bubbles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
