// Staging store occupancy probe
module dmp_store_probe
  import dmp_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [26:0]          entry_valid,
  input logic [3:0]           completion_count,
  input fragment_t [3:0]      fragment,
  input logic [RING_BITS-1:0] address0,
  input logic [RING_BITS-1:0] address2,
  input logic                 read_valid,
  input logic [RING_BITS-1:0] read_address,
  input logic                 overflow
);

  int peak_store = 0;
  int peak_queue = 0;
  int peak_bank [3] = '{0, 0, 0};
  int overflows = 0;
  longint cycles = 0;
  int trace = 0;
  string trace_name;

  initial
    if ($value$plusargs("store_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0)
        $fatal(1, "cannot open %s", trace_name);
    end

  // count pieces per bank and the completion queue as each cycle starts
  always @(posedge clk) begin
    int used [3];
    int total;
    if (!rst) begin
      cycles++;
      total = 0;
      for (int b = 0; b < 3; b++) begin
        used[b] = $countones(entry_valid[9*b +: 9]);
        total += used[b];
        if (used[b] > peak_bank[b])
          peak_bank[b] = used[b];
      end
      if (total > peak_store)
        peak_store = total;
      if (int'(completion_count) > peak_queue)
        peak_queue = int'(completion_count);
      if (overflow)
        overflows++;
      if (trace != 0) begin
        $fwrite(trace, "%0d %0d %0d %0d %0d %0d", cycles, used[0], used[1], used[2], completion_count,
                read_valid ? int'(read_address[1:0]) : -1);
        for (int f = 0; f < 4; f++)
          if (fragment[f].valid)
            $fwrite(trace, " %0d:%0d:%0d:%h:%0d", fragment[f].carrier, fragment[f].occasion, fragment[f].word,
                    fragment[f].mask, f < 2 ? 10'(address0 + 10'(f)) : 10'(address2 + 10'(f - 2)));
          else
            $fwrite(trace, " -");
        $fwrite(trace, "\n");
      end
    end
  end

  final begin
    $display("STORE occupancy: %0d of 27 entries, banks %0d %0d %0d of 9, queue %0d of 5, %0d overflow cycles in %0d",
             peak_store, peak_bank[0], peak_bank[1], peak_bank[2], peak_queue, overflows, cycles);
    if (trace != 0)
      $fclose(trace);
  end

endmodule

bind dmp_softbit dmp_store_probe u_store_probe (
  .clk              (clk),
  .rst              (rst),
  .entry_valid      (u_staging_store.entry_valid),
  .completion_count (u_staging_store.completion_count),
  .fragment         (fragment),
  .address0         (u_staging_store.address0),
  .address2         (u_staging_store.address2),
  .read_valid       (read_valid),
  .read_address     (read_address),
  .overflow         (overflow)
);
