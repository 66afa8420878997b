// Configuration

module dmp_config
  import dmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             cfg_clk,
  input  logic                             port_reset,
  input  logic                             scan_en,

  input  logic                             reg_req,
  output logic                             reg_ack,
  input  logic                             reg_write,
  input  logic [9:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic [31:0]                      reg_rdata,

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

  logic        port_request;
  logic        port_write;
  logic [9:0]  port_address;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_blocked;
  logic        core_refuse;

  dmp_regport u_regport (
    .cfg_clk      (cfg_clk),
    .port_reset   (port_reset),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .port_request (port_request),
    .port_write   (port_write),
    .port_address (port_address),
    .port_wdata   (port_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_blocked (core_blocked),
    .core_refuse  (core_refuse)
  );

  dmp_registers u_registers (
    .clk                    (clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .port_request           (port_request),
    .port_write             (port_write),
    .port_address           (port_address),
    .port_wdata             (port_wdata),
    .port_reset             (port_reset),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_blocked           (core_blocked),
    .core_refuse            (core_refuse),
    .bank_cfg               (bank_cfg),
    .bank_ready             (bank_ready),
    .active_bank            (active_bank),
    .slot_busy              (slot_busy),
    .slot_done              (slot_done),
    .tag_error              (tag_error),
    .tag_error_carrier      (tag_error_carrier),
    .phase_error            (phase_error),
    .count_mismatch         (count_mismatch),
    .store_overflow         (store_overflow),
    .store_overflow_carrier (store_overflow_carrier)
  );

endmodule
