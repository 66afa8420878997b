// Soft-bit overflow probe
module overflow_probe (
  input logic        clk,
  input logic        overflow,
  input logic [7:0]  status,
  input logic        llr_tvalid,
  input logic        llr_tready,
  input logic        llr_tlast
);

  longint cycle = 0;
  longint overflow_cycles = 0;
  longint last_overflow = -1;
  longint tlast_words = 0;
  logic [7:0] status_before = '0;

  // report every overflow cycle up to a limit, and every change of STATUS
  always @(posedge clk) begin
    cycle++;
    if (overflow === 1'b1) begin
      overflow_cycles++;
      last_overflow = cycle;
      if (overflow_cycles <= 5)
        $display("WHITEBOX probe: overflow at cycle %0d", cycle);
    end
    if (status !== status_before)
      $display("WHITEBOX probe: STATUS %h at cycle %0d", status, cycle);
    status_before = status;
    if (llr_tvalid && llr_tready && llr_tlast)
      tlast_words++;
  end

  final
    $display("WHITEBOX probe: %0d overflow cycles, the last at cycle %0d; %0d words with llr_tlast", overflow_cycles,
             last_overflow, tlast_words);

endmodule

bind hoorn_dmp overflow_probe u_overflow_probe (
  .clk        (clk),
  .overflow   (store_overflow),
  .status     (u_config.u_registers.status),
  .llr_tvalid (llr_tvalid),
  .llr_tready (llr_tready),
  .llr_tlast  (llr_tlast)
);
