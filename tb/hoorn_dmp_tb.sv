// Hoorn-DMP top-level testbench
`timescale 1ns/1ps

module hoorn_dmp_tb;

  // Case file limits
  localparam int MaxRegs = 4096;
  localparam int MaxWeights = 16384;
  localparam int MaxPhases = 4096;
  localparam int MaxBeats = 65536;
  localparam int MaxWords = 65536;

  // Register map
  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrBankControl = 10'h001;
  localparam logic [9:0] AddrStatus = 10'h002;
  localparam logic [9:0] AddrSlotCount = 10'h003;
  localparam logic [9:0] AddrErrorSlotCount = 10'h004;
  localparam logic [9:0] AddrPortStatus = 10'h3FF;
  localparam logic [31:0] IdValue = 32'h444D_5001;

  // Traffic profiles
  localparam int ProfileClean = 0;
  localparam int ProfileGaps = 1;
  localparam int ProfileBackpressure = 2;
  localparam int ProfileAlignment = 3;
  localparam int ProfileLatePhase = 4;
  localparam int ProfileStalls = 5;

  // Output ready patterns
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyBackpressure = 2;
  localparam int ReadyAlignment = 3;

  // Inputs change this long after the edge that samples them
  localparam real DriveDelay = 0.05;

  // A case fails when no port moves for this many cycles
  localparam int StallCycles = 20000;

  // Register accesses give up after this many cfg_clk cycles
  localparam int AccessCycles = 4000;

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start cfg_clk at an offset that no multiple of the core period meets
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic re_tvalid = 1'b0;
  logic re_tready;
  logic [79:0] re_tdata = '0;
  logic [29:0] re_tuser = '0;
  logic [1:0] re_tkeep = 2'b11;
  logic re_tlast = 1'b0;

  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [63:0] wgt_data = '0;
  logic [7:0] wgt_addr = '0;
  logic wgt_trp = 1'b0;

  logic cpe_valid = 1'b0;
  logic cpe_ready;
  logic [23:0] cpe_data = '0;
  logic [1:0] cpe_carrier = '0;
  logic [3:0] cpe_symbol = '0;
  logic cpe_trp = 1'b0;

  logic llr_tvalid;
  logic llr_tready = 1'b1;
  logic [127:0] llr_tdata;
  logic [2:0] llr_tuser;
  logic llr_tlast;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hoorn_dmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tkeep(re_tkeep),
    .re_tlast(re_tlast),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_addr(wgt_addr),
    .wgt_trp(wgt_trp),
    .cpe_valid(cpe_valid),
    .cpe_ready(cpe_ready),
    .cpe_data(cpe_data),
    .cpe_carrier(cpe_carrier),
    .cpe_symbol(cpe_symbol),
    .cpe_trp(cpe_trp),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready),
    .llr_tdata(llr_tdata),
    .llr_tuser(llr_tuser),
    .llr_tlast(llr_tlast),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("further errors are counted but not printed");
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d errors at %0.3f ns, cycle %0d", errors, $realtime, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Stop early once a run is clearly broken
  always @(posedge clk)
    if (errors >= 200)
      finish_bench();

  // Random numbers, one xorshift stream per user so that runs repeat on any simulator
  int unsigned random_state [0:5];

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int unsigned one_in);
    return (random_next(stream) % one_in) == 0;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % int'(limit));
  endfunction

  // Streams
  localparam int RandomBeats = 0;
  localparam int RandomReady = 1;
  localparam int RandomWeights = 2;
  localparam int RandomPhases = 3;
  localparam int RandomRegisters = 4;
  localparam int RandomIdle = 5;

  // Case data
  logic [31:0] meta [0:8];
  logic [47:0] register_lines [0:MaxRegs-1];
  logic [79:0] weight_lines [0:MaxWeights-1];
  logic [39:0] phase_lines [0:MaxPhases-1];
  logic [119:0] beat_lines [0:MaxBeats-1];
  logic [135:0] word_lines [0:MaxWords-1];

  string case_folder = "tests/cases";
  string case_name = "";
  int register_count = 0;
  int weight_count = 0;
  int phase_count = 0;
  int beat_count = 0;
  int word_count = 0;
  int slot_count = 0;
  logic [31:0] expected_status = '0;
  bit case_workload = 1'b0;
  bit case_llr_gaps = 1'b0;
  bit case_error = 1'b0;
  int case_error_slots = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string parts [6];
    folder = {case_folder, "/", name, "/"};
    parts = '{"meta", "regs", "weights", "phases", "beats", "expected"};
    ok = 1'b1;
    foreach (parts[i]) begin
      if (!file_exists({folder, parts[i], ".hex"})) begin
        fail($sformatf("case %s: %s%s.hex is missing", name, folder, parts[i]));
        ok = 1'b0;
      end
    end
    if (!ok)
      return;

    // Read the files
    for (int i = 0; i < 9; i++)
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    register_count = int'(meta[0]);
    weight_count = int'(meta[1]);
    phase_count = int'(meta[2]);
    beat_count = int'(meta[3]);
    word_count = int'(meta[4]);
    slot_count = int'(meta[5]);
    expected_status = meta[6];
    case_workload = meta[7][0];
    case_llr_gaps = meta[7][1];
    case_error = meta[7][2];
    case_error_slots = int'(meta[8]);
    if (register_count > MaxRegs || weight_count > MaxWeights || phase_count > MaxPhases ||
        beat_count > MaxBeats || word_count > MaxWords || slot_count > 16 || slot_count < 1 ||
        case_error_slots > slot_count || case_error != (case_error_slots > 0)) begin
      fail($sformatf("case %s: counts out of the bench's range (meta %h %h %h %h %h %h %h %h)", name,
                     meta[0], meta[1], meta[2], meta[3], meta[4], meta[5], meta[7], meta[8]));
      ok = 1'b0;
      return;
    end
    $readmemh({folder, "regs.hex"}, register_lines);
    $readmemh({folder, "weights.hex"}, weight_lines);
    $readmemh({folder, "phases.hex"}, phase_lines);
    $readmemh({folder, "beats.hex"}, beat_lines);
    $readmemh({folder, "expected.hex"}, word_lines);
    case_name = name;
    $display("case %s: %0d slots, %0d register writes, %0d weights, %0d phase inputs, %0d beats, %0d words, status %h, flags %h",
             name, slot_count, register_count, weight_count, phase_count, beat_count, word_count,
             expected_status, meta[7]);
  endtask

  // Traffic control shared by the drivers
  bit abort_traffic = 1'b0;
  int slot_base = 0;
  int slots_configured = 0;
  bit config_done = 1'b0;
  int phases_sent = 0;
  int beat_index = 0;
  int beat_pause_at = -1;
  int beat_gap_one_in = 0;
  bit beat_stall_bursts = 1'b0;
  int weight_gap_one_in = 0;
  int phase_gap_one_in = 0;
  bit phase_late = 1'b0;
  bit skip_weights = 1'b0;
  bit case_running = 1'b0;
  longint last_activity = 0;

  // Register port
  bit register_busy = 1'b0;
  int port_resets = 0;
  int core_resets = 0;

  always @(negedge cfg_rst_n) port_resets++;
  always @(negedge rst_n) core_resets++;

  task automatic register_lock();
    while (register_busy)
      @(posedge cfg_clk);
    register_busy = 1'b1;
  endtask

  task automatic register_unlock();
    register_busy = 1'b0;
  endtask

  task automatic register_idle_inputs();
    reg_write = random_next(RandomRegisters) % 2 == 1;
    reg_addr = 10'(random_next(RandomRegisters));
    reg_wdata = random_next(RandomRegisters);
  endtask

  // One four-phase access; cut is set when a port reset ended it
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit cut);
    int waited;
    int resets_before;
    bit acknowledged;
    read_data = '0;
    cut = 1'b0;
    acknowledged = 1'b0;
    resets_before = port_resets;

    // Raise the request
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // Wait for the acknowledge
    waited = 0;
    while (!cut && !acknowledged) begin
      @(posedge cfg_clk);
      if (port_resets != resets_before || !cfg_rst_n)
        cut = 1'b1;
      else if (reg_ack)
        acknowledged = 1'b1;
      else if (++waited > AccessCycles) begin
        fail($sformatf("register %s of %h: no reg_ack after %0d cfg_clk cycles",
                       write ? "write" : "read", address, AccessCycles));
        cut = 1'b1;
      end
    end
    if (acknowledged)
      read_data = reg_rdata;

    // Drop the request and wait for the acknowledge to fall
    #(DriveDelay);
    reg_req = 1'b0;
    waited = 0;
    while (acknowledged && !cut) begin
      @(posedge cfg_clk);
      if (port_resets != resets_before || !cfg_rst_n)
        cut = 1'b1;
      else if (!reg_ack)
        acknowledged = 1'b0;
      else if (!write && reg_rdata !== read_data)
        fail($sformatf("read of %h: reg_rdata moved from %h to %h while reg_ack was high", address, read_data, reg_rdata));
      else if (++waited > AccessCycles) begin
        fail($sformatf("register access to %h: reg_ack stuck high", address));
        cut = 1'b1;
      end
    end
    #(DriveDelay);
    register_idle_inputs();
  endtask

  task automatic wait_port_running();
    while (!cfg_rst_n)
      @(posedge cfg_clk);
    repeat (4) @(posedge cfg_clk);
  endtask

  // Accesses for a caller that holds the port
  task automatic raw_read(input logic [9:0] address, output logic [31:0] data);
    bit cut;
    for (int attempt = 0; attempt < 4; attempt++) begin
      register_access(1'b0, address, '0, data, cut);
      if (!cut)
        return;
      wait_port_running();
    end
    fail($sformatf("register read of %h cut four times", address));
  endtask

  task automatic raw_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit cut;
    for (int attempt = 0; attempt < 4; attempt++) begin
      register_access(1'b1, address, data, unused, cut);
      if (!cut)
        return;
      wait_port_running();
    end
    fail($sformatf("register write of %h cut four times", address));
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    register_lock();
    raw_read(address, data);
    register_unlock();
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    register_lock();
    raw_write(address, data);
    register_unlock();
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  function automatic logic [9:0] context_address(int bank, int carrier, int index);
    return 10'(32'h100 + 32'h40 * bank + 32'h10 * carrier + index);
  endfunction

  // Fields of each carrier context register
  function automatic logic [31:0] context_mask(int index);
    case (index)
      0: return 32'h0000_003F;
      1: return 32'h0077_FFFF;
      2: return 32'h0033_3FFF;
      3: return 32'hFFFF_FFFF;
      4: return 32'h00FF_FFFF;
      5: return 32'h000F_FFFF;
      6: return 32'h000F_FFFF;
      7: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit listed_address(int address);
    if (address <= 4 || address == 32'h3FF)
      return 1'b1;
    if (address >= 32'h100 && address < 32'h180 && (address % 16) < 8)
      return 1'b1;
    return 1'b0;
  endfunction

  // Core and port reset windows
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int port_low_edges = 0;
  int port_high_edges = 1000;

  // Edges after each release in which the outputs must still be idle: two synchronizer stages and the output
  // register in the core, and for the port also its two settling cycles. test_mode bypasses the synchronizers.
  function automatic int core_quiet_edges();
    return test_mode ? 1 : 3;
  endfunction

  function automatic int port_quiet_edges();
    return test_mode ? 2 : 4;
  endfunction

  // While the core is in reset or held by its synchronizer no stream port may transfer, from the first edge on
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!finished)
        if (re_tready || wgt_ready || cpe_ready || llr_tvalid)
          fail($sformatf("core in reset, edge %0d: re_tready %b wgt_ready %b cpe_ready %b llr_tvalid %b",
                         core_low_edges + 1, re_tready, wgt_ready, cpe_ready, llr_tvalid));
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
      if (core_high_edges <= core_quiet_edges())
        if (re_tready || wgt_ready || cpe_ready || llr_tvalid)
          fail($sformatf("core reset synchronizer, edge %0d after release: re_tready %b wgt_ready %b cpe_ready %b llr_tvalid %b",
                         core_high_edges, re_tready, wgt_ready, cpe_ready, llr_tvalid));
    end
  end

  // The handshake outputs fall in the time step in which their reset asserts. They are checked one
  // picosecond later, and their last change must not be later than the reset's.
  realtime handshake_change_time = 0;
  realtime ack_change_time = 0;

  always @(re_tready or wgt_ready or cpe_ready or llr_tvalid)
    handshake_change_time = $realtime;

  always @(reg_ack)
    ack_change_time = $realtime;

  always @(negedge rst_n) begin
    realtime fall_time;
    fall_time = $realtime;
    #0.001;
    if (re_tready || wgt_ready || cpe_ready || llr_tvalid)
      fail($sformatf("handshake outputs still high after rst_n fell: re_tready %b wgt_ready %b cpe_ready %b llr_tvalid %b",
                     re_tready, wgt_ready, cpe_ready, llr_tvalid));
    else if (handshake_change_time > fall_time)
      fail($sformatf("handshake outputs fell at %0.3f ns, after rst_n fell at %0.3f ns", handshake_change_time, fall_time));
  end

  always @(negedge cfg_rst_n) begin
    realtime fall_time;
    fall_time = $realtime;
    #0.001;
    if (reg_ack)
      fail("reg_ack still high after cfg_rst_n fell");
    else if (ack_change_time > fall_time)
      fail($sformatf("reg_ack fell at %0.3f ns, after cfg_rst_n fell at %0.3f ns", ack_change_time, fall_time));
  end

  // Four-phase rules and the port's own reset
  logic ack_before = 1'b0;
  logic request_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (reg_ack)
        fail($sformatf("reg_ack high while cfg_rst_n is low, edge %0d", port_low_edges + 1));
      port_low_edges++;
      port_high_edges = 0;
    end else begin
      port_low_edges = 0;
      if (port_high_edges < 1000)
        port_high_edges++;
      if (port_high_edges <= port_quiet_edges() && reg_ack)
        fail($sformatf("reg_ack high %0d cfg_clk edges after cfg_rst_n rose", port_high_edges));
      if (port_high_edges > port_quiet_edges()) begin
        if (reg_ack && !ack_before && !request_before)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_before && request_before)
          fail("reg_ack fell while the request was still high");
      end
    end
    ack_before = reg_ack;
    request_before = reg_req;
  end

  // Input stream counts
  int beats_taken = 0;
  int res_taken = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_beat_time = 0;
  realtime last_beat_time = 0;

  // Stalls on either stream, once the case has started
  int input_stall_cycles = 0;
  int input_stall_run = 0;
  int input_stall_longest = 0;
  int output_stall_cycles = 0;

  always @(posedge clk) begin
    if (case_running && first_beat_cycle >= 0 && beats_taken < beat_count) begin
      if (re_tvalid && !re_tready) begin
        input_stall_cycles++;
        input_stall_run++;
        if (input_stall_run > input_stall_longest)
          input_stall_longest = input_stall_run;
      end else begin
        input_stall_run = 0;
      end
    end
    if (case_running && llr_tvalid && !llr_tready)
      output_stall_cycles++;
  end

  always @(posedge clk) begin
    if (re_tvalid && re_tready) begin
      beats_taken++;
      res_taken += int'(re_tkeep[0]) + int'(re_tkeep[1]);
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
        first_beat_time = $realtime;
      end
      last_beat_cycle = cycle;
      last_beat_time = $realtime;
      last_activity = cycle;
    end
    if ((wgt_valid && wgt_ready) || (cpe_valid && cpe_ready))
      last_activity = cycle;
  end

  // Output stream check
  int word_index = 0;
  bit words_open = 1'b0;
  int word_mismatches = 0;
  int extra_words = 0;
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic [131:0] word_before = '0;

  function automatic string describe_word(logic last, logic [2:0] user, logic [127:0] data);
    return $sformatf("tlast %b tuser %0d (carrier %0d occasion %0d) tdata %h", last, user, user[2:1], user[0], data);
  endfunction

  task automatic check_word();
    logic [135:0] expected;
    int first_llr;
    if (!words_open || word_index >= word_count) begin
      extra_words++;
      fail($sformatf("case %s: extra LLR word after %0d expected words: %s", case_name, word_count,
                     describe_word(llr_tlast, llr_tuser, llr_tdata)));
      return;
    end
    expected = word_lines[word_index];
    if (expected[132] !== llr_tlast || expected[130:128] !== llr_tuser || expected[127:0] !== llr_tdata) begin
      word_mismatches++;
      if (word_mismatches <= 5) begin
        first_llr = -1;
        for (int j = 15; j >= 0; j--)
          if (expected[8*j +: 8] !== llr_tdata[8*j +: 8])
            first_llr = j;
        fail($sformatf("case %s word %0d of %0d mismatch, first differing LLR %0d\n  expected %s\n  got      %s",
                       case_name, word_index, word_count, first_llr,
                       describe_word(expected[132], expected[130:128], expected[127:0]),
                       describe_word(llr_tlast, llr_tuser, llr_tdata)));
      end else begin
        errors++;
      end
    end
    word_index++;
  endtask

  always @(posedge clk) begin
    if (llr_tvalid && llr_tready) begin
      check_word();
      last_activity = cycle;
    end
    if (valid_before && !ready_before && rst_n && core_high_edges > 4) begin
      if (!llr_tvalid)
        fail("llr_tvalid fell before the word was taken");
      else if ({llr_tlast, llr_tuser, llr_tdata} !== word_before)
        fail("LLR word changed before it was taken");
    end
    valid_before = llr_tvalid;
    ready_before = llr_tready;
    word_before = {llr_tlast, llr_tuser, llr_tdata};
  end

  // Output ready patterns
  int ready_mode = ReadyAlways;
  int ready_hold = 0;
  bit ready_level = 1'b1;
  int next_long_gap = 300;
  int alignment_step = 0;
  int alignment_left = 0;
  int alignment_phase = 0;
  int alignment_high [10] = '{1, 2, 3, 1, 5, 1, 7, 4, 9, 6};
  int alignment_low [10] = '{1, 1, 1, 2, 2, 3, 3, 4, 1, 5};

  function automatic bit next_ready();
    int pick;
    case (ready_mode)
      ReadyRandom: return !chance(RandomReady, 6);
      ReadyBackpressure: begin
        if (ready_hold > 0) begin
          ready_hold--;
          return ready_level;
        end
        // A long gap after 300 words and then every 2,000 words fills the ring and stops the input
        pick = random_below(RandomReady, 100);
        if (word_index >= next_long_gap) begin
          next_long_gap = word_index + 2000;
          ready_level = 1'b0;
          ready_hold = 1200 + random_below(RandomReady, 1200);
        end else if (pick < 40) begin
          ready_level = 1'b0;
          ready_hold = 0;
        end else begin
          ready_level = 1'b1;
          ready_hold = random_below(RandomReady, 30);
        end
        return ready_level;
      end
      ReadyAlignment: begin
        // Each low stretch moves the reader against the writer by its length modulo four
        if (alignment_left == 0) begin
          alignment_step = (alignment_step + 1) % 10;
          alignment_left = 400;
          alignment_phase = 0;
        end
        alignment_left--;
        alignment_phase++;
        if (alignment_phase > alignment_high[alignment_step] + alignment_low[alignment_step])
          alignment_phase = 1;
        return alignment_phase <= alignment_high[alignment_step];
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    #(DriveDelay);
    llr_tready = next_ready();
  end

  // RE beats
  task automatic present_beat(int index);
    logic [119:0] line;
    line = beat_lines[index];
    re_tvalid = 1'b1;
    re_tlast = line[116];
    re_tkeep = line[113:112];
    re_tuser = line[109:80];
    re_tdata = line[79:0];
  endtask

  task automatic idle_beat();
    re_tvalid = 1'b0;
    re_tdata = {random_next(RandomIdle), random_next(RandomIdle), 16'(random_next(RandomIdle))};
    re_tuser = 30'(random_next(RandomIdle));
    re_tkeep = 2'(random_next(RandomIdle));
    re_tlast = random_next(RandomIdle) % 2 == 1;
  endtask

  // In stall bursts two cycles in three are idle, for 48 beats out of every 64, so that the walker waits on the input
  function automatic bit beat_gap();
    if (beat_stall_bursts && (beat_index / 48) % 4 != 3)
      return !chance(RandomBeats, 3);
    return beat_gap_one_in > 0 && chance(RandomBeats, beat_gap_one_in);
  endfunction

  task automatic drive_beats();
    bit taken;
    beat_index = 0;

    // A workload starts sending once its first slot is READY and then never drops re_tvalid
    if (case_workload)
      wait (slots_configured >= 1 || abort_traffic);
    @(posedge clk);
    #(DriveDelay);
    if (beat_count > 0 && beat_pause_at != 0)
      present_beat(0);
    else
      idle_beat();
    while (beat_index < beat_count && !abort_traffic) begin
      @(posedge clk);
      taken = re_tvalid && re_tready;
      if (taken)
        beat_index++;
      if (abort_traffic)
        break;
      #(DriveDelay);
      if (re_tvalid && !taken)
        continue;
      if (beat_index >= beat_count || beat_index == beat_pause_at || beat_gap())
        idle_beat();
      else
        present_beat(beat_index);
    end
  endtask

  // Weights
  task automatic idle_weight();
    wgt_valid = 1'b0;
    wgt_data = {random_next(RandomIdle), random_next(RandomIdle)};
    wgt_addr = 8'(random_next(RandomIdle));
    wgt_trp = random_next(RandomIdle) % 2 == 1;
  endtask

  task automatic drive_weights(int slot);
    logic [79:0] line;
    @(posedge clk);
    #(DriveDelay);
    for (int i = 0; i < weight_count && !abort_traffic; i++) begin
      line = weight_lines[i];
      if (int'(line[79:76]) != slot)
        continue;
      while (weight_gap_one_in > 0 && chance(RandomWeights, weight_gap_one_in)) begin
        idle_weight();
        @(posedge clk);
        #(DriveDelay);
      end
      wgt_valid = 1'b1;
      wgt_trp = line[72];
      wgt_addr = line[71:64];
      wgt_data = line[63:0];
      do
        @(posedge clk);
      while (!wgt_ready && !abort_traffic);
      #(DriveDelay);
    end
    if (!abort_traffic)
      idle_weight();
  endtask

  // Phase inputs
  task automatic idle_phase();
    cpe_valid = 1'b0;
    cpe_data = 24'(random_next(RandomIdle));
    cpe_carrier = 2'(random_next(RandomIdle));
    cpe_symbol = 4'(random_next(RandomIdle));
    cpe_trp = random_next(RandomIdle) % 2 == 1;
  endtask

  task automatic drive_phases();
    logic [39:0] line;
    int delay;
    phases_sent = 0;
    @(posedge clk);
    #(DriveDelay);
    for (int i = 0; i < phase_count && !abort_traffic; i++) begin
      line = phase_lines[i];

      // Hold the input back in a late-phase run, about eight times a case for a long stretch
      delay = 0;
      if (phase_late)
        delay = chance(RandomPhases, phase_count > 24 ? phase_count / 8 : 3) ? 200 + random_below(RandomPhases, 600)
                                                                               : random_below(RandomPhases, 40);
      else if (phase_gap_one_in > 0 && chance(RandomPhases, phase_gap_one_in))
        delay = 1 + random_below(RandomPhases, 4);
      if (delay > 0) begin
        idle_phase();
        repeat (delay) @(posedge clk);
        #(DriveDelay);
      end

      cpe_valid = 1'b1;
      cpe_trp = line[32];
      cpe_carrier = line[29:28];
      cpe_symbol = line[27:24];
      cpe_data = line[23:0];
      do
        @(posedge clk);
      while (!cpe_ready && !abort_traffic);
      #(DriveDelay);
      if (!abort_traffic)
        phases_sent++;
    end
    if (!abort_traffic)
      idle_phase();
  endtask

  // Register writes of one slot, moved to the other bank when the case starts on bank 1
  function automatic logic [9:0] bank_address(logic [9:0] address);
    if (slot_base % 2 == 1 && address >= 10'h100 && address < 10'h180)
      return address ^ 10'h040;
    return address;
  endfunction

  function automatic logic [31:0] bank_data(logic [9:0] address, logic [31:0] data);
    if (slot_base % 2 == 1 && address == AddrBankControl)
      return {data[31:2], data[0], data[1]};
    return data;
  endfunction

  task automatic wait_bank_free(int bank);
    logic [31:0] control;
    forever begin
      register_read(AddrBankControl, control);
      if (!control[bank] || abort_traffic)
        return;
      repeat (8) @(posedge cfg_clk);
    end
  endtask

  task automatic write_slot_registers(int slot);
    logic [47:0] line;
    logic [9:0] address;
    logic [31:0] data;
    for (int i = 0; i < register_count && !abort_traffic; i++) begin
      line = register_lines[i];
      if (int'(line[47:44]) != slot)
        continue;
      address = bank_address(line[41:32]);
      data = bank_data(line[41:32], line[31:0]);
      register_write(address, data);
    end
  endtask

  task automatic configure_slots();
    int bank;
    slots_configured = 0;
    config_done = 1'b0;
    for (int k = 0; k < slot_count && !abort_traffic; k++) begin
      bank = (slot_base + k) % 2;

      // Load weights only once the slot that last used this bank has taken all its beats
      if (k >= 2)
        wait_bank_free(bank);
      if (!skip_weights && !abort_traffic)
        drive_weights(k);
      if (!abort_traffic)
        wait_bank_free(bank);
      if (!abort_traffic)
        write_slot_registers(k);
      if (!abort_traffic) begin
        slots_configured = k + 1;
        $display("case %s: slot %0d configured in bank %0d at cycle %0d", case_name, k, bank, cycle);
      end
    end
    config_done = !abort_traffic;
  endtask

  // Case progress and stall watch
  task automatic watch_case(output bit complete);
    complete = 1'b0;
    last_activity = cycle;
    while (!abort_traffic) begin
      @(posedge clk);
      if (config_done && beat_index >= beat_count && phases_sent >= phase_count && word_index >= word_count) begin
        complete = 1'b1;
        return;
      end
      if (cycle - last_activity > StallCycles) begin
        fail($sformatf("case %s stalled for %0d cycles: %0d of %0d beats, %0d of %0d words, %0d of %0d phase inputs, %0d of %0d slots configured",
                       case_name, StallCycles, beat_index, beat_count, word_index, word_count, phases_sent, phase_count,
                       slots_configured, slot_count));
        $display("re_tvalid %b re_tready %b wgt_valid %b wgt_ready %b cpe_valid %b cpe_ready %b llr_tvalid %b llr_tready %b",
                 re_tvalid, re_tready, wgt_valid, wgt_ready, cpe_valid, cpe_ready, llr_tvalid, llr_tready);
        finish_bench();
      end
    end
  endtask

  real last_rate = 0.0;

  // Counters kept by the bench since the last core reset
  logic [31:0] slots_done = '0;
  logic [31:0] error_slots_done = '0;

  task automatic apply_profile(int profile);
    beat_gap_one_in = 0;
    beat_stall_bursts = 1'b0;
    weight_gap_one_in = 0;
    phase_gap_one_in = 0;
    phase_late = 1'b0;
    ready_mode = ReadyAlways;
    if (case_workload)
      profile = ProfileClean;
    case (profile)
      ProfileGaps: begin
        beat_gap_one_in = 9;
        weight_gap_one_in = 5;
        phase_gap_one_in = 4;
        ready_mode = ReadyRandom;
      end
      ProfileBackpressure: begin
        beat_gap_one_in = 23;
        ready_mode = ReadyBackpressure;
      end
      ProfileAlignment: begin
        beat_gap_one_in = 31;
        ready_mode = ReadyAlignment;
      end
      ProfileLatePhase: begin
        phase_late = 1'b1;
        ready_mode = ReadyRandom;
      end
      ProfileStalls: begin
        beat_stall_bursts = 1'b1;
        beat_gap_one_in = 9;
        weight_gap_one_in = 5;
        phase_gap_one_in = 4;
        ready_mode = ReadyRandom;
      end
      default: ;
    endcase
    if (!case_llr_gaps)
      ready_mode = ReadyAlways;
    next_long_gap = 300;
  endtask

  // Status bits are cleared one at a time so that every W1C bit is seen to clear alone
  task automatic clear_status(input logic [31:0] status);
    logic [31:0] data;
    register_write(AddrStatus, 32'h0);
    expect_register(AddrStatus, status, 32'hFFFF_FFFF, "STATUS after writing zero");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (!status[bit_index])
        continue;
      register_write(AddrStatus, 32'h1 << bit_index);
      status[bit_index] = 1'b0;
      register_read(AddrStatus, data);
      if (data !== status)
        fail($sformatf("STATUS reads %h after clearing bit %0d, expected %h", data, bit_index, status));
    end
  endtask

  task automatic finish_case();
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] error_count;
    int polls;

    // Let any extra word show
    repeat (400) @(posedge clk);
    words_open = 1'b0;

    // Wait until both banks are idle
    polls = 0;
    do begin
      register_read(AddrBankControl, control);
      polls++;
    end while ((control[1:0] != 2'b00 || control[5]) && polls < 50);
    if (control[1:0] != 2'b00 || control[5])
      fail($sformatf("case %s: BANK_CONTROL %h after the last word, expected no READY bank and no slot in progress",
                     case_name, control));
    if (control[4] !== 1'((slot_base + slot_count) % 2))
      fail($sformatf("case %s: BANK_CONTROL %h names bank %0d as the next, expected %0d", case_name, control,
                     control[4], (slot_base + slot_count) % 2));

    // Final status
    register_read(AddrStatus, status);
    if (status !== expected_status)
      fail($sformatf("case %s: final STATUS %h, expected %h", case_name, status, expected_status));
    else
      $display("case %s: final STATUS %h as expected", case_name, status);

    // Slot counters: every slot counts, and a slot ended by a tag error counts in both
    register_read(AddrSlotCount, count);
    register_read(AddrErrorSlotCount, error_count);
    if (count !== slots_done + 32'(slot_count))
      fail($sformatf("case %s: SLOT_COUNT %0d, expected %0d", case_name, count, slots_done + 32'(slot_count)));
    if (error_count !== error_slots_done + 32'(case_error_slots))
      fail($sformatf("case %s: ERROR_SLOT_COUNT %0d, expected %0d", case_name, error_count,
                     error_slots_done + 32'(case_error_slots)));
    if (case_error)
      $display("case %s: SLOT_COUNT %0d, ERROR_SLOT_COUNT %0d", case_name, count, error_count);
    slots_done = count;
    error_slots_done = error_count;

    // Clear the status for the next case
    if (status != 0)
      clear_status(status);
    slot_base += slot_count;
  endtask

  // Clear the progress of the previous case before anything waits on it
  task automatic prepare_case();
    case_running = 1'b1;
    config_done = 1'b0;
    slots_configured = 0;
    word_index = 0;
    beat_index = 0;
    phases_sent = 0;
  endtask

  // Drop every input stream, as a sender does after a reset
  task automatic idle_streams();
    idle_beat();
    idle_weight();
    idle_phase();
  endtask

  // Run one case; returns early when a reset test aborts the traffic
  task automatic run_case(input string name, input int profile, input bit without_weights, output bit complete);
    bit ok;
    real rate;
    complete = 1'b0;
    prepare_case();
    load_case(name, ok);
    if (!ok) begin
      case_running = 1'b0;
      return;
    end
    apply_profile(profile);
    skip_weights = without_weights;

    // Start the case
    word_index = 0;
    word_mismatches = 0;
    beats_taken = 0;
    res_taken = 0;
    input_stall_cycles = 0;
    input_stall_run = 0;
    input_stall_longest = 0;
    output_stall_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    beat_index = 0;
    phases_sent = 0;
    slots_configured = 0;
    config_done = 1'b0;
    words_open = 1'b1;
    case_running = 1'b1;
    fork
      configure_slots();
      drive_phases();
      drive_beats();
      watch_case(complete);
    join
    case_running = 1'b0;
    if (!complete) begin
      // No word may leave at the first edge of a core reset, so the stream closes at once
      words_open = 1'b0;
      $display("case %s: stopped at beat %0d of %0d and word %0d of %0d", name, beat_index, beat_count, word_index,
               word_count);
      return;
    end

    // Throughput over the accepted beats
    rate = 0.0;
    if (first_beat_cycle >= 0)
      rate = real'(res_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("case %s: %0d beats, %0d REs in %0d cycles (%0d to %0d), %0.4f REs a cycle, %0d words, %0d mismatches",
             name, beats_taken, res_taken, last_beat_cycle - first_beat_cycle + 1, first_beat_cycle, last_beat_cycle,
             rate, word_index, word_mismatches);
    $display("case %s: re_tready held a valid beat for %0d cycles (longest %0d), llr_tready held a valid word for %0d cycles",
             name, input_stall_cycles, input_stall_longest, output_stall_cycles);
    if (case_workload && rate < 2.0)
      fail($sformatf("case %s: %0.4f REs a cycle, below 2.0", name, rate));

    // Output backpressure must reach the input, or the run has not tested what it is for
    if (profile == ProfileBackpressure && case_llr_gaps && word_count > 2300 && input_stall_longest < 100)
      fail($sformatf("case %s: the output gaps never held the input for 100 cycles", name));
    last_rate = rate;
    finish_case();
  endtask

  // Core and port resets
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    slot_base = 0;
    slots_done = '0;
    error_slots_done = '0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      raw_read(AddrPortStatus, data);
      polls++;
    end while (data[1] && polls < 40);
    if (data[1])
      fail($sformatf("PORT_STATUS %h: the core still shows reset", data));
  endtask

  // Cases named on the command line
  string test_name = "";
  string case_names [$];

  task automatic read_arguments();
    string list;
    int start;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    list = "";
    void'($value$plusargs("cases=%s", list));
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    void'($value$plusargs("case_dir=%s", case_folder));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 6; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
  endtask

  function automatic bit need_cases(int count);
    if (case_names.size() >= count)
      return 1'b1;
    fail($sformatf("test %s needs %0d case names in +cases=", test_name, count));
    return 1'b0;
  endfunction

  // Sustained workload
  task automatic test_workload();
    bit complete;
    bit measured;
    measured = 1'b0;
    foreach (case_names[i]) begin
      run_case(case_names[i], ProfileClean, 1'b0, complete);
      if (complete && case_workload && !measured) begin
        $display("FIGURE re_per_cycle %0.4f", last_rate);
        $display("FIGURE workload_start_ns %0.1f", first_beat_time);
        $display("FIGURE workload_end_ns %0.1f", last_beat_time);
        measured = 1'b1;
      end
    end
    if (!measured)
      fail("no workload case completed, so re_per_cycle was not measured");
  endtask

  task automatic test_cases(int profile);
    bit complete;
    foreach (case_names[i])
      run_case(case_names[i], profile, 1'b0, complete);
  endtask

  // Register map
  task automatic check_reset_values(string what);
    expect_register(AddrId, IdValue, 32'hFFFF_FFFF, {what, ": ID"});
    expect_register(AddrBankControl, 32'h0, 32'hFFFF_FFFF, {what, ": BANK_CONTROL"});
    expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_register(AddrSlotCount, 32'h0, 32'hFFFF_FFFF, {what, ": SLOT_COUNT"});
    expect_register(AddrErrorSlotCount, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR_SLOT_COUNT"});
    expect_register(AddrPortStatus, 32'h0, 32'hFFFF_FFFF, {what, ": PORT_STATUS"});
    for (int bank = 0; bank < 2; bank++)
      for (int carrier = 0; carrier < 4; carrier++)
        for (int index = 0; index < 8; index++)
          expect_register(context_address(bank, carrier, index), 32'h0, 32'hFFFF_FFFF,
                          $sformatf("%s: bank %0d carrier %0d register %0d", what, bank, carrier, index));
  endtask

  function automatic logic [31:0] context_pattern(int pattern, int address);
    case (pattern)
      0: return 32'hFFFF_FFFF;
      1: return 32'hA5C3_5A3C ^ (32'(address) * 32'h0001_0101);
      default: return 32'(address) * 32'h9E37_79B1 + 32'h1234_5678;
    endcase
  endfunction

  // Beats up to the re_tlast beat of slot 0's highest active carrier, which lies inside slot 0
  function automatic int first_slot_beats();
    int highest;
    logic [47:0] line;
    highest = -1;
    for (int i = 0; i < register_count; i++) begin
      line = register_lines[i];
      if (line[47:44] == 4'd0 && line[41:32] >= 10'h100 && line[41:32] < 10'h140 && line[35:32] == 4'd0 &&
          line[0])
        highest = int'(line[37:36]) > highest ? int'(line[37:36]) : highest;
    end
    for (int i = 0; i < beat_count; i++)
      if (beat_lines[i][116] && int'(beat_lines[i][94:93]) == highest)
        return i + 1;
    return beat_count;
  endfunction

  // A bank-1 context register that slot 1 of the case leaves at zero
  function automatic logic [9:0] unused_context();
    logic [9:0] address;
    bit used;
    for (int carrier = 3; carrier >= 0; carrier--)
      for (int index = 7; index >= 0; index--) begin
        address = context_address(1, carrier, index);
        used = 1'b0;
        for (int i = 0; i < register_count; i++)
          if (register_lines[i][41:32] == address)
            used = 1'b1;
        if (!used)
          return address;
      end
    return context_address(1, 3, 7);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [9:0] address;
    logic [9:0] other;
    bit complete;
    int context_line;
    int unlisted [$];

    // Reset values
    $display("registers: reset values");
    check_reset_values("after reset");

    // Unlisted addresses ignore writes and read zero
    $display("registers: unlisted addresses");
    unlisted = '{};
    for (int a = 5; a < 16; a++)
      unlisted.push_back(a);
    for (int b = 3; b < 10; b++) begin
      unlisted.push_back(1 << b);
      unlisted.push_back(32'h3FF ^ (1 << b));
    end
    for (int b = 0; b < 3; b++)
      unlisted.push_back(32'h3FF ^ (1 << b));
    for (int index = 8; index < 16; index++) begin
      unlisted.push_back(int'(context_address(0, 0, index)));
      unlisted.push_back(int'(context_address(1, 3, index)));
    end
    for (int carrier = 1; carrier < 4; carrier++)
      unlisted.push_back(int'(context_address(0, carrier, 8 + 2 * carrier)));
    for (int a = 32'h180; a < 32'h3FF; a += 32'h40)
      unlisted.push_back(a);
    unlisted.push_back(32'h0FF);
    foreach (unlisted[i])
      if (!listed_address(unlisted[i]))
        register_write(10'(unlisted[i]), 32'hFFFF_FFFF);
    foreach (unlisted[i])
      if (!listed_address(unlisted[i]))
        expect_register(10'(unlisted[i]), 32'h0, 32'hFFFF_FFFF, "unlisted address");
    check_reset_values("after writes to unlisted addresses");

    // Read-only registers
    $display("registers: read-only registers and status");
    register_write(AddrId, 32'h0);
    register_write(AddrSlotCount, 32'hFFFF_FFFF);
    register_write(AddrErrorSlotCount, 32'hFFFF_FFFF);
    register_write(AddrStatus, 32'hFFFF_FFFF);
    register_write(AddrBankControl, 32'hFFFF_FFFC);
    expect_register(AddrId, IdValue, 32'hFFFF_FFFF, "ID after a write");
    expect_register(AddrSlotCount, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT after a write");
    expect_register(AddrErrorSlotCount, 32'h0, 32'hFFFF_FFFF, "ERROR_SLOT_COUNT after a write");
    expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones while clear");
    expect_register(AddrBankControl, 32'h0, 32'hFFFF_FFFF, "BANK_CONTROL after writing bits other than READY");

    // Carrier contexts hold their fields, each register on its own
    $display("registers: carrier contexts");
    for (int pattern = 0; pattern < 3; pattern += 2) begin
      for (int bank = 0; bank < 2; bank++)
        for (int carrier = 0; carrier < 4; carrier++)
          for (int index = 0; index < 8; index++) begin
            address = context_address(bank, carrier, index);
            register_write(address, context_pattern(pattern, int'(address)));
          end
      for (int bank = 0; bank < 2; bank++)
        for (int carrier = 0; carrier < 4; carrier++)
          for (int index = 0; index < 8; index++) begin
            address = context_address(bank, carrier, index);
            register_read(address, data);
            if ((data & context_mask(index)) !== (context_pattern(pattern, int'(address)) & context_mask(index)))
              fail($sformatf("bank %0d carrier %0d register %0d reads %h after writing %h (fields %h)", bank, carrier,
                             index, data, context_pattern(pattern, int'(address)), context_mask(index)));
            if ((data & ~context_mask(index)) != 0)
              fail($sformatf("bank %0d carrier %0d register %0d reads %h: reserved bits are not zero", bank, carrier,
                             index, data));
          end
    end
    for (int bank = 0; bank < 2; bank++)
      for (int carrier = 0; carrier < 4; carrier++)
        for (int index = 0; index < 8; index++)
          register_write(context_address(bank, carrier, index), 32'h0);
    check_reset_values("after clearing the contexts");

    // A READY bank without an active carrier ends its slot at once and counts it, on each bank
    $display("registers: banks without an active carrier");
    for (int bank = 0; bank < 2; bank++) begin
      register_write(AddrBankControl, 32'h1 << bank);
      expect_register(AddrBankControl, 32'(1 - bank) << 4, 32'hFFFF_FFFF,
                      $sformatf("BANK_CONTROL after setting READY of bank %0d without an active carrier", bank));
      expect_register(AddrSlotCount, 32'(bank + 1), 32'hFFFF_FFFF, "SLOT_COUNT after a bank without an active carrier");
    end
    expect_register(AddrErrorSlotCount, 32'h0, 32'hFFFF_FFFF, "ERROR_SLOT_COUNT after banks without an active carrier");
    expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF, "STATUS after banks without an active carrier");
    slots_done = 32'd2;

    // A READY bank discards writes, and the slot runs with the configured values
    $display("registers: writes to a READY bank");
    beat_pause_at = 0;
    prepare_case();
    fork
      run_case(case_names[0], ProfileClean, 1'b0, complete);
      begin
        wait (slots_configured >= 1 || !case_running);
        if (case_running) begin
          register_read(AddrBankControl, data);
          if (data[1:0] !== 2'b01 || data[4] !== 1'b0)
            fail($sformatf("BANK_CONTROL %h after setting READY of bank 0, expected READY 01 and bank 0", data));

          // Setting READY of a READY bank changes nothing, and the case's slot count shows that the bank runs once
          register_write(AddrBankControl, 32'h1);
          expect_register(AddrBankControl, 32'h01, 32'hFFFF_FFDD, "BANK_CONTROL after setting READY of a READY bank");
          expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF, "STATUS after setting READY of a READY bank");

          // Find a context write of slot 0 and try to change it
          context_line = -1;
          for (int i = 0; i < register_count && context_line < 0; i++)
            if (register_lines[i][47:44] == 4'd0 && register_lines[i][41:32] >= 10'h100 &&
                register_lines[i][41:32] < 10'h180)
              context_line = i;
          if (context_line < 0) begin
            fail("the registers case writes no carrier context");
          end else begin
            address = register_lines[context_line][41:32];
            old_value = register_lines[context_line][31:0];
            register_write(address, old_value ^ 32'h1);
            expect_register(address, old_value, context_mask(int'(address % 16)), "context of a READY bank after a write");
            expect_register(AddrStatus, 32'h40, 32'hFFFF_FFFF, "STATUS after a write to a READY bank");
            register_write(AddrStatus, 32'h0);
            expect_register(AddrStatus, 32'h40, 32'hFFFF_FFFF, "STATUS after writing zero");
            register_write(AddrStatus, 32'hFFFF_FFBF);
            expect_register(AddrStatus, 32'h40, 32'hFFFF_FFFF, "STATUS after writing ones to other bits");
            register_write(AddrStatus, 32'h40);
            expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing bit 6");
          end

          // The other bank still takes writes while it is not READY; the lock keeps slot 1 from setting it
          other = unused_context();
          register_lock();
          raw_read(AddrBankControl, data);
          if (!data[1]) begin
            raw_write(other, 32'h0000_1234);
            raw_read(other, data);
            if (data !== 32'h0000_1234)
              fail($sformatf("context %h of a bank that is not READY reads %h after writing 1234", other, data));
            raw_write(other, 32'h0);
            raw_read(AddrStatus, data);
            if (data !== 32'h0)
              fail($sformatf("STATUS %h after a write to a bank that is not READY", data));
          end else begin
            $display("note: bank 1 was already READY, so the write to a free bank was not tried");
          end
          register_unlock();

          // Half way through the first slot
          beat_pause_at = first_slot_beats() / 2;
          wait (beat_index >= beat_pause_at || !case_running);
          repeat (100) @(posedge clk);
          expect_register(AddrBankControl, 32'h21, 32'h31, "BANK_CONTROL in the middle of the first slot");
          expect_register(AddrSlotCount, slots_done, 32'hFFFF_FFFF, "SLOT_COUNT in the middle of the first slot");
          beat_pause_at = -1;
        end
      end
    join
    beat_pause_at = -1;

    // The other cases follow; a case after an odd slot count starts on bank 1
    for (int i = 1; i < case_names.size(); i++) begin
      $display("registers: case %s from bank %0d", case_names[i], slot_base % 2);
      run_case(case_names[i], ProfileGaps, 1'b0, complete);
    end
    expect_register(AddrPortStatus, 32'h0, 32'hFFFF_FFFF, "PORT_STATUS at the end");
  endtask

  // Wait until the running case is half done, with its slots configured
  task automatic wait_half_case(string what);
    wait ((config_done && word_index >= word_count / 2 && word_index > 0) || !case_running);
    if (!case_running)
      fail($sformatf("%s: the case ended before the reset point", what));
  endtask

  // Raise a read request inside a port reset and hold it through the release. The count is of cfg_clk edges
  // from the release to the first that sees reg_ack, and the caller holds the port.
  task automatic held_request(input logic [9:0] address, output int edges, output logic [31:0] data);
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #(DriveDelay);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!reg_ack && edges < AccessCycles);
    data = reg_rdata;
    if (!reg_ack)
      fail($sformatf("read of %h held through a port reset got no reg_ack", address));
    #(DriveDelay);
    reg_req = 1'b0;
    for (int waited = 0; reg_ack && waited < AccessCycles; waited++)
      @(posedge cfg_clk);
    if (reg_ack)
      fail("reg_ack stuck high after a held read");
    #(DriveDelay);
    register_idle_inputs();
  endtask

  // Pulse the core reset with the streams idle and count clk edges from the release to the first that sees re_tready
  task automatic core_release(output int edges);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    slot_base = 0;
    slots_done = '0;
    error_slots_done = '0;
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!re_tready && edges < 100);
  endtask

  // Times of the last two clk edges, to place a reset between two samples of the core
  realtime clk_edge_time = 0;
  realtime clk_period_seen = 0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  // Start an access and pulse rst_n across the first clk edge after the port has passed the request to the
  // core. The port samples reg_req at the first cfg_clk edge and raises its request at the second, so the core
  // cannot have acknowledged it and the access must end as aborted. In test_mode the reset reaches the core
  // unstretched and lasts exactly that one edge. The caller holds the port.
  task automatic reset_meets_request(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                                     output logic [31:0] read_data, output bit cut);
    realtime gap;
    realtime delay;
    fork
      register_access(write, address, wdata, read_data, cut);
      begin
        wait (reg_req);
        repeat (2) @(posedge cfg_clk);
        gap = clk_edge_time + clk_period_seen - $realtime;
        delay = gap > 2.0 * DriveDelay ? DriveDelay : gap / 2.0;
        if (delay < 0.001)
          $display("note: a clk edge meets the cfg_clk edge, so the reset also covers the core's first sample of the request");
        #(delay);
        rst_n = 1'b0;
        slot_base = 0;
        slots_done = '0;
        error_slots_done = '0;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        $display("resets: test_mode %0d: rst_n low from %0.3f ns after the port raised its %0s request to the next clk edge, %0.3f ns later",
                 test_mode, delay, write ? "write" : "read", gap - delay);
      end
    join
  endtask

  task automatic test_resets();
    bit complete;
    bit cut;
    logic [31:0] data;
    logic [31:0] value;
    logic [9:0] spare;
    int waited;
    int held_edges [2];
    int release_edges [2];

    spare = context_address(1, 3, 7);

    // Port state after power-on
    $display("resets: port state after power-on");
    expect_register(AddrPortStatus, 32'h0, 32'hFFFF_FFFF, "PORT_STATUS after power-on");
    expect_register(AddrId, IdValue, 32'hFFFF_FFFF, "ID after power-on");

    // Core reset alone in mid-traffic, with an access that starts in the reset
    $display("resets: core reset in mid-traffic");
    prepare_case();
    fork
      run_case(case_names[0], ProfileGaps, 1'b0, complete);
      begin
        wait_half_case("core reset in mid-traffic");
        register_lock();
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        abort_traffic = 1'b1;
        slot_base = 0;
        slots_done = '0;
        error_slots_done = '0;
        repeat (4) @(posedge cfg_clk);
        raw_read(AddrPortStatus, data);
        if (data !== 32'h2)
          fail($sformatf("PORT_STATUS %h during a core reset, expected 2", data));
        fork
          register_access(1'b0, context_address(0, 0, 0), '0, value, cut);
          begin
            repeat (12) begin
              @(posedge cfg_clk);
              if (reg_ack)
                fail("a register access was answered while the core was in reset");
            end
            idle_streams();
            #0.7;
            rst_n = 1'b1;
          end
        join
        if (cut)
          fail("the access held in the core reset was cut");
        else if (value !== 32'h0)
          fail($sformatf("MODE of bank 0 carrier 0 reads %h after a core reset, expected 0", value));
        raw_read(AddrPortStatus, data);
        if (data[0] !== 1'b0)
          fail($sformatf("PORT_STATUS %h: an access that started in the reset was aborted", data));
        wait_core_running();
        register_unlock();
      end
    join
    abort_traffic = 1'b0;
    check_reset_values("after a core reset in mid-traffic");

    // A write in the first cfg_clk cycle after a core reset
    $display("resets: write in the first cycle after a core reset");
    register_lock();
    pulse_core_reset(10);
    register_access(1'b1, spare, 32'h0000_1234, data, cut);
    if (cut)
      fail("the write after the core reset was cut");
    raw_read(AddrPortStatus, data);
    if (data[0] !== 1'b0)
      fail($sformatf("PORT_STATUS %h after the first write after a core reset", data));
    wait_core_running();
    raw_read(spare, data);
    if (data !== 32'h0000_1234)
      fail($sformatf("the write in the first cycle after a core reset reads back %h", data));
    raw_write(spare, 32'h0);
    register_unlock();

    // Every port in the first cycle after a core reset, then a whole case
    $display("resets: all ports in the first cycle after a core reset");
    fork
      begin
        register_lock();
        pulse_core_reset(10);
        register_access(1'b0, AddrId, '0, data, cut);
        if (cut || data !== IdValue)
          fail($sformatf("ID read in the first cycle after a core reset gives %h", data));
        raw_read(AddrPortStatus, data);
        if (data[0] !== 1'b0)
          fail($sformatf("PORT_STATUS %h after the first read after a core reset", data));
        wait_core_running();
        register_unlock();
      end
      begin
        wait (!rst_n);
        run_case(case_names[1], ProfileClean, 1'b0, complete);
        if (!complete)
          fail("the case after a core reset did not complete");
      end
    join

    // Weight SRAMs keep their contents through a core reset
    $display("resets: weights kept through a core reset");
    register_lock();
    pulse_core_reset(10);
    wait_core_running();
    register_unlock();
    run_case(case_names[1], ProfileGaps, 1'b1, complete);

    // A core reset in mid-access and mid-traffic, which the port aborts
    $display("resets: core reset in mid-access");
    prepare_case();
    fork
      run_case(case_names[0], ProfileGaps, 1'b0, complete);
      begin
        wait_half_case("core reset in mid-access");
        register_lock();
        fork
          register_access(1'b0, AddrId, '0, value, cut);
          begin
            wait (reg_req);
            @(posedge cfg_clk);
            #0.2;
            rst_n = 1'b0;
            abort_traffic = 1'b1;
            slot_base = 0;
            slots_done = '0;
            error_slots_done = '0;
            repeat (10) @(posedge cfg_clk);
            idle_streams();
            #0.7;
            rst_n = 1'b1;
          end
        join
        if (cut)
          fail("the read cut by a core reset got no reg_ack");
        else if (value !== 32'h0)
          fail($sformatf("a read cut by a core reset returned %h, expected 0", value));

        // A write to PORT_STATUS is acknowledged and neither clears nor sets the abort flag
        register_access(1'b1, AddrPortStatus, 32'hFFFF_FFFF, value, cut);
        if (cut)
          fail("a write to PORT_STATUS was not acknowledged");
        raw_read(AddrPortStatus, data);
        if ((data & ~32'h2) !== 32'h1)
          fail($sformatf("PORT_STATUS %h after a read cut by a core reset and a write, expected the abort flag alone", data));
        raw_read(AddrPortStatus, data);
        if ((data & ~32'h2) !== 32'h0)
          fail($sformatf("PORT_STATUS %h on the second read, expected the abort flag cleared", data));
        register_access(1'b1, AddrPortStatus, 32'hFFFF_FFFF, value, cut);
        if (cut)
          fail("a write to PORT_STATUS was not acknowledged");
        raw_read(AddrPortStatus, data);
        if ((data & ~32'h2) !== 32'h0)
          fail($sformatf("PORT_STATUS %h after writing ones to it, expected no abort flag", data));
        wait_core_running();
        raw_read(AddrId, data);
        if (data !== IdValue)
          fail($sformatf("ID reads %h after an aborted access", data));
        register_unlock();
      end
    join
    abort_traffic = 1'b0;

    // A write cut by a core reset has no effect
    $display("resets: write cut by a core reset");
    register_lock();
    fork
      register_access(1'b1, context_address(1, 2, 5), 32'h000A_BCDE, value, cut);
      begin
        wait (reg_req);
        @(posedge cfg_clk);
        #0.2;
        rst_n = 1'b0;
        slot_base = 0;
        slots_done = '0;
        error_slots_done = '0;
        repeat (10) @(posedge cfg_clk);
        #0.7;
        rst_n = 1'b1;
      end
    join
    if (cut)
      fail("the write cut by a core reset got no reg_ack");
    raw_read(AddrPortStatus, data);
    if (data[0] !== 1'b1)
      fail($sformatf("PORT_STATUS %h after a write cut by a core reset, expected the abort flag", data));
    wait_core_running();
    raw_read(context_address(1, 2, 5), data);
    if (data !== 32'h0)
      fail($sformatf("a write cut by a core reset took effect: register reads %h", data));

    // A core reset after the core acknowledged keeps the read data on the port
    $display("resets: core reset after the acknowledge");
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_write = 1'b0;
    reg_addr = AddrId;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < AccessCycles);
    #0.2;
    rst_n = 1'b0;
    slot_base = 0;
    repeat (3) begin
      @(posedge cfg_clk);
      if (!reg_ack || reg_rdata !== IdValue)
        fail($sformatf("read data %h, reg_ack %b after a core reset that came after the acknowledge", reg_rdata, reg_ack));
    end
    #(DriveDelay);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 200);
    if (reg_ack)
      fail("reg_ack did not fall after the request fell in a core reset");
    #0.7;
    rst_n = 1'b1;
    raw_read(AddrPortStatus, data);
    if (data[0] !== 1'b0)
      fail($sformatf("PORT_STATUS %h after a core reset that followed the acknowledge, expected no abort flag", data));
    wait_core_running();
    register_unlock();

    // A case runs bit-exactly after the core resets
    $display("resets: case after the core resets");
    run_case(case_names[1], ProfileGaps, 1'b0, complete);

    // Port reset alone in mid-traffic and in mid-access
    $display("resets: port reset in mid-traffic");
    prepare_case();
    fork
      run_case(case_names[0], ProfileGaps, 1'b0, complete);
      begin
        wait_half_case("port reset in mid-traffic");
        register_lock();
        @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b0;
        repeat (6) @(posedge cfg_clk);
        #1.3;
        cfg_rst_n = 1'b1;
        register_access(1'b0, AddrId, '0, data, cut);
        if (cut || data !== IdValue)
          fail($sformatf("ID read in the first cycle after a port reset gives %h", data));
        raw_read(AddrPortStatus, data);
        if (data !== 32'h0)
          fail($sformatf("PORT_STATUS %h after a port reset", data));

        // Cut a read of an address that reads zero, then read ID in the first cycle after
        fork
          register_access(1'b0, 10'h005, '0, value, cut);
          begin
            wait (reg_req);
            repeat (2) @(posedge cfg_clk);
            #1.1;
            cfg_rst_n = 1'b0;
            repeat (4) @(posedge cfg_clk);
            #1.3;
            cfg_rst_n = 1'b1;
          end
        join
        if (!cut)
          $display("note: the read completed before the port reset");
        register_access(1'b0, AddrId, '0, data, cut);
        if (cut || data !== IdValue)
          fail($sformatf("ID read after a port reset in mid-access gives %h", data));
        register_unlock();
      end
    join
    if (!complete)
      fail("the case with a port reset in mid-traffic did not complete");

    // A write cut by a port reset either took effect or not, and the port is clean after it
    $display("resets: write cut by a port reset");
    register_write(spare, 32'h0000_1111);
    register_lock();
    fork
      register_access(1'b1, spare, 32'h0000_2222, value, cut);
      begin
        wait (reg_req);
        repeat (2) @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #1.3;
        cfg_rst_n = 1'b1;
      end
    join
    register_access(1'b0, spare, '0, data, cut);
    if (cut || (data !== 32'h0000_1111 && data !== 32'h0000_2222))
      fail($sformatf("register reads %h after a write cut by a port reset", data));
    else
      $display("resets: the write cut by a port reset %s", data == 32'h0000_2222 ? "took effect" : "was dropped");
    raw_write(spare, 32'h0);
    raw_read(AddrPortStatus, data);
    if (data !== 32'h0)
      fail($sformatf("PORT_STATUS %h at the end of the port resets", data));

    // A port reset while reg_ack is high takes it down at once, and the port is clean after it
    $display("resets: port reset while reg_ack is high");
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_write = 1'b0;
    reg_addr = AddrId;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < AccessCycles);
    if (!reg_ack)
      fail("no reg_ack for the read before the port reset");
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #(DriveDelay);
    reg_req = 1'b0;
    register_idle_inputs();
    repeat (2) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    register_access(1'b0, AddrId, '0, data, cut);
    if (cut || data !== IdValue)
      fail($sformatf("ID read after a port reset that cut reg_ack gives %h", data));

    // A request held through a port reset starts its access after the release, and test_mode
    // takes the two synchronizer edges out of both resets
    for (int mode = 0; mode < 2; mode++) begin
      $display("resets: request held through a port reset, test_mode %0d", mode);
      #(DriveDelay);
      test_mode = 1'(mode);
      held_request(AddrPortStatus, held_edges[mode], data);
      if (data !== 32'h0)
        fail($sformatf("PORT_STATUS read held through a port reset gives %h", data));
      held_request(AddrId, waited, data);
      if (data !== IdValue)
        fail($sformatf("ID read held through a port reset gives %h", data));
      $display("resets: test_mode %0d: PORT_STATUS acknowledged at cfg_clk edge %0d, ID at edge %0d after the release",
               mode, held_edges[mode], waited);

      $display("resets: core release, test_mode %0d", mode);
      core_release(release_edges[mode]);
      wait_core_running();
      $display("resets: test_mode %0d: re_tready high at clk edge %0d after the release", mode, release_edges[mode]);
    end
    #(DriveDelay);
    test_mode = 1'b0;
    if (held_edges[0] <= 4 || held_edges[0] > 8)
      fail($sformatf("a held PORT_STATUS read was acknowledged at edge %0d after the port reset, expected 5 to 8",
                     held_edges[0]));
    if (held_edges[1] != held_edges[0] - 2)
      fail($sformatf("test_mode moves the acknowledge after a port reset from edge %0d to %0d, expected two edges earlier",
                     held_edges[0], held_edges[1]));
    if (release_edges[0] <= 3 || release_edges[0] > 6)
      fail($sformatf("re_tready rose at edge %0d after the core reset, expected 4 to 6", release_edges[0]));
    if (release_edges[1] != release_edges[0] - 2)
      fail($sformatf("test_mode moves re_tready after a core reset from edge %0d to %0d, expected two edges earlier",
                     release_edges[0], release_edges[1]));

    // A core reset that meets a request on its way into the core aborts it. In test_mode the reset lasts one clk
    // edge, so the request synchronizer must clear at that edge or the core serves the access after the reset.
    for (int mode = 0; mode < 2; mode++) begin
      $display("resets: core reset as a request reaches the core, test_mode %0d", mode);
      #(DriveDelay);
      test_mode = 1'(mode);
      reset_meets_request(1'b0, AddrId, '0, value, cut);
      if (cut)
        fail($sformatf("test_mode %0d: the read met by a core reset got no reg_ack", mode));
      else if (value !== 32'h0)
        fail($sformatf("test_mode %0d: a read met by a core reset before the core acknowledged returned %h, expected 0",
                       mode, value));
      raw_read(AddrPortStatus, data);
      if (data[0] !== 1'b1)
        fail($sformatf("test_mode %0d: PORT_STATUS %h after a read met by a core reset, expected the abort flag",
                       mode, data));
      wait_core_running();
      raw_read(AddrId, data);
      if (data !== IdValue)
        fail($sformatf("test_mode %0d: ID reads %h after the aborted read", mode, data));

      reset_meets_request(1'b1, spare, 32'h0000_3333, value, cut);
      if (cut)
        fail($sformatf("test_mode %0d: the write met by a core reset got no reg_ack", mode));
      raw_read(AddrPortStatus, data);
      if (data[0] !== 1'b1)
        fail($sformatf("test_mode %0d: PORT_STATUS %h after a write met by a core reset, expected the abort flag",
                       mode, data));
      wait_core_running();
      raw_read(spare, data);
      if (data !== 32'h0)
        fail($sformatf("test_mode %0d: a write aborted by a core reset took effect: register reads %h", mode, data));
      raw_read(AddrPortStatus, data);
      if (data !== 32'h0)
        fail($sformatf("test_mode %0d: PORT_STATUS %h after the aborted write", mode, data));
    end
    #(DriveDelay);
    test_mode = 1'b0;
    register_unlock();

    // A case runs after the test-mode resets
    $display("resets: case after the test-mode resets");
    run_case(case_names[1], ProfileClean, 1'b0, complete);
    if (!complete)
      fail("the case after the test-mode resets did not complete");
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.1f us of simulated time", limit_us));
    finish_bench();
  end

  // Main sequence
  initial begin
    read_arguments();
    $display("test %s, %0d cases, clk %0.4f ns", test_name, case_names.size(), period_ns);

    // Power-on reset of both domains, with a falling edge so that the asynchronous assert acts
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    register_lock();
    wait_core_running();
    register_unlock();

    case (test_name)
      "workload": if (need_cases(1)) test_workload();
      "backpressure": if (need_cases(1)) test_cases(ProfileBackpressure);
      "conflicts": if (need_cases(1)) test_cases(ProfileAlignment);
      "late_phase": if (need_cases(1)) test_cases(ProfileLatePhase);
      "registers": if (need_cases(1)) test_registers();
      "resets": if (need_cases(2)) test_resets();
      "tag_errors": if (need_cases(1)) test_cases(ProfileStalls);
      "schemes", "scheme_b_odd", "short_prgs", "mismatch": if (need_cases(1)) test_cases(ProfileGaps);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
