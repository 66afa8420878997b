// Lane testbench

module lane_tb;
  import dmp_pkg::*;

  localparam int LATENCY = 9;
  localparam int LIMIT = 40000;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            scan_en = 1'b0;
  lane_meta_t      meta_in;
  logic [39:0]     samples;
  logic            use_next;
  logic [63:0]     entry_current;
  logic [63:0]     entry_next;
  lane_meta_t      meta_out;
  logic [7:0][7:0] llr;

  dmp_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .meta_in       (meta_in),
    .samples       (samples),
    .use_next      (use_next),
    .entry_current (entry_current),
    .entry_next    (entry_next),
    .meta_out      (meta_out),
    .llr           (llr)
  );

  always #0.5 clk = ~clk;

  // vectors
  lane_meta_t  vector_meta [LIMIT];
  logic [39:0] vector_samples [LIMIT];
  logic        vector_use_next [LIMIT];
  logic [63:0] vector_current [LIMIT];
  logic [63:0] vector_next [LIMIT];
  logic [63:0] vector_llr [LIMIT];
  int          vector_count;

  task automatic read_vectors(input string path);
    int file;
    int fields;
    logic [3:0]  zero;
    logic [3:0]  carrier;
    logic [3:0]  occasion;
    logic [19:0] position;
    logic [3:0]  modulation;
    logic [3:0]  final_re;
    logic [3:0]  window;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < LIMIT) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", zero, carrier, occasion,
                       position, modulation, final_re, window, vector_samples[vector_count],
                       vector_use_next[vector_count], vector_current[vector_count],
                       vector_next[vector_count], vector_llr[vector_count]);
      if (fields == 12) begin
        vector_meta[vector_count].valid = 1'b1;
        vector_meta[vector_count].zero = zero[0];
        vector_meta[vector_count].carrier = carrier[1:0];
        vector_meta[vector_count].occasion = occasion[0];
        vector_meta[vector_count].position = position;
        vector_meta[vector_count].modulation = modulation[1:0];
        vector_meta[vector_count].final_re = final_re[0];
        vector_meta[vector_count].window = window[2:0];
        vector_count++;
      end else if (fields > 0) begin
        $display("FAIL: unparsed vector line %0d", vector_count + 1);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // expected outputs, with the cycle each must appear in
  int cycle;
  int sent;
  int checked;
  int errors;
  int pending_index [$];
  int pending_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check every output against its vector and latency
  always @(negedge clk) begin
    if (!rst && meta_out.valid) begin
      int index;
      int due;
      lane_meta_t wanted;
      if (pending_index.size() == 0) begin
        errors++;
        $display("ERROR: cycle %0d: output without an input", cycle);
      end else begin
        index = pending_index.pop_front();
        due = pending_cycle.pop_front();
        wanted = vector_meta[index];
        if (cycle != due) begin
          errors++;
          $display("ERROR: RE %0d left in cycle %0d, expected %0d", index, cycle, due);
        end
        if (meta_out != wanted) begin
          errors++;
          $display("ERROR: RE %0d metadata %h, expected %h", index, meta_out, wanted);
        end
        if (llr != vector_llr[index]) begin
          errors++;
          $display("ERROR: RE %0d LLRs %h, expected %h (modulation %0d, zero %0d)", index, llr,
                   vector_llr[index], wanted.modulation, wanted.zero);
        end
        checked++;
      end
    end
  end

  // drive one RE, or an idle cycle with random data
  task automatic drive(input bit present);
    @(negedge clk);
    if (present) begin
      meta_in = vector_meta[sent];
      samples = vector_samples[sent];
      use_next = vector_use_next[sent];
      entry_current = vector_current[sent];
      entry_next = vector_next[sent];
      pending_index.push_back(sent);
      pending_cycle.push_back(cycle + LATENCY);
      sent++;
    end else begin
      meta_in = lane_meta_t'({$urandom, $urandom});
      meta_in.valid = 1'b0;
      samples = 40'({$urandom, $urandom});
      use_next = 1'($urandom);
      entry_current = {$urandom, $urandom};
      entry_next = {$urandom, $urandom};
    end
  endtask

  initial begin
    string path;
    int density;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "lane_vectors.txt";
    end
    read_vectors(path);
    $display("lane: %0d vectors read", vector_count);
    cycle = 0;
    sent = 0;
    checked = 0;
    errors = 0;
    meta_in = '0;
    samples = '0;
    use_next = 1'b0;
    entry_current = '0;
    entry_next = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // back to back, then with gaps, then with scan enable toggling
    while (sent < vector_count) begin
      if (sent < vector_count / 3) begin
        density = 100;
      end else begin
        density = 60;
      end
      if (sent > 2 * vector_count / 3) begin
        scan_en = 1'($urandom_range(0, 3) == 0);
      end
      drive($urandom_range(1, 100) <= density);
      if (sent % 5000 == 0 && sent > 0 && meta_in.valid) begin
        $display("lane: %0d REs sent, %0d checked", sent, checked);
      end
    end
    scan_en = 1'b0;
    repeat (LATENCY + 4) drive(1'b0);

    if (pending_index.size() != 0) begin
      errors++;
      $display("ERROR: %0d REs never left the lane", pending_index.size());
    end
    if (checked != vector_count) begin
      errors++;
    end
    $display("lane: %0d REs checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
