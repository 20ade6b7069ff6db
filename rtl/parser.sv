module parser
  import lze_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  init,
  input  logic                  step,
  input  logic [4:0]            pos,
  input  logic [5:0]            win_h,
  input  logic                  win_first,
  input  logic                  win_last,
  input  price_tables_t         tables,
  input  logic [LITP_W-1:0]     lit_plain,
  input  logic [LITP_W-1:0]     lit_matched,
  input  logic [3:0][31:0]      next_dist,
  input  logic [3:0]            next_ge1,
  input  logic [3:0]            next_ge2,
  input  logic [3:0]            next_r0eq,
  input  logic [3:0][31:0]      arc_dist,
  input  logic [3:0][6:0]       arc_len,
  input  logic [3:0][30:0]      arc_valid,
  input  logic [3:0][3:0][16:0] arc_class,
  output logic [32:0][4:0]      node_src,
  output logic [32:0][2:0]      node_kind,
  output logic [32:0][31:0]     node_dist,
  output logic [32:0]           node_flag,
  output logic [32:0]           node_matched
);

  localparam int ARCS = 31;

  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic              hi;
    logic [31:0]       distance;
    logic [4:0]        src;
    logic [2:0]        kind;
    logic              flag;
  } entry_t;

  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic              hi;
    logic [4:0]        src;
    logic [2:0]        kind;
    logic              flag;
  } held_t;

  function automatic logic [3:0] lit_next(input logic [3:0] s);
    if (s < 4'd4) begin
      return 4'd0;
    end else if (s < 4'd10) begin
      return s - 4'd3;
    end
    return s - 4'd6;
  endfunction

  function automatic logic [BITS_W-1:0] pick_bits(input logic is_rep, input logic [1:0] k,
                                                  input logic [BITS_W-1:0] match,
                                                  input logic [3:0][BITS_W-1:0] rep);
    return is_rep ? rep[k] : match;
  endfunction

  // node bank clock, on while a window is relaxed
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (init | step | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // current node; the cost and the rep flags are held in several copies,
  // because a single register would drive over a hundred adders
  logic [COST_W-1:0]        cur_cost;
  logic [3:0][COST_W-1:0]   cur_cost_lane;
  logic [3:0]               cur_state;
  logic [3:0][31:0]         cur_reps;
  logic [4:0]               cur_src;
  logic [2:0]               cur_kind;
  logic                     cur_flag;
  logic [2:0][5:0]          cur_ptr;
  logic [3:0]               cur_is_rep;
  logic [7:0][3:0]          cur_is_rep_group;
  logic [3:0][1:0]          cur_index;
  logic [3:0][BITS_W-1:0]   cur_arc_bits;
  logic [BITS_W-1:0]        cur_lit_bits;
  logic [BITS_W-1:0]        cur_short_bits;
  logic                     cur_short_ok;
  logic                     cur_short_long;

  // next node, held entry with its reps
  held_t                    nxt;
  logic [3:0][31:0]         nxt_reps;
  logic [2:0][5:0]          nxt_ptr;

  // nodes i+2 to i+32
  entry_t [ARCS-1:0]        bank;

  // final entries by node; rep 0 is kept as a value, and reps 1 to 3 as
  // pointers to the node whose rep 0 they are (33 to 35: reps 1 to 3 of node 0)
  logic [32:0][31:0]        fin_r0;
  logic [32:0][2:0][5:0]    fin_ptr;
  logic [32:0][4:0]         fin_src;
  logic [32:0][2:0]         fin_kind;
  logic [32:0]              fin_flag;
  logic [32:0]              fin_matched;

  // reps 1 to 3 of node 0
  logic [3:1][31:0]         base_reps;

  logic [3:0]               zero_state;
  logic [3:0][31:0]         zero_reps;
  logic                     zero_flag;

  assign zero_state = win_first ? 4'd0 : cur_state;
  assign zero_reps = win_first ? '0 : cur_reps;
  assign zero_flag = win_first ? 1'b0 : cur_flag;

  logic [2:0][5:0]          zero_ptr;

  assign zero_ptr = {6'd35, 6'd34, 6'd33};

  // literal and short rep to node i+1
  logic [LITP_W-1:0] lit_price;
  logic [COST_W:0]   lit_cost;
  logic [COST_W:0]   short_cost;
  logic              lit_win;
  logic              short_win;

  assign lit_price = (cur_state < 4'd7) ? lit_plain : lit_matched;

  cost_add #(.AW(BITS_W), .BW(LITP_W)) u_lit_add (
    .base (cur_cost),
    .a    (cur_lit_bits),
    .b    (lit_price),
    .sum  (lit_cost)
  );

  cost_add #(.AW(BITS_W), .BW(1)) u_short_add (
    .base (cur_cost),
    .a    (cur_short_bits),
    .b    (1'b0),
    .sum  (short_cost)
  );

  // sums are one bit wider than a cost and never wrap; only a sum below the
  // held cost is stored, so no stored cost needs saturating
  assign lit_win = (lit_cost < {1'b0, nxt.cost}) && !(cur_short_ok && short_cost < lit_cost);
  assign short_win = cur_short_ok && (short_cost < {1'b0, nxt.cost}) && (short_cost < lit_cost);

  // rep flags of node i+1 against the next beat, for both outcomes
  logic [3:0][31:0] cand_reps;
  logic [3:0]       cand_state;
  logic [3:0]       short_state;
  logic [5:0]       next_node;
  logic             next_at_end;

  assign cand_reps = init ? zero_reps : cur_reps;
  assign cand_state = init ? zero_state : lit_next(cur_state);
  assign short_state = (cur_state < 4'd7) ? 4'd9 : 4'd11;
  assign next_node = init ? 6'd0 : 6'(pos) + 6'd1;
  assign next_at_end = win_last && (next_node + 6'd1 == win_h);

  logic [3:0]      held_is_rep;
  logic [3:0][1:0] held_index;
  logic            held_short_ok;
  logic            held_short_long;
  logic [3:0]      cand_is_rep;
  logic [3:0][1:0] cand_index;
  logic            cand_short_ok;
  logic            cand_short_long;

  rep_match u_held_match (
    .reps       (nxt_reps),
    .distance       (next_dist),
    .ge1        (next_ge1),
    .ge2        (next_ge2),
    .r0eq       (next_r0eq),
    .at_end     (next_at_end),
    .is_rep     (held_is_rep),
    .index      (held_index),
    .short_ok   (held_short_ok),
    .short_long (held_short_long)
  );

  rep_match u_cand_match (
    .reps       (cand_reps),
    .distance       (next_dist),
    .ge1        (next_ge1),
    .ge2        (next_ge2),
    .r0eq       (next_r0eq),
    .at_end     (next_at_end),
    .is_rep     (cand_is_rep),
    .index      (cand_index),
    .short_ok   (cand_short_ok),
    .short_long (cand_short_long)
  );

  // state bit prices of node i+1, for each outcome
  logic [BITS_W-1:0]       held_lit_bits;
  logic [BITS_W-1:0]       held_match_bits;
  logic [BITS_W-1:0]       held_short_bits;
  logic [3:0][BITS_W-1:0]  held_rep_bits;
  logic [BITS_W-1:0]       cand_lit_bits;
  logic [BITS_W-1:0]       cand_match_bits;
  logic [BITS_W-1:0]       cand_short_bits;
  logic [3:0][BITS_W-1:0]  cand_rep_bits;
  logic [BITS_W-1:0]       srep_lit_bits;
  logic [BITS_W-1:0]       srep_match_bits;
  logic [BITS_W-1:0]       srep_short_bits;
  logic [3:0][BITS_W-1:0]  srep_rep_bits;

  // a held entry is a match or a rep, from a source below state 7 or not
  logic [3:0] held_state;

  assign held_state = (nxt.kind == KIND_MATCH) ? (nxt.hi ? 4'd10 : 4'd7) : (nxt.hi ? 4'd11 : 4'd8);

  state_bits u_held_bits (
    .state    (held_state),
    .tables   (tables),
    .lit      (held_lit_bits),
    .match    (held_match_bits),
    .shortrep (held_short_bits),
    .rep      (held_rep_bits)
  );

  state_bits u_cand_bits (
    .state    (cand_state),
    .tables   (tables),
    .lit      (cand_lit_bits),
    .match    (cand_match_bits),
    .shortrep (cand_short_bits),
    .rep      (cand_rep_bits)
  );

  state_bits u_srep_bits (
    .state    (short_state),
    .tables   (tables),
    .lit      (srep_lit_bits),
    .match    (srep_match_bits),
    .shortrep (srep_short_bits),
    .rep      (srep_rep_bits)
  );

  // node i+1 final entry
  logic                   take_lit;
  logic                   take_short;
  logic [COST_W-1:0]      new_cost;
  logic [3:0]             new_state;
  logic [3:0][31:0]       new_reps;
  logic [2:0][5:0]        new_ptr;
  logic [4:0]             new_src;
  logic [2:0]             new_kind;
  logic                   new_flag;
  logic [3:0]             new_is_rep;
  logic [3:0][1:0]        new_index;
  logic [3:0][BITS_W-1:0] new_arc_bits;
  logic [BITS_W-1:0]      new_lit_bits;
  logic [BITS_W-1:0]      new_short_bits;
  logic                   new_short_ok;
  logic                   new_short_long;

  assign take_lit = init | lit_win;
  assign take_short = !init & short_win;

  always_comb begin
    if (take_lit) begin
      new_cost = init ? '0 : lit_cost[COST_W-1:0];
      new_state = cand_state;
      new_reps = cand_reps;
      new_ptr = init ? zero_ptr : cur_ptr;
      new_src = pos;
      new_kind = KIND_LIT;
      new_flag = init ? zero_flag : 1'b0;
      new_is_rep = cand_is_rep;
      new_index = cand_index;
      for (int q = 0; q < 4; q++) begin
        new_arc_bits[q] = pick_bits(cand_is_rep[q], cand_index[q], cand_match_bits, cand_rep_bits);
      end
      new_lit_bits = cand_lit_bits;
      new_short_bits = cand_short_bits;
      new_short_ok = cand_short_ok;
      new_short_long = cand_short_long;
    end else if (take_short) begin
      new_cost = short_cost[COST_W-1:0];
      new_state = short_state;
      new_reps = cur_reps;
      new_ptr = cur_ptr;
      new_src = pos;
      new_kind = KIND_SHORTREP;
      new_flag = cur_short_long;
      new_is_rep = cand_is_rep;
      new_index = cand_index;
      for (int q = 0; q < 4; q++) begin
        new_arc_bits[q] = pick_bits(cand_is_rep[q], cand_index[q], srep_match_bits, srep_rep_bits);
      end
      new_lit_bits = srep_lit_bits;
      new_short_bits = srep_short_bits;
      new_short_ok = cand_short_ok;
      new_short_long = cand_short_long;
    end else begin
      new_cost = nxt.cost;
      new_state = held_state;
      new_reps = nxt_reps;
      new_ptr = nxt_ptr;
      new_src = nxt.src;
      new_kind = nxt.kind;
      new_flag = nxt.flag;
      new_is_rep = held_is_rep;
      new_index = held_index;
      for (int q = 0; q < 4; q++) begin
        new_arc_bits[q] = pick_bits(held_is_rep[q], held_index[q], held_match_bits, held_rep_bits);
      end
      new_lit_bits = held_lit_bits;
      new_short_bits = held_short_bits;
      new_short_ok = held_short_ok;
      new_short_long = held_short_long;
    end
  end

  // matches and reps to nodes i+2 to i+32
  logic [ARCS-1:0][3:0][COST_W:0]   arc_cost;
  logic [ARCS-1:0][3:0]             arc_win;
  entry_t [ARCS-1:0]                update;

  for (genvar m = 0; m < ARCS; m++) begin : g_arc
    logic [3:0][16:0] len_price;
    logic [3:0][16:0] class_price;
    logic [3:0]       below;
    logic [3:0][3:0]  no_more;

    for (genvar q = 0; q < 4; q++) begin : g_lane
      assign len_price[q] = cur_is_rep_group[m / 4][q] ? 17'(tables.rep_len[m]) : 17'(tables.match_len[m]);
      assign class_price[q] = cur_is_rep_group[m / 4][q] ? '0 : arc_class[q][(m < 3) ? m : 3];
      assign arc_cost[m][q] = 21'(cur_cost_lane[q]) + 21'(cur_arc_bits[q]) + 21'(len_price[q]) + 21'(class_price[q]);

      assign below[q] = arc_valid[q][m] && (arc_cost[m][q] < {1'b0, bank[m].cost});
    end

    // pairwise order, ties to the lower q
    always_comb begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          if (b < a) begin
            no_more[a][b] = !(arc_valid[b][m] && arc_cost[m][b] <= arc_cost[m][a]);
          end else if (b > a) begin
            no_more[a][b] = !(arc_valid[b][m] && arc_cost[m][b] < arc_cost[m][a]);
          end else begin
            no_more[a][b] = 1'b1;
          end
        end
        arc_win[m][a] = below[a] && (&no_more[a]);
      end
    end

    always_comb begin
      update[m] = bank[m];
      for (int q = 0; q < 4; q++) begin
        if (arc_win[m][q]) begin
          update[m].cost = arc_cost[m][q][COST_W-1:0];
          update[m].hi = (cur_state >= 4'd7);
          update[m].distance = arc_dist[q];
          update[m].src = pos;
          update[m].kind = cur_is_rep[q] ? (KIND_REP0 + {1'b0, cur_index[q]}) : KIND_MATCH;
          update[m].flag = (7'(m + 2) < arc_len[q]);
        end
      end
    end
  end

  // reps of node i+2, formed per lane and for the held entry before the win is known
  function automatic logic [3:0][31:0] grow(input logic [3:0][31:0] base, input logic [31:0] distance,
                                            input logic [2:0] kind);
    logic [3:0][31:0] reps;
    reps[0] = distance;
    reps[1] = (kind == KIND_REP0) ? base[1] : base[0];
    reps[2] = (kind == KIND_REP0 || kind == KIND_REP1) ? base[2] : base[1];
    reps[3] = (kind == KIND_MATCH || kind == KIND_REP3) ? base[2] : base[3];
    return reps;
  endfunction

  // the same on pointers; the source node stands for its own rep 0
  function automatic logic [2:0][5:0] grow_ptr(input logic [5:0] source, input logic [2:0][5:0] base,
                                               input logic [2:0] kind);
    logic [2:0][5:0] ptr;
    ptr[0] = (kind == KIND_REP0) ? base[0] : source;
    ptr[1] = (kind == KIND_REP0 || kind == KIND_REP1) ? base[1] : base[0];
    ptr[2] = (kind == KIND_MATCH || kind == KIND_REP3) ? base[1] : base[2];
    return ptr;
  endfunction

  logic [3:0][3:0][31:0] lane_reps;
  logic [3:0][2:0][5:0]  lane_ptr;
  logic [3:0][2:0]       lane_kind;
  logic [2:0][5:0]       held_ptr;
  logic [3:0][31:0]      held_reps;
  logic [3:0][31:0]      grow_reps;
  logic [2:0][5:0]       grow_ptrs;

  assign held_ptr = grow_ptr(6'(bank[0].src), fin_ptr[bank[0].src], bank[0].kind);
  assign held_reps[0] = bank[0].distance;

  // pointer lookup
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      held_reps[k + 1] = '0;
      for (int n = 0; n < 33; n++) begin
        if (held_ptr[k] == 6'(n)) begin
          held_reps[k + 1] = fin_r0[n];
        end
      end
      for (int z = 1; z < 4; z++) begin
        if (held_ptr[k] == 6'(32 + z)) begin
          held_reps[k + 1] = base_reps[z];
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lane_kind[q] = cur_is_rep[q] ? (KIND_REP0 + {1'b0, cur_index[q]}) : KIND_MATCH;
      lane_reps[q] = grow(cur_reps, arc_dist[q], lane_kind[q]);
      lane_ptr[q] = grow_ptr(6'(pos), cur_ptr, lane_kind[q]);
    end
    grow_reps = (|arc_win[0]) ? '0 : held_reps;
    grow_ptrs = (|arc_win[0]) ? '0 : held_ptr;
    for (int q = 0; q < 4; q++) begin
      grow_reps = grow_reps | ({128{arc_win[0][q]}} & lane_reps[q]);
      grow_ptrs = grow_ptrs | ({18{arc_win[0][q]}} & lane_ptr[q]);
    end
  end

  // bank registers
  logic [5:0] fin_index;

  assign fin_index = init ? 6'd0 : 6'(pos) + 6'd1;

  // the node bank clock runs only for init, step and reset, so these load
  // on every edge of it; what a reset cycle loads is overwritten by init
  always_ff @(posedge gclk) begin
    cur_cost <= new_cost;
    cur_cost_lane <= {4{new_cost}};
    cur_state <= new_state;
    cur_reps <= new_reps;
    cur_src <= new_src;
    cur_kind <= new_kind;
    cur_flag <= new_flag;
    cur_ptr <= new_ptr;
    cur_is_rep <= new_is_rep;
    cur_is_rep_group <= {8{new_is_rep}};
    cur_index <= new_index;
    cur_arc_bits <= new_arc_bits;
    cur_lit_bits <= new_lit_bits;
    cur_short_bits <= new_short_bits;
    cur_short_ok <= new_short_ok;
    cur_short_long <= new_short_long;

    nxt.cost <= init ? COST_MAX : update[0].cost;
    nxt.hi <= update[0].hi;
    nxt.src <= update[0].src;
    nxt.kind <= update[0].kind;
    nxt.flag <= update[0].flag;
    nxt_reps <= grow_reps;
    nxt_ptr <= grow_ptrs;
    for (int m = 0; m < ARCS - 1; m++) begin
      bank[m] <= update[m + 1];
      if (init) begin
        bank[m].cost <= COST_MAX;
      end
    end
    bank[ARCS-1] <= '{cost: COST_MAX, default: '0};
  end

  // final entries are written a cycle late from the current node, one
  // clock gate per node; nothing reads a node before the next step
  logic [32:0] fin_clk;
  logic        fin_pending;
  logic [5:0]  fin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_pending <= 1'b0;
    end else begin
      fin_pending <= init | step;
    end
    fin_last <= fin_index;
  end

  for (genvar n = 0; n < 33; n++) begin : g_fin
    clock_gate u_gate (
      .clk     (clk),
      .en      (fin_pending & (fin_last == 6'(n))),
      .test_en (scan_en),
      .gclk    (fin_clk[n])
    );

    logic [31:0]     r0;
    logic [2:0][5:0] ptr;
    logic [4:0]      src;
    logic [2:0]      kind;
    logic            flag;
    logic            matched;

    always_ff @(posedge fin_clk[n]) begin
      r0 <= cur_reps[0];
      ptr <= cur_ptr;
      src <= cur_src;
      kind <= cur_kind;
      flag <= cur_flag;
      matched <= (cur_state >= 4'd7);
    end

    assign fin_r0[n] = r0;
    assign fin_ptr[n] = ptr;
    assign fin_src[n] = src;
    assign fin_kind[n] = kind;
    assign fin_flag[n] = flag;
    assign fin_matched[n] = matched;
  end

  // reps 1 to 3 of node 0, held through the window; node H stays in the
  // current node registers and becomes node 0 of the next window
  logic base_clk;

  clock_gate u_base_gate (
    .clk     (clk),
    .en      (init),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_reps <= zero_reps[3:1];
  end

  assign node_dist = fin_r0;

  assign node_src = fin_src;
  assign node_kind = fin_kind;
  assign node_flag = fin_flag;
  assign node_matched = fin_matched;

endmodule
