// Word that holds a window's last LLR

module end_word_tb;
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

  function automatic fragment_t piece(int carrier, int word, logic [15:0] mask, byte value);
    fragment_t f;
    f = '0;
    f.valid = 1'b1;
    f.carrier = 2'(carrier);
    f.word = WORD_BITS'(word);
    f.mask = mask;
    for (int j = 0; j < 16; j++)
      f.data[8*j +: 8] = mask[j] ? value : 8'h00;
    return f;
  endfunction

  // watch for word 2 of carrier 0 reaching an SRAM write register
  bit written = 1'b0;
  always @(posedge clk)
    if (!rst)
      for (int c = 0; c < 3; c++)
        if (complete_valid[c] && complete_address[c] == 10'd2) begin
          written = 1'b1;
          $display("word 2 written from channel %0d: %h", c, complete_data[c]);
        end

  initial begin
    bit re0_end;
    re0_end = $test$plusargs("re0_end");
    origin = '0;
    queue_free = 4'hF;
    drain_ready = 1'b1;
    window_end = 1'b0;
    end_carrier = 2'd0;
    end_carry = '0;
    fragment = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Carrier 0, last window of a symbol in scheme A with PRGs 16, 18, 17 in arrival order: word 2 holds the
    // end of PRG 17 at positions 0 to 7 and the start of PRG 18 at 8 to 15. PRG 18's part found no entry
    // and no lost entry earlier, so it is not in the store. PRG 17's last two REs end at position 7.
    fragment[0] = piece(0, 2, re0_end ? 16'h003F : 16'h000F, 8'h17);
    @(posedge clk);
    #0.1;
    fragment[0] = piece(0, 2, 16'h00F0, 8'h17);
    if (re0_end) begin
      // the end RE is RE 0, and RE 1 starts carrier 1's first PRG
      fragment[0] = piece(0, 2, 16'h00C0, 8'h17);
      fragment[2] = piece(1, 0, 16'h0003, 8'h21);
    end
    window_end = 1'b1;
    end_carry[0] = 10'd3;
    @(posedge clk);
    #0.1;
    window_end = 1'b0;
    fragment = '0;
    repeat (12) @(posedge clk);
    if (written)
      $display("end RE in RE %0d: word 2 written with the LLRs it had", re0_end ? 0 : 1);
    else
      $display("end RE in RE %0d: word 2 never written, its ring word stays stale", re0_end ? 0 : 1);
    $finish;
  end

endmodule
