// Hoorn-DMP shared types

package dmp_pkg;

  localparam int CARRIERS = 4;
  localparam int SYMBOLS = 14;
  localparam int POSITION_BITS = 20;
  localparam int WORD_BITS = 16;
  localparam int RING_BITS = 10;
  localparam int WINDOW_BITS = 3;
  localparam int ENTRY_BITS = 5;
  localparam int COUNT_BITS = 6;

  // modulation codes
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;
  localparam logic [1:0] MOD_256QAM = 2'd3;

  // one carrier context of one bank
  typedef struct packed {
    logic [7:0]  weight_base1;
    logic [7:0]  weight_base0;
    logic [19:0] llr_count1;
    logic [19:0] llr_count0;
    logic [55:0] data_res;
    logic [1:0]  ptrs_offset1;
    logic [1:0]  ptrs_offset0;
    logic [13:0] ptrs_symbols;
    logic [2:0]  last_rbs;
    logic [2:0]  first_rbs;
    logic [7:0]  num_prg;
    logic [7:0]  first_prg;
    logic        ptrs_k4;
    logic        prg_4rb;
    logic [1:0]  modulation;
    logic        scheme_b;
    logic        active;
  } carrier_cfg_t;

  // RE tag as carried on re_tuser
  typedef struct packed {
    logic [1:0] carrier;
    logic [3:0] symbol;
    logic       trp;
    logic [7:0] prg;
  } re_tag_t;

  // what the sequencer expects of one RE slot of a beat
  typedef struct packed {
    logic                     valid;
    re_tag_t                  tag;
    logic [ENTRY_BITS-1:0]    entry_current;
    logic [ENTRY_BITS-1:0]    entry_next;
    logic                     use_next;
    logic [POSITION_BITS-1:0] position;
    logic                     occasion;
    logic                     final_re;
    logic [WINDOW_BITS-1:0]   window;
    logic [1:0]               modulation;
  } expected_re_t;

  // a beat may span two carriers, so modulation is kept per RE
  typedef struct packed {
    expected_re_t [1:0] re;
    logic               last;
    logic               slot_last;
  } expected_beat_t;

  // RE metadata down a lane
  typedef struct packed {
    logic                     valid;
    logic                     zero;
    logic [1:0]               carrier;
    logic                     occasion;
    logic [POSITION_BITS-1:0] position;
    logic [1:0]               modulation;
    logic                     final_re;
    logic [WINDOW_BITS-1:0]   window;
  } lane_meta_t;

  // part of one codeword word, from the crossbar
  typedef struct packed {
    logic                   valid;
    logic [1:0]             carrier;
    logic                   occasion;
    logic [WORD_BITS-1:0]   word;
    logic [WINDOW_BITS-1:0] window;
    logic [15:0]            mask;
    logic [127:0]           data;
  } fragment_t;

  // one window as planned by the sequencer
  typedef struct packed {
    logic [1:0]           carrier;
    logic                 final1;
    logic                 final0;
    logic [9:0]           words1;
    logic [9:0]           words0;
    logic [WORD_BITS-1:0] first_word1;
    logic [WORD_BITS-1:0] first_word0;
  } window_desc_t;

  // a complete window, ready for the reader
  typedef struct packed {
    logic [RING_BITS-1:0] base;
    logic [1:0]           carrier;
    logic                 final1;
    logic                 final0;
    logic [9:0]           words1;
    logic [9:0]           words0;
  } ready_window_t;

  // one PRG for a rotation path
  typedef struct packed {
    logic [7:0] weight_address;
    logic       new_phase;
    logic [1:0] carrier;
    logic [3:0] symbol;
  } rotation_job_t;

  // sequencer: one planned window, as kept for the walker and the job issuers
  typedef struct packed {
    logic [1:0] carrier;
    logic [3:0] symbol;
    logic [7:0] prg_base;
    logic [3:0] count0;
    logic [3:0] count1;
    logic       scheme_b;
    logic [1:0] modulation;
    logic       carrier_last;
    logic       slot_last;
    logic [1:0] last_carrier;
    logic       first_window;
    logic [7:0] job_base0;
    logic [7:0] job_base1;
  } window_info_t;

  // sequencer: one planned PRG of one TRP
  typedef struct packed {
    logic [5:0]               count;
    logic [POSITION_BITS-1:0] position;
    logic                     final_prg;
  } prg_record_t;

  // sequencer: one PRG in arrival order, as walked
  typedef struct packed {
    re_tag_t                  tag;
    logic [5:0]               count;
    logic [POSITION_BITS-1:0] position;
    logic                     final_prg;
    logic [ENTRY_BITS-1:0]    entry;
    logic [COUNT_BITS-1:0]    job;
    logic [WINDOW_BITS:0]     window;
    logic                     occasion;
    logic [1:0]               modulation;
    logic                     carrier_last;
    logic                     slot_last;
    logic [1:0]               last_carrier;
  } walk_prg_t;

endpackage
