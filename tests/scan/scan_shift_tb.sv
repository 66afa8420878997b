// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 2.5;

  // Hold both resets released. In test mode they act from the pins, and no scan flop looks at them while
  // scan_en selects SI.
  logic clock = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Tie the functional inputs low
  hoorn_dmp dut (
    .clk         (clock),
    .rst_n       (rst_n),
    .cfg_clk     (clock),
    .cfg_rst_n   (cfg_rst_n),
    .re_tvalid   (1'b0),
    .re_tdata    ('0),
    .re_tuser    ('0),
    .re_tkeep    ('0),
    .re_tlast    (1'b0),
    .re_tready   (),
    .wgt_valid   (1'b0),
    .wgt_trp     (1'b0),
    .wgt_addr    ('0),
    .wgt_data    ('0),
    .wgt_ready   (),
    .cpe_valid   (1'b0),
    .cpe_trp     (1'b0),
    .cpe_carrier ('0),
    .cpe_symbol  ('0),
    .cpe_data    ('0),
    .cpe_ready   (),
    .llr_tready  (1'b0),
    .llr_tvalid  (),
    .llr_tdata   (),
    .llr_tuser   (),
    .llr_tlast   (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_rdata   (),
    .reg_ack     (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain table from the tracer, polarity in bit 16 and length below it
  logic [16:0] table_words [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];

  // Stimulus and results per chain
  bit stream [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  string phase_names [5] = '{"zeros", "ones", "random", "inverse", "tail"};

  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[30] ^ state[27]};
  endfunction

  initial begin
    string table_file;
    int longest;
    int cycles;
    int failed;
    bit [31:0] lfsr [CHAINS];
    bit random_bits [CHAINS][$];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_words[chain] = 'x;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0) begin
        $fatal(1, "scan: chain %0d has no length in %s", chain, table_file);
      end
      length[chain] = table_words[chain][15:0];
      inverting[chain] = table_words[chain][16];
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Build each chain's stream: zeros, ones, a pseudo-random run and its inverse, each as long as the
    // longest chain, then zeros that carry the last run out
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        random_bits[chain].push_back(lfsr[chain][0]);
      end
      for (int bit_index = 0; bit_index < longest; bit_index++) stream[chain].push_back(1'b0);
      for (int bit_index = 0; bit_index < longest; bit_index++) stream[chain].push_back(1'b1);
      for (int bit_index = 0; bit_index < longest; bit_index++) stream[chain].push_back(random_bits[chain][bit_index]);
      for (int bit_index = 0; bit_index < longest; bit_index++) stream[chain].push_back(!random_bits[chain][bit_index]);
      for (int bit_index = 0; bit_index < longest; bit_index++) stream[chain].push_back(1'b0);
    end
    cycles = 5 * longest;
    $display("scan: %0d chains, %0d to %0d flops, %0d shift cycles at %0.1f ns", CHAINS,
             length.min()[0], longest, cycles, 2 * HALF_PERIOD);

    // Shift: drive scan_in while the clocks are low, then check scan_out after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle + 1 - length[chain];
        if (source < 0) continue;
        expected = stream[chain][source] ^ inverting[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (%s bit %0d)", chain, cycle + 1,
                     scan_out[chain], expected, phase_names[source / longest],
                     source % longest);
          end
          if (mismatches[chain] == 0) first_bad[chain] = cycle + 1;
          mismatches[chain]++;
        end
      end
      if ((cycle + 1) % longest == 0) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Report per chain
    failed = 0;
    $display("chain  flops  polarity       compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] > 0;
      failed += !good;
      $display("%5d  %5d  %s  %8d  %10d  %7d  %s", chain, length[chain],
               inverting[chain] ? "inverting    " : "non-inverting", compared[chain], mismatches[chain],
               unknown[chain], good ? "PASS" : $sformatf("FAIL from cycle %0d", first_bad[chain]));
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
