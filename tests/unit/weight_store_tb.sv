// Weight store testbench

module weight_store_tb;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic             wgt_valid;
  logic             wgt_ready;
  logic [63:0]      wgt_data;
  logic [7:0]       wgt_addr;
  logic             wgt_trp;
  logic [1:0]       read_valid;
  logic [1:0][7:0]  read_address;
  logic [1:0][63:0] read_data;

  dmp_weight_store u_weight_store (
    .clk          (clk),
    .rst          (rst),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_addr     (wgt_addr),
    .wgt_trp      (wgt_trp),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // reference: words wait in arrival order and each is written in the first cycle its SRAM is free
  logic [63:0] memory [2][256];
  bit          known [2][256];
  logic [72:0] waiting [$];
  logic [1:0]        expect_valid;
  logic [1:0][63:0]  expect_data;
  bit [1:0]          expect_known;

  int cycle;
  int errors;
  int loads;
  int reads_checked;
  int mode;
  int mode_left;
  int after_reset;
  logic [7:0] recent_address;
  logic       recent_trp;

  function automatic bit chance(int percent);
    return $urandom_range(1, 100) <= percent;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (wgt_ready) begin
        errors++;
        $display("ERROR: cycle %0d: wgt_ready high in reset", cycle);
      end
      after_reset = 0;
    end else begin
      after_reset++;

      // read data of the previous cycle's reads
      for (int t = 0; t < 2; t++) begin
        if (expect_valid[t] && expect_known[t]) begin
          reads_checked++;
          if (read_data[t] != expect_data[t]) begin
            errors++;
            $display("ERROR: cycle %0d: SRAM %0d read %h, expected %h", cycle, t, read_data[t],
                     expect_data[t]);
          end
        end
      end

      // ready comes from the count of waiting words
      if (after_reset > 1 && wgt_ready != (waiting.size() < 2)) begin
        errors++;
        $display("ERROR: cycle %0d: wgt_ready %0d with %0d words waiting", cycle, wgt_ready,
                 waiting.size());
      end

      // reads see the memory before this cycle's write
      for (int t = 0; t < 2; t++) begin
        expect_valid[t] <= read_valid[t];
        expect_data[t] <= memory[t][read_address[t]];
        expect_known[t] <= known[t][read_address[t]];
      end

      // the oldest waiting word is written when its SRAM is not read
      if (waiting.size() > 0 && !read_valid[waiting[0][72]]) begin
        memory[waiting[0][72]][waiting[0][71:64]] = waiting[0][63:0];
        known[waiting[0][72]][waiting[0][71:64]] = 1'b1;
        void'(waiting.pop_front());
      end

      // words accepted in this cycle wait from the next one
      if (wgt_valid && wgt_ready) begin
        waiting.push_back({wgt_trp, wgt_addr, wgt_data});
        loads++;
        recent_address <= wgt_addr;
        recent_trp <= wgt_trp;
      end

      // modes: light reads, reads every cycle on one SRAM, reads of the word just loaded
      if (mode_left > 0) begin
        mode_left <= mode_left - 1;
      end else begin
        mode <= $urandom_range(0, 2);
        mode_left <= $urandom_range(5, 60);
      end
      for (int t = 0; t < 2; t++) begin
        read_valid[t] <= mode == 1 ? t == 0 || chance(30) : chance(30);
        read_address[t] <= mode == 2 && chance(70) ? recent_address : 8'($urandom);
      end

      // loads, holding a word until it is taken
      if (!(wgt_valid && !wgt_ready)) begin
        wgt_valid <= chance(70);
        wgt_trp <= mode == 2 ? recent_trp : 1'($urandom);
        wgt_addr <= chance(20) ? recent_address : 8'($urandom);
        wgt_data <= {$urandom, $urandom};
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    loads = 0;
    reads_checked = 0;
    mode = 0;
    mode_left = 0;
    recent_address = '0;
    recent_trp = 1'b0;
    expect_valid = '0;
    expect_data = '0;
    expect_known = '0;
    wgt_valid = 1'b0;
    wgt_data = '0;
    wgt_addr = '0;
    wgt_trp = 1'b0;
    read_valid = '0;
    read_address = '0;
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 256; a++) begin
        known[t][a] = 1'b0;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (cycle < CYCLES) begin
      @(negedge clk);
      if (cycle % 10000 == 0) begin
        $display("weight store: cycle %0d, %0d loads, %0d reads checked", cycle, loads,
                 reads_checked);
      end
    end

    // report
    $display("weight store: %0d loads, %0d reads checked, %0d errors", loads, reads_checked,
             errors);
    if (errors == 0 && loads > CYCLES / 4 && reads_checked > CYCLES / 4) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
