module lze_engine #(
  localparam int SCAN_CHAINS = 24
) (
  // engine clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // pass-through clock and reset
  input  logic                   pt_clk,
  input  logic                   pt_rst_n,

  // register clock and reset
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // candidate beats
  input  logic                   cand_valid,
  output logic                   cand_ready,
  input  logic [127:0]           cand_data,

  // byte stream
  output logic                   byte_valid,
  input  logic                   byte_ready,
  output logic [31:0]            byte_data,
  output logic [3:0]             byte_keep,
  output logic                   byte_last,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // pass-through
  input  logic [511:0]           pt_in_data,
  input  logic [31:0]            pt_in_side,
  input  logic                   pt_in_valid,
  output logic [511:0]           pt_out_data,
  output logic [31:0]            pt_out_side,
  output logic                   pt_out_valid,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
  import lze_pkg::*;

  logic rst;
  logic pt_rst;
  logic reg_rst;

  // window buffer
  logic         win_ren;
  logic [6:0]   win_raddr;
  logic [63:0]  win_rdata_lo;
  logic [63:0]  win_rdata_hi;
  logic         win_wen;
  logic [6:0]   win_waddr;
  logic [127:0] win_wdata;

  // windows to the parser
  logic             win_valid;
  logic [5:0]       win_h;
  logic             win_first;
  logic             win_last;
  logic [5:0]       loaded;
  logic [32:0][31:0] node_r0;
  logic [31:0] start_r1;
  logic [31:0][7:0] node_lit;
  logic [31:0][7:0] node_r0byte;
  logic [7:0]       prev0;
  logic             beat_rd;
  logic [4:0]       beat_idx;
  logic [127:0]     beat_data;
  logic             win_done;

  // model init
  logic init_req;
  logic init_done;

  // literal gather
  logic             lp_start;
  logic [5:0]       lp_req;
  logic [5:0][6:0]  lp_addr;
  logic [5:0]       lp_gnt;
  logic [5:0][63:0] lit_rdata;
  logic [5:0]       lp_rvalid;
  logic             lp_valid;
  logic [9:0]       lp_plain;
  logic [9:0]       lp_matched;
  logic             lp_pop;

  // price tables
  price_tables_t tables;
  logic          refresh_start;
  logic          refresh_done;
  logic [1:0]       rf_req;
  logic [1:0][6:0]  rf_addr;
  logic [1:0]       rf_gnt;
  logic [1:0][63:0] oth_rdata;
  logic [1:0]       rf_rvalid;

  // slot-price macros
  logic        slot0_ren;
  logic [5:0]  slot0_raddr;
  logic [63:0] slot0_rdata;
  logic        slot1_ren;
  logic [5:0]  slot1_raddr;
  logic [63:0] slot1_rdata;
  logic        slot0_wen;
  logic [5:0]  slot0_waddr;
  logic [63:0] slot0_wdata;
  logic [63:0] slot0_wmask;
  logic        slot1_wen;
  logic [5:0]  slot1_waddr;
  logic [63:0] slot1_wdata;
  logic [63:0] slot1_wmask;

  // decisions
  logic      parse_busy;
  logic      dec_valid;
  decision_t dec;
  logic      dec_ready;

  // model macros
  logic [5:0]       litm_ren;
  logic [5:0][6:0]  litm_raddr;
  logic [5:0][63:0] litm_rdata;
  logic [5:0]       litm_wen;
  logic [5:0][6:0]  litm_waddr;
  logic [5:0][63:0] litm_wdata;
  logic [1:0]       othm_ren;
  logic [1:0][6:0]  othm_raddr;
  logic [1:0][63:0] othm_rdata;
  logic [1:0]       othm_wen;
  logic [1:0][6:0]  othm_waddr;
  logic [1:0][63:0] othm_wdata;

  // counters and status
  logic [31:0] cnt_streams;
  logic [31:0] cnt_positions;
  logic [31:0] cnt_bytes;
  logic        in_idle;
  logic        core_idle;
  logic        coder_idle;
  logic        engine_idle;
  logic        hold;
  logic        cfg_valid;

  // mailbox
  logic        mbox_req;
  logic        mbox_hold;
  logic        mbox_ack;
  logic [31:0] snap_streams;
  logic [31:0] snap_positions;
  logic [31:0] snap_bytes;
  logic        snap_idle;
  logic        snap_aborted;

  // window start
  logic gather_go;
  logic gather_started;
  logic init_ready;

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_pt_rst_sync (
    .clk   (pt_clk),
    .rst_n (pt_rst_n),
    .rst   (pt_rst)
  );

  reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // window buffer macros
  sram_1r1w_128x64 u_win_lo (
    .clk   (clk),
    .ren   (win_ren),
    .raddr (win_raddr),
    .rdata (win_rdata_lo),
    .wen   (win_wen),
    .waddr (win_waddr),
    .wdata (win_wdata[63:0]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_win_hi (
    .clk   (clk),
    .ren   (win_ren),
    .raddr (win_raddr),
    .rdata (win_rdata_hi),
    .wen   (win_wen),
    .waddr (win_waddr),
    .wdata (win_wdata[127:64]),
    .wmask ('1)
  );

  // literal-model macros
  sram_1r1w_128x64 u_lit0 (
    .clk   (clk),
    .ren   (litm_ren[0]),
    .raddr (litm_raddr[0]),
    .rdata (litm_rdata[0]),
    .wen   (litm_wen[0]),
    .waddr (litm_waddr[0]),
    .wdata (litm_wdata[0]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_lit1 (
    .clk   (clk),
    .ren   (litm_ren[1]),
    .raddr (litm_raddr[1]),
    .rdata (litm_rdata[1]),
    .wen   (litm_wen[1]),
    .waddr (litm_waddr[1]),
    .wdata (litm_wdata[1]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_lit2 (
    .clk   (clk),
    .ren   (litm_ren[2]),
    .raddr (litm_raddr[2]),
    .rdata (litm_rdata[2]),
    .wen   (litm_wen[2]),
    .waddr (litm_waddr[2]),
    .wdata (litm_wdata[2]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_lit3 (
    .clk   (clk),
    .ren   (litm_ren[3]),
    .raddr (litm_raddr[3]),
    .rdata (litm_rdata[3]),
    .wen   (litm_wen[3]),
    .waddr (litm_waddr[3]),
    .wdata (litm_wdata[3]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_lit4 (
    .clk   (clk),
    .ren   (litm_ren[4]),
    .raddr (litm_raddr[4]),
    .rdata (litm_rdata[4]),
    .wen   (litm_wen[4]),
    .waddr (litm_waddr[4]),
    .wdata (litm_wdata[4]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_lit5 (
    .clk   (clk),
    .ren   (litm_ren[5]),
    .raddr (litm_raddr[5]),
    .rdata (litm_rdata[5]),
    .wen   (litm_wen[5]),
    .waddr (litm_waddr[5]),
    .wdata (litm_wdata[5]),
    .wmask ('1)
  );

  // other-model macros
  sram_1r1w_128x64 u_oth0 (
    .clk   (clk),
    .ren   (othm_ren[0]),
    .raddr (othm_raddr[0]),
    .rdata (othm_rdata[0]),
    .wen   (othm_wen[0]),
    .waddr (othm_waddr[0]),
    .wdata (othm_wdata[0]),
    .wmask ('1)
  );

  sram_1r1w_128x64 u_oth1 (
    .clk   (clk),
    .ren   (othm_ren[1]),
    .raddr (othm_raddr[1]),
    .rdata (othm_rdata[1]),
    .wen   (othm_wen[1]),
    .waddr (othm_waddr[1]),
    .wdata (othm_wdata[1]),
    .wmask ('1)
  );

  // slot-price macros
  sram_1r1w_64x64 u_slot0 (
    .clk   (clk),
    .ren   (slot0_ren),
    .raddr (slot0_raddr),
    .rdata (slot0_rdata),
    .wen   (slot0_wen),
    .waddr (slot0_waddr),
    .wdata (slot0_wdata),
    .wmask (slot0_wmask)
  );

  sram_1r1w_64x64 u_slot1 (
    .clk   (clk),
    .ren   (slot1_ren),
    .raddr (slot1_raddr),
    .rdata (slot1_rdata),
    .wen   (slot1_wen),
    .waddr (slot1_waddr),
    .wdata (slot1_wdata),
    .wmask (slot1_wmask)
  );

  // input, window buffer and load
  cand_in u_cand_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .hold         (hold),
    .cfg_valid    (cfg_valid),
    .win_ren      (win_ren),
    .win_raddr    (win_raddr),
    .win_rdata_lo (win_rdata_lo),
    .win_rdata_hi (win_rdata_hi),
    .win_wen      (win_wen),
    .win_waddr    (win_waddr),
    .win_wdata    (win_wdata),
    .win_valid    (win_valid),
    .win_h        (win_h),
    .win_first    (win_first),
    .win_last     (win_last),
    .node_r0      (node_r0),
    .start_r1     (start_r1),
    .node_lit     (node_lit),
    .node_r0byte  (node_r0byte),
    .prev0        (prev0),
    .loaded       (loaded),
    .beat_rd      (beat_rd),
    .beat_idx     (beat_idx),
    .beat_data    (beat_data),
    .win_done     (win_done),
    .init_req     (init_req),
    .init_done    (init_done),
    .in_idle      (in_idle)
  );

  // literal gather starts once per window with its first loaded position, a
  // first window only after its model init, which may end before or after
  // the window is loaded
  assign gather_go = (win_first ? win_valid : (loaded != 6'd0)) & ~gather_started & (~win_first | init_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_started <= 1'b0;
      init_ready <= 1'b0;
      lp_start <= 1'b0;
    end else begin
      lp_start <= gather_go;
      if (win_done)
        gather_started <= 1'b0;
      else if (gather_go)
        gather_started <= 1'b1;
      if (init_done)
        init_ready <= 1'b1;
      else if (gather_go & win_first)
        init_ready <= 1'b0;
    end
  end

  lit_pricer u_lit_pricer (
    .clk         (clk),
    .rst         (rst),
    .start       (lp_start),
    .win_h       (win_h),
    .node_lit    (node_lit),
    .node_r0byte (node_r0byte),
    .prev0       (prev0),
    .loaded      (loaded),
    .lp_req      (lp_req),
    .lp_addr     (lp_addr),
    .lp_gnt      (lp_gnt),
    .lit_rdata   (lit_rdata),
    .lp_rvalid   (lp_rvalid),
    .lp_valid    (lp_valid),
    .lp_plain    (lp_plain),
    .lp_matched  (lp_matched),
    .lp_pop      (lp_pop)
  );

  // lanes, parser and backtrack
  parse_core u_parse_core (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_h       (win_h),
    .win_first   (win_first),
    .win_last    (win_last),
    .node_r0     (node_r0),
    .start_r1    (start_r1),
    .node_lit    (node_lit),
    .node_r0byte (node_r0byte),
    .prev0       (prev0),
    .beat_rd     (beat_rd),
    .beat_idx    (beat_idx),
    .beat_data   (beat_data),
    .lp_valid    (lp_valid),
    .lp_plain    (lp_plain),
    .lp_matched  (lp_matched),
    .lp_pop      (lp_pop),
    .tables      (tables),
    .slot0_ren   (slot0_ren),
    .slot0_raddr (slot0_raddr),
    .slot0_rdata (slot0_rdata),
    .slot1_ren   (slot1_ren),
    .slot1_raddr (slot1_raddr),
    .slot1_rdata (slot1_rdata),
    .parse_busy  (parse_busy),
    .win_done    (win_done),
    .dec_valid   (dec_valid),
    .dec         (dec),
    .dec_ready   (dec_ready),
    .core_idle   (core_idle)
  );

  // range coder and byte output
  code_core u_code_core (
    .clk           (clk),
    .rst           (rst),
    .dec_valid     (dec_valid),
    .dec           (dec),
    .dec_ready     (dec_ready),
    .init_req      (init_req),
    .init_done     (init_done),
    .refresh_start (refresh_start),
    .refresh_done  (refresh_done),
    .litm_ren      (litm_ren),
    .litm_raddr    (litm_raddr),
    .litm_rdata    (litm_rdata),
    .litm_wen      (litm_wen),
    .litm_waddr    (litm_waddr),
    .litm_wdata    (litm_wdata),
    .lp_req        (lp_req),
    .lp_addr       (lp_addr),
    .lp_gnt        (lp_gnt),
    .lit_rdata     (lit_rdata),
    .lp_rvalid     (lp_rvalid),
    .othm_ren      (othm_ren),
    .othm_raddr    (othm_raddr),
    .othm_rdata    (othm_rdata),
    .othm_wen      (othm_wen),
    .othm_waddr    (othm_waddr),
    .othm_wdata    (othm_wdata),
    .rf_req        (rf_req),
    .rf_addr       (rf_addr),
    .rf_gnt        (rf_gnt),
    .oth_rdata     (oth_rdata),
    .rf_rvalid     (rf_rvalid),
    .byte_valid    (byte_valid),
    .byte_ready    (byte_ready),
    .byte_data     (byte_data),
    .byte_keep     (byte_keep),
    .byte_last     (byte_last),
    .cnt_streams   (cnt_streams),
    .cnt_positions (cnt_positions),
    .cnt_bytes     (cnt_bytes),
    .coder_idle    (coder_idle)
  );

  // price tables
  price_refresh u_price_refresh (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .refresh_start (refresh_start),
    .refresh_done  (refresh_done),
    .rf_req        (rf_req),
    .rf_addr       (rf_addr),
    .rf_gnt        (rf_gnt),
    .oth_rdata     (oth_rdata),
    .rf_rvalid     (rf_rvalid),
    .tables        (tables),
    .slot0_wen     (slot0_wen),
    .slot0_waddr   (slot0_waddr),
    .slot0_wdata   (slot0_wdata),
    .slot0_wmask   (slot0_wmask),
    .slot1_wen     (slot1_wen),
    .slot1_waddr   (slot1_waddr),
    .slot1_wdata   (slot1_wdata),
    .slot1_wmask   (slot1_wmask)
  );

  // mailbox, engine side
  assign engine_idle = in_idle & core_idle & coder_idle;

  mailbox_engine u_mailbox_engine (
    .clk            (clk),
    .rst            (rst),
    .mbox_req       (mbox_req),
    .mbox_hold      (mbox_hold),
    .mbox_ack       (mbox_ack),
    .snap_streams   (snap_streams),
    .snap_positions (snap_positions),
    .snap_bytes     (snap_bytes),
    .snap_idle      (snap_idle),
    .snap_aborted   (snap_aborted),
    .hold           (hold),
    .cfg_valid      (cfg_valid),
    .cnt_streams    (cnt_streams),
    .cnt_positions  (cnt_positions),
    .cnt_bytes      (cnt_bytes),
    .idle           (engine_idle)
  );

  // register file
  reg_port u_reg_port (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .mbox_req       (mbox_req),
    .mbox_hold      (mbox_hold),
    .mbox_ack       (mbox_ack),
    .snap_streams   (snap_streams),
    .snap_positions (snap_positions),
    .snap_bytes     (snap_bytes),
    .snap_idle      (snap_idle),
    .snap_aborted   (snap_aborted)
  );

  // pass-through stages
  pt_pipe u_pt_pipe (
    .clk       (pt_clk),
    .rst       (pt_rst),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_side   (pt_in_side),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_side  (pt_out_side)
  );
endmodule
