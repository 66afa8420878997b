// Window reader and LLR output

module dmp_output
  import dmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ready_valid,
  output logic                 ready_ready,
  input  ready_window_t        ready_window,
  output logic                 read_valid,
  output logic [RING_BITS-1:0] read_address,
  input  logic [3:0][127:0]    read_data,
  output logic                 llr_tvalid,
  input  logic                 llr_tready,
  output logic [127:0]         llr_tdata,
  output logic [2:0]           llr_tuser,
  output logic                 llr_tlast
);

  localparam int SKID_DEPTH = 3;

  // window being read
  logic [9:0]           window_words0;
  logic [9:0]           window_words1;
  logic [1:0]           window_carrier;
  logic                 window_final0;
  logic                 window_final1;
  logic [RING_BITS-1:0] window_address;

  // reads in flight
  logic [2:0] read_user;
  logic       read_last;
  logic       return_valid;
  logic [1:0] return_select;
  logic [2:0] return_user;
  logic       return_last;

  // skid queue
  logic [1:0]                  skid_count;
  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_DEPTH-1:0][2:0]   skid_user;
  logic [SKID_DEPTH-1:0]        skid_last;

  // Issue a read only if the skid queue could take it and every read in flight while the output
  // register holds, so that llr_tready never has to reach the read side.
  logic room;

  assign room = ({1'b0, skid_count} + {2'b00, read_valid} + {2'b00, return_valid}) < 3'(SKID_DEPTH);

  // read from the current window, or straight from the next one when the current one is done
  logic                 window_busy;
  logic                 offer_words;
  logic [9:0]           source_words0;
  logic [9:0]           source_words1;
  logic [1:0]           source_carrier;
  logic                 source_final0;
  logic                 source_final1;
  logic [RING_BITS-1:0] source_address;
  logic                 issue;
  logic                 source_occasion;
  logic                 source_last;
  logic                 source_final_read;
  logic                 take;

  always_comb begin
    window_busy = (window_words0 != '0) | (window_words1 != '0);
    offer_words = (ready_window.words0 != '0) | (ready_window.words1 != '0);
    if (window_busy) begin
      source_words0 = window_words0;
      source_words1 = window_words1;
      source_carrier = window_carrier;
      source_final0 = window_final0;
      source_final1 = window_final1;
      source_address = window_address;
    end else begin
      source_words0 = ready_window.words0;
      source_words1 = ready_window.words1;
      source_carrier = ready_window.carrier;
      source_final0 = ready_window.final0;
      source_final1 = ready_window.final1;
      source_address = ready_window.base;
    end
    issue = room & (window_busy | (ready_valid & offer_words));
    source_occasion = (source_words0 == '0);
    if (source_occasion) begin
      source_last = source_final1 & (source_words1 == 10'd1);
      source_final_read = (source_words1 == 10'd1);
    end else begin
      source_last = source_final0 & (source_words0 == 10'd1);
      source_final_read = (source_words0 == 10'd1) & (source_words1 == '0);
    end
    take = ready_valid & (~window_busy | (issue & source_final_read));
  end

  assign ready_ready = take;

  // advance the window
  logic [9:0] next_words0;
  logic [9:0] next_words1;

  always_comb begin
    next_words0 = source_words0;
    next_words1 = source_words1;
    if (issue & source_occasion) begin
      next_words1 = source_words1 - 10'd1;
    end else if (issue) begin
      next_words0 = source_words0 - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_words0 <= '0;
      window_words1 <= '0;
    end else if (take & window_busy) begin
      window_words0 <= ready_window.words0;
      window_words1 <= ready_window.words1;
    end else if (window_busy | take) begin
      window_words0 <= next_words0;
      window_words1 <= next_words1;
    end
  end

  always_ff @(posedge clk) begin
    if (take & window_busy) begin
      window_carrier <= ready_window.carrier;
      window_final0 <= ready_window.final0;
      window_final1 <= ready_window.final1;
      window_address <= ready_window.base;
    end else if (window_busy | take) begin
      window_carrier <= source_carrier;
      window_final0 <= source_final0;
      window_final1 <= source_final1;
      window_address <= source_address + RING_BITS'(issue);
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= source_address;
      read_user <= {source_carrier, source_occasion};
      read_last <= source_last;
    end
    return_select <= read_address[1:0];
    return_user <= read_user;
    return_last <= read_last;
  end

  // select the returning word by its registered address
  logic [127:0] returned_data;

  assign returned_data = read_data[return_select];

  // llr_tready is the output register's hold enable, straight from the port
  logic load;
  logic pop;
  logic push;
  logic [1:0] kept;

  assign load = ~llr_tvalid | llr_tready;
  assign pop = load & (skid_count != '0);
  assign push = return_valid & ~(load & (skid_count == '0));
  assign kept = skid_count - {1'b0, pop};

  // Load the word's fields only with a word, so that llr_tlast stays known from reset on while the read side's
  // unreset registers are still unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_tvalid <= 1'b0;
      llr_tdata <= '0;
      llr_tuser <= '0;
      llr_tlast <= 1'b0;
    end else if (load) begin
      llr_tvalid <= (skid_count != '0) | return_valid;
      if (skid_count != '0) begin
        llr_tdata <= skid_data[0];
        llr_tuser <= skid_user[0];
        llr_tlast <= skid_last[0];
      end else if (return_valid) begin
        llr_tdata <= returned_data;
        llr_tuser <= return_user;
        llr_tlast <= return_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= kept + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (pop && i < SKID_DEPTH - 1) begin
        skid_data[i] <= skid_data[i+1];
        skid_user[i] <= skid_user[i+1];
        skid_last[i] <= skid_last[i+1];
      end
      if (push && 2'(i) == kept) begin
        skid_data[i] <= returned_data;
        skid_user[i] <= return_user;
        skid_last[i] <= return_last;
      end
    end
  end

  // check the skid queue bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && kept == 2'(SKID_DEPTH)))
        else $error("skid queue overflow");
    end
  end

endmodule
