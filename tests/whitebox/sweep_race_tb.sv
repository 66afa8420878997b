// Sweep and merge in one cycle

module sweep_race_tb;
  import dmp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  fragment_t [3:0] fragment;
  logic [7:0][1:0][RING_BITS-1:0] origin;
  logic [3:0] queue_free;
  logic drain_ready;
  logic window_end;
  logic [1:0] end_carrier;
  logic [1:0][RING_BITS-1:0] end_carry;
  logic window_closed;
  logic [WINDOW_BITS-1:0] closed_window;
  logic closed_lap;
  logic quiet;
  logic [2:0] complete_valid;
  logic [2:0][RING_BITS-1:0] complete_address;
  logic [2:0][WINDOW_BITS-1:0] complete_window;
  logic [2:0][127:0] complete_data;
  logic [2:0] unwritten_valid;
  logic [2:0][WINDOW_BITS-1:0] unwritten_window;
  logic overflow;
  logic [3:0] overflow_carrier;
  int errors = 0;
  int cycle = 0;

  dmp_staging_store #(.BANK_ENTRIES(1), .COMPLETIONS(5), .LOST_ENTRIES(1)) dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .fragment (fragment), .origin (origin), .queue_free (queue_free),
    .drain_ready (drain_ready), .window_end (window_end), .window_end_window (3'd0), .window_end_lap (1'b0),
    .end_carrier (end_carrier), .end_carry (end_carry), .window_closed (window_closed),
    .closed_window (closed_window), .closed_lap (closed_lap), .quiet (quiet), .complete_valid (complete_valid),
    .complete_address (complete_address), .complete_window (complete_window), .complete_data (complete_data),
    .unwritten_valid (unwritten_valid), .unwritten_window (unwritten_window), .overflow (overflow),
    .overflow_carrier (overflow_carrier)
  );

  always #1 clk = ~clk;

  // carrier 0, occasion 0, window 0, ring address = word index
  function automatic fragment_t piece(int word, logic [15:0] mask, byte value);
    fragment_t f;
    f = '0;
    f.valid = 1'b1;
    f.word = WORD_BITS'(word);
    f.mask = mask;
    for (int j = 0; j < 16; j++)
      f.data[8*j +: 8] = mask[j] ? value : 8'h00;
    return f;
  endfunction

  task automatic step(string what);
    @(posedge clk);
    #0.1;
    cycle++;
    $display("cycle %0d %s: valid %b complete %b overflow %b drained %b address %0d data %h", cycle, what,
             dut.entry_valid, dut.entry_complete, overflow, complete_valid[2], complete_address[2], complete_data[2]);
  endtask

  initial begin
    origin = '0;
    queue_free = 4'hF;
    drain_ready = 1'b0;
    window_end = 1'b0;
    end_carrier = 2'd0;
    end_carry = '0;
    fragment = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // slot N: word 0 keeps a piece whose other LLRs were lost
    fragment[0] = piece(0, 16'h00FF, 8'h11);
    fragment[2] = piece(3, 16'h000F, 8'h33);
    step("slot N, word 0 closes into the store");
    fragment = '0;
    fragment[0] = piece(3, 16'hFFF0, 8'h33);
    window_end = 1'b1;
    end_carry[0] = 10'd4;
    step("slot N, last RE of the window, carry word 4");
    window_end = 1'b0;

    // slot N+1: its first beat brings the whole word 0, whose SRAM register is busy
    fragment = '0;
    fragment[0] = piece(0, 16'hFFFF, 8'h55);
    queue_free = 4'hE;
    step("sweep, slot N+1 word 0 merges into the swept entry and completes");
    queue_free = 4'hF;
    if (|(dut.entry_complete & ~dut.entry_valid)) begin
      $display("ERROR entries %b are free but their word waits in the completion queue", dut.entry_complete & ~dut.entry_valid);
      errors++;
    end

    // slot N+1: a later word takes the free entry
    fragment = '0;
    fragment[0] = piece(5, 16'h000F, 8'h77);
    fragment[2] = piece(8, 16'h0F00, 8'h88);
    step("slot N+1, word 5 takes entry 0");
    fragment = '0;
    fragment[0] = piece(8, 16'hF000, 8'h88);
    step("slot N+1, word 8 closes");
    if (dut.entry_valid[0] && dut.entry_complete[0] && dut.entry_key[0][9:0] == 10'd5) begin
      $display("ERROR the new piece of word 5 in entry 0 is marked complete, so its word cannot find it");
      errors++;
    end
    fragment = '0;
    step("idle");
    step("idle");

    // drain word 0 of slot N+1
    drain_ready = 1'b1;
    #0.1;
    if (complete_valid[2]) begin
      $display("drained word at ring address %0d: %h", complete_address[2], complete_data[2]);
      if (complete_data[2] !== {16{8'h55}}) begin
        $display("ERROR word 0 of slot N+1 drained with other LLRs than its own (expected all 55)");
        errors++;
      end
    end
    step("drain");
    drain_ready = 1'b0;
    step("idle");
    repeat (2) step("idle");
    if (!((dut.entry_valid[0] && dut.entry_key[0][9:0] == 10'd5) || (dut.entry_valid[1] && dut.entry_key[1][9:0] == 10'd5)
          || (dut.entry_valid[2] && dut.entry_key[2][9:0] == 10'd5))) begin
      $display("ERROR no piece of word 5 is left: it was freed with word 0, and no overflow was flagged");
      errors++;
    end
    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
