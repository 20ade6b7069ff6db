module parse_core
  import lze_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              win_valid,
  input  logic [5:0]        win_h,
  input  logic              win_first,
  input  logic              win_last,
  input  logic [32:0][31:0] node_r0,
  input  logic [31:0]       start_r1,
  input  logic [31:0][7:0]  node_lit,
  input  logic [31:0][7:0]  node_r0byte,
  input  logic [7:0]        prev0,
  output logic              beat_rd,
  output logic [4:0]        beat_idx,
  input  logic [127:0]      beat_data,
  input  logic              lp_valid,
  input  logic [9:0]        lp_plain,
  input  logic [9:0]        lp_matched,
  output logic              lp_pop,
  input  price_tables_t     tables,
  output logic              slot0_ren,
  output logic [5:0]        slot0_raddr,
  input  logic [63:0]       slot0_rdata,
  output logic              slot1_ren,
  output logic [5:0]        slot1_raddr,
  input  logic [63:0]       slot1_rdata,
  output logic              parse_busy,
  output logic              win_done,
  output logic              dec_valid,
  output decision_t         dec,
  input  logic              dec_ready,
  output logic              core_idle
);

  localparam int LANES = 4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TRACE
  } phase_t;

  // window control
  phase_t     phase;
  logic [5:0] cycle;
  logic       armed;
  logic [5:0] lit_count;
  logic       run;
  logic       trace_start;
  logic       run_end;
  logic       trace_busy;
  logic       fifo_empty;

  assign run = (phase == RUN);
  assign run_end = run && (cycle == win_h + 6'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      cycle <= '0;
      armed <= 1'b1;
      trace_start <= 1'b0;
    end else begin
      trace_start <= run_end;
      case (phase)
        IDLE: begin
          cycle <= '0;
          if (win_valid && armed && lit_count >= win_h) begin
            phase <= RUN;
          end
        end
        RUN: begin
          cycle <= cycle + 6'd1;
          if (run_end) begin
            phase <= TRACE;
          end
        end
        default: begin
          if (win_done) begin
            phase <= IDLE;
            armed <= 1'b0;
          end
        end
      endcase
      // a window is taken once, and the next one only after win_valid fell
      if (!win_valid) begin
        armed <= 1'b1;
      end
    end
  end

  assign parse_busy = run;

  // literal prices of the window, gathered before the relaxation starts
  logic [31:0][LITP_W-1:0] lit_plain;
  logic [31:0][LITP_W-1:0] lit_matched;
  logic [LITP_W-1:0]       plain_q;
  logic [LITP_W-1:0]       matched_q;
  logic [4:0]              lit_index;

  assign lp_pop = lp_valid && !run && (lit_count < 6'd32);
  assign lit_index = cycle[4:0] - 5'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      lit_count <= '0;
    end else if (run_end) begin
      lit_count <= '0;
    end else if (lp_pop) begin
      lit_count <= lit_count + 6'd1;
    end
  end

  // one clock gate per position
  logic [31:0] lit_clk;

  for (genvar p = 0; p < 32; p++) begin : g_lit
    clock_gate u_gate (
      .clk     (clk),
      .en      (lp_pop && lit_count[4:0] == 5'(p)),
      .test_en (scan_en),
      .gclk    (lit_clk[p])
    );

    logic [LITP_W-1:0] plain;
    logic [LITP_W-1:0] matched;

    always_ff @(posedge lit_clk[p]) begin
      plain <= lp_plain;
      matched <= lp_matched;
    end

    assign lit_plain[p] = plain;
    assign lit_matched[p] = matched;
  end

  always_ff @(posedge clk) begin
    plain_q <= lit_plain[lit_index];
    matched_q <= lit_matched[lit_index];
  end

  // beat reads, one position per cycle
  logic [4:0] read_pos1;
  logic [4:0] read_pos2;
  logic       read_valid1;
  logic       read_valid2;
  logic       fetch;

  assign beat_rd = run && (cycle < win_h);
  assign beat_idx = cycle[4:0];
  assign fetch = run && (cycle == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= beat_rd;
      read_valid2 <= read_valid1;
    end
    read_pos1 <= beat_idx;
    read_pos2 <= read_pos1;
  end

  // lane inputs, stage 1
  beat_t                   beat;
  logic [LANES-1:0][31:0]  lane_dist;
  logic [LANES-1:0][6:0]   lane_len;
  logic [LANES-1:0][5:0]   lane_slot;
  logic [LANES-1:0][63:0]  lane_slot_price;
  logic [31:0]             r0_next;
  logic                    r0_moves;
  logic                    track_valid;
  logic [31:0]             r0_track;
  logic [31:0]             r1_track;
  logic                    moves;
  logic [LANES-1:0][BITS_W-1:0] lane_footer;
  logic [BITS_W-1:0]       r0_footer;
  logic [BITS_W-1:0]       r1_footer;

  assign beat = beat_t'(beat_data);
  assign lane_dist[0] = r0_track;
  assign lane_dist[1] = r1_track;
  // at fetch, lanes 2 and 3 take node 0's R0 and R1 for their slot and footer
  assign lane_dist[2] = fetch ? node_r0[0] : beat.cand0_dist;
  assign lane_dist[3] = fetch ? start_r1 : beat.cand1_dist;
  assign lane_len[0] = beat.rep0_len;
  assign lane_len[1] = beat.rep1_len;
  assign lane_len[2] = beat.cand0_len;
  assign lane_len[3] = beat.cand1_len;

  // R0 and R1 tracked beat by beat from node 0
  assign moves = (beat.cand0_len >= 7'd2) && (beat.cand0_dist != r0_track);

  logic track_clk;

  clock_gate u_track_gate (
    .clk     (clk),
    .en      (fetch || (read_valid2 && moves)),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (fetch) begin
      r0_track <= node_r0[0];
      r1_track <= start_r1;
      r0_footer <= lane_footer[2];
      r1_footer <= lane_footer[3];
    end else begin
      r1_track <= r0_track;
      r0_track <= beat.cand0_dist;
      r1_footer <= r0_footer;
      r0_footer <= lane_footer[2];
    end
  end

  always_ff @(posedge clk) begin
    r0_next <= moves ? beat.cand0_dist : r0_track;
    r0_moves <= moves;
    track_valid <= read_valid2 && !rst;
  end

  // slot prices: lanes 2 and 3 read the macros, R0 and R1 are tracked
  logic        fetch_q;
  logic [63:0] r0_price;
  logic [63:0] r1_price;

  assign slot0_ren = fetch || read_valid2;
  assign slot1_ren = fetch || read_valid2;
  assign slot0_raddr = lane_slot[2];
  assign slot1_raddr = lane_slot[3];

  logic price_clk;

  clock_gate u_price_gate (
    .clk     (clk),
    .en      (fetch_q || (track_valid && r0_moves)),
    .test_en (scan_en),
    .gclk    (price_clk)
  );

  always_ff @(posedge clk) begin
    fetch_q <= fetch;
  end

  always_ff @(posedge price_clk) begin
    r0_price <= slot0_rdata;
    r1_price <= fetch_q ? slot1_rdata : r0_price;
  end

  assign lane_slot_price[0] = r0_price;
  assign lane_slot_price[1] = r1_price;
  assign lane_slot_price[2] = slot0_rdata;
  assign lane_slot_price[3] = slot1_rdata;

  // lanes
  logic [LANES-1:0][31:0]       next_dist;
  logic [LANES-1:0]             next_ge1;
  logic [LANES-1:0]             next_ge2;
  logic [LANES-1:0]             next_r0eq;
  logic [LANES-1:0][31:0]       arc_dist;
  logic [LANES-1:0][6:0]        arc_len;
  logic [LANES-1:0][30:0]       arc_valid;
  logic [LANES-1:0][3:0][16:0]  arc_class;

  logic [LANES-1:0][BITS_W-1:0] footer_in;

  assign footer_in[0] = r0_footer;
  assign footer_in[1] = r1_footer;
  assign footer_in[2] = '0;
  assign footer_in[3] = '0;

  for (genvar q = 0; q < LANES; q++) begin : g_lane
    price_lane #(.TRACKED(q < 2)) u_lane (
      .clk        (clk),
      .pos        (read_pos2),
      .distance       (lane_dist[q]),
      .len        (lane_len[q]),
      .win_h      (win_h),
      .win_last   (win_last),
      .node_r0    (node_r0),
      .r0_next    (r0_next),
      .slot_price (lane_slot_price[q]),
      .tables     (tables),
      .footer_in  (footer_in[q]),
      .slot       (lane_slot[q]),
      .footer     (lane_footer[q]),
      .info_dist  (next_dist[q]),
      .info_ge1   (next_ge1[q]),
      .info_ge2   (next_ge2[q]),
      .info_r0eq  (next_r0eq[q]),
      .arc_dist   (arc_dist[q]),
      .arc_len    (arc_len[q]),
      .arc_valid  (arc_valid[q]),
      .arc_class  (arc_class[q])
    );
  end

  // relaxation: node 0 at cycle 4, node i at cycle i+5
  logic        relax_init;
  logic        relax_step;
  logic [4:0]  relax_pos;

  assign relax_init = run && (cycle == 6'd4);
  assign relax_step = run && (cycle >= 6'd5);
  assign relax_pos = cycle[4:0] - 5'd5;

  logic [32:0][4:0]  node_src;
  logic [32:0][2:0]  node_kind;
  logic [32:0][31:0] node_dist;
  logic [32:0]       node_flag;
  logic [32:0]       node_matched;

  parser u_parser (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .init         (relax_init),
    .step         (relax_step),
    .pos          (relax_pos),
    .win_h        (win_h),
    .win_first    (win_first),
    .win_last     (win_last),
    .tables       (tables),
    .lit_plain    (plain_q),
    .lit_matched  (matched_q),
    .next_dist    (next_dist),
    .next_ge1     (next_ge1),
    .next_ge2     (next_ge2),
    .next_r0eq    (next_r0eq),
    .arc_dist     (arc_dist),
    .arc_len      (arc_len),
    .arc_valid    (arc_valid),
    .arc_class    (arc_class),
    .node_src     (node_src),
    .node_kind    (node_kind),
    .node_dist    (node_dist),
    .node_flag    (node_flag),
    .node_matched (node_matched)
  );

  backtrack u_backtrack (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (trace_start),
    .win_h        (win_h),
    .win_last     (win_last),
    .node_src     (node_src),
    .node_kind    (node_kind),
    .node_dist    (node_dist),
    .node_flag    (node_flag),
    .node_matched (node_matched),
    .node_lit     (node_lit),
    .node_r0byte  (node_r0byte),
    .prev0        (prev0),
    .busy         (trace_busy),
    .win_done     (win_done),
    .fifo_empty   (fifo_empty),
    .dec_valid    (dec_valid),
    .dec          (dec),
    .dec_ready    (dec_ready)
  );

  assign core_idle = (phase == IDLE) && !trace_busy && (lit_count == '0) && fifo_empty && !dec_valid;

endmodule
