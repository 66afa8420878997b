// Sequencer

module dmp_sequencer
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             rst,

  input  carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg,
  input  logic [1:0]                       bank_ready,
  output logic                             active_bank,
  output logic                             slot_busy,
  output logic                             slot_done,
  output logic                             count_mismatch,

  output logic                             expected_valid,
  input  logic                             expected_ready,
  output expected_beat_t                   expected,
  output logic [1:0]                       last_carrier,

  output logic [1:0]                       job_valid,
  input  logic [1:0]                       job_ready,
  output rotation_job_t [1:0]              job,
  input  logic [1:0][COUNT_BITS-1:0]       entries_written,
  output logic [1:0][COUNT_BITS-1:0]       entries_released,

  output logic                             window_valid,
  input  logic                             window_ready,
  output window_desc_t                     window
);

  // two windows of eight PRGs per TRP ahead of the walker
  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH) + 1;

  window_info_t [7:0]              info;
  logic [3:0]                      info_pointer;
  logic [3:0]                      walk_pointer;
  logic [1:0][3:0]                 job_pointer;
  logic [3:0]                      accepted;
  logic                            walk_done;
  logic [1:0]                      record_push;
  prg_record_t [1:0]               record;
  logic [1:0]                      record_pop;
  prg_record_t [1:0]               record_head;
  logic [1:0][COUNT_WIDTH-1:0]     record_count;

  dmp_window_planner #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_planner (
    .clk            (clk),
    .rst            (rst),
    .bank_cfg       (bank_cfg),
    .bank_ready     (bank_ready),
    .walk_done      (walk_done),
    .slot_done      (slot_done),
    .active_bank    (active_bank),
    .slot_busy      (slot_busy),
    .count_mismatch (count_mismatch),
    .info           (info),
    .info_pointer   (info_pointer),
    .walk_pointer   (walk_pointer),
    .job_pointer    (job_pointer),
    .record_push    (record_push),
    .record         (record),
    .record_count   (record_count),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window         (window),
    .accepted       (accepted)
  );

  for (genvar t = 0; t < 2; t++) begin : gen_trp
    dmp_prg_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .push        (record_push[t]),
      .push_record (record[t]),
      .pop         (record_pop[t]),
      .head        (record_head[t]),
      .count       (record_count[t])
    );

    dmp_job_issuer #(
      .TRP (1'(t))
    ) u_jobs (
      .clk          (clk),
      .rst          (rst),
      .info         (info),
      .info_pointer (info_pointer),
      .pointer      (job_pointer[t]),
      .job_valid    (job_valid[t]),
      .job_ready    (job_ready[t]),
      .job          (job[t])
    );
  end

  dmp_re_walker #(
    .RF_DEPTH    (RF_DEPTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_walker (
    .clk              (clk),
    .rst              (rst),
    .info             (info),
    .info_pointer     (info_pointer),
    .pointer          (walk_pointer),
    .accepted         (accepted),
    .record           (record_head),
    .record_count     (record_count),
    .record_pop       (record_pop),
    .entries_written  (entries_written),
    .entries_released (entries_released),
    .expected_valid   (expected_valid),
    .expected_ready   (expected_ready),
    .expected         (expected),
    .last_carrier     (last_carrier),
    .walk_done        (walk_done)
  );

endmodule
