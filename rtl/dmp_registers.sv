// Configuration and status registers in the core domain

module dmp_registers
  import dmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             port_request,
  input  logic                             port_write,
  input  logic [9:0]                       port_address,
  input  logic [31:0]                      port_wdata,
  input  logic                             port_reset,
  output logic                             core_ack,
  output logic [31:0]                      core_rdata,
  output logic                             core_blocked,
  output logic                             core_refuse,

  output carrier_cfg_t [1:0][CARRIERS-1:0] bank_cfg,
  output logic [1:0]                       bank_ready,
  input  logic                             active_bank,
  input  logic                             slot_busy,
  input  logic                             slot_done,

  input  logic                             tag_error,
  input  logic [1:0]                       tag_error_carrier,
  input  logic                             phase_error,
  input  logic                             count_mismatch,
  input  logic                             store_overflow,
  input  logic [3:0]                       store_overflow_carrier
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5001;

  logic                          request_seen;
  logic                          port_in_reset;
  logic                          request_live;
  logic                          start;
  logic                          access_write;
  logic                          context_access;
  logic                          bank;
  logic [1:0]                    carrier;
  logic                          discard;
  logic [1:0][CARRIERS-1:0]      context_write;
  logic [1:0][CARRIERS-1:0][31:0] context_rdata;
  logic [7:0]                    status;
  logic [7:0]                    status_set;
  logic [7:0]                    status_clear;
  logic [1:0]                    ready_set;
  logic [1:0]                    ready_clear;
  logic [15:0]                   slot_count;
  logic [15:0]                   error_slot_count;
  logic [31:0]                   read_value;

  // crossings from the port, both held busy through reset
  dmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .reset (rst),
    .d     (port_request),
    .q     (request_seen)
  );

  dmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_port_reset_sync (
    .clk   (clk),
    .reset (rst),
    .d     (port_reset),
    .q     (port_in_reset)
  );

  // handshake, blocked after reset until the request is seen low; a request that is
  // seen while blocked is refused, so that the port aborts only what never took effect
  assign request_live = request_seen && !port_in_reset;
  assign start = request_live && !core_blocked && !core_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_blocked <= 1'b1;
      core_refuse  <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      if (!request_seen) begin
        core_blocked <= 1'b0;
      end
      core_refuse <= core_blocked && request_live;
      if (start) begin
        core_ack <= 1'b1;
      end else if (!request_live) begin
        core_ack <= 1'b0;
      end
    end
  end

  // decode
  assign access_write = start && port_write;
  assign context_access = port_address[9:7] == 3'b010 && !port_address[3];
  assign bank = port_address[6];
  assign carrier = port_address[5:4];
  assign discard = access_write && context_access && bank_ready[bank];

  // carrier contexts
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar c = 0; c < CARRIERS; c++) begin : gen_carrier
      assign context_write[b][c] = access_write && context_access && !bank_ready[b]
                                   && bank == 1'(b) && carrier == 2'(c);

      dmp_context u_context (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (context_write[b][c]),
        .index   (port_address[2:0]),
        .wdata   (port_wdata),
        .rdata   (context_rdata[b][c]),
        .cfg     (bank_cfg[b][c])
      );
    end
  end

  // READY, a set in the cycle of the slot's end wins
  assign ready_set = (access_write && port_address == 10'h001) ? port_wdata[1:0] : 2'b00;
  assign ready_clear = slot_done ? (active_bank ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready <= 2'b00;
    end else begin
      bank_ready <= (bank_ready & ~ready_clear) | ready_set;
    end
  end

  // STATUS, an event in the cycle of its clearing write wins
  assign status_set[3:0] = (tag_error ? (4'b0001 << tag_error_carrier) : 4'b0000) | store_overflow_carrier;
  assign status_set[4] = phase_error;
  assign status_set[5] = count_mismatch;
  assign status_set[6] = discard;
  assign status_set[7] = store_overflow;
  assign status_clear = (access_write && port_address == 10'h002) ? port_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // counters, 16 bits wide
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count       <= '0;
      error_slot_count <= '0;
    end else begin
      if (slot_done) begin
        slot_count <= slot_count + 16'd1;
      end
      if (tag_error) begin
        error_slot_count <= error_slot_count + 16'd1;
      end
    end
  end

  // read, the data register keeps its value through a core reset
  always_comb begin
    read_value = '0;
    if (context_access) begin
      read_value = context_rdata[bank][carrier];
    end else begin
      case (port_address)
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = {26'd0, slot_busy, active_bank, 2'b00, bank_ready};
        10'h002: read_value = {24'd0, status};
        10'h003: read_value = {16'd0, slot_count};
        10'h004: read_value = {16'd0, error_slot_count};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && !port_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
