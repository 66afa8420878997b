// SRAM model testbench

module sram_model_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [63:0]  rdata_narrow;
  logic [127:0] rdata_wide;

  dmp_sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata_narrow)
  );

  dmp_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  // reference: a write replaces the word, a read returns the word before this cycle's write
  logic [127:0] memory [256];
  bit           known [256];
  logic [127:0] held;
  bit           held_known;
  int           cycle;
  int           errors;
  int           checked;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (held_known) begin
      checked++;
      if (rdata_wide != held || rdata_narrow != held[63:0]) begin
        errors++;
        $display("ERROR: cycle %0d: read %h and %h, expected %h", cycle, rdata_narrow,
                 rdata_wide, held);
      end
    end

    // the output holds while ce is low
    if (ce) begin
      held = memory[addr];
      held_known = known[addr];
      if (we) begin
        memory[addr] = wdata;
        known[addr] = 1'b1;
      end
    end

    ce <= $urandom_range(0, 3) != 0;
    we <= $urandom_range(0, 1) == 0;
    addr <= 8'($urandom_range(0, 15));
    wdata <= {$urandom, $urandom, $urandom, $urandom};
  end

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    held_known = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    for (int a = 0; a < 256; a++) begin
      known[a] = 1'b0;
    end
    while (cycle < CYCLES) begin
      @(negedge clk);
    end
    $display("sram models: %0d reads checked, %0d errors", checked, errors);
    if (errors == 0 && checked > CYCLES / 2) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
