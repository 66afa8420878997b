// Hoorn-DMP top level

module hoorn_dmp
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH = 8,
  parameter int STORE_BANK_ENTRIES = 9,
  parameter int STORE_COMPLETIONS = 5,
  parameter int STORE_LOST_ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic [79:0]  re_tdata,
  input  logic [29:0]  re_tuser,
  input  logic [1:0]   re_tkeep,
  input  logic         re_tlast,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [63:0]  wgt_data,
  input  logic [7:0]   wgt_addr,
  input  logic         wgt_trp,

  input  logic         cpe_valid,
  output logic         cpe_ready,
  input  logic [23:0]  cpe_data,
  input  logic [1:0]   cpe_carrier,
  input  logic [3:0]   cpe_symbol,
  input  logic         cpe_trp,

  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [127:0] llr_tdata,
  output logic [2:0]   llr_tuser,
  output logic         llr_tlast,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_reset;
  logic port_reset;

  dmp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  dmp_reset_sync u_port_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // Take every handshake off the ports as soon as a reset asserts. The ready and valid registers
  // clear only at the next edge, and a transfer at that edge would be lost.
  logic re_ready_q;
  logic wgt_ready_q;
  logic cpe_ready_q;
  logic llr_valid_q;
  logic reg_ack_q;

  assign re_tready = re_ready_q & ~core_reset;
  assign wgt_ready = wgt_ready_q & ~core_reset;
  assign cpe_ready = cpe_ready_q & ~core_reset;
  assign llr_tvalid = llr_valid_q & ~core_reset;
  assign reg_ack = reg_ack_q & ~port_reset;

  // configuration
  carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg;
  logic [1:0]                       bank_ready;
  logic                             active_bank;
  logic                             slot_busy;
  logic                             slot_done;
  logic                             tag_error;
  logic [1:0]                       tag_error_carrier;
  logic                             phase_error;
  logic                             count_mismatch;
  logic                             store_overflow;
  logic [3:0]                       store_overflow_carrier;

  dmp_config u_config (
    .clk                    (clk),
    .core_reset             (core_reset),
    .cfg_clk                (cfg_clk),
    .port_reset             (port_reset),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack_q),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .bank_cfg               (bank_cfg),
    .bank_ready             (bank_ready),
    .active_bank            (active_bank),
    .slot_busy              (slot_busy),
    .slot_done              (slot_done),
    .tag_error              (tag_error),
    .tag_error_carrier      (tag_error_carrier),
    .phase_error            (phase_error),
    .count_mismatch         (count_mismatch),
    .store_overflow         (store_overflow),
    .store_overflow_carrier (store_overflow_carrier)
  );

  // sequencer
  logic                             expected_valid;
  logic                             expected_ready;
  expected_beat_t                   expected;
  logic [1:0]                       last_carrier;
  logic [1:0]                       job_valid;
  logic [1:0]                       job_ready;
  rotation_job_t [1:0]              job;
  logic [1:0][COUNT_BITS-1:0]       entries_written;
  logic [1:0][COUNT_BITS-1:0]       entries_released;
  logic                             window_valid;
  logic                             window_ready;
  window_desc_t                     window;

  dmp_sequencer #(
    .RF_DEPTH (RF_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst              (core_reset),
    .bank_cfg         (bank_cfg),
    .bank_ready       (bank_ready),
    .active_bank      (active_bank),
    .slot_busy        (slot_busy),
    .slot_done        (slot_done),
    .count_mismatch   (count_mismatch),
    .expected_valid   (expected_valid),
    .expected_ready   (expected_ready),
    .expected         (expected),
    .last_carrier     (last_carrier),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job              (job),
    .entries_written  (entries_written),
    .entries_released (entries_released),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window           (window)
  );

  // input
  logic [3:0][ENTRY_BITS-1:0] read_entry;
  lane_meta_t [1:0]           lane_meta;
  logic [1:0][39:0]           lane_samples;
  logic [1:0]                 lane_use_next;

  dmp_input u_input (
    .clk               (clk),
    .rst               (core_reset),
    .re_tvalid         (re_tvalid),
    .re_tready         (re_ready_q),
    .re_tdata          (re_tdata),
    .re_tuser          (re_tuser),
    .re_tkeep          (re_tkeep),
    .re_tlast          (re_tlast),
    .expected_valid    (expected_valid),
    .expected_ready    (expected_ready),
    .expected          (expected),
    .last_carrier      (last_carrier),
    .read_entry        (read_entry),
    .lane_meta         (lane_meta),
    .lane_samples      (lane_samples),
    .lane_use_next     (lane_use_next),
    .tag_error         (tag_error),
    .tag_error_carrier (tag_error_carrier)
  );

  // weight store
  logic [1:0]       weight_read_valid;
  logic [1:0][7:0]  weight_read_address;
  logic [1:0][63:0] weight_read_data;

  dmp_weight_store u_weight_store (
    .clk          (clk),
    .rst          (core_reset),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready_q),
    .wgt_data     (wgt_data),
    .wgt_addr     (wgt_addr),
    .wgt_trp      (wgt_trp),
    .read_valid   (weight_read_valid),
    .read_address (weight_read_address),
    .read_data    (weight_read_data)
  );

  // phase rotator
  logic [1:0]                 rf_write_enable;
  logic [1:0][ENTRY_BITS-1:0] rf_write_entry;
  logic [1:0][63:0]           rf_write_data;

  dmp_rotator #(
    .RF_DEPTH (RF_DEPTH)
  ) u_rotator (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .cpe_valid           (cpe_valid),
    .cpe_ready           (cpe_ready_q),
    .cpe_data            (cpe_data),
    .cpe_carrier         (cpe_carrier),
    .cpe_symbol          (cpe_symbol),
    .cpe_trp             (cpe_trp),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job),
    .weight_read_valid   (weight_read_valid),
    .weight_read_address (weight_read_address),
    .weight_read_data    (weight_read_data),
    .write_enable        (rf_write_enable),
    .write_entry         (rf_write_entry),
    .write_data          (rf_write_data),
    .entries_written     (entries_written),
    .entries_released    (entries_released),
    .phase_error         (phase_error)
  );

  // register file
  logic [3:0][63:0] read_data;

  dmp_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (rf_write_enable),
    .write_entry  (rf_write_entry),
    .write_data   (rf_write_data),
    .read_entry   (read_entry),
    .read_data    (read_data)
  );

  // lanes
  lane_meta_t [1:0]      llr_meta;
  logic [1:0][7:0][7:0]  llr;

  dmp_lane u_lane0 (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .meta_in       (lane_meta[0]),
    .samples       (lane_samples[0]),
    .use_next      (lane_use_next[0]),
    .entry_current (read_data[0]),
    .entry_next    (read_data[1]),
    .meta_out      (llr_meta[0]),
    .llr           (llr[0])
  );

  dmp_lane u_lane1 (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .meta_in       (lane_meta[1]),
    .samples       (lane_samples[1]),
    .use_next      (lane_use_next[1]),
    .entry_current (read_data[2]),
    .entry_next    (read_data[3]),
    .meta_out      (llr_meta[1]),
    .llr           (llr[1])
  );

  // crossbar
  fragment_t [3:0] fragment;

  dmp_crossbar u_crossbar (
    .clk      (clk),
    .rst      (core_reset),
    .meta     (llr_meta),
    .llr      (llr),
    .fragment (fragment)
  );

  // soft-bit buffer
  logic                       ready_valid;
  logic                       ready_ready;
  ready_window_t              ready_window;
  logic                       ring_read_valid;
  logic [RING_BITS-1:0]       ring_read_address;
  logic [3:0][127:0]          ring_read_data;

  dmp_softbit #(
    .STORE_BANK_ENTRIES (STORE_BANK_ENTRIES),
    .STORE_COMPLETIONS  (STORE_COMPLETIONS),
    .STORE_LOST_ENTRIES (STORE_LOST_ENTRIES)
  ) u_softbit (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .fragment         (fragment),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window           (window),
    .ready_valid      (ready_valid),
    .ready_ready      (ready_ready),
    .ready_window     (ready_window),
    .read_valid       (ring_read_valid),
    .read_address     (ring_read_address),
    .read_data        (ring_read_data),
    .overflow         (store_overflow),
    .overflow_carrier (store_overflow_carrier)
  );

  // output
  dmp_output u_output (
    .clk          (clk),
    .rst          (core_reset),
    .ready_valid  (ready_valid),
    .ready_ready  (ready_ready),
    .ready_window (ready_window),
    .read_valid   (ring_read_valid),
    .read_address (ring_read_address),
    .read_data    (ring_read_data),
    .llr_tvalid   (llr_valid_q),
    .llr_tready   (llr_tready),
    .llr_tdata    (llr_tdata),
    .llr_tuser    (llr_tuser),
    .llr_tlast    (llr_tlast)
  );

endmodule
