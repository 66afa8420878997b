// Window table and ready-window queue probe
module hoorn_dmp_windows_probe
  import dmp_pkg::*;
(
  input logic                          clk,
  input logic                          core_reset,
  input logic                          llr_tready,
  input logic                          re_tvalid,
  input logic                          re_tready,
  input logic                          take_paired,
  input logic                          take_fill,
  input logic                          drop,
  input expected_beat_t                expected,
  input logic [1:0]                    expected_window_end,
  input logic                          expected_end_lap,
  input logic                          current_valid,
  input walk_prg_t                     current,
  input logic                          next_valid,
  input walk_prg_t                     next,
  input logic                          boundary,
  input logic                          beat_ok,
  input logic                          spare_beat_valid,
  input logic [1:0][COUNT_BITS-1:0]    entries_written,
  input logic [WINDOW_BITS:0]          accepted,
  input logic                          window_valid,
  input logic                          window_ready,
  input logic                          accept,
  input logic [(1<<WINDOW_BITS)-1:0]   slot_valid,
  input logic [WINDOW_BITS-1:0]        accept_pointer,
  input logic [WINDOW_BITS-1:0]        ready_pointer,
  input logic [WINDOW_BITS-1:0]        behind_pointer,
  input logic                          release_window,
  input logic                          drop_empty,
  input logic                          offer_behind,
  input logic                          queue_present,
  input int                            queue_windows,
  input logic [15:0]                   queue_stored,
  input logic                          queue_head
);

  localparam int SLOTS = 1 << WINDOW_BITS;
  localparam int NUMBERS = 2 * SLOTS;

  longint edge_count = 0;
  int queue_bound = 279;

  initial
    void'($value$plusargs("queue_bound=%d", queue_bound));

  // Figures of the run
  longint ready_low = 0;
  longint windows_accepted = 0;
  longint windows_left = 0;
  int table_most = 0;
  longint table_most_edge = -1;
  int queue_most = 0;
  longint queue_most_edge = -1;
  longint waits = 0;
  longint waits_slot_held = 0;
  longint waits_ring_short = 0;
  longint waits_not_offered = 0;
  longint waits_accepting = 0;
  longint waits_with_entry = 0;
  longint first_wait_edge = -1;
  longint landing_measured = 0;
  longint landing_most = -1;
  longint landing_most_window = -1;
  longint left_before_last = 0;
  longint landing_histogram [8] = '{default: 0};

  // Window numbers as the walker counts them, modulo twice the table
  longint slot_number [SLOTS];
  longint last_beat_edge [NUMBERS];
  bit last_beat_seen [NUMBERS];
  bit left_table [NUMBERS];
  longint accepted_at [$];

  function automatic bit entry_ready(logic valid, walk_prg_t prg);
    return valid && prg.job != entries_written[prg.tag.trp];
  endfunction

  task automatic window_leaves(int slot);
    int number;
    longint latency;
    number = int'(slot_number[slot] % NUMBERS);
    windows_left++;
    left_table[number] = 1'b1;
    if (!last_beat_seen[number]) begin
      left_before_last++;
      return;
    end
    latency = edge_count - last_beat_edge[number];
    landing_measured++;
    landing_histogram[latency < 56 ? latency / 8 : 7]++;
    if (latency > landing_most) begin
      landing_most = latency;
      landing_most_window = slot_number[slot];
    end
  endtask

  always @(posedge clk) begin
    int held;
    int queued;
    int number;
    longint beat_edge;
    bit entries_ok;
    bit window_blocked;

    if (core_reset) begin
      windows_accepted = 0;
      accepted_at.delete();
      for (int n = 0; n < NUMBERS; n++) begin
        last_beat_seen[n] = 1'b0;
        left_table[n] = 1'b0;
      end
    end else begin
      if (llr_tready !== 1'b1)
        ready_low++;

      // Take the occupancy of the table and the queue
      held = $countones(slot_valid);
      if (held > table_most) begin
        table_most = held;
        table_most_edge = edge_count;
      end
      queued = int'(queue_stored) + int'(queue_head);
      if (queue_present && queued > queue_most) begin
        queue_most = queued;
        queue_most_edge = edge_count;
      end

      // Count the cycles in which only its window holds the walker's next beat. The window is always the one
      // whose descriptor the table is offered, which the walker sees accepted a cycle after the table takes it.
      entries_ok = entry_ready(current_valid, current) && (!boundary || entry_ready(next_valid, next));
      window_blocked = current_valid && (current.window == accepted || (boundary && next_valid && next.window == accepted));
      if (!spare_beat_valid && window_blocked && !entries_ok)
        waits_with_entry++;
      if (!spare_beat_valid && entries_ok && !beat_ok) begin
        if (!window_valid) begin
          waits_not_offered++;
        end else if (window_ready) begin
          waits_accepting++;
        end else begin
          waits++;
          if (first_wait_edge < 0)
            first_wait_edge = edge_count;
          if (slot_valid[accept_pointer])
            waits_slot_held++;
          else
            waits_ring_short++;
        end
      end

      // Record the port cycle of each beat and of the last beat of each window
      if (re_tvalid && re_tready)
        accepted_at.push_back(edge_count);
      if (take_paired || take_fill) begin
        beat_edge = edge_count;
        if (take_paired && accepted_at.size() > 0)
          beat_edge = accepted_at.pop_front();
        for (int lane = 0; lane < 2; lane++)
          if (expected.re[lane].valid && expected_window_end[lane]) begin
            number = int'({expected_end_lap, expected.re[lane].window});
            if (!left_table[number]) begin
              last_beat_edge[number] = beat_edge;
              last_beat_seen[number] = 1'b1;
            end
          end
      end else if (drop && accepted_at.size() > 0) begin
        void'(accepted_at.pop_front());
      end

      // Follow windows into and out of the table
      if (release_window || drop_empty)
        window_leaves(int'(ready_pointer));
      if (release_window && offer_behind)
        window_leaves(int'(behind_pointer));
      if (accept) begin
        number = int'(windows_accepted % NUMBERS);
        slot_number[accept_pointer] = windows_accepted;
        last_beat_seen[number] = 1'b0;
        left_table[number] = 1'b0;
        windows_accepted++;
      end
    end
    edge_count++;
  end

  final begin
    bit measured;
    bit walker_pass;
    bit queue_pass;
    string queue_text;
    string walker_text;
    string verdict_text;

    $display("WHITEBOX windows table: %0d windows accepted, %0d left, at most %0d of %0d slots held (edge %0d)",
             windows_accepted, windows_left, table_most, SLOTS, table_most_edge);
    $display("WHITEBOX windows walker: %0d cycles waiting only for a window that the table refused (slot held %0d, ring short %0d), first at edge %0d",
             waits, waits_slot_held, waits_ring_short, first_wait_edge);
    $display("WHITEBOX windows walker: %0d cycles waiting for a descriptor not yet offered, %0d for one being accepted, %0d for a window and an entry",
             waits_not_offered, waits_accepting, waits_with_entry);
    if (queue_present)
      $display("WHITEBOX windows queue: at most %0d of %0d windows (edge %0d), bound %0d", queue_most, queue_windows,
               queue_most_edge, queue_bound);
    else
      $display("WHITEBOX windows queue: none in this design");
    $display("WHITEBOX windows landing: %0d windows measured, at most %0d cycles from the last beat to leaving the table (window %0d), %0d windows left before their last beat",
             landing_measured, landing_most, landing_most_window, left_before_last);
    for (int i = 0; i < 7; i++)
      if (landing_histogram[i] > 0)
        $display("WHITEBOX windows landing: %0d windows in %0d to %0d cycles", landing_histogram[i], 8 * i, 8 * i + 7);
    if (landing_histogram[7] > 0)
      $display("WHITEBOX windows landing: %0d windows in 56 cycles or more", landing_histogram[7]);
    $display("WHITEBOX windows output: llr_tready low in %0d cycles", ready_low);

    // Judge the walker only when the output never held back
    measured = windows_accepted > 0 && landing_measured > 0;
    walker_pass = ready_low > 0 || waits == 0;
    queue_pass = !queue_present || queue_most <= queue_bound;
    queue_text = "no queue";
    if (queue_present)
      queue_text = $sformatf("queue most %0d", queue_most);
    walker_text = "";
    if (ready_low > 0)
      walker_text = " (not judged, llr_tready low)";
    verdict_text = "FAIL";
    if (measured && walker_pass && queue_pass)
      verdict_text = "PASS";
    $display("WHITEBOX windows verdict: table most %0d, walker waits %0d%s, %s, landing most %0d: %s", table_most, waits,
             walker_text, queue_text, landing_most, verdict_text);
  end

endmodule

bind hoorn_dmp hoorn_dmp_windows_probe u_windows_probe (
  .clk                 (clk),
  .core_reset          (core_reset),
  .llr_tready          (llr_tready),
  .re_tvalid           (re_tvalid),
  .re_tready           (re_tready),
  .take_paired         (u_input.take_paired),
  .take_fill           (u_input.take_fill),
  .drop                (u_input.drop),
  .expected            (u_input.expected),
  .expected_window_end (u_input.expected_window_end),
  .expected_end_lap    (u_input.expected_end_lap),
  .current_valid       (u_sequencer.u_walker.current_valid),
  .current             (u_sequencer.u_walker.current),
  .next_valid          (u_sequencer.u_walker.next_valid),
  .next                (u_sequencer.u_walker.next),
  .boundary            (u_sequencer.u_walker.boundary),
  .beat_ok             (u_sequencer.u_walker.beat_ok),
  .spare_beat_valid    (u_sequencer.u_walker.spare_beat_valid),
  .entries_written     (u_sequencer.u_walker.entries_written),
  .accepted            (u_sequencer.u_walker.accepted),
  .window_valid        (window_valid),
  .window_ready        (window_ready),
  .accept              (u_softbit.u_window_table.accept),
  .slot_valid          (u_softbit.u_window_table.slot_valid),
  .accept_pointer      (u_softbit.u_window_table.accept_pointer),
  .ready_pointer       (u_softbit.u_window_table.ready_pointer),
  .behind_pointer      (u_softbit.u_window_table.behind_pointer),
  .release_window      (u_softbit.u_window_table.release_window),
  .drop_empty          (u_softbit.u_window_table.drop_empty),
  .offer_behind        (u_softbit.u_window_table.offer_behind),
`ifdef WINDOWS_WITHOUT_QUEUE
  .queue_present       (1'b0),
  .queue_windows       (0),
  .queue_stored        (16'd0),
  .queue_head          (1'b0)
`else
  .queue_present       (1'b1),
  .queue_windows       (READY_WINDOWS),
  .queue_stored        (16'(u_softbit.u_ready_queue.stored)),
  .queue_head          (u_softbit.u_ready_queue.out_valid)
`endif
);
