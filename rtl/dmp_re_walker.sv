// RE walker

module dmp_re_walker
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH    = 16,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst,

  input  window_info_t [7:0]                info,
  input  logic [3:0]                        info_pointer,
  output logic [3:0]                        pointer,
  input  logic [3:0]                        accepted,

  input  prg_record_t [1:0]                 record,
  input  logic [1:0][$clog2(QUEUE_DEPTH):0] record_count,
  output logic [1:0]                        record_pop,

  input  logic [1:0][COUNT_BITS-1:0]        entries_written,
  output logic [1:0][COUNT_BITS-1:0]        entries_released,

  output logic                              expected_valid,
  input  logic                              expected_ready,
  output expected_beat_t                    expected,
  output logic [1:0]                        last_carrier,
  output logic                              walk_done
);

  localparam int HALF = RF_DEPTH / 2;

  logic [2:0]                      slot;
  logic                            trp;
  logic [3:0]                      index;
  logic [3:0]                      trp_count;
  logic                            last_in_trp;
  logic                            last_in_window;
  logic                            go;
  walk_prg_t                       incoming;
  logic [1:0][ENTRY_BITS-1:0]      entry_count;
  logic [1:0][COUNT_BITS-1:0]      job_count;

  logic                            current_valid;
  walk_prg_t                       current;
  logic                            next_valid;
  walk_prg_t                       next;
  logic                            spare_valid;
  walk_prg_t                       spare;
  logic [1:0]                      lag;
  logic [ENTRY_BITS-1:0]           previous_entry;

  logic [3:0]                      qm_current;
  logic [3:0]                      qm_next;
  logic                            current_ok;
  logic                            next_ok;
  logic                            one_left;
  logic                            two_left;
  logic                            ends;
  logic                            boundary;
  logic                            beat_ok;
  logic                            step;
  logic                            current_pop;
  logic                            current_take;
  logic                            next_pop;
  expected_beat_t                  beat;
  logic                            pop;
  logic                            spare_beat_valid;
  expected_beat_t                  spare_beat;
  logic [1:0]                      spare_last_carrier;
  logic                            spare_release;
  logic                            spare_release_trp;
  logic                            release_pending;
  logic                            release_trp;
  logic [1:0]                      release_pulse;

  // PRGs in arrival order: the window's TRP 0 records, then its TRP 1 records
  assign slot = pointer[2:0];
  assign trp_count = trp ? info[slot].count1 : info[slot].count0;
  assign last_in_trp = index == trp_count - 4'd1;
  assign last_in_window = last_in_trp && (trp || info[slot].count1 == 4'd0);
  assign go = pointer != info_pointer && record_count[trp] != '0 && !(next_valid && spare_valid);
  assign record_pop[0] = go && !trp;
  assign record_pop[1] = go && trp;

  assign incoming.tag.carrier = info[slot].carrier;
  assign incoming.tag.symbol = info[slot].symbol;
  assign incoming.tag.trp = trp;
  assign incoming.tag.prg = info[slot].prg_base + {3'd0, index, trp};
  assign incoming.count = record[trp].count;
  assign incoming.position = record[trp].position;
  assign incoming.final_prg = record[trp].final_prg;
  assign incoming.entry = entry_count[trp];
  assign incoming.job = job_count[trp];
  assign incoming.window = pointer;
  assign incoming.occasion = info[slot].scheme_b && trp;
  assign incoming.modulation = info[slot].modulation;
  assign incoming.carrier_last = info[slot].carrier_last && last_in_window;
  assign incoming.slot_last = info[slot].slot_last && last_in_window;
  assign incoming.last_carrier = info[slot].last_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer        <= 4'd0;
      trp            <= 1'b0;
      index          <= 4'd0;
      entry_count[0] <= ENTRY_BITS'(0);
      entry_count[1] <= ENTRY_BITS'(HALF);
      job_count      <= '0;
    end else if (go) begin
      job_count[trp] <= job_count[trp] + 1'b1;
      if (entry_count[trp] == ENTRY_BITS'(HALF * (32'(trp) + 1) - 1)) begin
        entry_count[trp] <= ENTRY_BITS'(HALF * 32'(trp));
      end else begin
        entry_count[trp] <= entry_count[trp] + 1'b1;
      end
      if (!last_in_trp) begin
        index <= index + 4'd1;
      end else if (!trp && info[slot].count1 != 4'd0) begin
        index <= 4'd0;
        trp   <= 1'b1;
      end else begin
        index   <= 4'd0;
        trp     <= 1'b0;
        pointer <= pointer + 4'd1;
      end
    end
  end

  // readiness of the current and next PRG: entry written, window accepted
  assign current_ok = current_valid && current.job != entries_written[current.tag.trp]
                      && current.window != accepted;
  assign next_ok = next_valid && next.job != entries_written[next.tag.trp]
                   && next.window != accepted;

  // beat of two REs, at most one PRG boundary in it
  assign qm_current = {1'b0, current.modulation, 1'b0} + 4'd2;
  assign qm_next = {1'b0, next.modulation, 1'b0} + 4'd2;
  assign one_left = current.count == 6'd1;
  assign two_left = current.count == 6'd2;
  assign ends = one_left || two_left;
  assign boundary = one_left && !current.carrier_last;
  assign beat_ok = current_ok && (!boundary || next_ok);
  assign step = beat_ok && !spare_beat_valid;
  assign current_pop = step && ends;
  assign current_take = !current_valid || current_pop;
  assign next_pop = current_take && next_valid;

  always_comb begin
    beat.re[0].valid         = 1'b1;
    beat.re[0].tag           = current.tag;
    beat.re[0].entry_current = lag[0] ? previous_entry : current.entry;
    beat.re[0].entry_next    = lag[0] ? current.entry : next.entry;
    beat.re[0].use_next      = lag[0];
    beat.re[0].position      = current.position;
    beat.re[0].occasion      = current.occasion;
    beat.re[0].final_re      = current.final_prg && one_left;
    beat.re[0].window        = current.window[WINDOW_BITS-1:0];
    beat.re[0].modulation    = current.modulation;

    if (one_left) begin
      beat.re[1].valid         = !current.carrier_last;
      beat.re[1].tag           = next.tag;
      beat.re[1].entry_current = current.entry;
      beat.re[1].entry_next    = next.entry;
      beat.re[1].use_next      = 1'b1;
      beat.re[1].position      = next.position;
      beat.re[1].occasion      = next.occasion;
      beat.re[1].final_re      = 1'b0;
      beat.re[1].window        = next.window[WINDOW_BITS-1:0];
      beat.re[1].modulation    = next.modulation;
    end else begin
      beat.re[1].valid         = 1'b1;
      beat.re[1].tag           = current.tag;
      beat.re[1].entry_current = lag[1] ? previous_entry : current.entry;
      beat.re[1].entry_next    = lag[1] ? current.entry : next.entry;
      beat.re[1].use_next      = lag[1];
      beat.re[1].position      = current.position + POSITION_BITS'(qm_current);
      beat.re[1].occasion      = current.occasion;
      beat.re[1].final_re      = current.final_prg && two_left;
      beat.re[1].window        = current.window[WINDOW_BITS-1:0];
      beat.re[1].modulation    = current.modulation;
    end

    beat.last      = current.carrier_last && ends;
    beat.slot_last = current.slot_last && ends;
  end

  // current PRG
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (current_take) begin
      current_valid <= next_valid;
    end
  end

  // the current PRG's count and position run down as its REs go out
  always_ff @(posedge clk) begin
    if (current_take) begin
      current <= next;
      if (current_pop && boundary) begin
        current.count    <= next.count - 6'd1;
        current.position <= next.position + POSITION_BITS'(qm_next);
      end
    end else if (step) begin
      current.count    <= current.count - 6'd2;
      current.position <= current.position + POSITION_BITS'({qm_current, 1'b0});
    end
  end

  // lane history, lane 1 keeps up after a boundary inside the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lag            <= 2'b00;
      previous_entry <= '0;
    end else if (current_pop) begin
      lag            <= boundary ? 2'b01 : 2'b11;
      previous_entry <= current.entry;
    end else if (step) begin
      lag <= 2'b00;
    end
  end

  // next PRG and a spare, filled only when not both are held
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!next_valid || next_pop) begin
        next_valid <= spare_valid || go;
      end
      if (spare_valid && next_pop) begin
        spare_valid <= 1'b0;
      end else if (go && next_valid && !next_pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid || next_pop) begin
      next <= spare_valid ? spare : incoming;
    end
    if (go && next_valid && !next_pop) begin
      spare <= incoming;
    end
  end

  // expected beat register and a spare, so that expected_ready only moves the pair
  assign pop = expected_valid && expected_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_valid   <= 1'b0;
      spare_beat_valid <= 1'b0;
    end else begin
      if (pop || !expected_valid) begin
        expected_valid <= spare_beat_valid || step;
      end
      if (spare_beat_valid && pop) begin
        spare_beat_valid <= 1'b0;
      end else if (step && expected_valid && !pop) begin
        spare_beat_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !expected_valid) begin
      if (spare_beat_valid) begin
        expected        <= spare_beat;
        last_carrier    <= spare_last_carrier;
        release_pending <= spare_release;
        release_trp     <= spare_release_trp;
      end else begin
        expected        <= beat;
        last_carrier    <= current.last_carrier;
        release_pending <= ends;
        release_trp     <= current.tag.trp;
      end
    end
    if (step && expected_valid && !pop) begin
      spare_beat         <= beat;
      spare_last_carrier <= current.last_carrier;
      spare_release      <= ends;
      spare_release_trp  <= current.tag.trp;
    end
  end

  // a PRG's entry is released the cycle after its last RE was taken
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pulse    <= 2'b00;
      entries_released <= '0;
      walk_done        <= 1'b0;
    end else begin
      release_pulse[0] <= pop && release_pending && !release_trp;
      release_pulse[1] <= pop && release_pending && release_trp;
      walk_done        <= pop && expected.slot_last;
      for (int t = 0; t < 2; t++) begin
        entries_released[t] <= entries_released[t] + COUNT_BITS'(release_pulse[t]);
      end
    end
  end

endmodule
