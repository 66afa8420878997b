// Phase rotator

module dmp_rotator
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       cpe_valid,
  output logic                       cpe_ready,
  input  logic [23:0]                cpe_data,
  input  logic [1:0]                 cpe_carrier,
  input  logic [3:0]                 cpe_symbol,
  input  logic                       cpe_trp,

  input  logic [1:0]                 job_valid,
  output logic [1:0]                 job_ready,
  input  rotation_job_t [1:0]        job,

  output logic [1:0]                 weight_read_valid,
  output logic [1:0][7:0]            weight_read_address,
  input  logic [1:0][63:0]           weight_read_data,

  output logic [1:0]                 write_enable,
  output logic [1:0][ENTRY_BITS-1:0] write_entry,
  output logic [1:0][63:0]           write_data,
  output logic [1:0][COUNT_BITS-1:0] entries_written,
  input  logic [1:0][COUNT_BITS-1:0] entries_released,

  output logic                       phase_error
);

  // register the phase port
  logic        input_valid;
  logic        input_valid_next;
  logic        input_clk;
  logic [23:0] input_data;
  logic [1:0]  input_carrier;
  logic [3:0]  input_symbol;
  logic        input_trp;
  logic [1:0]  queue_push;
  logic [1:0]  queue_pop;
  logic [1:0]  queue_full;
  logic        input_drain;

  // A ready port register is always empty, so it loads whatever the port carries.
  dmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cpe_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= cpe_data;
    input_carrier <= cpe_carrier;
    input_symbol <= cpe_symbol;
    input_trp <= cpe_trp;
  end

  // An input whose queue is full waits here and holds back the inputs behind it.
  assign input_drain = input_valid && !queue_full[input_trp];
  assign input_valid_next = (cpe_valid && cpe_ready) || (input_valid && !input_drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      cpe_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      cpe_ready <= !input_valid_next;
    end
  end

  // queue and rotate per TRP
  logic [1:0]       phase_mismatch;
  logic [1:0][2:0]  phase_count;
  logic [1:0][23:0] phase_data;
  logic [1:0][1:0]  phase_carrier;
  logic [1:0][3:0]  phase_symbol;

  for (genvar t = 0; t < 2; t++) begin : gen_trp
    assign queue_push[t] = input_drain && input_trp == 1'(t);
    assign queue_full[t] = phase_count[t][2];

    dmp_phase_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push         (queue_push[t]),
      .push_data    (input_data),
      .push_carrier (input_carrier),
      .push_symbol  (input_symbol),
      .pop          (queue_pop[t]),
      .count        (phase_count[t]),
      .head_data    (phase_data[t]),
      .head_carrier (phase_carrier[t]),
      .head_symbol  (phase_symbol[t])
    );

    dmp_rotation_path #(
      .RF_DEPTH (RF_DEPTH),
      .TRP      (t)
    ) u_path (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .job_valid        (job_valid[t]),
      .job_ready        (job_ready[t]),
      .job              (job[t]),
      .phase_count      (phase_count[t]),
      .phase_data       (phase_data[t]),
      .phase_carrier    (phase_carrier[t]),
      .phase_symbol     (phase_symbol[t]),
      .phase_pop        (queue_pop[t]),
      .phase_mismatch   (phase_mismatch[t]),
      .read_valid       (weight_read_valid[t]),
      .read_address     (weight_read_address[t]),
      .read_data        (weight_read_data[t]),
      .write_enable     (write_enable[t]),
      .write_entry      (write_entry[t]),
      .write_data       (write_data[t]),
      .entries_written  (entries_written[t]),
      .entries_released (entries_released[t])
    );
  end

  // flag phase order errors
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= |phase_mismatch;
    end
  end

endmodule
