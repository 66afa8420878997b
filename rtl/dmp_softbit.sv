// Soft-bit buffer

module dmp_softbit
  import dmp_pkg::*;
#(
  parameter int STORE_BANK_ENTRIES = 9,
  parameter int STORE_COMPLETIONS = 5,
  parameter int STORE_LOST_ENTRIES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  fragment_t [3:0]       fragment,
  input  logic                  window_valid,
  output logic                  window_ready,
  input  window_desc_t          window,
  output logic                  ready_valid,
  input  logic                  ready_ready,
  output ready_window_t         ready_window,
  input  logic                  read_valid,
  input  logic [RING_BITS-1:0]  read_address,
  output logic [3:0][127:0]     read_data,
  output logic                  overflow,
  output logic [3:0]            overflow_carrier
);

  // window table
  logic [3:0]                                      written;
  logic [3:0][WINDOW_BITS-1:0]                     written_window;
  logic [2:0]                                      unwritten;
  logic [2:0][WINDOW_BITS-1:0]                     unwritten_window;
  logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin;

  dmp_window_table u_window_table (
    .clk              (clk),
    .rst              (rst),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window           (window),
    .ready_valid      (ready_valid),
    .ready_ready      (ready_ready),
    .ready_window     (ready_window),
    .read_valid       (read_valid),
    .written          (written),
    .written_window   (written_window),
    .unwritten        (unwritten),
    .unwritten_window (unwritten_window),
    .origin           (origin)
  );

  // staging store
  logic [2:0]                  complete_valid;
  logic [2:0][RING_BITS-1:0]   complete_address;
  logic [2:0][WINDOW_BITS-1:0] complete_window;
  logic [2:0][127:0]           complete_data;
  logic [3:0]                  queue_free;
  logic                        drain_ready;
  logic                        store_overflow;
  logic [3:0]                  store_overflow_carrier;

  dmp_staging_store #(
    .BANK_ENTRIES (STORE_BANK_ENTRIES),
    .COMPLETIONS  (STORE_COMPLETIONS),
    .LOST_ENTRIES (STORE_LOST_ENTRIES)
  ) u_staging_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fragment         (fragment),
    .origin           (origin),
    .queue_free       (queue_free),
    .drain_ready      (drain_ready),
    .complete_valid   (complete_valid),
    .complete_address (complete_address),
    .complete_window  (complete_window),
    .complete_data    (complete_data),
    .unwritten_valid  (unwritten),
    .unwritten_window (unwritten_window),
    .overflow         (store_overflow),
    .overflow_carrier (store_overflow_carrier)
  );

  // The whole words were sent only to SRAMs whose registers are empty in this cycle. The drained word
  // takes its SRAM's register in a cycle in which no whole word does and the register has room.
  logic [3:0]                  from_a;
  logic [3:0]                  from_b;
  logic [3:0]                  direct_here;
  logic [3:0]                  drain_here;
  logic [3:0]                  queue_room;
  logic [3:0]                  push;
  logic [3:0]                  read_here;

  always_comb begin
    drain_ready = 1'b0;
    for (int s = 0; s < 4; s++) begin
      from_a[s] = complete_valid[0] & (complete_address[0][1:0] == 2'(s));
      from_b[s] = complete_valid[1] & (complete_address[1][1:0] == 2'(s));
      direct_here[s] = from_a[s] | from_b[s];
      drain_here[s] = complete_address[2][1:0] == 2'(s);
      drain_ready = drain_ready | (drain_here[s] & ~direct_here[s] & queue_room[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      push[s] = direct_here[s] | (complete_valid[2] & drain_here[s]);
      queue_free[s] = queue_room[s] & ~push[s];
      read_here[s] = read_valid & (read_address[1:0] == 2'(s));
    end
  end

  // write queues and SRAMs
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][127:0] sram_wdata;
  logic [3:0]        queue_overflow;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic [7:0]             push_row;
    logic [WINDOW_BITS-1:0] push_window;
    logic [127:0]           push_data;

    always_comb begin
      if (from_a[s]) begin
        push_row = complete_address[0][RING_BITS-1:2];
        push_window = complete_window[0];
        push_data = complete_data[0];
      end else if (from_b[s]) begin
        push_row = complete_address[1][RING_BITS-1:2];
        push_window = complete_window[1];
        push_data = complete_data[1];
      end else begin
        push_row = complete_address[2][RING_BITS-1:2];
        push_window = complete_window[2];
        push_data = complete_data[2];
      end
    end

    dmp_write_queue u_write_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .push           (push[s]),
      .push_row       (push_row),
      .push_window    (push_window),
      .push_data      (push_data),
      .read_here      (read_here[s]),
      .read_row       (read_address[RING_BITS-1:2]),
      .sram_ce        (sram_ce[s]),
      .sram_we        (sram_we[s]),
      .sram_addr      (sram_addr[s]),
      .sram_wdata     (sram_wdata[s]),
      .written        (written[s]),
      .written_window (written_window[s]),
      .room           (queue_room[s]),
      .overflow       (queue_overflow[s])
    );
  end

  dmp_sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (read_data[0])
  );

  dmp_sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (read_data[1])
  );

  dmp_sram_256x128 u_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (read_data[2])
  );

  dmp_sram_256x128 u_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (read_data[3])
  );

  // flag an overflow and the carriers that lost LLRs
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      overflow_carrier <= '0;
    end else begin
      overflow <= store_overflow | (|queue_overflow);
      overflow_carrier <= store_overflow_carrier;
    end
  end

endmodule
