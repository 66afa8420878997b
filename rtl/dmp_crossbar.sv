// LLR crossbar

module dmp_crossbar
  import dmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  lane_meta_t [1:0]     meta,
  input  logic [1:0][7:0][7:0] llr,
  output fragment_t [3:0]      fragment
);

  // place each RE in a 32-slot window from its position modulo 16
  logic [1:0][4:0]       order;
  logic [1:0][31:0]      placed_mask;
  logic [1:0][31:0][7:0] placed_data;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [4:0] start;
      logic [4:0] stop;
      logic       upper_end;
      order[l] = {2'b00, meta[l].modulation, 1'b0} + 5'd2;
      start = {1'b0, meta[l].position[3:0]};
      stop = start + order[l];
      upper_end = stop > 5'd16;
      for (int j = 0; j < 32; j++) begin
        logic [4:0] slot;
        logic [2:0] distance;
        logic       covered;
        logic       padding;
        slot = 5'(j);
        distance = slot[2:0] - start[2:0];
        covered = (slot >= start) & (slot < stop);
        // the final RE fills the rest of its last word with zero LLRs
        padding = meta[l].final_re & (slot >= stop) & (slot[4] == upper_end);
        placed_mask[l][j] = covered | padding;
        placed_data[l][j] = covered ? llr[l][distance] : 8'h00;
      end
    end
  end

  // RE1 continues run 0 when it follows RE0 in the same codeword and window
  logic continues;
  logic next_word;

  assign continues = meta[0].valid & meta[1].valid & (meta[0].carrier == meta[1].carrier)
                   & (meta[0].occasion == meta[1].occasion) & (meta[0].window == meta[1].window)
                   & (meta[1].position == meta[0].position + POSITION_BITS'(order[0]));
  assign next_word = meta[1].position[4] != meta[0].position[4];

  // form the runs
  logic [31:0]      run0_mask;
  logic [31:0][7:0] run0_data;
  logic             run0;
  logic             run1;

  always_comb begin
    run0 = meta[0].valid;
    run1 = meta[1].valid & ~continues;
    run0_mask = placed_mask[0];
    run0_data = placed_data[0];
    if (continues & next_word) begin
      run0_mask = run0_mask | {placed_mask[1][15:0], 16'h0000};
      run0_data = run0_data | {placed_data[1][15:0], 128'h0};
    end else if (continues) begin
      run0_mask = run0_mask | placed_mask[1];
      run0_data = run0_data | placed_data[1];
    end
  end

  // register the fragments
  fragment_t [3:0] next_fragment;

  always_comb begin
    next_fragment[0].valid = run0;
    next_fragment[0].carrier = meta[0].carrier;
    next_fragment[0].occasion = meta[0].occasion;
    next_fragment[0].word = meta[0].position[POSITION_BITS-1:4];
    next_fragment[0].window = meta[0].window;
    next_fragment[0].mask = run0_mask[15:0];
    next_fragment[0].data = run0_data[15:0];
    next_fragment[1].valid = run0 & (|run0_mask[31:16]);
    next_fragment[1].carrier = meta[0].carrier;
    next_fragment[1].occasion = meta[0].occasion;
    next_fragment[1].word = meta[0].position[POSITION_BITS-1:4] + WORD_BITS'(1);
    next_fragment[1].window = meta[0].window;
    next_fragment[1].mask = run0_mask[31:16];
    next_fragment[1].data = run0_data[31:16];
    next_fragment[2].valid = run1;
    next_fragment[2].carrier = meta[1].carrier;
    next_fragment[2].occasion = meta[1].occasion;
    next_fragment[2].word = meta[1].position[POSITION_BITS-1:4];
    next_fragment[2].window = meta[1].window;
    next_fragment[2].mask = placed_mask[1][15:0];
    next_fragment[2].data = placed_data[1][15:0];
    next_fragment[3].valid = run1 & (|placed_mask[1][31:16]);
    next_fragment[3].carrier = meta[1].carrier;
    next_fragment[3].occasion = meta[1].occasion;
    next_fragment[3].word = meta[1].position[POSITION_BITS-1:4] + WORD_BITS'(1);
    next_fragment[3].window = meta[1].window;
    next_fragment[3].mask = placed_mask[1][31:16];
    next_fragment[3].data = placed_data[1][31:16];
  end

  logic [3:0]                  fragment_valid;
  logic [3:0][1:0]             fragment_carrier;
  logic [3:0]                  fragment_occasion;
  logic [3:0][WORD_BITS-1:0]   fragment_word;
  logic [3:0][WINDOW_BITS-1:0] fragment_window;
  logic [3:0][15:0]            fragment_mask;
  logic [3:0][127:0]           fragment_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fragment_valid <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        fragment_valid[f] <= next_fragment[f].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      fragment_carrier[f] <= next_fragment[f].carrier;
      fragment_occasion[f] <= next_fragment[f].occasion;
      fragment_word[f] <= next_fragment[f].word;
      fragment_window[f] <= next_fragment[f].window;
      fragment_mask[f] <= next_fragment[f].mask;
      fragment_data[f] <= next_fragment[f].data;
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      fragment[f].valid = fragment_valid[f];
      fragment[f].carrier = fragment_carrier[f];
      fragment[f].occasion = fragment_occasion[f];
      fragment[f].word = fragment_word[f];
      fragment[f].window = fragment_window[f];
      fragment[f].mask = fragment_mask[f];
      fragment[f].data = fragment_data[f];
    end
  end

endmodule
