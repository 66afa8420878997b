// Planned PRG queue of one TRP

module dmp_prg_queue
  import dmp_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       push,
  input  prg_record_t                push_record,
  input  logic                       pop,
  output prg_record_t                head,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  prg_record_t [DEPTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head = storage[read_pointer];

endmodule
