// Carrier context registers

module dmp_context
  import dmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write,
  input  logic [2:0]   index,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  output carrier_cfg_t cfg
);

  logic [7:0]  load;
  logic [7:0]  register_clk;
  logic [5:0]  mode;
  logic [21:0] prg;
  logic [17:0] ptrs;
  logic [31:0] data_res_low;
  logic [23:0] data_res_high;
  logic [19:0] llr_count0;
  logic [19:0] llr_count1;
  logic [15:0] weight_base;

  // gate each register, open during reset so that it clears
  for (genvar r = 0; r < 8; r++) begin : gen_gate
    assign load[r] = rst || (write && index == 3'(r));

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  // registers
  always_ff @(posedge register_clk[0]) begin
    if (rst) begin
      mode <= '0;
    end else begin
      mode <= wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (rst) begin
      prg <= '0;
    end else begin
      prg <= {wdata[22:20], wdata[18:0]};
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (rst) begin
      ptrs <= '0;
    end else begin
      ptrs <= {wdata[21:20], wdata[17:16], wdata[13:0]};
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (rst) begin
      data_res_low <= '0;
    end else begin
      data_res_low <= wdata;
    end
  end

  always_ff @(posedge register_clk[4]) begin
    if (rst) begin
      data_res_high <= '0;
    end else begin
      data_res_high <= wdata[23:0];
    end
  end

  always_ff @(posedge register_clk[5]) begin
    if (rst) begin
      llr_count0 <= '0;
    end else begin
      llr_count0 <= wdata[19:0];
    end
  end

  always_ff @(posedge register_clk[6]) begin
    if (rst) begin
      llr_count1 <= '0;
    end else begin
      llr_count1 <= wdata[19:0];
    end
  end

  always_ff @(posedge register_clk[7]) begin
    if (rst) begin
      weight_base <= '0;
    end else begin
      weight_base <= wdata[15:0];
    end
  end

  // decoded fields
  assign cfg.active       = mode[0];
  assign cfg.scheme_b     = mode[1];
  assign cfg.modulation   = mode[3:2];
  assign cfg.prg_4rb      = mode[4];
  assign cfg.ptrs_k4      = mode[5];
  assign cfg.first_prg    = prg[7:0];
  assign cfg.num_prg      = prg[15:8];
  assign cfg.first_rbs    = prg[18:16];
  assign cfg.last_rbs     = prg[21:19];
  assign cfg.ptrs_symbols = ptrs[13:0];
  assign cfg.ptrs_offset0 = ptrs[15:14];
  assign cfg.ptrs_offset1 = ptrs[17:16];
  assign cfg.data_res     = {data_res_high, data_res_low};
  assign cfg.llr_count0   = llr_count0;
  assign cfg.llr_count1   = llr_count1;
  assign cfg.weight_base0 = weight_base[7:0];
  assign cfg.weight_base1 = weight_base[15:8];

  // read back
  always_comb begin
    rdata = '0;
    case (index)
      3'd0: rdata[5:0] = mode;
      3'd1: rdata[22:0] = {prg[21:19], 1'b0, prg[18:0]};
      3'd2: rdata[21:0] = {ptrs[17:16], 2'b00, ptrs[15:14], 2'b00, ptrs[13:0]};
      3'd3: rdata = data_res_low;
      3'd4: rdata[23:0] = data_res_high;
      3'd5: rdata[19:0] = llr_count0;
      3'd6: rdata[19:0] = llr_count1;
      default: rdata[15:0] = weight_base;
    endcase
  end

endmodule
