// Equalizer lane

module dmp_lane
  import dmp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  lane_meta_t      meta_in,
  input  logic [39:0]     samples,
  input  logic            use_next,
  input  logic [63:0]     entry_current,
  input  logic [63:0]     entry_next,

  output lane_meta_t      meta_out,
  output logic [7:0][7:0] llr
);

  localparam int STAGES = 9;

  // metadata carried down the pipeline
  typedef struct packed {
    logic                     zero;
    logic [1:0]               carrier;
    logic                     occasion;
    logic [POSITION_BITS-1:0] position;
    logic [1:0]               modulation;
    logic                     final_re;
    logic [WINDOW_BITS-1:0]   window;
  } fields_t;

  // Largest threshold of each modulation (2t, 4t, 8t) as one constant times the scale.
  function automatic logic [11:0] threshold(input logic [1:0] modulation);
    case (modulation)
      MOD_16QAM:  return 12'd2590;
      MOD_64QAM:  return 12'd2528;
      MOD_256QAM: return 12'd2512;
      default:    return 12'd0;
    endcase
  endfunction

  // round half up at 2^18, saturate to 8 bits
  function automatic logic [7:0] soft_bit(input logic signed [30:0] value);
    logic signed [30:0] rounded;
    rounded = (value + 31'sd131072) >>> 18;
    if (rounded > 31'sd127) begin
      return 8'h7f;
    end
    if (rounded < -31'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // shift the valid bits, ungated
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], meta_in.valid};
    end
  end

  // gate each stage by its incoming valid
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {valid[STAGES-1:1], meta_in.valid};

  for (genvar k = 1; k <= STAGES; k++) begin : gen_stage
    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // register both read ports
  fields_t     fields1;
  logic [39:0] samples1;
  logic        use_next1;
  logic [63:0] current1;
  logic [63:0] next1;

  always_ff @(posedge stage_clk[1]) begin
    fields1 <= {meta_in.zero, meta_in.carrier, meta_in.occasion, meta_in.position,
                meta_in.modulation, meta_in.final_re, meta_in.window};
    samples1 <= samples;
    use_next1 <= use_next;
    current1 <= entry_current;
    next1 <= entry_next;
  end

  // select the operand
  fields_t     fields2;
  logic [39:0] samples2;
  logic [63:0] operand2;

  always_ff @(posedge stage_clk[2]) begin
    fields2 <= fields1;
    samples2 <= samples1;
    operand2 <= use_next1 ? next1 : current1;
  end

  // multiply weights and samples
  logic signed [11:0] weight_i2 [2];
  logic signed [11:0] weight_q2 [2];
  logic signed [9:0]  sample_i2 [2];
  logic signed [9:0]  sample_q2 [2];
  fields_t            fields3;
  logic signed [21:0] product_ii3 [2];
  logic signed [21:0] product_qq3 [2];
  logic signed [21:0] product_iq3 [2];
  logic signed [21:0] product_qi3 [2];
  logic [15:0]        scale3;

  for (genvar a = 0; a < 2; a++) begin : gen_antenna
    assign weight_i2[a] = operand2[24*a +: 12];
    assign weight_q2[a] = operand2[24*a+12 +: 12];
    assign sample_i2[a] = samples2[20*a +: 10];
    assign sample_q2[a] = samples2[20*a+10 +: 10];
  end

  always_ff @(posedge stage_clk[3]) begin
    fields3 <= fields2;
    scale3 <= operand2[63:48];
    for (int a = 0; a < 2; a++) begin
      product_ii3[a] <= weight_i2[a] * sample_i2[a];
      product_qq3[a] <= weight_q2[a] * sample_q2[a];
      product_iq3[a] <= weight_i2[a] * sample_q2[a];
      product_qi3[a] <= weight_q2[a] * sample_i2[a];
    end
  end

  // form each antenna's complex product
  fields_t            fields4;
  logic signed [22:0] real4 [2];
  logic signed [22:0] imag4 [2];
  logic [15:0]        scale4;

  always_ff @(posedge stage_clk[4]) begin
    fields4 <= fields3;
    scale4 <= scale3;
    for (int a = 0; a < 2; a++) begin
      real4[a] <= 23'(product_ii3[a]) - 23'(product_qq3[a]);
      imag4[a] <= 23'(product_iq3[a]) + 23'(product_qi3[a]);
    end
  end

  // add the antennas, I in 0 and Q in 1
  fields_t            fields5;
  logic signed [23:0] sum5 [2];
  logic [15:0]        scale5;

  always_ff @(posedge stage_clk[5]) begin
    fields5 <= fields4;
    scale5 <= scale4;
    sum5[0] <= 24'(real4[0]) + 24'(real4[1]);
    sum5[1] <= 24'(imag4[0]) + 24'(imag4[1]);
  end

  // round to 12 bits and saturate
  logic signed [24:0] rounded5 [2];
  fields_t            fields6;
  logic signed [11:0] equalized6 [2];
  logic [15:0]        scale6;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      rounded5[d] = (25'(sum5[d]) + 25'sd512) >>> 10;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    fields6 <= fields5;
    scale6 <= scale5;
    for (int d = 0; d < 2; d++) begin
      if (rounded5[d] > 25'sd2047) begin
        equalized6[d] <= 12'sd2047;
      end else if (rounded5[d] < -25'sd2048) begin
        equalized6[d] <= -12'sd2048;
      end else begin
        equalized6[d] <= rounded5[d][11:0];
      end
    end
  end

  // multiply by the scale
  fields_t            fields7;
  logic signed [27:0] scaled7 [2];
  logic [27:0]        threshold7;

  always_ff @(posedge stage_clk[7]) begin
    fields7 <= fields6;
    threshold7 <= threshold(fields6.modulation) * scale6;
    for (int d = 0; d < 2; d++) begin
      scaled7[d] <= equalized6[d] * $signed({1'b0, scale6});
    end
  end

  // take L1 = z = 4*y*g and L2
  logic signed [30:0] level1_7 [2];
  logic signed [30:0] magnitude7 [2];
  fields_t            fields8;
  logic signed [30:0] level2_8 [2];
  logic [7:0]         bit1_8 [2];
  logic signed [30:0] half8;
  logic signed [30:0] quarter_negative8;
  logic signed [30:0] three_quarters8;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      level1_7[d] = 31'(scaled7[d]) <<< 2;
      magnitude7[d] = scaled7[d][27] ? -level1_7[d] : level1_7[d];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    fields8 <= fields7;
    half8 <= 31'(threshold7 >> 1);
    quarter_negative8 <= -31'(threshold7 >> 2);
    three_quarters8 <= 31'(threshold7 >> 1) + 31'(threshold7 >> 2);
    for (int d = 0; d < 2; d++) begin
      bit1_8[d] <= soft_bit(level1_7[d]);
      level2_8[d] <= 31'(threshold7) - magnitude7[d];
    end
  end

  // take L3 and L4 and round
  logic signed [30:0] magnitude8 [2];
  logic signed [30:0] level3_8 [2];
  logic signed [30:0] level4_8 [2];
  logic [7:0]         bit2_8 [2];
  logic [7:0]         bit3_8 [2];
  logic [7:0]         bit4_8 [2];
  logic [7:0]         bit_used;
  fields_t            fields9;

  // L4 is h/4 - |L3|, which is |L2| - h/4 or 3h/4 - |L2| by the sign of L3
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      magnitude8[d] = level2_8[d][30] ? -level2_8[d] : level2_8[d];
      level3_8[d] = half8 - magnitude8[d];
      if (level3_8[d][30]) begin
        level4_8[d] = three_quarters8 - magnitude8[d];
      end else begin
        level4_8[d] = magnitude8[d] + quarter_negative8;
      end
      bit2_8[d] = soft_bit(level2_8[d]);
      bit3_8[d] = soft_bit(level3_8[d]);
      bit4_8[d] = soft_bit(level4_8[d]);
    end
  end

  // keep the modulation's soft bits, none for a zero RE
  always_comb begin
    case (fields8.modulation)
      MOD_QPSK:  bit_used = 8'b0000_0011;
      MOD_16QAM: bit_used = 8'b0000_1111;
      MOD_64QAM: bit_used = 8'b0011_1111;
      default:   bit_used = 8'b1111_1111;
    endcase
    if (fields8.zero) begin
      bit_used = 8'b0000_0000;
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    fields9 <= fields8;
    for (int d = 0; d < 2; d++) begin
      llr[d] <= bit_used[d] ? bit1_8[d] : 8'h00;
      llr[2+d] <= bit_used[2+d] ? bit2_8[d] : 8'h00;
      llr[4+d] <= bit_used[4+d] ? bit3_8[d] : 8'h00;
      llr[6+d] <= bit_used[6+d] ? bit4_8[d] : 8'h00;
    end
  end

  // pass the metadata out
  always_comb begin
    meta_out.valid = valid[STAGES];
    meta_out.zero = fields9.zero;
    meta_out.carrier = fields9.carrier;
    meta_out.occasion = fields9.occasion;
    meta_out.position = fields9.position;
    meta_out.modulation = fields9.modulation;
    meta_out.final_re = fields9.final_re;
    meta_out.window = fields9.window;
  end

endmodule
