// RE input, tag check and error recovery

module dmp_input
  import dmp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       re_tvalid,
  output logic                       re_tready,
  input  logic [79:0]                re_tdata,
  input  logic [29:0]                re_tuser,
  input  logic [1:0]                 re_tkeep,
  input  logic                       re_tlast,

  input  logic                       expected_valid,
  output logic                       expected_ready,
  input  expected_beat_t             expected,
  input  logic [1:0]                 last_carrier,

  output logic [3:0][ENTRY_BITS-1:0] read_entry,
  output lane_meta_t [1:0]           lane_meta,
  output logic [1:0][39:0]           lane_samples,
  output logic [1:0]                 lane_use_next,

  output logic                       tag_error,
  output logic [1:0]                 tag_error_carrier
);

  logic                       skid_valid;
  logic [79:0]                skid_data;
  logic [29:0]                skid_user;
  logic [1:0]                 skid_keep;
  logic                       skid_last;
  logic                       port_accept;
  logic                       beat_valid;
  logic [79:0]                beat_data;
  logic [29:0]                beat_user;
  logic [1:0]                 beat_keep;
  logic                       beat_last;
  logic                       beat_mismatch;
  logic                       beat_ends_slot;
  logic                       beat_ends_error;
  logic                       dropping;
  logic                       filling;
  logic [1:0]                 error_carrier;
  logic                       failing;
  logic                       take_paired;
  logic                       take_fill;
  logic                       drop;
  logic                       consume;
  logic                       skid_next;
  logic                       stage_paired;
  logic                       stage_mismatch;
  logic                       stage_ends_slot;
  logic                       stage_slot_last;
  logic [1:0]                 stage_last_carrier;
  logic [79:0]                stage_data;
  lane_meta_t [1:0]           stage_meta;
  logic [3:0][ENTRY_BITS-1:0] stage_entry;
  logic [1:0]                 stage_use_next;

  // pick the skid beat, or the port beat when the skid is empty
  assign port_accept = re_tvalid && re_tready;
  assign beat_valid = skid_valid || port_accept;
  assign beat_data = skid_valid ? skid_data : re_tdata;
  assign beat_user = skid_valid ? skid_user : re_tuser;
  assign beat_keep = skid_valid ? skid_keep : re_tkeep;
  assign beat_last = skid_valid ? skid_last : re_tlast;

  // compare with the expected beat ahead of the stage register
  assign beat_mismatch = beat_keep != {expected.re[1].valid, expected.re[0].valid}
                         || beat_last != expected.last
                         || (expected.re[0].valid && beat_user[14:0] != expected.re[0].tag)
                         || (expected.re[1].valid && beat_user[29:15] != expected.re[1].tag);
  assign beat_ends_slot = beat_last && beat_user[14:13] == last_carrier;
  assign beat_ends_error = beat_last && beat_user[14:13] == error_carrier;

  // pair, fill or drop
  assign failing = stage_paired && stage_mismatch;
  assign take_paired = !dropping && !filling && !failing && beat_valid && expected_valid;
  assign take_fill = filling && expected_valid;
  assign drop = dropping && beat_valid;
  assign consume = take_paired || drop;
  assign expected_ready = take_paired || take_fill;

  // error recovery, both the drop and the fill must end before the next slot
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping      <= 1'b0;
      filling       <= 1'b0;
      error_carrier <= 2'd0;
    end else if (failing) begin
      dropping      <= !stage_ends_slot;
      filling       <= !stage_slot_last;
      error_carrier <= stage_last_carrier;
    end else begin
      if (drop && beat_ends_error) begin
        dropping <= 1'b0;
      end
      if (take_fill && expected.slot_last) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error         <= 1'b0;
      tag_error_carrier <= 2'd0;
    end else begin
      tag_error         <= failing;
      tag_error_carrier <= stage_meta[0].carrier;
    end
  end

  // skid register, ready from a register
  assign skid_next = skid_valid ? !consume : (port_accept && !consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      re_tready  <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      re_tready  <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && port_accept) begin
      skid_data <= re_tdata;
      skid_user <= re_tuser;
      skid_keep <= re_tkeep;
      skid_last <= re_tlast;
    end
  end

  // stage register paired with the expected beat
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_paired <= 1'b0;
      stage_meta   <= '0;
    end else begin
      stage_paired <= take_paired;
      for (int lane = 0; lane < 2; lane++) begin
        stage_meta[lane].valid      <= (take_paired || take_fill) && expected.re[lane].valid;
        stage_meta[lane].zero       <= take_fill;
        stage_meta[lane].carrier    <= expected.re[lane].tag.carrier;
        stage_meta[lane].occasion   <= expected.re[lane].occasion;
        stage_meta[lane].position   <= expected.re[lane].position;
        stage_meta[lane].modulation <= expected.re[lane].modulation;
        stage_meta[lane].final_re   <= expected.re[lane].final_re;
        stage_meta[lane].window     <= expected.re[lane].window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_paired || take_fill) begin
      stage_mismatch     <= beat_mismatch;
      stage_ends_slot    <= beat_ends_slot;
      stage_slot_last    <= expected.slot_last;
      stage_last_carrier <= last_carrier;
      for (int lane = 0; lane < 2; lane++) begin
        stage_entry[2 * lane]     <= expected.re[lane].entry_current;
        stage_entry[2 * lane + 1] <= expected.re[lane].entry_next;
        stage_use_next[lane]      <= expected.re[lane].use_next;
      end
    end
    if (take_paired) begin
      stage_data <= beat_data;
    end
  end

  // to the register file and the lanes, the failing beat goes on as zero REs
  assign read_entry = stage_entry;
  assign lane_use_next = stage_use_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_meta[lane] = stage_meta[lane];
      lane_meta[lane].zero = stage_meta[lane].zero || failing;
      lane_samples[lane] = stage_data[40 * lane +: 40];
    end
  end

endmodule
