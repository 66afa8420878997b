// Hoorn-DMP four-state reset bench
`timescale 1ns/1ps

module xstate_tb;

  // Register map
  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrBankControl = 10'h001;
  localparam logic [9:0] AddrStatus = 10'h002;
  localparam logic [9:0] AddrSlotCount = 10'h003;
  localparam logic [9:0] AddrErrorSlotCount = 10'h004;
  localparam logic [9:0] AddrContext = 10'h100;
  localparam logic [9:0] AddrPortStatus = 10'h3FF;
  localparam logic [31:0] IdValue = 32'h444D_5001;

  // Case file limits
  localparam int MaxLines = 4096;

  // Inputs change this long after the edge that samples them
  localparam real DriveDelay = 0.05;

  // Core cycles of each idle check
  localparam int IdleCycles = 400;

  // Synchronizer edges after a release in which the handshake outputs must still be low
  localparam int HoldEdges = 2;

  // Waits that end a stuck run, in cycles of the clock concerned
  localparam int AccessCycles = 400;
  localparam int TrafficCycles = 20000;

  // Resets in mid-traffic: their lengths, the cycles that llr_tready is low before the core reset, and the
  // longest wait for a reset point
  localparam int CoreResetCycles = 60;
  localparam int PortResetCycles = 10;
  localparam int HeldCycles = 8;
  localparam int ReachCycles = 400;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  initial
    forever #0.4444 clk = ~clk;

  // Start cfg_clk at an offset that no multiple of the core period meets
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports: every input idle from time 0
  logic rst_n;
  logic cfg_rst_n;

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
  logic llr_tready = 1'b0;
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

  // SRAM write registers that hold a word, from the RTL or the netlist
  logic [3:0] writes_held;

  xstate_probe probe (
    .writes_held(writes_held)
  );

  // Results
  int errors = 0;
  longint checked_cycles = 0;
  longint checked_port_cycles = 0;
  longint held_checks = 0;
  longint data_checks = 0;

  int printed = 0;

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= 30)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (printed == 30)
      $display("further errors are counted but not printed");
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  logic [15:0] scan_unknown_bits = '0;

  // Unknown samples by output: control outputs on every sample, data outputs where qualified, and the data
  // outputs where not qualified, which are only counted
  localparam int Outputs = 13;
  localparam int FirstData = 6;
  localparam int FirstIdleData = 10;
  string output_names [Outputs] = '{"re_tready", "wgt_ready", "cpe_ready", "llr_tvalid", "llr_tlast", "reg_ack",
                                    "llr_tdata", "llr_tuser", "reg_rdata", "scan_out", "llr_tdata/tuser idle",
                                    "reg_rdata idle", "scan_out no shift"};
  longint unknown_samples [Outputs];
  longint first_unknown [Outputs];

  task automatic expect_known(int index, bit unknown, string value);
    if (!unknown)
      return;
    if (index >= FirstIdleData) begin
      if (unknown_samples[index] == 0)
        $display("note at cycle %0d: %s unknown (%s), not a failure", cycle, output_names[index], value);
    end else if (unknown_samples[index] == 0) begin
      first_unknown[index] = cycle;
      fail($sformatf("%s is %s", output_names[index], value));
    end else begin
      errors++;
    end
    unknown_samples[index]++;
  endtask

  task automatic finish_bench();
    $display("xstate: %0d core cycles and %0d cfg_clk cycles checked, %0d reset-hold samples, %0d qualified data samples",
             checked_cycles, checked_port_cycles, held_checks, data_checks);
    if (scan_unknown_bits != '0)
      $display("scan_out bits unknown in some sample: %b, at the end: %b", scan_unknown_bits, scan_out);
    $display("%s%s%s%s", pad("output", 22), pad("class", 9), pad("unknown", 10), "first cycle");
    for (int i = 0; i < Outputs; i++)
      $display("%s%s%s%s", pad(output_names[i], 22),
               pad(i < FirstData ? "control" : i < FirstIdleData ? "data" : "note", 9),
               pad($sformatf("%0d", unknown_samples[i]), 10),
               unknown_samples[i] > 0 && i < FirstIdleData ? $sformatf("%0d", first_unknown[i]) : "-");
    if (errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("%0d errors", errors);
      $error("XSTATE FAIL");
      $display("XSTATE FAIL");
    end
    $finish;
  endtask

  // Known-value checks
  bit core_checking = 1'b0;
  bit port_checking = 1'b0;

  // Check every control output, and the data outputs where they are qualified
  task automatic check_core_outputs();
    expect_known(0, $isunknown(re_tready), $sformatf("%b", re_tready));
    expect_known(1, $isunknown(wgt_ready), $sformatf("%b", wgt_ready));
    expect_known(2, $isunknown(cpe_ready), $sformatf("%b", cpe_ready));
    expect_known(3, $isunknown(llr_tvalid), $sformatf("%b", llr_tvalid));
    expect_known(4, $isunknown(llr_tlast), $sformatf("%b", llr_tlast));
    // Count scan_out as test data: it shows the last flop of each chain, which holds function data without a
    // reset while scan_en is low, and the scan shift simulation checks it while scan_en is high
    if (scan_en === 1'b1) begin
      data_checks++;
      expect_known(9, $isunknown(scan_out), $sformatf("%b while scan_en is high", scan_out));
    end else begin
      expect_known(12, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
    for (int i = 0; i < 16; i++)
      if ($isunknown(scan_out[i]))
        scan_unknown_bits[i] = 1'b1;
    if (llr_tvalid === 1'b1) begin
      data_checks++;
      expect_known(6, $isunknown(llr_tdata), $sformatf("%h while llr_tvalid is high", llr_tdata));
      expect_known(7, $isunknown(llr_tuser), $sformatf("%b while llr_tvalid is high", llr_tuser));
    end else begin
      expect_known(10, $isunknown({llr_tdata, llr_tuser}), $sformatf("%b %h", llr_tuser, llr_tdata));
    end
  endtask

  task automatic check_port_outputs();
    expect_known(5, $isunknown(reg_ack), $sformatf("%b", reg_ack));
    if (reg_ack === 1'b1) begin
      data_checks++;
      expect_known(8, $isunknown(reg_rdata), $sformatf("%h while reg_ack is high", reg_rdata));
    end else begin
      expect_known(11, $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
    end
  endtask

  // Sample in the middle of each cycle of either clock
  always @(negedge clk)
    if (core_checking || port_checking) begin
      if (core_checking)
        check_core_outputs();
      if (port_checking)
        check_port_outputs();
      checked_cycles++;
    end

  always @(negedge cfg_clk)
    if (port_checking) begin
      check_port_outputs();
      checked_port_cycles++;
    end

  // Edges since each reset was released
  int core_edges = 0;
  int port_edges = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_edges <= 0;
    else if (core_edges < 1000)
      core_edges <= core_edges + 1;

  always @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      port_edges <= 0;
    else if (port_edges < 1000)
      port_edges <= port_edges + 1;

  // Reset hold: the handshake outputs are low while rst_n is low and until its synchronizer lets go, reg_ack
  // likewise for cfg_rst_n. A change is checked at once, so that a fall one edge late is seen too.
  function automatic bit core_held();
    return !rst_n || core_edges < HoldEdges;
  endfunction

  function automatic bit port_held();
    return !cfg_rst_n || port_edges < HoldEdges;
  endfunction

  task automatic check_core_held(string when);
    held_checks++;
    if (re_tready !== 1'b0 || wgt_ready !== 1'b0 || cpe_ready !== 1'b0 || llr_tvalid !== 1'b0)
      fail($sformatf("%s: re_tready %b wgt_ready %b cpe_ready %b llr_tvalid %b, all must be 0 in core reset",
                     when, re_tready, wgt_ready, cpe_ready, llr_tvalid));
  endtask

  task automatic check_port_held(string when);
    held_checks++;
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack is %b in register-port reset", when, reg_ack));
  endtask

  always @(negedge clk)
    if (core_held())
      check_core_held("core reset");

  always @(negedge cfg_clk)
    if (port_held())
      check_port_held("register-port reset");

  always @(re_tready or wgt_ready or cpe_ready or llr_tvalid)
    if ($realtime > 0 && core_held())
      check_core_held("output change in core reset");

  always @(reg_ack)
    if ($realtime > 0 && port_held())
      check_port_held("output change in register-port reset");

  // The outputs must fall with the reset pin itself, before any clock edge
  always @(negedge rst_n) begin
    #0.001;
    check_core_held("just after rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    check_port_held("just after cfg_rst_n fell");
  end

  // Assert both resets at time 0 as a fall from unknown, which the asynchronous resets see as an edge
  initial begin
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    #0.001;
    check_core_held("time 0");
    check_port_held("time 0");
  end

  // One four-phase access, with the inputs held while the request is high
  task automatic raise_request(input bit write, input logic [9:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic wait_acknowledge(input logic [9:0] address, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > AccessCycles) begin
        fail($sformatf("register %s of %h: no reg_ack after %0d cfg_clk cycles", reg_write ? "write" : "read",
                       address, AccessCycles));
        finish_bench();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
  endtask

  task automatic end_access(input logic [9:0] address);
    int waited;
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > AccessCycles) begin
        fail($sformatf("register access to %h: reg_ack stuck high", address));
        finish_bench();
      end
    end while (reg_ack !== 1'b0);
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    read_data = 'x;
    @(posedge cfg_clk);
    #(DriveDelay);
    raise_request(write, address, data);
    wait_acknowledge(address, read_data);
    end_access(address);
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    register_access(1'b0, address, '0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // Idle window with every output checked
  task automatic idle_check(string name);
    longint start;
    start = cycle;
    repeat (IdleCycles) @(posedge clk);
    $display("%s: %0d idle cycles checked to cycle %0d, %0d errors so far", name, cycle - start, cycle, errors);
  endtask

  // Release order after the power-on reset: 0 both at once, 1 core first, 2 port first
  int release_order = 0;
  int release_gap = 0;

  task automatic power_on_release();
    repeat (12) @(posedge clk);
    #(DriveDelay + 0.03 * $urandom_range(0, 29));
    case (release_order)
      1: begin
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns, cycle %0d", $realtime, cycle);
        repeat (release_gap) @(posedge clk);
        #(DriveDelay);
        cfg_rst_n = 1'b1;
        $display("cfg_rst_n released at %0.3f ns, cycle %0d", $realtime, cycle);
      end
      2: begin
        cfg_rst_n = 1'b1;
        $display("cfg_rst_n released at %0.3f ns, cycle %0d", $realtime, cycle);
        repeat (release_gap) @(posedge clk);
        #(DriveDelay);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns, cycle %0d", $realtime, cycle);
      end
      default: begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("rst_n and cfg_rst_n released together at %0.3f ns, cycle %0d", $realtime, cycle);
      end
    endcase
  endtask

  // Start checking each side in the first cycle after its reset pin rises, and keep checking to the end. The
  // reset-hold checks cover the cycles before.
  task automatic start_checking();
    fork
      begin
        wait (rst_n === 1'b1);
        @(negedge clk);
        core_checking = 1'b1;
        $display("checking the core outputs from cycle %0d", cycle);
      end
      begin
        wait (cfg_rst_n === 1'b1);
        @(negedge cfg_clk);
        port_checking = 1'b1;
        $display("checking the register-port outputs from cycle %0d", cycle);
      end
    join
  endtask

  // Case files
  string case_folder = "tests/cases/basic";
  logic [31:0] meta [0:8];
  logic [47:0] register_lines [0:MaxLines-1];
  logic [79:0] weight_lines [0:MaxLines-1];
  logic [39:0] phase_lines [0:MaxLines-1];
  logic [119:0] beat_lines [0:MaxLines-1];
  logic [135:0] word_lines [0:MaxLines-1];
  int register_count;
  int weight_count;
  int phase_count;
  int beat_count;
  int word_count;
  int slot_count;

  task automatic load_case();
    string parts [6];
    int handle;
    parts = '{"meta", "regs", "weights", "phases", "beats", "expected"};
    foreach (parts[i]) begin
      handle = $fopen({case_folder, "/", parts[i], ".hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("%s/%s.hex is missing", case_folder, parts[i]));
        finish_bench();
      end
      $fclose(handle);
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    register_count = int'(meta[0]);
    weight_count = int'(meta[1]);
    phase_count = int'(meta[2]);
    beat_count = int'(meta[3]);
    word_count = int'(meta[4]);
    slot_count = int'(meta[5]);
    if (register_count > MaxLines || weight_count > MaxLines || phase_count > MaxLines || beat_count > MaxLines ||
        word_count > MaxLines || slot_count < 1 || slot_count > 2) begin
      fail($sformatf("%s: counts out of the bench's range", case_folder));
      finish_bench();
    end
    $readmemh({case_folder, "/regs.hex"}, register_lines);
    $readmemh({case_folder, "/weights.hex"}, weight_lines);
    $readmemh({case_folder, "/phases.hex"}, phase_lines);
    $readmemh({case_folder, "/beats.hex"}, beat_lines);
    $readmemh({case_folder, "/expected.hex"}, word_lines);
    $display("case %s: %0d slots, %0d register writes, %0d weights, %0d phase inputs, %0d beats, %0d words",
             case_folder, slot_count, register_count, weight_count, phase_count, beat_count, word_count);
  endtask

  // Traffic drivers. Each stops at the next edge once traffic_stop is set, as a sender does after a reset, and
  // with at_once it drives its first item at once instead of after the next edge.
  int beats_sent = 0;
  int phases_sent = 0;
  int words_seen = 0;
  int word_mismatches = 0;
  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;
  bit config_done = 1'b0;
  longint traffic_start = 0;

  task automatic drive_beats(bit at_once);
    logic [119:0] line;
    bit taken;
    if (!at_once) begin
      @(posedge clk);
      #(DriveDelay);
    end
    for (int i = 0; i < beat_count && !traffic_stop; i++) begin
      line = beat_lines[i];
      re_tvalid = 1'b1;
      re_tlast = line[116];
      re_tkeep = line[113:112];
      re_tuser = line[109:80];
      re_tdata = line[79:0];
      do begin
        @(negedge clk);
        taken = re_tready === 1'b1;
        @(posedge clk);
      end while (!taken && !traffic_stop);
      if (taken)
        beats_sent++;
      #(DriveDelay);
    end
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    re_tkeep = 2'b11;
    re_tuser = '0;
    re_tdata = '0;
  endtask

  task automatic drive_weights(int slot);
    logic [79:0] line;
    bit taken;
    @(posedge clk);
    for (int i = 0; i < weight_count && !traffic_stop; i++) begin
      line = weight_lines[i];
      if (int'(line[79:76]) != slot)
        continue;
      #(DriveDelay);
      wgt_valid = 1'b1;
      wgt_trp = line[72];
      wgt_addr = line[71:64];
      wgt_data = line[63:0];
      do begin
        @(negedge clk);
        taken = wgt_ready === 1'b1;
        @(posedge clk);
      end while (!taken && !traffic_stop);
    end
    #(DriveDelay);
    wgt_valid = 1'b0;
    wgt_trp = 1'b0;
    wgt_addr = '0;
    wgt_data = '0;
  endtask

  task automatic drive_phases(bit at_once);
    logic [39:0] line;
    bit taken;
    if (!at_once) begin
      @(posedge clk);
      #(DriveDelay);
    end
    for (int i = 0; i < phase_count && !traffic_stop; i++) begin
      line = phase_lines[i];
      cpe_valid = 1'b1;
      cpe_trp = line[32];
      cpe_carrier = line[29:28];
      cpe_symbol = line[27:24];
      cpe_data = line[23:0];
      do begin
        @(negedge clk);
        taken = cpe_ready === 1'b1;
        @(posedge clk);
      end while (!taken && !traffic_stop);
      if (taken)
        phases_sent++;
      #(DriveDelay);
    end
    cpe_valid = 1'b0;
    cpe_trp = 1'b0;
    cpe_carrier = '0;
    cpe_symbol = '0;
    cpe_data = '0;
  endtask

  task automatic configure_slots();
    logic [47:0] line;
    for (int slot = 0; slot < slot_count && !traffic_stop; slot++) begin
      drive_weights(slot);
      for (int i = 0; i < register_count && !traffic_stop; i++) begin
        line = register_lines[i];
        if (int'(line[47:44]) == slot)
          register_write(line[41:32], line[31:0]);
      end
      $display("slot %0d configured at cycle %0d", slot, cycle);
    end
    config_done = 1'b1;
  endtask

  // Compare each LLR word with the case, in the middle of the cycle whose edge takes it
  always @(negedge clk)
    if (traffic_on && llr_tvalid === 1'b1 && llr_tready === 1'b1) begin
      if (words_seen >= word_count) begin
        fail($sformatf("extra LLR word %h", llr_tdata));
      end else if (word_lines[words_seen][132] !== llr_tlast || word_lines[words_seen][130:128] !== llr_tuser ||
                   word_lines[words_seen][127:0] !== llr_tdata) begin
        word_mismatches++;
        if (word_mismatches <= 3)
          fail($sformatf("word %0d: expected tlast %b tuser %0d %h, got tlast %b tuser %0d %h", words_seen,
                         word_lines[words_seen][132], word_lines[words_seen][130:128],
                         word_lines[words_seen][127:0], llr_tlast, llr_tuser, llr_tdata));
        else
          errors++;
      end
      words_seen++;
    end

  // Start the case's beats and phase inputs from the first, with every word compared from the first
  task automatic start_streams(bit at_once);
    beats_sent = 0;
    phases_sent = 0;
    words_seen = 0;
    word_mismatches = 0;
    config_done = 1'b0;
    traffic_stop = 1'b0;
    traffic_start = cycle;
    if (!at_once)
      #(DriveDelay);
    llr_tready = 1'b1;
    traffic_on = 1'b1;
    fork
      drive_phases(at_once);
      drive_beats(at_once);
    join_none
  endtask

  // Wait for every beat, phase input and word, then check the final registers
  task automatic finish_traffic();
    while (words_seen < word_count || beats_sent < beat_count || phases_sent < phase_count || !config_done) begin
      @(posedge clk);
      if (cycle - traffic_start > TrafficCycles) begin
        fail($sformatf("traffic stalled: %0d of %0d beats, %0d of %0d phase inputs, %0d of %0d words", beats_sent,
                       beat_count, phases_sent, phase_count, words_seen, word_count));
        finish_bench();
      end
    end
    wait fork;
    repeat (20) @(posedge clk);
    traffic_on = 1'b0;
    #(DriveDelay);
    llr_tready = 1'b0;
    $display("traffic: %0d beats in, %0d words out in %0d cycles, %0d mismatches", beats_sent, words_seen,
             cycle - traffic_start, word_mismatches);
    expect_register(AddrStatus, meta[6], 32'hFFFF_FFFF);
    expect_register(AddrSlotCount, 32'(slot_count), 32'hFFFF_FFFF);
    expect_register(AddrErrorSlotCount, meta[8], 32'hFFFF_FFFF);
  endtask

  task automatic run_traffic();
    load_case();
    start_streams(1'b0);
    fork
      configure_slots();
    join_none
    finish_traffic();
  endtask

  // Core reset alone, with a read that is raised once the port has seen the core in reset and must wait for it.
  // A read raised within the port's synchronizer delay of the reset may be aborted instead, which the
  // specification allows.
  task automatic core_reset_alone();
    logic [31:0] data;
    @(posedge clk);
    #(DriveDelay + 0.03 * $urandom_range(0, 9));
    rst_n = 1'b0;
    $display("core reset asserted alone at cycle %0d", cycle);
    fork
      begin
        repeat (4) @(posedge cfg_clk);
        register_access(1'b0, AddrId, '0, data);
        if (rst_n !== 1'b1)
          fail("a register read was acknowledged while rst_n was low");
        if (data !== IdValue)
          fail($sformatf("ID read across the core reset returned %h", data));
      end
      begin
        repeat (60) @(posedge clk);
        #(DriveDelay);
        rst_n = 1'b1;
        $display("core reset released at cycle %0d", cycle);
      end
    join
    idle_check("after the core reset");
    expect_register(AddrPortStatus, 32'h0, 32'h3);
    expect_register(AddrBankControl, 32'h0, 32'h3F);
    expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    expect_register(AddrSlotCount, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Register-port reset alone, with a read whose request is high as the port leaves reset
  task automatic port_reset_alone();
    logic [31:0] data;
    @(posedge cfg_clk);
    #(DriveDelay);
    cfg_rst_n = 1'b0;
    $display("register-port reset asserted alone at cycle %0d", cycle);
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        register_access(1'b0, AddrId, '0, data);
        if (data !== IdValue)
          fail($sformatf("ID read across the register-port reset returned %h", data));
      end
      begin
        repeat (10) @(posedge cfg_clk);
        #(DriveDelay);
        cfg_rst_n = 1'b1;
        $display("register-port reset released at cycle %0d", cycle);
      end
    join
    idle_check("after the register-port reset");
    expect_register(AddrPortStatus, 32'h0, 32'h3);
    expect_register(AddrContext, 32'h0000_0035, 32'h3F);
  endtask

  // Mid-traffic state: the register port idle after the configuration and half the words out, then llr_tready
  // low, so that the output register and its skid queue fill
  task automatic hold_output();
    wait (config_done && words_seen >= word_count / 2);
    @(posedge clk);
    #(DriveDelay);
    llr_tready = 1'b0;
    repeat (HeldCycles) @(posedge clk);
  endtask

  // Wait for the middle of a cycle in which a word is held at the output, an SRAM write register holds a word
  // and beats are still to come, and leave the caller there to assert its reset
  task automatic wait_reset_point(string name);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > ReachCycles) begin
        fail($sformatf("%s: no cycle in %0d with a held word, a write pending and beats to come", name,
                       ReachCycles));
        finish_bench();
      end
    end while (!(llr_tvalid === 1'b1 && llr_tready === 1'b0 && (|writes_held) === 1'b1 && beats_sent > 0 &&
                 beats_sent < beat_count && words_seen < word_count));
    $display("%s at cycle %0d: %0d of %0d beats and %0d of %0d words taken, a word held, write registers %b",
             name, cycle, beats_sent, beat_count, words_seen, word_count, writes_held);
  endtask

  // Transfers while the register-port reset is low, which the core must go on with
  int beats_in_port_reset = 0;
  int words_in_port_reset = 0;

  always @(negedge clk)
    if (traffic_on && cfg_rst_n === 1'b0) begin
      if (re_tvalid === 1'b1 && re_tready === 1'b1)
        beats_in_port_reset++;
      if (llr_tvalid === 1'b1 && llr_tready === 1'b1)
        words_in_port_reset++;
    end

  task automatic expect_contexts_cleared();
    logic [47:0] line;
    int checked;
    checked = 0;
    for (int i = 1; i < register_count; i++) begin
      line = register_lines[i];
      if (line[41:40] == 2'b01 && line[31:0] != '0) begin
        expect_register(line[41:32], 32'h0, 32'hFFFF_FFFF);
        checked++;
      end
    end
    $display("%0d more context registers read zero after the core reset", checked);
  endtask

  // Core reset alone in mid-traffic. In the first cycle after it ends, the first beat and phase input of the
  // case are driven and a read of the first register that the case wrote is raised, which must find it
  // cleared. The whole case must then run bit-exact.
  task automatic core_reset_in_traffic();
    logic [47:0] first;
    longint release_cycle;
    load_case();
    start_streams(1'b0);
    fork
      configure_slots();
    join_none
    hold_output();
    expect_register(AddrBankControl, 32'h20, 32'h20);
    wait_reset_point("core reset in mid-traffic");

    // Assert the reset in the middle of the cycle, stop every sender and read PORT_STATUS in the reset
    #0.01;
    rst_n = 1'b0;
    traffic_stop = 1'b1;
    traffic_on = 1'b0;
    wait fork;
    fork
      begin
        repeat (4) @(posedge cfg_clk);
        expect_register(AddrPortStatus, 32'h2, 32'hFFFF_FFFF);
        $display("PORT_STATUS read in the core reset at cycle %0d", cycle);
      end
      repeat (CoreResetCycles) @(posedge clk);
    join
    @(posedge clk);
    #(DriveDelay);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("core reset released at cycle %0d, the case starts again in the first cycle after it", cycle);

    // Restart the case at once, with a register read raised at the first cfg_clk edge after the release. Every
    // other context register that the case writes must read zero as well.
    first = register_lines[0];
    if (first[41:40] != 2'b01 || first[31:0] == '0) begin
      fail($sformatf("the case's first register write (%h) is no nonzero context write", first));
      finish_bench();
    end
    start_streams(1'b1);
    fork
      begin
        expect_register(first[41:32], 32'h0, 32'hFFFF_FFFF);
        $display("first register read after the core reset acknowledged at cycle %0d", cycle);
        expect_register(AddrPortStatus, 32'h0, 32'h3);
        expect_register(AddrBankControl, 32'h0, 32'h33);
        expect_contexts_cleared();
        register_write(first[41:32], first[31:0]);
        expect_register(first[41:32], first[31:0], 32'hFFFF_FFFF);
        configure_slots();
      end
    join_none
    wait (beats_sent > 0);
    $display("first beat after the core reset taken at cycle %0d, %0d cycles after the release", cycle,
             cycle - release_cycle);
    finish_traffic();
  endtask

  // Register-port reset alone in mid-traffic, cutting a read at its acknowledge. A PORT_STATUS read is raised in
  // the first cycle after the reset ends, and the case must go on and end bit-exact.
  task automatic port_reset_in_traffic();
    logic [31:0] data;
    load_case();
    start_streams(1'b0);
    fork
      configure_slots();
    join_none
    hold_output();

    // Hold a BANK_CONTROL read at its acknowledge
    @(posedge cfg_clk);
    #(DriveDelay);
    raise_request(1'b0, AddrBankControl, '0);
    wait_acknowledge(AddrBankControl, data);
    if (data[5] !== 1'b1)
      fail($sformatf("BANK_CONTROL reads %h before the register-port reset, with no slot in progress", data));
    wait_reset_point("register-port reset in mid-traffic");

    // Assert the reset in the middle of a core cycle, let the words flow again while it is low, and drop the
    // request as a reset master does
    #0.01;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(DriveDelay);
        llr_tready = 1'b1;
      end
    join_none
    @(posedge cfg_clk);
    #(DriveDelay);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    repeat (PortResetCycles - 1) @(posedge cfg_clk);
    #(DriveDelay);
    cfg_rst_n = 1'b1;

    // Raise a PORT_STATUS read in the first cycle after the release, then read ID through the core
    raise_request(1'b0, AddrPortStatus, '0);
    $display("register-port reset released at cycle %0d with a PORT_STATUS read raised", cycle);
    wait_acknowledge(AddrPortStatus, data);
    $display("PORT_STATUS read acknowledged %0d cfg_clk edges after the release", port_edges);
    if (data !== 32'h0)
      fail($sformatf("PORT_STATUS read in the first cycle after the register-port reset returned %h", data));
    end_access(AddrPortStatus);
    expect_register(AddrId, IdValue, 32'hFFFF_FFFF);

    // The core must not have stopped
    $display("while cfg_rst_n was low: %0d beats and %0d words taken", beats_in_port_reset, words_in_port_reset);
    if (beats_in_port_reset == 0 || words_in_port_reset == 0)
      fail("the core stopped taking beats or sending words while cfg_rst_n was low");
    finish_traffic();
  endtask

  initial begin
    string traffic_reset;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("order=%d", release_order));
    release_gap = 8 + $urandom_range(0, 40);
    void'($value$plusargs("gap=%d", release_gap));
    traffic_reset = "";
    void'($value$plusargs("traffic_reset=%s", traffic_reset));
    if (traffic_reset != "" && traffic_reset != "core" && traffic_reset != "port") begin
      fail($sformatf("+traffic_reset=%s: expected core or port", traffic_reset));
      finish_bench();
    end

    // Power-on reset from unknown state
    fork
      power_on_release();
      start_checking();
    join
    idle_check("after the power-on reset");

    // One reset alone in mid-traffic
    if (traffic_reset == "core") begin
      core_reset_in_traffic();
      idle_check("after the case");
      finish_bench();
    end
    if (traffic_reset == "port") begin
      port_reset_in_traffic();
      idle_check("after the case");
      finish_bench();
    end

    // Short register traffic
    expect_register(AddrId, IdValue, 32'hFFFF_FFFF);
    expect_register(AddrPortStatus, 32'h0, 32'h3);
    expect_register(AddrBankControl, 32'h0, 32'h3F);
    expect_register(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    register_write(AddrContext, 32'h0000_0035);
    expect_register(AddrContext, 32'h0000_0035, 32'h3F);
    register_write(AddrContext, 32'h0000_0000);
    $display("register accesses done at cycle %0d, %0d errors so far", cycle, errors);

    // RE burst through the whole datapath
    run_traffic();
    idle_check("after the traffic");

    // Each reset alone
    core_reset_alone();
    register_write(AddrContext, 32'h0000_0035);
    port_reset_alone();

    finish_bench();
  end

endmodule
