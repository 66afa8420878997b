// Register file whose writes land one cycle late, for the white-box self-test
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

  logic [63:0] storage [RF_DEPTH];
  logic [1:0] late_enable = '0;
  logic [1:0][ENTRY_BITS-1:0] late_entry;
  logic [1:0][63:0] late_data;

  // Hold each write for one cycle before it reaches the storage
  always_ff @(posedge clk) begin
    late_enable <= write_enable;
    late_entry <= write_entry;
    late_data <= write_data;
    for (int w = 0; w < 2; w++)
      if (late_enable[w])
        storage[late_entry[w]] <= late_data[w];
  end

  always_comb
    for (int r = 0; r < 4; r++)
      read_data[r] = storage[read_entry[r]];

endmodule
