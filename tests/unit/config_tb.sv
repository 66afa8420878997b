// Configuration testbench

module config_tb;
  import dmp_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // clocks of 0.889 ns and 4 ns, with no common edge
  always #0.4444 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  logic        core_reset;
  logic        port_reset;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg;
  logic [1:0] bank_ready;
  logic       active_bank = 1'b0;
  logic       slot_busy = 1'b0;
  logic       slot_done = 1'b0;
  logic       tag_error = 1'b0;
  logic [1:0] tag_error_carrier = 2'd0;
  logic       phase_error = 1'b0;
  logic       count_mismatch = 1'b0;
  logic       store_overflow = 1'b0;

  dmp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  dmp_reset_sync u_port_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (1'b0),
    .reset     (port_reset)
  );

  dmp_config dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .cfg_clk           (cfg_clk),
    .port_reset        (port_reset),
    .scan_en           (1'b0),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .bank_cfg          (bank_cfg),
    .bank_ready        (bank_ready),
    .active_bank       (active_bank),
    .slot_busy         (slot_busy),
    .slot_done         (slot_done),
    .tag_error         (tag_error),
    .tag_error_carrier (tag_error_carrier),
    .phase_error       (phase_error),
    .count_mismatch    (count_mismatch),
    .store_overflow    (store_overflow)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // one four-phase access, driven on the falling edge of cfg_clk
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    result = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack) begin
      fail($sformatf("acknowledge stuck for address %h", address));
    end
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    access(1'b0, address, 32'd0, got);
    if (got !== want) begin
      fail($sformatf("%s: read %h at %h, want %h", what, got, address, want));
    end
  endtask

  // raise one event line for one core cycle: 0 slot end, 1 tag error, 2 phase, 3 count, 4 overflow
  task automatic pulse(input int line);
    @(posedge clk);
    case (line)
      0: slot_done <= 1'b1;
      1: tag_error <= 1'b1;
      2: phase_error <= 1'b1;
      3: count_mismatch <= 1'b1;
      default: store_overflow <= 1'b1;
    endcase
    @(posedge clk);
    slot_done <= 1'b0;
    tag_error <= 1'b0;
    phase_error <= 1'b0;
    count_mismatch <= 1'b0;
    store_overflow <= 1'b0;
  endtask

  function automatic logic [9:0] context_address(input int bank, input int carrier, input int r);
    return 10'(32'h100 + 32'h40 * bank + 32'h10 * carrier + r);
  endfunction

  logic [31:0] values [8] = '{32'hFFFF_FFFF, 32'h0075_A5C3, 32'h0031_2ABC, 32'hCBA9_8765,
                              32'h0012_3456, 32'h000F_EDCB, 32'h0001_2345, 32'h0000_7E81};
  logic [31:0] masks [8] = '{32'h0000_003F, 32'h0077_FFFF, 32'h0033_3FFF, 32'hFFFF_FFFF,
                             32'h00FF_FFFF, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_FFFF};

  initial begin
    logic [31:0] got;
    int waited;

    // leave both resets, the port's first
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // an access in the first cycle after the core reset ends is held, then served
    $display("config: first access after reset");
    expect_read(10'h000, 32'h444D_5001, "ID");
    expect_read(10'h3FF, 32'h0, "PORT_STATUS after reset");

    // contexts read back their fields, reserved bits as zero
    $display("config: carrier contexts");
    for (int r = 0; r < 8; r++) begin
      write_register(context_address(1, 2, r), values[r]);
    end
    for (int r = 0; r < 8; r++) begin
      expect_read(context_address(1, 2, r), values[r] & masks[r], $sformatf("context register %0d", r));
    end
    expect_read(context_address(1, 2, 8), 32'h0, "unlisted context register");
    expect_read(10'h005, 32'h0, "unlisted address");
    if (bank_cfg[1][2].num_prg != 8'hA5 || bank_cfg[1][2].last_rbs != 3'd7 || bank_cfg[1][2].first_rbs != 3'd5
        || bank_cfg[1][2].ptrs_offset1 != 2'd3 || bank_cfg[1][2].ptrs_offset0 != 2'd1
        || bank_cfg[1][2].data_res != 56'h12_3456_CBA9_8765 || bank_cfg[1][2].weight_base1 != 8'h7E
        || bank_cfg[1][2].modulation != 2'd3 || !bank_cfg[1][2].active || bank_cfg[0][2].active) begin
      fail("decoded context fields");
    end

    // READY, discarded writes and the end of a slot
    $display("config: banks and status");
    write_register(10'h001, 32'h2);
    expect_read(10'h001, 32'h2, "BANK_CONTROL with bank 1 READY");
    write_register(context_address(1, 2, 7), 32'h0000_1111);
    expect_read(context_address(1, 2, 7), 32'h0000_7E81, "write to a READY bank");
    expect_read(10'h002, 32'h40, "STATUS after a discarded write");
    write_register(10'h002, 32'h40);
    expect_read(10'h002, 32'h0, "STATUS after clearing");
    active_bank <= 1'b1;
    slot_busy <= 1'b1;
    expect_read(10'h001, 32'h32, "BANK_CONTROL during a slot");
    pulse(0);
    active_bank <= 1'b0;
    slot_busy <= 1'b0;
    expect_read(10'h001, 32'h0, "BANK_CONTROL after the slot");
    expect_read(10'h003, 32'h1, "SLOT_COUNT");
    tag_error_carrier <= 2'd2;
    pulse(1);
    pulse(2);
    pulse(3);
    pulse(4);
    expect_read(10'h002, 32'hB4, "STATUS after events");
    expect_read(10'h004, 32'h1, "ERROR_SLOT_COUNT");
    write_register(10'h002, 32'hFF);

    // an access that starts while the core is in reset waits for it
    $display("config: access during a core reset");
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    expect_read(10'h3FF, 32'h2, "PORT_STATUS with the core in reset");
    fork
      begin
        access(1'b0, 10'h000, 32'd0, got);
      end
      begin
        repeat (10) @(posedge cfg_clk);
        if (reg_ack) fail("acknowledge while the core is in reset");
        rst_n = 1'b1;
      end
    join
    if (got !== 32'h444D_5001) fail($sformatf("held read returned %h", got));
    expect_read(10'h3FF, 32'h0, "PORT_STATUS after the held access");
    expect_read(10'h001, 32'h0, "banks cleared by the core reset");
    expect_read(context_address(1, 2, 1), 32'h0, "context cleared by the core reset");

    // a core reset in the cycle in which the core takes the request aborts it
    $display("config: core reset during an access");
    write_register(context_address(0, 0, 5), 32'h0000_0777);
    fork
      begin
        access(1'b0, context_address(0, 0, 5), 32'd0, got);
      end
      begin
        @(posedge dut.u_registers.request_seen);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    if (got !== 32'h0) fail($sformatf("aborted read returned %h", got));
    expect_read(10'h3FF, 32'h1, "PORT_STATUS abort flag");
    expect_read(10'h3FF, 32'h0, "PORT_STATUS abort cleared by its read");
    write_register(context_address(0, 3, 5), 32'h0001_2345);
    fork
      begin
        write_register(context_address(0, 3, 5), 32'h000A_AAAA);
      end
      begin
        @(posedge dut.u_registers.request_seen);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    expect_read(10'h3FF, 32'h1, "PORT_STATUS after an aborted write");
    expect_read(context_address(0, 3, 5), 32'h0, "aborted write has no effect");

    // a core reset near the start of an access: an aborted write left no trace, and a served one
    // holds its value unless the reset came after it
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value;
      write_register(context_address(0, 2, 6), 32'h0000_0555);
      fork
        begin
          write_register(context_address(0, 2, 6), 32'h000C_CCCC);
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge clk);
          rst_n = 1'b0;
          repeat (2) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      access(1'b0, 10'h3FF, 32'd0, got);
      access(1'b0, context_address(0, 2, 6), 32'd0, value);
      $display("config: reset %0d cycles into a write: %0s, register %h", delay, got[0] ? "aborted" : "served", value);
      if (got[0] ? value !== 32'h0 : value !== 32'h0 && value !== 32'h000C_CCCC) begin
        fail($sformatf("write with a reset %0d cycles in left %h", delay, value));
      end
    end

    // a core reset just after the core acknowledged a read keeps the read data, or aborts it
    write_register(context_address(1, 1, 0), 32'h0000_0015);
    fork
      begin
        access(1'b0, context_address(1, 1, 0), 32'd0, got);
      end
      begin
        @(posedge dut.u_registers.core_ack);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    begin
      logic [31:0] status;
      access(1'b0, 10'h3FF, 32'd0, status);
      if (status[0] ? got !== 32'h0 : got !== 32'h15) begin
        fail($sformatf("read cut after its acknowledge returned %h with abort %0d", got, status[0]));
      end
    end

    // a port reset returns the port to idle at once, the next access is served
    $display("config: port reset during an access");
    fork
      begin
        @(negedge cfg_clk);
        reg_write = 1'b1;
        reg_addr = context_address(0, 1, 7);
        reg_wdata = 32'h0000_4321;
        reg_req = 1'b1;
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        @(negedge cfg_clk);
        if (reg_ack) fail("acknowledge during a port reset");
        reg_req = 1'b0;
        repeat (3) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    expect_read(10'h3FF, 32'h0, "PORT_STATUS in the first access after a port reset");
    write_register(context_address(0, 1, 7), 32'h0000_00AB);
    expect_read(context_address(0, 1, 7), 32'h0000_00AB, "access after a port reset");

    // an access in the first cycle after the port reset ends
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    expect_read(10'h000, 32'h444D_5001, "ID right after a port reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // nothing may hang
  initial begin
    #200000;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
