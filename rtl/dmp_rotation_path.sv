// Rotation path of one TRP

module dmp_rotation_path
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH = 16,
  parameter int TRP = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  rotation_job_t         job,

  input  logic [2:0]            phase_count,
  input  logic [23:0]           phase_data,
  input  logic [1:0]            phase_carrier,
  input  logic [3:0]            phase_symbol,
  output logic                  phase_pop,
  output logic                  phase_mismatch,

  output logic                  read_valid,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_data,

  output logic                  write_enable,
  output logic [ENTRY_BITS-1:0] write_entry,
  output logic [63:0]           write_data,
  output logic [COUNT_BITS-1:0] entries_written,
  input  logic [COUNT_BITS-1:0] entries_released
);

  localparam int HALF = RF_DEPTH / 2;
  localparam logic [ENTRY_BITS-1:0] FIRST_ENTRY = ENTRY_BITS'(TRP * HALF);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(TRP * HALF + HALF - 1);

  // round half up at 2^11, saturate to 12 bits
  function automatic logic [11:0] round_saturate(input logic signed [24:0] sum);
    logic signed [24:0] rounded;
    rounded = (sum + 25'sd1024) >>> 11;
    if (rounded > 25'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -25'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // take a job when its entry and phase are ready
  logic [COUNT_BITS-1:0] issued;
  logic [COUNT_BITS-1:0] in_use;
  logic [2:0]            pops_pending;
  logic                  entry_free;
  logic                  phase_available;
  logic                  issue;
  logic                  new_phase1;
  logic                  valid2;
  logic                  new_phase2;

  assign in_use = issued - entries_released;
  assign entry_free = in_use < COUNT_BITS'(HALF);
  assign pops_pending = 3'(read_valid && new_phase1) + 3'(valid2 && new_phase2);
  assign phase_available = phase_count > pops_pending;
  assign job_ready = entry_free && (!job.new_phase || phase_available);
  assign issue = job_valid && job_ready;

  // track valids and counts
  logic valid3;
  logic valid4;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      read_valid <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      write_enable <= 1'b0;
      write_entry <= FIRST_ENTRY;
      entries_written <= '0;
    end else begin
      issued <= issued + COUNT_BITS'(issue);
      read_valid <= issue;
      valid2 <= read_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      write_enable <= valid4;
      entries_written <= entries_written + COUNT_BITS'(write_enable);
      if (write_enable) begin
        write_entry <= write_entry == LAST_ENTRY ? FIRST_ENTRY : write_entry + 1'b1;
      end
    end
  end

  // carry job fields to the SRAM output
  logic [1:0] carrier1;
  logic [3:0] symbol1;
  logic [1:0] carrier2;
  logic [3:0] symbol2;

  always_ff @(posedge clk) begin
    read_address <= job.weight_address;
    new_phase1 <= job.new_phase;
    carrier1 <= job.carrier;
    symbol1 <= job.symbol;
    new_phase2 <= new_phase1;
    carrier2 <= carrier1;
    symbol2 <= symbol1;
  end

  // The queue is popped when the job meets the SRAM data, so jobs still in flight keep their phase.
  assign phase_pop = valid2 && new_phase2;
  assign phase_mismatch = phase_pop && {phase_carrier, phase_symbol} != {carrier2, symbol2};

  // gate the data stages
  logic weight_clk;
  logic phase_clk;
  logic product_clk;
  logic result_clk;

  dmp_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  dmp_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_pop),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  dmp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  dmp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // register weight word and phase
  logic [63:0]        weight3;
  logic signed [11:0] cos3;
  logic signed [11:0] sin3;

  always_ff @(posedge weight_clk) begin
    weight3 <= read_data;
  end

  always_ff @(posedge phase_clk) begin
    cos3 <= phase_data[11:0];
    sin3 <= phase_data[23:12];
  end

  // multiply both weights
  logic signed [11:0] weight_i3 [2];
  logic signed [11:0] weight_q3 [2];
  logic signed [23:0] i_cos4 [2];
  logic signed [23:0] q_sin4 [2];
  logic signed [23:0] i_sin4 [2];
  logic signed [23:0] q_cos4 [2];
  logic [15:0]        scale4;

  for (genvar k = 0; k < 2; k++) begin : gen_weight
    assign weight_i3[k] = weight3[24*k +: 12];
    assign weight_q3[k] = weight3[24*k+12 +: 12];
  end

  always_ff @(posedge product_clk) begin
    scale4 <= weight3[63:48];
    for (int k = 0; k < 2; k++) begin
      i_cos4[k] <= weight_i3[k] * cos3;
      q_sin4[k] <= weight_q3[k] * sin3;
      i_sin4[k] <= weight_i3[k] * sin3;
      q_cos4[k] <= weight_q3[k] * cos3;
    end
  end

  // sum, round and saturate
  always_ff @(posedge result_clk) begin
    write_data[63:48] <= scale4;
    for (int k = 0; k < 2; k++) begin
      write_data[24*k +: 12] <= round_saturate(25'(i_cos4[k]) - 25'(q_sin4[k]));
      write_data[24*k+12 +: 12] <= round_saturate(25'(i_sin4[k]) + 25'(q_cos4[k]));
    end
  end

endmodule
