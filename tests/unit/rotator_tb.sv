// Rotator, weight store and register file testbench

module rotator_tb #(
  parameter int RF_DEPTH = 16
);
  import dmp_pkg::*;

  localparam int HALF = RF_DEPTH / 2;
  localparam int LIMIT = 4096;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // design under test
  logic                       wgt_valid;
  logic                       wgt_ready;
  logic [63:0]                wgt_data;
  logic [7:0]                 wgt_addr;
  logic                       wgt_trp;
  logic                       cpe_valid;
  logic                       cpe_ready;
  logic [23:0]                cpe_data;
  logic [1:0]                 cpe_carrier;
  logic [3:0]                 cpe_symbol;
  logic                       cpe_trp;
  logic [1:0]                 job_valid;
  logic [1:0]                 job_ready;
  rotation_job_t [1:0]        job;
  logic [1:0]                 read_valid;
  logic [1:0][7:0]            read_address;
  logic [1:0][63:0]           weight_data;
  logic [1:0]                 write_enable;
  logic [1:0][ENTRY_BITS-1:0] write_entry;
  logic [1:0][63:0]           write_data;
  logic [1:0][COUNT_BITS-1:0] entries_written;
  logic [1:0][COUNT_BITS-1:0] entries_released;
  logic                       phase_error;
  logic [3:0][ENTRY_BITS-1:0] read_entry;
  logic [3:0][63:0]           read_data;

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
    .read_data    (weight_data)
  );

  dmp_rotator #(
    .RF_DEPTH (RF_DEPTH)
  ) u_rotator (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cpe_valid           (cpe_valid),
    .cpe_ready           (cpe_ready),
    .cpe_data            (cpe_data),
    .cpe_carrier         (cpe_carrier),
    .cpe_symbol          (cpe_symbol),
    .cpe_trp             (cpe_trp),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job),
    .weight_read_valid   (read_valid),
    .weight_read_address (read_address),
    .weight_read_data    (weight_data),
    .write_enable        (write_enable),
    .write_entry         (write_entry),
    .write_data          (write_data),
    .entries_written     (entries_written),
    .entries_released    (entries_released),
    .phase_error         (phase_error)
  );

  dmp_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .write_data   (write_data),
    .read_entry   (read_entry),
    .read_data    (read_data)
  );

  // vectors
  int          load_total;
  int          load_stage [LIMIT];
  logic        load_trp [LIMIT];
  logic [7:0]  load_address [LIMIT];
  logic [63:0] load_data [LIMIT];
  int          phase_total;
  logic        phase_trp [LIMIT];
  logic [1:0]  phase_carrier [LIMIT];
  logic [3:0]  phase_symbol [LIMIT];
  logic [23:0] phase_data [LIMIT];
  int          job_total [2];
  int          job_stage [2][LIMIT];
  logic [7:0]  job_address [2][LIMIT];
  logic        job_new_phase [2][LIMIT];
  logic [1:0]  job_carrier [2][LIMIT];
  logic [3:0]  job_symbol [2][LIMIT];
  logic [63:0] job_expected [2][LIMIT];
  int          expected_errors;

  task automatic read_vectors(input string path);
    int file;
    int fields;
    string kind;
    int stage;
    int trp;
    int unit;
    logic [7:0]  address;
    logic [63:0] data;
    logic [3:0]  new_phase;
    logic [3:0]  carrier;
    logic [3:0]  symbol;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    load_total = 0;
    phase_total = 0;
    job_total[0] = 0;
    job_total[1] = 0;
    expected_errors = -1;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind == "W") begin
        fields = $fscanf(file, "%d %d %h %h\n", stage, trp, address, data);
        load_stage[load_total] = stage;
        load_trp[load_total] = 1'(trp);
        load_address[load_total] = address;
        load_data[load_total] = data;
        load_total++;
      end else if (kind == "P") begin
        fields = $fscanf(file, "%d %d %h %h %h\n", unit, trp, carrier, symbol, data);
        phase_trp[phase_total] = 1'(trp);
        phase_carrier[phase_total] = carrier[1:0];
        phase_symbol[phase_total] = symbol;
        phase_data[phase_total] = data[23:0];
        phase_total++;
      end else if (kind == "J") begin
        fields = $fscanf(file, "%d %d %h %h %h %h %h\n", stage, trp, address, new_phase, carrier,
                         symbol, data);
        job_stage[trp][job_total[trp]] = stage;
        job_address[trp][job_total[trp]] = address;
        job_new_phase[trp][job_total[trp]] = new_phase[0];
        job_carrier[trp][job_total[trp]] = carrier[1:0];
        job_symbol[trp][job_total[trp]] = symbol;
        job_expected[trp][job_total[trp]] = data;
        job_total[trp]++;
      end else if (kind == "E") begin
        fields = $fscanf(file, "%d\n", expected_errors);
      end else begin
        $display("FAIL: unknown vector line %s", kind);
        $finish;
      end
    end
    $fclose(file);
    if (expected_errors < 0 || load_total == 0 || phase_total == 0) begin
      $display("FAIL: incomplete vectors in %s", path);
      $finish;
    end
  endtask

  // bench state
  int cycle;
  int errors;
  int loads_sent;
  int phases_sent;
  int jobs_sent [2];
  int jobs_written [2];
  int released [2];
  int phase_errors;
  int phase_accepts [2][$];
  int phases_queued [2];
  int phase_jobs [2];
  int load_stage_open;
  int job_stage_open;
  int stage_wait;
  int phase_pause;
  int release_mode;
  int release_mode_left;
  int issues_streaming;
  int cycles_streaming;
  bit held [RF_DEPTH];
  logic [63:0] shadow [RF_DEPTH];
  bit          shadow_known [RF_DEPTH];
  logic [1:0]  last_write;
  logic [1:0][ENTRY_BITS-1:0] last_entry;

  function automatic int entry_of(int trp, int n);
    return trp * HALF + n % HALF;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(1, 100) <= percent;
  endfunction

  // Ports 0 and 2 read the entry being written, ports 1 and 3 the one written a cycle earlier.
  assign read_entry[0] = write_entry[0];
  assign read_entry[1] = last_entry[0];
  assign read_entry[2] = write_entry[1];
  assign read_entry[3] = last_entry[1];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (wgt_ready || cpe_ready) begin
        errors++;
        $display("ERROR: cycle %0d: a port is ready in reset", cycle);
      end
    end else begin
      // weight loads
      if (wgt_valid && wgt_ready) begin
        loads_sent++;
      end
      if (!(wgt_valid && !wgt_ready)) begin
        if (loads_sent < load_total
            && load_stage[loads_sent] <= load_stage_open
            && chance(80)) begin
          wgt_valid <= 1'b1;
          wgt_trp <= load_trp[loads_sent];
          wgt_addr <= load_address[loads_sent];
          wgt_data <= load_data[loads_sent];
        end else begin
          wgt_valid <= 1'b0;
        end
      end

      // phase inputs, with pauses that leave the queues empty
      if (cpe_valid && cpe_ready) begin
        phases_sent++;
        phase_accepts[cpe_trp].push_back(cycle);
      end
      if (phase_pause > 0) begin
        phase_pause <= phase_pause - 1;
      end else if (chance(2)) begin
        phase_pause <= $urandom_range(20, 150);
      end
      if (!(cpe_valid && !cpe_ready)) begin
        if (phases_sent < phase_total && phase_pause == 0
            && chance(70)) begin
          cpe_valid <= 1'b1;
          cpe_trp <= phase_trp[phases_sent];
          cpe_carrier <= phase_carrier[phases_sent];
          cpe_symbol <= phase_symbol[phases_sent];
          cpe_data <= phase_data[phases_sent];
        end else begin
          cpe_valid <= 1'b0;
        end
      end

      // release modes: hold everything, release slowly, release at once
      if (release_mode_left > 0) begin
        release_mode_left <= release_mode_left - 1;
      end else begin
        release_mode <= $urandom_range(0, 2);
        release_mode_left <= $urandom_range(10, 200);
      end

      for (int t = 0; t < 2; t++) begin
        int next_job;

        // jobs, one per cycle or with gaps
        if (job_valid[t] && job_ready[t]) begin
          jobs_sent[t]++;
        end
        while (phase_accepts[t].size() > 0 && phase_accepts[t][0] <= cycle - 3) begin
          void'(phase_accepts[t].pop_front());
          phases_queued[t]++;
        end
        if (job_valid[t] && !job_ready[t] && jobs_sent[t] - released[t] < HALF
            && (!job[t].new_phase || phases_queued[t] > phase_jobs[t])) begin
          errors++;
          $display("ERROR: cycle %0d: path %0d refused a job with a free entry and its phase",
                   cycle, t);
        end
        if (job_valid[t] && job_ready[t] && job[t].new_phase) begin
          phase_jobs[t]++;
        end
        if (release_mode == 2 && job_valid[t]) begin
          cycles_streaming++;
          if (job_ready[t]) begin
            issues_streaming++;
          end
        end
        next_job = jobs_sent[t];
        if (!(job_valid[t] && !job_ready[t])) begin
          if (next_job < job_total[t] && job_stage[t][next_job] <= job_stage_open
              && (release_mode == 2 || chance(60))) begin
            job_valid[t] <= 1'b1;
            job[t].weight_address <= job_address[t][next_job];
            job[t].new_phase <= job_new_phase[t][next_job];
            job[t].carrier <= job_carrier[t][next_job];
            job[t].symbol <= job_symbol[t][next_job];
          end else begin
            job_valid[t] <= 1'b0;
          end
        end

        // register-file writes in job order, never over an entry still in use
        if (entries_written[t] != COUNT_BITS'(jobs_written[t])) begin
          errors++;
          $display("ERROR: cycle %0d: path %0d counts %0d writes, expected %0d", cycle, t,
                   entries_written[t], jobs_written[t] % 64);
        end
        if (write_enable[t]) begin
          if (int'(write_entry[t]) != entry_of(t, jobs_written[t])) begin
            errors++;
            $display("ERROR: cycle %0d: job %0d of TRP %0d written to entry %0d, expected %0d",
                     cycle, jobs_written[t], t, write_entry[t], entry_of(t, jobs_written[t]));
          end
          if (write_data[t] != job_expected[t][jobs_written[t]]) begin
            errors++;
            $display("ERROR: cycle %0d: job %0d of TRP %0d wrote %h, expected %h", cycle,
                     jobs_written[t], t, write_data[t], job_expected[t][jobs_written[t]]);
          end
          if (held[write_entry[t]]) begin
            errors++;
            $display("ERROR: cycle %0d: entry %0d written before its release", cycle,
                     write_entry[t]);
          end
          if (shadow_known[write_entry[t]] && read_data[2*t] != shadow[write_entry[t]]) begin
            errors++;
            $display("ERROR: cycle %0d: entry %0d read %h in its write cycle, expected the old %h",
                     cycle, write_entry[t], read_data[2*t], shadow[write_entry[t]]);
          end
          held[write_entry[t]] = 1'b1;
          shadow[write_entry[t]] = write_data[t];
          shadow_known[write_entry[t]] = 1'b1;
          jobs_written[t]++;
        end
        if (last_write[t] && read_data[2*t+1] != shadow[last_entry[t]]) begin
          errors++;
          $display("ERROR: cycle %0d: entry %0d read %h a cycle after its write, expected %h",
                   cycle, last_entry[t], read_data[2*t+1], shadow[last_entry[t]]);
        end
        last_write[t] <= write_enable[t];
        last_entry[t] <= write_entry[t];

        // entries released like the sequencer, a cycle or more after their write
        if (released[t] < jobs_written[t] - int'(write_enable[t])
            && (release_mode == 2 || (release_mode == 1 && chance(30)))) begin
          held[entry_of(t, released[t])] = 1'b0;
          released[t]++;
          entries_released[t] <= entries_released[t] + 1'b1;
        end
      end

      if (phase_error) begin
        phase_errors++;
      end

      // open the next stage of loads and jobs
      if (job_stage_open == 0 && loads_sent == load_total / 2) begin
        stage_wait <= stage_wait + 1;
        if (stage_wait == 4) begin
          job_stage_open <= 1;
          load_stage_open <= 2;
          stage_wait <= 0;
        end
      end
      if (job_stage_open == 1 && loads_sent == load_total && jobs_written[0] + jobs_written[1]
          == job_count_of_stage(1)) begin
        stage_wait <= stage_wait + 1;
        if (stage_wait == 4) begin
          job_stage_open <= 2;
        end
      end
    end
  end

  function automatic int job_count_of_stage(int stage);
    int count;
    count = 0;
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < job_total[t]; n++) begin
        if (job_stage[t][n] <= stage) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  initial begin
    string path;
    int done;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    read_vectors(path);
    $display("rotator: RF_DEPTH %0d, %0d loads, %0d phase inputs, %0d and %0d jobs", RF_DEPTH,
             load_total, phase_total, job_total[0], job_total[1]);
    cycle = 0;
    errors = 0;
    loads_sent = 0;
    phases_sent = 0;
    phase_errors = 0;
    load_stage_open = 1;
    job_stage_open = 0;
    stage_wait = 0;
    phase_pause = 0;
    release_mode = 0;
    release_mode_left = 0;
    issues_streaming = 0;
    cycles_streaming = 0;
    wgt_valid = 1'b0;
    wgt_data = '0;
    wgt_addr = '0;
    wgt_trp = 1'b0;
    cpe_valid = 1'b0;
    cpe_data = '0;
    cpe_carrier = '0;
    cpe_symbol = '0;
    cpe_trp = 1'b0;
    job_valid = '0;
    job = '0;
    entries_released = '0;
    last_write = '0;
    last_entry = '0;
    for (int t = 0; t < 2; t++) begin
      jobs_sent[t] = 0;
      jobs_written[t] = 0;
      released[t] = 0;
      phases_queued[t] = 0;
      phase_jobs[t] = 0;
    end
    for (int i = 0; i < RF_DEPTH; i++) begin
      held[i] = 1'b0;
      shadow_known[i] = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // run until every job is written or the time is up
    done = 0;
    while (!done && cycle < TIMEOUT) begin
      @(negedge clk);
      if (cycle % 2000 == 0) begin
        $display("rotator: cycle %0d, %0d loads, %0d phases, jobs written %0d and %0d", cycle,
                 loads_sent, phases_sent, jobs_written[0], jobs_written[1]);
      end
      done = int'(jobs_written[0] == job_total[0] && jobs_written[1] == job_total[1]);
    end
    repeat (8) @(negedge clk);

    if (!done) begin
      errors++;
      $display("ERROR: timeout with jobs written %0d of %0d and %0d of %0d", jobs_written[0],
               job_total[0], jobs_written[1], job_total[1]);
    end
    if (phase_errors != expected_errors) begin
      errors++;
      $display("ERROR: %0d phase errors, expected %0d", phase_errors, expected_errors);
    end
    if (loads_sent != load_total || phases_sent != phase_total) begin
      errors++;
      $display("ERROR: %0d of %0d loads and %0d of %0d phases taken", loads_sent, load_total,
               phases_sent, phase_total);
    end
    $display("rotator: %0d cycles, %0d of %0d job cycles issued while releasing at once",
             cycle, issues_streaming, cycles_streaming);
    $display("rotator: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
