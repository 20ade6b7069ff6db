module lit_pricer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [5:0]           win_h,
  input  logic [31:0][7:0]     node_lit,
  input  logic [31:0][7:0]     node_r0byte,
  input  logic [7:0]           prev0,
  input  logic [5:0]           loaded,
  output logic [5:0]           lp_req,
  output logic [5:0][6:0]      lp_addr,
  input  logic [5:0]           lp_gnt,
  input  logic [5:0][63:0]     lit_rdata,
  input  logic [5:0]           lp_rvalid,
  output logic                 lp_valid,
  output logic [9:0]           lp_plain,
  output logic [9:0]           lp_matched,
  input  logic                 lp_pop
);

  // every position in flight holds one entry. requests 0 to 6 fetch the
  // plain path (request 0 serves levels 0 and 1, request L-1 level L).
  // requests 7 to 14 fetch the matched path while its bits equal the match
  // byte (request 7 serves level 0, and level 1 too when both sit in one
  // word, request 8 level 1 otherwise, request L+7 level L). past the first
  // differing bit the matched path takes the plain path's prices. each
  // returned word adds its prices to the two path sums of its entry.
  localparam int ENTRIES = 4;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int REQUESTS = 15;
  localparam int QUEUE = 2;
  localparam int MACROS = 6;

  function automatic logic [1:0] level_j(input logic [7:0] lit, input int level);
    logic [8:0] node;
    node = {1'b1, lit} >> (8 - level);
    return node[1:0];
  endfunction

  function automatic logic level_bit(input logic [7:0] lit, input int level);
    logic [7:0] shifted;
    shifted = lit << level;
    return shifted[7];
  endfunction

  function automatic int request_level(input int r);
    if (r == 0 || r == 7) begin
      return 0;
    end else if (r == 8) begin
      return 1;
    end else if (r < 7) begin
      return r + 1;
    end else begin
      return r - 7;
    end
  endfunction

  // generation
  logic gen_active;
  logic [5:0] gen_pos;
  logic gen_fire;
  logic g1_valid;
  logic [7:0] g1_lit;
  logic [7:0] g1_mbyte;
  logic [1:0] g1_ctx;
  logic [7:0] prev_byte;
  logic [INDEX_W:0] head;
  logic [INDEX_W:0] tail;
  logic [INDEX_W:0] in_use;

  // entries
  logic [ENTRIES-1:0][7:0] e_lit;
  logic [ENTRIES-1:0][7:0] e_mbyte;
  logic [ENTRIES-1:0][1:0] e_ctx;
  logic [ENTRIES-1:0][3:0] e_left;
  logic [ENTRIES-1:0][9:0] e_plain;
  logic [ENTRIES-1:0][9:0] e_matched;

  // descriptors of the generated position
  logic [REQUESTS-1:0] d_need;
  logic [7:0] d_region;
  logic d_share;
  logic [3:0] d_words;

  // request ports
  logic [MACROS-1:0][INDEX_W:0] ptr;
  logic [MACROS-1:0][ENTRIES-1:0] ptr_sel;
  logic [MACROS-1:0][1:0] ptr_ctx;
  logic [MACROS-1:0][7:0] ptr_lit;
  logic [MACROS-1:0][7:0] ptr_mbyte;
  logic [MACROS-1:0][7:0] pick_word;
  logic [MACROS-1:0][3:0] next_r;
  logic [MACROS-1:0][REQUESTS-1:0] cand;
  logic [MACROS-1:0][REQUESTS-1:0] pick;
  logic [MACROS-1:0][3:0] pick_r;
  logic [MACROS-1:0][4:0] pick_row;
  logic [MACROS-1:0] take;
  logic [MACROS-1:0] advance;
  logic [MACROS-1:0][INDEX_W-1:0] req_e;
  logic [MACROS-1:0][3:0] req_r;
  logic [MACROS-1:0][1:0] pick_to;
  logic [MACROS-1:0][1:0] req_to;
  logic [MACROS-1:0][1:0] t1_to;
  logic [MACROS-1:0] t1_valid;
  logic [MACROS-1:0][INDEX_W-1:0] t1_e;
  logic [MACROS-1:0][3:0] t1_r;
  logic [MACROS-1:0] t2_valid;
  logic [MACROS-1:0][INDEX_W-1:0] t2_e;
  logic [MACROS-1:0][1:0] t2_ja;
  logic [MACROS-1:0][1:0] t2_jb;
  logic [MACROS-1:0] t2_ba;
  logic [MACROS-1:0] t2_bb;
  logic [MACROS-1:0][3:0] t2_to;

  // returned words: prices and where they go (plain a, matched a, plain b, matched b)
  logic [MACROS-1:0] ret_valid;
  logic [MACROS-1:0][INDEX_W-1:0] ret_e;
  logic [MACROS-1:0][10:0] ret_pa;
  logic [MACROS-1:0][10:0] ret_pb;
  logic [MACROS-1:0] ret_ba;
  logic [MACROS-1:0] ret_bb;
  logic [MACROS-1:0][3:0] ret_to;
  logic [MACROS-1:0][6:0] price_a;
  logic [MACROS-1:0][6:0] price_b;
  logic [MACROS-1:0] add_valid;
  logic [MACROS-1:0][INDEX_W-1:0] add_e;
  logic [MACROS-1:0][7:0] add_plain;
  logic [MACROS-1:0][7:0] add_matched;
  logic [ENTRIES-1:0][9:0] sum_plain;
  logic [ENTRIES-1:0][9:0] sum_matched;
  logic [ENTRIES-1:0][3:0] returned;

  // completion and queue
  logic [INDEX_W-1:0] head_idx;
  logic complete;
  logic push;
  logic push_q;
  logic [INDEX_W-1:0] push_e;
  logic [2:0] count;
  logic [QUEUE-1:0][9:0] q_plain;
  logic [QUEUE-1:0][9:0] q_matched;

  // position select
  // a position is taken once the load has passed it. the gather ends with
  // the slot release, which takes loaded back to zero
  assign in_use = tail - head;
  assign gen_fire = gen_active && (gen_pos < loaded) && (32'(in_use) + 32'(g1_valid) < ENTRIES);
  assign prev_byte = (gen_pos == 6'd0) ? prev0 : node_lit[gen_pos[4:0] - 5'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      gen_pos <= '0;
      g1_valid <= 1'b0;
      g1_lit <= '0;
      g1_mbyte <= '0;
      g1_ctx <= '0;
    end else begin
      if (start) begin
        gen_active <= 1'b1;
        gen_pos <= '0;
      end else if (gen_fire) begin
        gen_pos <= gen_pos + 6'd1;
      end else if (loaded == 6'd0) begin
        gen_active <= 1'b0;
      end
      g1_valid <= gen_fire && !start;
      if (gen_fire) begin
        g1_lit <= node_lit[gen_pos[4:0]];
        g1_mbyte <= node_r0byte[gen_pos[4:0]];
        g1_ctx <= prev_byte[7:6];
      end
    end
  end

  // words of the generated position
  always_comb begin
    for (int level = 0; level < 8; level++) begin
      d_region[level] = ((g1_lit ^ g1_mbyte) >> (8 - level)) == 8'd0;
    end
    d_share = d_region[1] && (g1_mbyte[7] == g1_mbyte[6]);
    for (int r = 0; r < REQUESTS; r++) begin
      d_need[r] = (r < 7) ? 1'b1 : d_region[request_level(r)];
    end
    d_need[8] = d_region[1] && !d_share;
    d_words = '0;
    for (int r = 0; r < REQUESTS; r++) begin
      d_words = d_words + {3'd0, d_need[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      e_lit <= '0;
      e_mbyte <= '0;
      e_ctx <= '0;
    end else if (g1_valid) begin
      tail <= tail + 1'b1;
      e_lit[tail[INDEX_W-1:0]] <= g1_lit;
      e_mbyte[tail[INDEX_W-1:0]] <= g1_mbyte;
      e_ctx[tail[INDEX_W-1:0]] <= g1_ctx;
    end
  end

  // request ports
  // every port walks the entries in order on its own, so a port that has
  // few words in one position runs ahead into the next.
  // ptr_sel repeats the low bits of ptr one-hot, to keep the decode off the
  // select path. the words of the entry under a port are formed again from
  // its literal and match byte, and next_r skips those already taken.
  always_comb begin
    logic seen;
    logic [7:0] region;
    for (int m = 0; m < MACROS; m++) begin
      ptr_ctx[m] = '0;
      ptr_lit[m] = '0;
      ptr_mbyte[m] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        ptr_ctx[m] = ptr_ctx[m] | (ptr_sel[m][e] ? e_ctx[e] : 2'd0);
        ptr_lit[m] = ptr_lit[m] | (ptr_sel[m][e] ? e_lit[e] : 8'd0);
        ptr_mbyte[m] = ptr_mbyte[m] | (ptr_sel[m][e] ? e_mbyte[e] : 8'd0);
      end
      for (int level = 0; level < 8; level++) begin
        region[level] = ((ptr_lit[m] ^ ptr_mbyte[m]) >> (8 - level)) == 8'd0;
      end
      seen = 1'b0;
      pick_r[m] = '0;
      pick_word[m] = '0;
      pick_to[m] = '0;
      for (int r = 0; r < REQUESTS; r++) begin
        logic [8:0] node;
        int level;
        logic [7:0] word;
        logic need;
        logic [1:0] to;
        level = request_level(r);
        node = {1'b1, ptr_lit[m]} >> (8 - level);
        if (r < 7) begin
          word = {2'b00, node[7:2]};
          need = 1'b1;
        end else begin
          word = {ptr_mbyte[m][7-level], ~ptr_mbyte[m][7-level], node[7:2]};
          need = region[level];
        end
        if (r == 8) begin
          need = region[1] && (ptr_mbyte[m][7] != ptr_mbyte[m][6]);
        end
        to[0] = (r >= 7) || !region[level];
        to[1] = ((r == 0) && !region[1]) || ((r == 7) && region[1] && (ptr_mbyte[m][7] == ptr_mbyte[m][6]));
        cand[m][r] = (ptr[m] != tail) && need && (word % 8'd6 == 8'(m)) && (4'(r) >= next_r[m]);
        pick[m][r] = cand[m][r] && !seen;
        seen = seen || cand[m][r];
        pick_r[m] = pick_r[m] | (pick[m][r] ? 4'(r) : 4'd0);
        pick_word[m] = pick_word[m] | (pick[m][r] ? word : 8'd0);
        pick_to[m] = pick_to[m] | (pick[m][r] ? to : 2'd0);
      end
      pick_row[m] = 5'(pick_word[m] / 8'd6);
      take[m] = (cand[m] != '0) && (!lp_req[m] || lp_gnt[m]);
      advance[m] = (ptr[m] != tail) && ((cand[m] == '0) || (take[m] && (cand[m] == pick[m])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ptr <= '0;
      next_r <= '0;
      for (int m = 0; m < MACROS; m++) begin
        ptr_sel[m] <= ENTRIES'(1);
      end
      lp_req <= '0;
      lp_addr <= '0;
      req_e <= '0;
      req_r <= '0;
      req_to <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (take[m]) begin
          lp_req[m] <= 1'b1;
          lp_addr[m] <= {ptr_ctx[m], pick_row[m]};
          req_e[m] <= ptr[m][INDEX_W-1:0];
          req_r[m] <= pick_r[m];
          req_to[m] <= pick_to[m];
        end else if (lp_gnt[m]) begin
          lp_req[m] <= 1'b0;
        end
        if (advance[m]) begin
          next_r[m] <= '0;
        end else if (take[m]) begin
          next_r[m] <= pick_r[m] + 4'd1;
        end
        if (advance[m]) begin
          ptr[m] <= ptr[m] + 1'b1;
          ptr_sel[m] <= {ptr_sel[m][ENTRIES-2:0], ptr_sel[m][ENTRIES-1]};
        end
      end
    end
  end

  // read data
  // the words come from macros at the die edges, so only a word select sits
  // in front of the register and pricing starts in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= '0;
      t1_e <= '0;
      t1_r <= '0;
      t1_to <= '0;
      t2_valid <= '0;
      t2_e <= '0;
      t2_ja <= '0;
      t2_jb <= '0;
      t2_ba <= '0;
      t2_bb <= '0;
      t2_to <= '0;
      ret_valid <= '0;
      ret_e <= '0;
      ret_pa <= '0;
      ret_pb <= '0;
      ret_ba <= '0;
      ret_bb <= '0;
      ret_to <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        logic [7:0] lit;
        int level;
        t1_valid[m] <= lp_req[m] && lp_gnt[m];
        t1_e[m] <= req_e[m];
        t1_r[m] <= req_r[m];
        t1_to[m] <= req_to[m];
        lit = e_lit[t1_e[m]];
        level = request_level(int'(t1_r[m]));
        t2_valid[m] <= t1_valid[m];
        t2_e[m] <= t1_e[m];
        t2_ja[m] <= level_j(lit, level);
        t2_jb[m] <= level_j(lit, 1);
        t2_ba[m] <= level_bit(lit, level);
        t2_bb[m] <= level_bit(lit, 1);
        t2_to[m][0] <= t1_r[m] < 4'd7;
        t2_to[m][1] <= t1_to[m][0];
        t2_to[m][2] <= t1_r[m] == 4'd0;
        t2_to[m][3] <= t1_to[m][1];
        ret_valid[m] <= t2_valid[m] && lp_rvalid[m];
        ret_e[m] <= t2_e[m];
        ret_pa[m] <= lit_rdata[m][16*t2_ja[m] +: 11];
        ret_pb[m] <= lit_rdata[m][16*t2_jb[m] +: 11];
        ret_ba[m] <= t2_ba[m];
        ret_bb[m] <= t2_bb[m];
        ret_to[m] <= t2_to[m];
      end
    end
  end

  // bit prices of each word
  // a second price is taken only from word 0 of a context (macro 0) and the
  // first matched word (macro 2 or 4), so the odd macros have none
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      price_a[m] = lze_logp_pkg::bit_price(ret_pa[m], ret_ba[m]);
      price_b[m] = (m % 2 == 0) ? lze_logp_pkg::bit_price(ret_pb[m], ret_bb[m]) : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= '0;
      add_e <= '0;
      add_plain <= '0;
      add_matched <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        add_valid[m] <= ret_valid[m];
        add_e[m] <= ret_e[m];
        add_plain[m] <= (ret_to[m][0] ? {1'b0, price_a[m]} : 8'd0) + (ret_to[m][2] ? {1'b0, price_b[m]} : 8'd0);
        add_matched[m] <= (ret_to[m][1] ? {1'b0, price_a[m]} : 8'd0) + (ret_to[m][3] ? {1'b0, price_b[m]} : 8'd0);
      end
    end
  end

  // path sums of the entries
  // words are counted off as they return, one cycle ahead of their prices,
  // so the queue takes the sums a cycle after the entry completes
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sum_plain[e] = e_plain[e];
      sum_matched[e] = e_matched[e];
      returned[e] = '0;
      for (int m = 0; m < MACROS; m++) begin
        if (add_valid[m] && add_e[m] == INDEX_W'(e)) begin
          sum_plain[e] = sum_plain[e] + {2'd0, add_plain[m]};
          sum_matched[e] = sum_matched[e] + {2'd0, add_matched[m]};
        end
        if (ret_valid[m] && ret_e[m] == INDEX_W'(e)) begin
          returned[e] = returned[e] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_left <= '0;
      e_plain <= '0;
      e_matched <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (g1_valid && tail[INDEX_W-1:0] == INDEX_W'(e)) begin
          e_left[e] <= d_words;
          e_plain[e] <= '0;
          e_matched[e] <= '0;
        end else begin
          e_left[e] <= e_left[e] - returned[e];
          e_plain[e] <= sum_plain[e];
          e_matched[e] <= sum_matched[e];
        end
      end
    end
  end

  // oldest position into the queue
  assign head_idx = head[INDEX_W-1:0];
  assign complete = (head != tail) && (e_left[head_idx] == 4'd0);
  assign push = complete && ({1'b0, count} + {3'd0, push_q} < 4'(QUEUE));

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      push_q <= 1'b0;
      push_e <= '0;
    end else begin
      push_q <= push;
      push_e <= head_idx;
      if (push) begin
        head <= head + 1'b1;
      end
    end
  end

  // price queue
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      q_plain <= '0;
      q_matched <= '0;
      lp_valid <= 1'b0;
    end else begin
      logic [2:0] count_next;
      count_next = count;
      if (lp_pop && count != 3'd0) begin
        for (int i = 0; i < QUEUE - 1; i++) begin
          q_plain[i] <= q_plain[i+1];
          q_matched[i] <= q_matched[i+1];
        end
        count_next = count_next - 3'd1;
      end
      if (push_q) begin
        q_plain[count_next[0]] <= e_plain[push_e];
        q_matched[count_next[0]] <= e_matched[push_e];
        count_next = count_next + 3'd1;
      end
      count <= count_next;
      lp_valid <= count_next != 3'd0;
    end
  end

  assign lp_plain = q_plain[0];
  assign lp_matched = q_matched[0];

endmodule
