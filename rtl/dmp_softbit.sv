// Soft-bit buffer

module dmp_softbit
  import dmp_pkg::*;
(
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
  output logic                  overflow
);

  // window table
  logic [3:0]                                      written;
  logic [3:0][WINDOW_BITS-1:0]                     written_window;
  logic [(1<<WINDOW_BITS)-1:0][1:0][RING_BITS-1:0] origin;

  dmp_window_table u_window_table (
    .clk            (clk),
    .rst            (rst),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window         (window),
    .ready_valid    (ready_valid),
    .ready_ready    (ready_ready),
    .ready_window   (ready_window),
    .read_valid     (read_valid),
    .written        (written),
    .written_window (written_window),
    .origin         (origin)
  );

  // staging store
  logic [2:0]                  complete_valid;
  logic [2:0][RING_BITS-1:0]   complete_address;
  logic [2:0][WINDOW_BITS-1:0] complete_window;
  logic [2:0][127:0]           complete_data;
  logic                        store_overflow;

  dmp_staging_store u_staging_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fragment         (fragment),
    .origin           (origin),
    .complete_valid   (complete_valid),
    .complete_address (complete_address),
    .complete_window  (complete_window),
    .complete_data    (complete_data),
    .overflow         (store_overflow)
  );

  // Run 0's two words lie at consecutive ring addresses, so at most one of them and run 1's word meet
  // in one SRAM's queue in a cycle.
  logic [3:0]                  push_first;
  logic [3:0][7:0]             first_row;
  logic [3:0][WINDOW_BITS-1:0] first_window;
  logic [3:0][127:0]           first_data;
  logic [3:0]                  push_second;
  logic [3:0]                  read_here;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic from_word0;
      logic from_word1;
      from_word0 = complete_valid[0] & (complete_address[0][1:0] == 2'(s));
      from_word1 = complete_valid[1] & (complete_address[1][1:0] == 2'(s));
      push_first[s] = from_word0 | from_word1;
      first_row[s] = from_word0 ? complete_address[0][RING_BITS-1:2] : complete_address[1][RING_BITS-1:2];
      first_window[s] = from_word0 ? complete_window[0] : complete_window[1];
      first_data[s] = from_word0 ? complete_data[0] : complete_data[1];
      push_second[s] = complete_valid[2] & (complete_address[2][1:0] == 2'(s));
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
    dmp_write_queue u_write_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .push_first     (push_first[s]),
      .first_row      (first_row[s]),
      .first_window   (first_window[s]),
      .first_data     (first_data[s]),
      .push_second    (push_second[s]),
      .second_row     (complete_address[2][RING_BITS-1:2]),
      .second_window  (complete_window[2]),
      .second_data    (complete_data[2]),
      .read_here      (read_here[s]),
      .read_row       (read_address[RING_BITS-1:2]),
      .sram_ce        (sram_ce[s]),
      .sram_we        (sram_we[s]),
      .sram_addr      (sram_addr[s]),
      .sram_wdata     (sram_wdata[s]),
      .written        (written[s]),
      .written_window (written_window[s]),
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

  // flag an overflow
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= store_overflow | (|queue_overflow);
    end
  end

endmodule
