// Register file read-after-write testbench
`timescale 1ns/1ps

module regfile_tb;
  import dmp_pkg::*;

  localparam int Depth = 16;
  localparam int Half = Depth / 2;

  logic clk = 1'b0;
  logic [1:0] write_enable = '0;
  logic [1:0][ENTRY_BITS-1:0] write_entry = '0;
  logic [1:0][63:0] write_data = '0;
  logic [3:0][ENTRY_BITS-1:0] read_entry = '0;
  logic [3:0][63:0] read_data;

  logic [63:0] shadow [Depth];
  int errors = 0;
  int checks = 0;
  int unsigned state = 32'h1234_5678;

  dmp_regfile #(
    .RF_DEPTH (Depth)
  ) dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .write_data   (write_data),
    .read_entry   (read_entry),
    .read_data    (read_data)
  );

  always #0.5 clk = ~clk;

  function automatic int unsigned random_next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Compare every read port with the entries as they stood before this edge's writes
  task automatic check_reads(string what);
    for (int r = 0; r < 4; r++) begin
      checks++;
      if (read_data[r] !== shadow[read_entry[r]]) begin
        errors++;
        if (errors <= 5)
          $display("%s: read port %0d entry %0d gives %h, expected %h", what, r, read_entry[r], read_data[r],
                   shadow[read_entry[r]]);
      end
    end
  endtask

  // Drive one cycle: writes and reads set after the edge, checked at the next edge
  task automatic cycle_with(input logic [1:0] enable, input int entry0, input int entry1, input logic [63:0] data0,
                            input logic [63:0] data1, input int read0, input int read1, input int read2,
                            input int read3, input string what);
    write_enable = enable;
    write_entry[0] = ENTRY_BITS'(entry0);
    write_entry[1] = ENTRY_BITS'(entry1);
    write_data[0] = data0;
    write_data[1] = data1;
    read_entry[0] = ENTRY_BITS'(read0);
    read_entry[1] = ENTRY_BITS'(read1);
    read_entry[2] = ENTRY_BITS'(read2);
    read_entry[3] = ENTRY_BITS'(read3);
    @(posedge clk);
    check_reads(what);
    if (enable[0])
      shadow[entry0] = data0;
    if (enable[1])
      shadow[entry1] = data1;
    #0.1;
  endtask

  initial begin
    @(posedge clk);
    #0.1;

    // Fill every entry through its own half's port
    $display("regfile: fill");
    for (int e = 0; e < Half; e++) begin
      write_enable = 2'b11;
      write_entry[0] = ENTRY_BITS'(e);
      write_entry[1] = ENTRY_BITS'(e + Half);
      write_data[0] = {32'hA000_0000 + 32'(e), 32'h5555_0000 + 32'(e)};
      write_data[1] = {32'hB000_0000 + 32'(e), 32'h6666_0000 + 32'(e)};
      @(posedge clk);
      shadow[e] = write_data[0];
      shadow[e + Half] = write_data[1];
      #0.1;
    end

    // A read in the cycle of the write returns the old entry, one cycle later the new
    $display("regfile: read in the cycle of the write and the cycle after");
    cycle_with(2'b11, 3, 12, 64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210, 3, 3, 12, 12, "same cycle");
    cycle_with(2'b00, 0, 0, '0, '0, 3, 12, 3, 12, "next cycle");
    if (read_data[0] !== 64'h0123_4567_89AB_CDEF || read_data[2] !== 64'h0123_4567_89AB_CDEF ||
        read_data[1] !== 64'hFEDC_BA98_7654_3210 || read_data[3] !== 64'hFEDC_BA98_7654_3210) begin
      errors++;
      $display("next cycle: read ports give %h %h %h %h", read_data[0], read_data[1], read_data[2], read_data[3]);
    end

    // Back-to-back writes of one entry, each read by both lanes in the following cycle
    $display("regfile: back-to-back writes");
    for (int i = 0; i < 8; i++)
      cycle_with(2'b11, 5, 9, {32'(i), 32'hC0DE_0000}, {32'(i), 32'hD0DE_0000}, 5, 9, 9, 5, "back-to-back");
    cycle_with(2'b00, 0, 0, '0, '0, 5, 9, 9, 5, "after back-to-back");

    // Random traffic
    $display("regfile: random traffic");
    for (int i = 0; i < 4000; i++)
      cycle_with(2'(random_next()), int'(random_next() % Half), Half + int'(random_next() % Half),
                 {random_next(), random_next()}, {random_next(), random_next()}, int'(random_next() % Depth),
                 int'(random_next() % Depth), int'(random_next() % Depth), int'(random_next() % Depth), "random");

    $display("WHITEBOX regfile directed: %0d reads checked, %0d errors: %s", checks, errors,
             errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
