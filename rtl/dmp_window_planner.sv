// Window planner

module dmp_window_planner
  import dmp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             rst,

  input  carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg,
  input  logic [1:0]                       bank_ready,
  input  logic                             walk_done,
  output logic                             slot_done,
  output logic                             active_bank,
  output logic                             slot_busy,
  output logic                             count_mismatch,

  output window_info_t [7:0]               info,
  output logic [3:0]                       info_pointer,
  input  logic [3:0]                       walk_pointer,
  input  logic [1:0][3:0]                  job_pointer,

  output logic [1:0]                       record_push,
  output prg_record_t [1:0]                record,
  input  logic [1:0][$clog2(QUEUE_DEPTH):0] record_count,

  output logic                             window_valid,
  input  logic                             window_ready,
  output window_desc_t                     window,
  output logic [3:0]                       accepted
);

  // one pair of PRGs between stages
  typedef struct packed {
    logic [5:0] count_even;
    logic [5:0] count_odd;
    logic       odd;
    logic       final_even;
    logic       final_odd;
    logic       window_start;
    logic       window_end;
    logic       restart;
    logic       scheme_b;
    logic [1:0] carrier;
    logic       final0;
    logic       final1;
    logic       slot_end;
    logic       bank;
    logic [3:0] active;
    logic [3:0] with_data;
  } pair_t;

  // one finished window before its descriptor
  typedef struct packed {
    logic [1:0]               carrier;
    logic                     scheme_b;
    logic                     final0;
    logic                     final1;
    logic [POSITION_BITS-1:0] start0;
    logic [POSITION_BITS-1:0] start1;
    logic [POSITION_BITS-1:0] end0;
    logic [POSITION_BITS-1:0] end1;
  } span_t;

  carrier_cfg_t [CARRIERS-1:0] cfg;
  logic [13:0][3:0]            has_data;
  logic [55:0]                 data_flat;
  logic                        plan_bank;
  logic                        slot_active;
  logic [1:0]                  inflight;
  logic                        can_start;
  logic                        start;
  logic                        empty_done;
  logic [1:0]                  slot_last_carrier;
  logic [1:0]                  last_carrier_found;

  logic [5:0]                  current;
  logic [3:0]                  symbol;
  logic [1:0]                  carrier;
  logic [55:0]                 search_mask;
  logic                        next_found;
  logic [5:0]                  next;
  logic [3:0]                  window_index;
  logic [2:0]                  pair_index;
  logic [1:0]                  rb_index_even;
  logic [1:0]                  rb_index_odd;

  logic [7:0]                  last_prg;
  logic [63:0]                 data_res_padded;
  logic [15:0]                 ptrs_padded;
  logic [3:0]                  data_res;
  logic                        ptrs_symbol;
  logic [13:0]                 column;
  logic [3:0]                  carrier_data;
  logic                        first_symbol;
  logic                        last_symbol;
  logic                        last_window;
  logic                        last_pair;
  logic                        odd_present;
  logic [2:0]                  prg_rbs;
  logic [2:0]                  rbs_even;
  logic [2:0]                  rbs_odd;
  logic [5:0]                  count_even;
  logic [5:0]                  count_odd;
  logic [1:0]                  next_rb_even;
  logic [1:0]                  next_rb_odd;
  logic                        final1_window;
  logic                        info_full;
  logic                        hold;
  logic                        advance;
  window_info_t                new_info;

  logic                        stage_b_valid;
  pair_t                       stage_b;
  logic [1:0]                  stage_b_modulation;
  logic                        stage_c_valid;
  pair_t                       stage_c;
  logic [8:0]                  llrs_even;
  logic [8:0]                  llrs_odd;

  logic [CARRIERS-1:0][1:0][POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0]    base0;
  logic [POSITION_BITS-1:0]    base1;
  logic [POSITION_BITS-1:0]    odd_position;
  logic [POSITION_BITS-1:0]    end0;
  logic [POSITION_BITS-1:0]    end1;
  logic [POSITION_BITS-1:0]    start0;
  logic [POSITION_BITS-1:0]    start1;
  logic                        span_valid;
  span_t                       span;
  logic                        span_go;
  logic                        check_valid;
  logic                        check_bank;
  logic [3:0]                  check_active;
  logic [3:0]                  check_data;
  logic                        mismatch;

  window_desc_t                new_desc;
  logic [1:0]                  desc_valid;
  window_desc_t [1:0]          desc;
  logic                        desc_pop;

  // configuration of the bank being planned, which READY keeps still
  assign cfg = bank_cfg[plan_bank];

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        has_data[s][c] = cfg[c].active && cfg[c].data_res[4 * s +: 4] != 4'd0;
      end
    end
  end

  assign data_flat = has_data;

  // carrier of the slot's last RE
  always_comb begin
    last_carrier_found = 2'd0;
    for (int i = 0; i < 56; i++) begin
      if (data_flat[i]) begin
        last_carrier_found = i[1:0];
      end
    end
  end

  // slot start, at most two slots between planner and walker
  assign can_start = !slot_active && bank_ready[plan_bank] && inflight != 2'd2;
  assign start = can_start && data_flat != '0;
  assign empty_done = can_start && data_flat == '0 && inflight == 2'd0;
  assign slot_done = walk_done || empty_done;
  assign slot_busy = inflight != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight    <= 2'd0;
      active_bank <= 1'b0;
    end else begin
      inflight <= inflight + 2'(start) - 2'(walk_done);
      if (slot_done) begin
        active_bank <= !active_bank;
      end
    end
  end

  // next symbol and carrier with data, searched above the current one
  assign symbol = current[5:2];
  assign carrier = current[1:0];

  always_comb begin
    for (int i = 0; i < 56; i++) begin
      search_mask[i] = !slot_active || 6'(i) > current;
    end
  end

  always_comb begin
    next_found = 1'b0;
    next = 6'd0;
    for (int i = 55; i >= 0; i--) begin
      if (data_flat[i] && search_mask[i]) begin
        next_found = 1'b1;
        next = 6'(i);
      end
    end
  end

  // current carrier and symbol
  assign last_prg = cfg[carrier].num_prg - 8'd1;

  // symbols 14 and 15 never occur, and read as no data
  assign data_res_padded = {8'd0, cfg[carrier].data_res};
  assign ptrs_padded = {2'b00, cfg[carrier].ptrs_symbols};
  assign data_res = data_res_padded[4 * symbol +: 4];
  assign ptrs_symbol = ptrs_padded[symbol];

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      column[s] = has_data[s][carrier];
    end
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_data[c] = 1'b0;
      for (int s = 0; s < SYMBOLS; s++) begin
        carrier_data[c] = carrier_data[c] || has_data[s][c];
      end
    end
  end

  always_comb begin
    first_symbol = 1'b1;
    last_symbol = 1'b1;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (column[s] && 4'(s) < symbol) begin
        first_symbol = 1'b0;
      end
      if (column[s] && 4'(s) > symbol) begin
        last_symbol = 1'b0;
      end
    end
  end

  // the pair of PRGs 16w+2j and 16w+2j+1
  assign last_window = window_index == last_prg[7:4];
  assign last_pair = last_window ? pair_index == last_prg[3:1] : pair_index == 3'd7;
  assign odd_present = !(last_window && last_pair && !last_prg[0]);
  assign prg_rbs = cfg[carrier].prg_4rb ? 3'd4 : 3'd2;
  assign rbs_even = (window_index == 4'd0 && pair_index == 3'd0) ? cfg[carrier].first_rbs
                  : (last_window && last_pair && !last_prg[0]) ? cfg[carrier].last_rbs
                  : prg_rbs;
  assign rbs_odd = (last_window && last_pair) ? cfg[carrier].last_rbs : prg_rbs;

  dmp_prg_count u_count_even (
    .rbs           (rbs_even),
    .data_res      (data_res),
    .ptrs_symbol   (ptrs_symbol),
    .ptrs_k4       (cfg[carrier].ptrs_k4),
    .ptrs_offset   (cfg[carrier].ptrs_offset0),
    .rb_index      (rb_index_even),
    .count         (count_even),
    .next_rb_index (next_rb_even)
  );

  dmp_prg_count u_count_odd (
    .rbs           (rbs_odd),
    .data_res      (data_res),
    .ptrs_symbol   (ptrs_symbol),
    .ptrs_k4       (cfg[carrier].ptrs_k4),
    .ptrs_offset   (cfg[carrier].ptrs_offset1),
    .rb_index      (rb_index_odd),
    .count         (count_odd),
    .next_rb_index (next_rb_odd)
  );

  // occasion 1 ends in the last window, or the one before when that holds one PRG
  assign final1_window = cfg[carrier].scheme_b && last_symbol
                         && (last_window ? last_prg[3:0] != 4'd0
                                         : window_index + 4'd1 == last_prg[7:4] && last_prg[3:0] == 4'd0);

  // window information, written as the window starts
  assign new_info.carrier = carrier;
  assign new_info.symbol = symbol;
  assign new_info.prg_base = cfg[carrier].first_prg + {window_index, 4'd0};
  assign new_info.count0 = last_window ? 4'(last_prg[3:1]) + 4'd1 : 4'd8;
  assign new_info.count1 = last_window ? 4'(last_prg[3:1]) + 4'(last_prg[0]) : 4'd8;
  assign new_info.scheme_b = cfg[carrier].scheme_b;
  assign new_info.modulation = cfg[carrier].modulation;
  assign new_info.carrier_last = last_symbol && last_window;
  assign new_info.slot_last = last_symbol && last_window && !next_found;
  assign new_info.last_carrier = slot_last_carrier;
  assign new_info.first_window = window_index == 4'd0;
  assign new_info.job_base0 = cfg[carrier].weight_base0 + {window_index, 3'd0};
  assign new_info.job_base1 = cfg[carrier].weight_base1 + {window_index, 3'd0};

  assign info_full = (info_pointer[2:0] == walk_pointer[2:0] && info_pointer[3] != walk_pointer[3])
                  || (info_pointer[2:0] == job_pointer[0][2:0] && info_pointer[3] != job_pointer[0][3])
                  || (info_pointer[2:0] == job_pointer[1][2:0] && info_pointer[3] != job_pointer[1][3]);

  // stall the pairs while a queue or the descriptor buffer is full
  assign hold = stage_c_valid
                && (record_count[0] == ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH)
                    || (stage_c.odd && record_count[1] == ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH))
                    || (stage_c.window_end && span_valid && !span_go));
  assign advance = slot_active && !hold && !(pair_index == 3'd0 && info_full);

  // walk windows, pairs, carriers and symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_bank         <= 1'b0;
      slot_active       <= 1'b0;
      current           <= 6'd0;
      window_index      <= 4'd0;
      pair_index        <= 3'd0;
      rb_index_even     <= 2'd0;
      rb_index_odd      <= 2'd0;
      slot_last_carrier <= 2'd0;
      info_pointer      <= 4'd0;
    end else if (start) begin
      slot_active       <= 1'b1;
      current           <= next;
      window_index      <= 4'd0;
      pair_index        <= 3'd0;
      rb_index_even     <= 2'd0;
      rb_index_odd      <= 2'd0;
      slot_last_carrier <= last_carrier_found;
    end else if (empty_done) begin
      plan_bank <= !plan_bank;
    end else if (advance) begin
      if (pair_index == 3'd0) begin
        info_pointer <= info_pointer + 4'd1;
      end
      rb_index_even <= next_rb_even;
      rb_index_odd  <= next_rb_odd;
      if (!last_pair) begin
        pair_index <= pair_index + 3'd1;
      end else if (!last_window) begin
        window_index <= window_index + 4'd1;
        pair_index   <= 3'd0;
      end else if (next_found) begin
        current       <= next;
        window_index  <= 4'd0;
        pair_index    <= 3'd0;
        rb_index_even <= 2'd0;
        rb_index_odd  <= 2'd0;
      end else begin
        slot_active <= 1'b0;
        plan_bank   <= !plan_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pair_index == 3'd0) begin
      info[info_pointer[2:0]] <= new_info;
    end
  end

  // stage B, LLR counts
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_b_valid <= 1'b0;
    end else if (!hold) begin
      stage_b_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_b.count_even   <= count_even;
      stage_b.count_odd    <= odd_present ? count_odd : 6'd0;
      stage_b.odd          <= odd_present;
      stage_b.final_even   <= last_symbol && last_window && last_pair
                              && (cfg[carrier].scheme_b || !odd_present);
      stage_b.final_odd    <= last_symbol && ((last_window && last_pair && odd_present)
                                              || (cfg[carrier].scheme_b
                                                  && {window_index, pair_index, 1'b1} == last_prg - 8'd1));
      stage_b.window_start <= pair_index == 3'd0;
      stage_b.window_end   <= last_pair;
      stage_b.restart      <= first_symbol && window_index == 4'd0 && pair_index == 3'd0;
      stage_b.scheme_b     <= cfg[carrier].scheme_b;
      stage_b.carrier      <= carrier;
      stage_b.final0       <= last_symbol && last_window;
      stage_b.final1       <= final1_window;
      stage_b.slot_end     <= last_window && last_pair && !next_found;
      stage_b.bank         <= plan_bank;
      stage_b_modulation   <= cfg[carrier].modulation;
      for (int c = 0; c < CARRIERS; c++) begin
        stage_b.active[c]    <= cfg[c].active;
        stage_b.with_data[c] <= carrier_data[c];
      end
    end
  end

  // stage C, positions, with Qm times the count as shifts and one add
  function automatic logic [8:0] llrs(input logic [5:0] count, input logic [1:0] modulation);
    case (modulation)
      2'd0: llrs = {2'b00, count, 1'b0};
      2'd1: llrs = {1'b0, count, 2'b00};
      2'd2: llrs = {1'b0, count, 2'b00} + {2'b00, count, 1'b0};
      default: llrs = {count, 3'b000};
    endcase
  endfunction


  always_ff @(posedge clk) begin
    if (rst) begin
      stage_c_valid <= 1'b0;
    end else if (!hold) begin
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_c   <= stage_b;
      llrs_even <= llrs(stage_b.count_even, stage_b_modulation);
      llrs_odd  <= llrs(stage_b.count_odd, stage_b_modulation);
    end
  end

  assign base0 = stage_c.restart ? '0 : position[stage_c.carrier][0];
  assign base1 = stage_c.restart ? '0 : position[stage_c.carrier][1];
  assign odd_position = stage_c.scheme_b ? base1 : base0 + POSITION_BITS'(llrs_even);
  assign end0 = base0 + POSITION_BITS'(llrs_even)
              + (stage_c.scheme_b ? '0 : POSITION_BITS'(llrs_odd));
  assign end1 = base1 + (stage_c.scheme_b ? POSITION_BITS'(llrs_odd) : '0);

  assign record_push[0] = stage_c_valid && !hold;
  assign record_push[1] = stage_c_valid && stage_c.odd && !hold;
  assign record[0].count = stage_c.count_even;
  assign record[0].position = base0;
  assign record[0].final_prg = stage_c.final_even;
  assign record[1].count = stage_c.count_odd;
  assign record[1].position = odd_position;
  assign record[1].final_prg = stage_c.final_odd;

  always_ff @(posedge clk) begin
    if (record_push[0]) begin
      position[stage_c.carrier][0] <= end0;
      position[stage_c.carrier][1] <= end1;
      if (stage_c.window_start) begin
        start0 <= base0;
        start1 <= base1;
      end
    end
  end

  // finished window, waiting for room in the descriptor buffer
  assign span_go = span_valid && !desc_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (record_push[0] && stage_c.window_end) begin
      span_valid <= 1'b1;
    end else if (span_go) begin
      span_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push[0] && stage_c.window_end) begin
      span.carrier  <= stage_c.carrier;
      span.scheme_b <= stage_c.scheme_b;
      span.final0   <= stage_c.final0;
      span.final1   <= stage_c.final1;
      span.start0   <= stage_c.window_start ? base0 : start0;
      span.start1   <= stage_c.window_start ? base1 : start1;
      span.end0     <= end0;
      span.end1     <= end1;
    end
  end

  // LLR count check once the slot's last pair is placed
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= record_push[0] && stage_c.slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push[0] && stage_c.slot_end) begin
      check_bank   <= stage_c.bank;
      check_active <= stage_c.active;
      check_data   <= stage_c.with_data;
    end
  end

  always_comb begin
    mismatch = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (check_active[c]) begin
        if ((check_data[c] ? position[c][0] : '0) != bank_cfg[check_bank][c].llr_count0) begin
          mismatch = 1'b1;
        end
        if (bank_cfg[check_bank][c].scheme_b
            && (check_data[c] ? position[c][1] : '0) != bank_cfg[check_bank][c].llr_count1) begin
          mismatch = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_mismatch <= 1'b0;
    end else begin
      count_mismatch <= check_valid && mismatch;
    end
  end

  // descriptor, words floor(P0/16) to floor(P1/16)-1 and a padded last word
  assign new_desc.carrier = span.carrier;
  assign new_desc.final0 = span.final0;
  assign new_desc.final1 = span.scheme_b && span.final1;
  assign new_desc.first_word0 = span.start0[POSITION_BITS-1:4];
  assign new_desc.first_word1 = span.scheme_b ? span.start1[POSITION_BITS-1:4] : '0;
  assign new_desc.words0 = span.end0[13:4] - span.start0[13:4]
                         + 10'(span.final0 && span.end0[3:0] != 4'd0);
  assign new_desc.words1 = span.scheme_b ? span.end1[13:4] - span.start1[13:4]
                                           + 10'(span.final1 && span.end1[3:0] != 4'd0)
                                         : '0;

  // two-entry descriptor buffer, filled only when not full so that window_ready stays local
  assign desc_pop = desc_valid[0] && window_ready;
  assign window_valid = desc_valid[0];
  assign window = desc[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 2'b00;
      accepted   <= 4'd0;
    end else begin
      if (desc_pop) begin
        accepted <= accepted + 4'd1;
      end
      if (desc_pop) begin
        desc_valid[0] <= desc_valid[1] || span_go;
        desc_valid[1] <= 1'b0;
      end else if (span_go) begin
        desc_valid[0] <= 1'b1;
        desc_valid[1] <= desc_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      desc[0] <= desc_valid[1] ? desc[1] : new_desc;
    end else if (span_go && !desc_valid[0]) begin
      desc[0] <= new_desc;
    end
    if (span_go && desc_valid[0] && !desc_pop) begin
      desc[1] <= new_desc;
    end
  end

endmodule
