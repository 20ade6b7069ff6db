package lze_pkg;

  // window and node bank
  localparam int WINDOW = 32;
  localparam int COST_W = 20;
  localparam logic [COST_W-1:0] COST_MAX = '1;
  localparam int SLOTS = 128;

  // price widths, in 1/16 bit
  localparam int BITS_W = 10;
  localparam int LEN_W = 12;
  localparam int SLOT_W = 16;
  localparam int LITP_W = 10;

  // decision kinds
  typedef enum logic [2:0] {
    KIND_LIT = 3'd0,
    KIND_MATCH = 3'd1,
    KIND_REP0 = 3'd2,
    KIND_REP1 = 3'd3,
    KIND_REP2 = 3'd4,
    KIND_REP3 = 3'd5,
    KIND_SHORTREP = 3'd6
  } kind_t;

  typedef struct packed {
    kind_t kind;
    logic [6:0] len;
    logic [31:0] distance;
    logic [7:0] lit;
    logic [7:0] mbyte;
    logic [7:0] prev;
    logic last_in_window;
    logic last_in_stream;
  } decision_t;

  // price tables, rebuilt by price_refresh
  typedef struct packed {
    logic [11:0][BITS_W-1:0] lit_bits;
    logic [11:0][BITS_W-1:0] match_bits;
    logic [11:0][BITS_W-1:0] shortrep_bits;
    logic [3:0][11:0][BITS_W-1:0] rep_bits;
    logic [62:0][LEN_W-1:0] match_len;
    logic [62:0][LEN_W-1:0] rep_len;
    logic [127:0][BITS_W-1:0] special;
    logic [15:0][BITS_W-1:0] align;
  } price_tables_t;

  // beat fields
  typedef struct packed {
    logic [17:0] reserved;
    logic first;
    logic last;
    logic [31:0] cand1_dist;
    logic [6:0] cand1_len;
    logic [31:0] cand0_dist;
    logic [6:0] cand0_len;
    logic [6:0] rep1_len;
    logic [6:0] rep0_len;
    logic [7:0] rep0_byte;
    logic [7:0] literal;
  } beat_t;

  // other-model indices
  localparam int OM_IS_MATCH = 0;
  localparam int OM_IS_REP = 12;
  localparam int OM_IS_REP_G0 = 24;
  localparam int OM_IS_REP_G1 = 36;
  localparam int OM_IS_REP_G2 = 48;
  localparam int OM_IS_REP0_LONG = 60;
  localparam int OM_SLOT = 72;
  localparam int OM_SPECIAL = 328;
  localparam int OM_ALIGN = 442;
  localparam int OM_LEN = 458;
  localparam int OM_REP_LEN = 732;
  localparam int OM_TOTAL = 1006;

  // offsets inside a length coder
  localparam int LC_CHOICE = 0;
  localparam int LC_CHOICE2 = 1;
  localparam int LC_LOW = 2;
  localparam int LC_MID = 10;
  localparam int LC_HIGH = 18;

  localparam logic [10:0] PROB_INIT = 11'd1024;

endpackage
