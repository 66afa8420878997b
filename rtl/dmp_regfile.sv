// Weight register file

module dmp_regfile
  import dmp_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic [1:0]                 write_enable,
  input  logic [1:0][ENTRY_BITS-1:0] write_entry,
  input  logic [1:0][63:0]           write_data,

  input  logic [3:0][ENTRY_BITS-1:0] read_entry,
  output logic [3:0][63:0]           read_data
);

  localparam int HALF = RF_DEPTH / 2;

  logic [RF_DEPTH-1:0][63:0] storage;

  // store entries behind their own gates
  for (genvar i = 0; i < RF_DEPTH; i++) begin : gen_entry
    localparam int PORT = i / HALF;

    logic        write;
    logic        entry_clk;
    logic [63:0] value;

    assign write = write_enable[PORT] && write_entry[PORT] == ENTRY_BITS'(i);

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data[PORT];
    end

    assign storage[i] = value;
  end

  // decode and select each read port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_data[p] = '0;
      for (int i = 0; i < RF_DEPTH; i++) begin
        read_data[p] = read_data[p] | (storage[i] & {64{read_entry[p] == ENTRY_BITS'(i)}});
      end
    end
  end

endmodule
