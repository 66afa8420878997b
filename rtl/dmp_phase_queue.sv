// Phase input queue of one TRP

module dmp_phase_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [23:0] push_data,
  input  logic [1:0]  push_carrier,
  input  logic [3:0]  push_symbol,

  input  logic        pop,
  output logic [2:0]  count,
  output logic [23:0] head_data,
  output logic [1:0]  head_carrier,
  output logic [3:0]  head_symbol
);

  localparam int DEPTH = 4;

  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [DEPTH-1:0][23:0] data;
  logic [DEPTH-1:0][1:0]  carrier;
  logic [DEPTH-1:0][3:0]  symbol;

  // store entries behind their own gates
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        write;
    logic        entry_clk;
    logic [23:0] entry_data;
    logic [1:0]  entry_carrier;
    logic [3:0]  entry_symbol;

    assign write = push && write_pointer == 2'(i);

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_carrier <= push_carrier;
      entry_symbol <= push_symbol;
    end

    assign data[i] = entry_data;
    assign carrier[i] = entry_carrier;
    assign symbol[i] = entry_symbol;
  end

  // move pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_data = data[read_pointer];
  assign head_carrier = carrier[read_pointer];
  assign head_symbol = symbol[read_pointer];

endmodule
