// Weight store

module dmp_weight_store (
  input  logic             clk,
  input  logic             rst,

  input  logic             wgt_valid,
  output logic             wgt_ready,
  input  logic [63:0]      wgt_data,
  input  logic [7:0]       wgt_addr,
  input  logic             wgt_trp,

  input  logic [1:0]       read_valid,
  input  logic [1:0][7:0]  read_address,
  output logic [1:0][63:0] read_data
);

  // buffer two loads
  logic [1:0][63:0] load_data;
  logic [1:0][7:0]  load_address;
  logic [1:0]       load_trp;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       load_count;
  logic [1:0]       load_count_next;
  logic             load_push;
  logic             load_pop;
  logic             head_trp;
  logic [1:0]       load_write;

  assign load_push = wgt_valid & wgt_ready;
  assign head_trp = load_trp[read_pointer];

  // Fill the free slot whenever the port is ready, because a ready port always has one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (wgt_ready && write_pointer == i[0]) begin
        load_data[i] <= wgt_data;
        load_address[i] <= wgt_addr;
        load_trp[i] <= wgt_trp;
      end
    end
  end

  // write the head load when the rotator leaves its SRAM free
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      load_write[t] = load_count != 2'd0 && head_trp == t[0] && !read_valid[t];
    end
  end

  assign load_pop = |load_write;
  assign load_count_next = load_count + {1'b0, load_push} - {1'b0, load_pop};

  // count loads, register the ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      load_count <= 2'd0;
      wgt_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ load_push;
      read_pointer <= read_pointer ^ load_pop;
      load_count <= load_count_next;
      wgt_ready <= load_count_next != 2'd2;
    end
  end

  // give the rotator's reads priority
  logic [1:0]      sram_ce;
  logic [1:0][7:0] sram_address;

  for (genvar t = 0; t < 2; t++) begin : gen_trp
    assign sram_ce[t] = read_valid[t] | load_write[t];
    assign sram_address[t] = read_valid[t] ? read_address[t] : load_address[read_pointer];
  end

  dmp_sram_256x64 u_sram_trp0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (load_write[0]),
    .addr  (sram_address[0]),
    .wdata (load_data[read_pointer]),
    .rdata (read_data[0])
  );

  dmp_sram_256x64 u_sram_trp1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (load_write[1]),
    .addr  (sram_address[1]),
    .wdata (load_data[read_pointer]),
    .rdata (read_data[1])
  );

endmodule
