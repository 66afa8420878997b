// Data REs of one PRG

module dmp_prg_count (
  input  logic [2:0] rbs,
  input  logic [3:0] data_res,
  input  logic       ptrs_symbol,
  input  logic       ptrs_k4,
  input  logic [1:0] ptrs_offset,
  input  logic [1:0] rb_index,
  output logic [5:0] count,
  output logic [1:0] next_rb_index
);

  logic [1:0] ptrs;
  logic [1:0] rb;

  // count the PT-RS RBs among this PRG's RBs of its TRP
  always_comb begin
    ptrs = 2'd0;
    for (int j = 0; j < 4; j++) begin
      rb = rb_index + 2'(j);
      if (ptrs_symbol && 3'(j) < rbs && (ptrs_k4 ? rb == ptrs_offset : rb[0] == ptrs_offset[0])) begin
        ptrs = ptrs + 2'd1;
      end
    end
  end

  assign count = 6'(rbs) * 6'(data_res) - 6'(ptrs);
  assign next_rb_index = rb_index + rbs[1:0];

endmodule
