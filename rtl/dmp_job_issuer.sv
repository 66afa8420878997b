// Rotation jobs of one TRP

module dmp_job_issuer
  import dmp_pkg::*;
#(
  parameter bit TRP = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  input  window_info_t [7:0] info,
  input  logic [3:0]         info_pointer,
  output logic [3:0]         pointer,

  output logic               job_valid,
  input  logic               job_ready,
  output rotation_job_t      job
);

  logic [2:0] slot;
  logic [3:0] count;
  logic [3:0] index;
  logic       available;
  logic       issue;

  // window under the pointer and this TRP's PRGs in it
  assign slot = pointer[2:0];
  assign count = TRP ? info[slot].count1 : info[slot].count0;
  assign available = pointer != info_pointer;
  assign issue = available && count != 4'd0 && (!job_valid || job_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer   <= 4'd0;
      index     <= 4'd0;
      job_valid <= 1'b0;
    end else begin
      if (available && count == 4'd0) begin
        pointer <= pointer + 4'd1;
      end else if (issue) begin
        if (index == count - 4'd1) begin
          index   <= 4'd0;
          pointer <= pointer + 4'd1;
        end else begin
          index <= index + 4'd1;
        end
      end
      if (issue) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  // weight word weight_base + floor(i/2), phase taken by the first PRG of a symbol and carrier
  always_ff @(posedge clk) begin
    if (issue) begin
      job.weight_address <= (TRP ? info[slot].job_base1 : info[slot].job_base0) + {4'd0, index};
      job.new_phase      <= info[slot].first_window && index == 4'd0;
      job.carrier        <= info[slot].carrier;
      job.symbol         <= info[slot].symbol;
    end
  end

endmodule
