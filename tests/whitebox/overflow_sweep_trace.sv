// Overflow recovery trace

module trace_store_probe #(
  parameter int N = 30,
  parameter int KB = 13
) (
  input logic               clk,
  input logic               rst,
  input logic               window_end,
  input logic               sweep,
  input logic [N-1:0]       freed,
  input logic [2:0][N-1:0]  hit,
  input logic [2:0]         write,
  input logic [2:0]         finish,
  input logic [N-1:0][KB-1:0] entry_key,
  input logic [N-1:0][15:0] entry_mask,
  input logic [KB-1:0]      key0,
  input logic [KB-1:0]      key1,
  input logic               frag0_valid,
  input logic               frag1_valid,
  input logic [15:0]        frag0_mask,
  input logic [15:0]        frag1_mask,
  input logic               end_lost_open,
  input logic               keep_open,
  input logic               dropped_any,
  input logic [2:0]         dropped,
  input logic               frag2_valid,
  input logic               frag3_valid,
  input logic [KB-1:0]      key2,
  input logic [KB-1:0]      key3,
  input logic [15:0]        frag2_mask,
  input logic [15:0]        frag3_mask,
  input logic [7:0][1:0][9:0] origin,
  input logic [2:0]         sweep_window
);

  longint cycle = 0;
  longint races = 0;
  longint freed_count = 0;
  longint exception_freed = 0;
  longint lost_open = 0;
  logic [KB-1:0] end_key;
  logic          end_partial;
  logic          end_seen;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // entries that a channel hits in the cycle in which the sweep frees them
      for (int c = 0; c < 3; c++) begin
        if (sweep && write[c] && |(freed & hit[c])) begin
          races++;
          $display("TRACE race: cycle %0d channel %0d hits freed entries %h (finish %b)", cycle, c, freed & hit[c], finish[c]);
        end
      end
      // words of the last LLR of a window's last RE that the sweep frees
      if (sweep) begin
        for (int e = 0; e < N; e++) begin
          if (freed[e]) begin
            freed_count++;
            $display("TRACE freed: cycle %0d entry %0d key %h mask %h", cycle, e, entry_key[e], entry_mask[e]);
            if (end_seen && entry_key[e] == end_key) begin
              exception_freed++;
              $display("TRACE freed end word: cycle %0d entry %0d key %h ring address %0d, end fragment mask %s bit 15",
                       cycle, e, entry_key[e], 10'(origin[sweep_window][entry_key[e][10]] + entry_key[e][9:0]),
                       end_partial ? "without" : "with");
            end
          end
        end
      end
      if (end_lost_open && keep_open) begin
        lost_open++;
        $display("TRACE end_lost_open: cycle %0d", cycle);
      end
      if (window_end)
        $display("TRACE end beat: cycle %0d fragments %b keys %h %h %h %h masks %h %h %h %h write %b dropped %b keep_open %b",
                 cycle, {frag3_valid, frag2_valid, frag1_valid, frag0_valid}, key0, key1, key2, key3,
                 frag0_mask, frag1_mask, frag2_mask, frag3_mask, write, dropped, keep_open);
      end_seen <= window_end;
      end_key <= frag1_valid ? key1 : key0;
      end_partial <= frag1_valid ? !frag1_mask[15] : !frag0_mask[15];
    end
  end

  final
    $display("TRACE summary: %0d races, %0d freed entries, %0d freed end words, %0d end_lost_open", races,
             freed_count, exception_freed, lost_open);

endmodule

module trace_table_probe (
  input logic       clk,
  input logic       rst,
  input logic [7:0] forced
);
  longint cycle = 0;
  longint forced_count = 0;
  always @(posedge clk) begin
    cycle++;
    if (!rst && |forced) begin
      forced_count++;
      $display("TRACE forced: cycle %0d slots %b", cycle, forced);
    end
  end
  final
    $display("TRACE forced windows: %0d", forced_count);
endmodule

bind dmp_staging_store trace_store_probe #(.N(ALL_ENTRIES), .KB(KEY_BITS)) u_trace (
  .clk (clk), .rst (rst), .window_end (window_end), .sweep (sweep), .freed (freed), .hit (hit),
  .write (write), .finish (finish), .entry_key (entry_key), .entry_mask (entry_mask), .key0 (key[0]), .key1 (key[1]),
  .frag0_valid (fragment[0].valid), .frag1_valid (fragment[1].valid),
  .frag0_mask (fragment[0].mask), .frag1_mask (fragment[1].mask),
  .end_lost_open (end_lost_open), .keep_open (keep_open), .dropped_any (|dropped), .dropped (dropped),
  .frag2_valid (fragment[2].valid), .frag3_valid (fragment[3].valid), .key2 (key[2]), .key3 (key[3]),
  .frag2_mask (fragment[2].mask), .frag3_mask (fragment[3].mask),
  .origin (origin), .sweep_window (sweep_window)
);

// reads of ring words that were not written since their last read
module trace_ring_probe (
  input logic             clk,
  input logic             rst,
  input logic [3:0]       sram_we,
  input logic [3:0][7:0]  sram_addr,
  input logic             read_valid,
  input logic [9:0]       read_address
);
  longint cycle = 0;
  longint stale = 0;
  bit [1023:0] written = '0;
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      written = '0;
    end else begin
      if (read_valid) begin
        if (!written[read_address]) begin
          stale++;
          if (stale <= 40)
            $display("TRACE stale read: cycle %0d ring address %0d", cycle, read_address);
        end
        written[read_address] = 1'b0;
      end
      for (int s = 0; s < 4; s++)
        if (sram_we[s])
          written[{sram_addr[s], 2'(s)}] = 1'b1;
    end
  end
  final
    $display("TRACE stale reads: %0d", stale);
endmodule

bind dmp_softbit trace_ring_probe u_trace_ring (.clk (clk), .rst (rst), .sram_we (sram_we), .sram_addr (sram_addr),
  .read_valid (read_valid), .read_address (read_address));

bind dmp_window_table trace_table_probe u_trace_table (.clk (clk), .rst (rst), .forced (forced));

// every output word, for a check against the expected words
module trace_output_probe (
  input logic         clk,
  input logic         llr_tvalid,
  input logic         llr_tready,
  input logic         llr_tlast,
  input logic [2:0]   llr_tuser,
  input logic [127:0] llr_tdata,
  input logic         read_valid,
  input logic [9:0]   read_address
);
  always @(posedge clk) begin
    if (llr_tvalid && llr_tready)
      $display("TRACE word: %h %h %h", llr_tlast, llr_tuser, llr_tdata);
    if (read_valid)
      $display("TRACE read: %0d", read_address);
  end
endmodule

bind hoorn_dmp trace_output_probe u_trace_output (.clk (clk), .llr_tvalid (llr_tvalid), .llr_tready (llr_tready),
  .llr_tlast (llr_tlast), .llr_tuser (llr_tuser), .llr_tdata (llr_tdata), .read_valid (u_softbit.read_valid),
  .read_address (u_softbit.read_address));
