// Register port in the cfg_clk domain

module dmp_regport (
  input  logic        cfg_clk,
  input  logic        port_reset,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        port_request,
  output logic        port_write,
  output logic [9:0]  port_address,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_blocked,
  input  logic        core_refuse
);

  localparam logic [9:0] PORT_STATUS = 10'h3FF;

  logic       request_in;
  logic       ack_seen;
  logic       blocked_seen;
  logic       refuse_seen;
  logic [1:0] settle;
  logic       abort;
  logic       idle;
  logic       quiet;
  logic       local_access;

  // crossings from the core, both held busy through reset
  dmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .reset (port_reset),
    .d     (core_ack),
    .q     (ack_seen)
  );

  dmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_blocked_sync (
    .clk   (cfg_clk),
    .reset (port_reset),
    .d     (core_blocked),
    .q     (blocked_seen)
  );

  dmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_refuse_sync (
    .clk   (cfg_clk),
    .reset (port_reset),
    .d     (core_refuse),
    .q     (refuse_seen)
  );

  // take no access until the synchronizers hold the core's state, two cycles after reset
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // sample the request, and its address and data as it rises
  assign idle = !port_request && !reg_ack;
  assign quiet = !ack_seen && !refuse_seen;
  assign local_access = port_address == PORT_STATUS;

  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      request_in   <= 1'b0;
      port_write   <= 1'b0;
      port_address <= '0;
      port_wdata   <= '0;
    end else begin
      request_in <= reg_req;
      if (idle && !request_in) begin
        port_write   <= reg_write;
        port_address <= reg_addr;
        port_wdata   <= reg_wdata;
      end
    end
  end

  // four-phase handshake on both sides
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      port_request <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      abort        <= 1'b0;
    end else if (idle && settle[1]) begin
      if (request_in && local_access) begin
        reg_ack <= 1'b1;
        if (!port_write) begin
          reg_rdata <= {30'd0, blocked_seen, abort};
          abort     <= 1'b0;
        end
      end else if (request_in && !blocked_seen && quiet) begin
        port_request <= 1'b1;
      end
    end else if (port_request) begin
      if (ack_seen) begin
        port_request <= 1'b0;
        reg_ack      <= 1'b1;
        if (!port_write) begin
          reg_rdata <= core_rdata;
        end
      end else if (refuse_seen) begin
        port_request <= 1'b0;
        reg_ack      <= 1'b1;
        abort        <= 1'b1;
        reg_rdata    <= '0;
      end
    end else if (reg_ack && !request_in && quiet) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
