`timescale 1ns/1ps

module tb_code_core;
  import lze_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // dut ports
  logic             dec_valid;
  decision_t        dec;
  logic             dec_ready;
  logic             init_req;
  logic             init_done;
  logic             refresh_start;
  logic             refresh_done;
  logic [5:0]       litm_ren;
  logic [5:0][6:0]  litm_raddr;
  logic [5:0][63:0] litm_rdata;
  logic [5:0]       litm_wen;
  logic [5:0][6:0]  litm_waddr;
  logic [5:0][63:0] litm_wdata;
  logic [5:0]       lp_req;
  logic [5:0][6:0]  lp_addr;
  logic [5:0]       lp_gnt;
  logic [5:0][63:0] lit_rdata;
  logic [5:0]       lp_rvalid;
  logic [1:0]       othm_ren;
  logic [1:0][6:0]  othm_raddr;
  logic [1:0][63:0] othm_rdata;
  logic [1:0]       othm_wen;
  logic [1:0][6:0]  othm_waddr;
  logic [1:0][63:0] othm_wdata;
  logic [1:0]       rf_req;
  logic [1:0][6:0]  rf_addr;
  logic [1:0]       rf_gnt;
  logic [1:0][63:0] oth_rdata;
  logic [1:0]       rf_rvalid;
  logic             byte_valid;
  logic             byte_ready;
  logic [31:0]      byte_data;
  logic [3:0]       byte_keep;
  logic             byte_last;
  logic [31:0]      cnt_streams;
  logic [31:0]      cnt_positions;
  logic [31:0]      cnt_bytes;
  logic             coder_idle;

  code_core dut (.*);

  for (genvar m = 0; m < 6; m++) begin : g_lit
    sram_1r1w_128x64 u_sram (
      .clk(clk), .ren(litm_ren[m]), .raddr(litm_raddr[m]), .rdata(litm_rdata[m]),
      .wen(litm_wen[m]), .waddr(litm_waddr[m]), .wdata(litm_wdata[m]), .wmask('1));
  end

  for (genvar m = 0; m < 2; m++) begin : g_oth
    sram_1r1w_128x64 u_sram (
      .clk(clk), .ren(othm_ren[m]), .raddr(othm_raddr[m]), .rdata(othm_rdata[m]),
      .wen(othm_wen[m]), .waddr(othm_waddr[m]), .wdata(othm_wdata[m]), .wmask('1));
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if ($test$plusargs("trace") && cycle < 3000 && !rst)
      $display("%0d dv%b dr%b ph%0d iv%b ir%b fl%b q%0d cs%0d rc%0d ov%b or%b bv%b br%b init%0d",
               cycle, dec_valid, dec_ready, dut.u_coder.u_expander.phase, dut.u_coder.item_valid,
               dut.u_coder.item_ready, dut.u_coder.flight_valid, dut.u_coder.queue_count,
               dut.u_coder.code_state, dut.u_coder.u_cache.fill, dut.u_coder.out_valid,
               dut.u_coder.out_ready, byte_valid, byte_ready, dut.u_coder.init_state);
  end

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR @%0d: %s", cycle, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // stream generation

  decision_t all_dec[$];
  int        stream_first_dec[$];
  int        stream_dec_count[$];
  int        stream_positions[$];
  bit        stream_far[$];
  byte unsigned data_q[$];
  int        stream_data_start[$];

  byte unsigned g_data[$];
  int unsigned g_reps[4];
  int        g_window;

  function automatic int rnd(input int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  function automatic void gen_begin();
    g_data.delete();
    g_reps = '{0, 0, 0, 0};
    g_window = 0;
    stream_first_dec.push_back(all_dec.size());
    stream_data_start.push_back(data_q.size());
  endfunction

  function automatic byte unsigned back(input int unsigned d);
    if (d < g_data.size()) return g_data[g_data.size() - 1 - d];
    return 8'd0;
  endfunction

  function automatic void push_dec(input kind_t kind, input int len, input int unsigned distance,
                                   input byte unsigned lit, input bit far_mode);
    decision_t d;
    d = '0;
    d.kind = kind;
    d.len = 7'(len);
    d.distance = distance;
    d.lit = lit;
    d.prev = (g_data.size() == 0) ? 8'd0 : g_data[g_data.size() - 1];
    d.mbyte = back(g_reps[0]);
    if (far_mode) begin
      d.prev = 8'($urandom);
      d.mbyte = 8'($urandom);
    end
    g_window += (kind == KIND_LIT || kind == KIND_SHORTREP) ? 1 : len;
    if (g_window >= 32 || rnd(10) == 0) begin
      d.last_in_window = 1'b1;
      g_window = 0;
    end
    all_dec.push_back(d);
  endfunction

  function automatic void add_literal(input byte unsigned b);
    push_dec(KIND_LIT, 1, 0, b, 0);
    g_data.push_back(b);
  endfunction

  function automatic void copy_bytes(input int unsigned d, input int len);
    for (int i = 0; i < len; i++) g_data.push_back(back(d));
  endfunction

  function automatic void add_match(input int unsigned d, input int len);
    push_dec(KIND_MATCH, len, d, back(d), 0);
    copy_bytes(d, len);
    for (int i = 3; i > 0; i--) g_reps[i] = g_reps[i - 1];
    g_reps[0] = d;
  endfunction

  function automatic void add_rep(input int k, input int len);
    int unsigned d;
    d = g_reps[k];
    push_dec(kind_t'(int'(KIND_REP0) + k), len, 0, back(d), 0);
    copy_bytes(d, len);
    for (int i = k; i > 0; i--) g_reps[i] = g_reps[i - 1];
    g_reps[0] = d;
  endfunction

  function automatic void add_short_rep();
    push_dec(KIND_SHORTREP, 1, 0, back(g_reps[0]), 0);
    copy_bytes(g_reps[0], 1);
  endfunction

  function automatic void gen_end(input bit far_mode);
    int n;
    n = all_dec.size() - stream_first_dec[$];
    all_dec[all_dec.size() - 1].last_in_window = 1'b1;
    all_dec[all_dec.size() - 1].last_in_stream = 1'b1;
    stream_dec_count.push_back(n);
    stream_positions.push_back(g_data.size());
    stream_far.push_back(far_mode);
    foreach (g_data[i]) data_q.push_back(g_data[i]);
  endfunction

  function automatic int pick_len(input int room);
    int len;
    case (rnd(4))
      0, 1: len = 2 + rnd(8);
      2: len = 10 + rnd(8);
      default: len = 18 + rnd(47);
    endcase
    if (len > room) len = room;
    return len;
  endfunction

  // named cases of the unit
  function automatic void gen_directed();
    gen_begin();
    add_literal(8'h41);
    add_literal(8'h42);                 // two literals in context 1
    add_literal(8'h43);
    add_literal(8'h44);
    add_literal(8'h41);
    add_literal(8'h42);
    add_match(3, 2);                    // low length
    add_literal(8'h45);                 // matched literal
    add_match(0, 12);                   // mid length
    add_match(5, 40);                   // high length
    for (int i = 0; i < 100; i++) add_literal(8'($urandom));
    add_match(150, 5);                  // slot 14, direct bits and align
    add_match(40, 3);                   // slot 11, special tree
    add_rep(1, 4);
    add_rep(2, 9);
    add_rep(3, 20);
    add_rep(0, 2);
    add_short_rep();
    add_short_rep();
    add_literal(8'h00);
    add_rep(0, 64);
    add_match(4, 2);
    add_match(4, 2);                    // back-to-back on one tree
    add_match(90, 64);
    add_literal(8'hFF);
    add_match(7, 3);
    for (int i = 0; i < 24; i++) add_short_rep();   // one word every fourth bit
    for (int i = 0; i < 8; i++) add_rep(0, 2);
    for (int i = 0; i < 8; i++) add_rep(1, 2);
    add_literal(8'h7E);
    gen_end(0);
  endfunction

  function automatic void gen_random(input int positions, input int alphabet);
    int room;
    gen_begin();
    while (g_data.size() < positions) begin
      int choice;
      int pos;
      pos = g_data.size();
      room = positions - pos;
      choice = rnd(100);
      if (pos > 0 && choice < 25) begin
        int unsigned d;
        case (rnd(3))
          0: d = rnd((pos < 16) ? pos : 16);
          1: d = rnd((pos < 128) ? pos : 128);
          default: d = rnd(pos);
        endcase
        if (room >= 2) add_match(d, pick_len(room));
        else add_literal(8'($urandom));
      end else if (choice < 50) begin
        int k;
        k = rnd(4);
        if (g_reps[k] < pos && room >= 2) add_rep(k, pick_len(room));
        else if (g_reps[0] < pos) add_short_rep();
        else add_literal(8'($urandom));
      end else if (choice < 60 && pos > 0 && g_reps[0] < pos) begin
        add_short_rep();
      end else begin
        add_literal((alphabet != 0) ? 8'(8'h61 + rnd(alphabet)) : 8'($urandom));
      end
    end
    gen_end(0);
  endfunction

  // distances beyond the data; decoded with the decision fields only
  function automatic void gen_far(input int count);
    int unsigned far_dist[] = '{128, 191, 192, 255, 256, 4095, 4096, 32'h0001_0000,
                                32'h7FFF_FFFF, 32'h8000_0000, 32'hC000_0000, 32'hFFFF_FFFE,
                                32'hFFFF_FFFF};
    gen_begin();
    add_literal(8'h10);
    // align node 15 shares its word with the length choice of the next match
    for (int i = 0; i < 40; i++) begin
      push_dec(KIND_MATCH, 2 + rnd(4), ($urandom >> rnd(24)) | 32'h8F, 8'($urandom), 1);
      for (int j = 0; j < all_dec[$].len; j++) g_data.push_back(8'($urandom));
    end
    for (int i = 0; i < count; i++) begin
      int unsigned d;
      case (rnd(6))
        0: begin
          push_dec(KIND_LIT, 1, 0, 8'($urandom), 1);
          g_data.push_back(all_dec[$].lit);
        end
        1: begin
          push_dec(KIND_SHORTREP, 1, 0, 8'($urandom), 1);
          g_data.push_back(all_dec[$].lit);
        end
        2: begin
          push_dec(kind_t'(int'(KIND_REP0) + rnd(4)), 2 + rnd(63), 0, 8'($urandom), 1);
          for (int j = 0; j < all_dec[$].len; j++) g_data.push_back(8'($urandom));
        end
        default: begin
          if (i < far_dist.size()) d = far_dist[i];
          else d = $urandom >> rnd(32);
          push_dec(KIND_MATCH, 2 + rnd(63), d, 8'($urandom), 1);
          for (int j = 0; j < all_dec[$].len; j++) g_data.push_back(8'($urandom));
        end
      endcase
    end
    gen_end(1);
  endfunction

  // ---------------------------------------------------------------------------
  // model shadow, init check and low-priority reads

  logic [63:0] shadow [8][128];
  bit          known [8][128];
  int          init_writes [8][128];
  bit          init_active = 0;
  localparam logic [63:0] INIT_WORD = {4{16'h0400}};

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic w;
      logic [6:0] a;
      logic [63:0] d;
      w = (m < 6) ? litm_wen[m] : othm_wen[m - 6];
      a = (m < 6) ? litm_waddr[m] : othm_waddr[m - 6];
      d = (m < 6) ? litm_wdata[m] : othm_wdata[m - 6];
      // the macro writes whatever its pins say, reset or not
      if (w) begin
        shadow[m][a] <= d;
        known[m][a] <= 1'b1;
        if (d == INIT_WORD) init_writes[m][a]++;
        else if (init_active) fail($sformatf("model write of %h during init", d));
      end
    end
  end

  int   low_percent = 30;
  logic [7:0]       low_exp_valid_d1, low_exp_valid_d2;
  logic [7:0][63:0] low_exp_d1, low_exp_d2;
  logic [7:0]       low_known_d1, low_known_d2;
  int   low_reads = 0;

  always @(posedge clk) begin
    logic [7:0] gnt;
    logic [7:0] rvalid;
    logic [7:0][63:0] rdata;
    gnt = {rf_gnt, lp_gnt};
    rvalid = {rf_rvalid, lp_rvalid};
    rdata = {oth_rdata, lit_rdata};
    for (int m = 0; m < 8; m++) begin
      logic [6:0] a;
      a = (m < 6) ? lp_addr[m] : rf_addr[m - 6];
      if (rvalid[m] !== low_exp_valid_d2[m]) fail($sformatf("low rvalid of macro %0d", m));
      if (low_exp_valid_d2[m] && low_known_d2[m] && rdata[m] !== low_exp_d2[m])
        fail($sformatf("low read data of macro %0d", m));
      if (low_exp_valid_d2[m]) low_reads++;
      low_exp_d1[m] <= shadow[m][a];
      low_known_d1[m] <= known[m][a];
    end
    low_exp_valid_d1 <= rst ? '0 : gnt;
    low_exp_valid_d2 <= rst ? '0 : low_exp_valid_d1;
    low_exp_d2 <= low_exp_d1;
    low_known_d2 <= low_known_d1;
    for (int m = 0; m < 6; m++) begin
      lp_req[m] <= !rst && rnd(100) < low_percent;
      lp_addr[m] <= 7'($urandom);
    end
    for (int m = 0; m < 2; m++) begin
      rf_req[m] <= !rst && rnd(100) < low_percent;
      rf_addr[m] <= 7'($urandom);
    end
  end

  // price refresh stand-in
  int refresh_count = 0;
  bit refresh_busy = 0;
  bit refresh_again = 0;
  int refresh_timer = 0;

  always @(posedge clk) begin
    refresh_done <= 1'b0;
    if (rst) begin
      refresh_busy <= 0;
      refresh_again <= 0;
    end else begin
      if (refresh_start) refresh_count <= refresh_count + 1;
      if (refresh_start && !refresh_busy) begin
        refresh_busy <= 1;
        refresh_timer <= 8 + rnd(40);
      end else if (refresh_start) begin
        refresh_again <= 1;
      end else if (refresh_busy) begin
        if (refresh_timer == 0) begin
          if (refresh_again) begin
            refresh_again <= 0;
            refresh_timer <= 8 + rnd(40);
          end else begin
            refresh_done <= 1'b1;
            refresh_busy <= 0;
          end
        end else begin
          refresh_timer <= refresh_timer - 1;
        end
      end
    end
  end

  // random fetch throttle, so that reads also land in update cycles
  int throttle_percent = 0;

  always @(negedge clk) begin
    if (rnd(100) < throttle_percent) force dut.u_coder.item_ready = 1'b0;
    else release dut.u_coder.item_ready;
  end

  always @(posedge clk) begin
    if (!rst && dut.u_coder.outstanding != dut.u_coder.queue_count + 3'(dut.u_coder.flight_valid[0]) +
        3'(dut.u_coder.flight_valid[1]) + 3'(dut.u_coder.flight_valid[2]))
      fail("outstanding count differs from the items in flight and queued");
  end

  // forwarding coverage
  int forward_land = 0;
  int forward_flight = 0;
  int forward_queue = 0;
  int same_word_pairs = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_coder.write_now) begin
      if (dut.u_coder.flight_valid[2] && dut.u_coder.hit(dut.u_coder.flight_model[2], dut.u_coder.flight_key[2]))
        forward_land++;
      for (int i = 0; i < 2; i++)
        if (dut.u_coder.flight_valid[i] && dut.u_coder.hit(dut.u_coder.flight_model[i], dut.u_coder.flight_key[i]))
          forward_flight++;
      if (dut.u_coder.item_valid && dut.u_coder.item_ready &&
          dut.u_coder.hit(dut.u_coder.item_model, dut.u_coder.item_key))
        forward_flight++;
      for (int i = 0; i < 5; i++)
        if (i < int'(dut.u_coder.queue_count) && dut.u_coder.hit(dut.u_coder.queue_model[i], dut.u_coder.queue_key[i])) begin
          forward_queue++;
          if (i == 0) same_word_pairs++;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // byte stream collection

  int   ready_percent = 100;
  byte unsigned out_q[$];
  int   out_stream_start[$];
  int   beats_since_reset = 0;
  int   markers = 0;
  int   bytes_seen = 0;
  int   streams_seen = 0;
  bit   mid_stream = 0;
  logic hold_valid = 0;
  logic [36:0] hold_beat;
  longint stream_end_cycle[$];

  always @(posedge clk) begin
    if (rst) begin
      if (byte_valid && cycle > 1) fail("byte_valid during reset");
      beats_since_reset <= 0;
      hold_valid <= 0;
      byte_ready <= 1'b0;
    end else begin
      byte_ready <= rnd(100) < ready_percent;
      if (hold_valid && (!byte_valid || {byte_data, byte_keep, byte_last} !== hold_beat))
        fail("byte beat changed while stalled");
      hold_valid <= byte_valid && !byte_ready;
      hold_beat <= {byte_data, byte_keep, byte_last};
      if (byte_valid && byte_ready) begin
        beats_since_reset <= beats_since_reset + 1;
        if (beats_since_reset == 0) begin
          if (byte_keep !== 4'b0000 || byte_last !== 1'b1 || byte_data !== 32'd0)
            fail("first beat after reset is not the abort marker");
          markers++;
          if (mid_stream) begin
            while (out_q.size() > out_stream_start[$]) void'(out_q.pop_back());
            void'(out_stream_start.pop_back());
            mid_stream = 0;
          end
        end else begin
          if (!(byte_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
            fail($sformatf("byte_keep %b", byte_keep));
          if (!byte_last && byte_keep != 4'b1111) fail("short beat without byte_last");
          if (!mid_stream) begin
            out_stream_start.push_back(out_q.size());
            mid_stream = 1;
          end
          for (int i = 0; i < 4; i++) begin
            if (byte_keep[i]) begin
              out_q.push_back(byte_data[8 * i +: 8]);
              bytes_seen++;
            end
          end
          if (byte_last) begin
            mid_stream = 0;
            streams_seen++;
            stream_end_cycle.push_back(cycle);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // decoder

  byte unsigned d_in[$];
  int          d_pos;
  int unsigned d_range;
  int unsigned d_code;
  int unsigned p_lit [4 * 768];
  int unsigned p_oth [1006];
  int          d_bits;
  int          d_direct;
  bit          d_overrun;

  function automatic byte unsigned d_next();
    if (d_pos >= d_in.size()) begin
      d_overrun = 1;
      d_pos++;
      return 8'hFF;
    end
    d_pos++;
    return d_in[d_pos - 1];
  endfunction

  function automatic void d_normalize();
    if (d_range < 32'h0100_0000) begin
      d_range = d_range << 8;
      d_code = (d_code << 8) | 32'(d_next());
    end
  endfunction

  function automatic bit d_bit(input bit literal, input int index);
    int unsigned p;
    int unsigned bound;
    bit b;
    d_normalize();
    p = literal ? p_lit[index] : p_oth[index];
    bound = (d_range >> 11) * p;
    if (d_code < bound) begin
      d_range = bound;
      p = p + ((2048 - p) >> 5);
      b = 0;
    end else begin
      d_range = d_range - bound;
      d_code = d_code - bound;
      p = p - (p >> 5);
      b = 1;
    end
    if (literal) p_lit[index] = p;
    else p_oth[index] = p;
    d_bits++;
    return b;
  endfunction

  function automatic int unsigned d_tree(input int base, input int n);
    int unsigned m;
    m = 1;
    for (int i = 0; i < n; i++) m = (m << 1) | 32'(d_bit(0, base + int'(m)));
    return m - (1 << n);
  endfunction

  function automatic int unsigned d_reverse(input int base, input int n);
    int unsigned m;
    int unsigned sym;
    bit b;
    m = 1;
    sym = 0;
    for (int i = 0; i < n; i++) begin
      b = d_bit(0, base + int'(m));
      m = (m << 1) | 32'(b);
      sym |= 32'(b) << i;
    end
    return sym;
  endfunction

  function automatic int unsigned d_length(input int base);
    if (!d_bit(0, base)) return 2 + d_tree(base + 2, 3);
    if (!d_bit(0, base + 1)) return 10 + d_tree(base + 10, 3);
    return 18 + d_tree(base + 18, 8);
  endfunction

  function automatic void decode_stream(input int s, input byte unsigned bytes[$], input bit corrupt_check);
    int state;
    int first;
    state = 0;
    d_in = bytes;
    d_pos = 0;
    d_overrun = 0;
    d_range = 32'hFFFF_FFFF;
    d_code = 0;
    for (int i = 0; i < 4 * 768; i++) p_lit[i] = 1024;
    for (int i = 0; i < 1006; i++) p_oth[i] = 1024;
    if (d_next() != 8'd0) fail($sformatf("stream %0d does not start with 0", s));
    for (int i = 0; i < 4; i++) d_code = (d_code << 8) | 32'(d_next());
    first = stream_first_dec[s];
    for (int n = 0; n < stream_dec_count[s]; n++) begin
      decision_t e;
      kind_t k;
      int unsigned len;
      int unsigned distance;
      int unsigned lit;
      e = all_dec[first + n];
      len = 1;
      distance = 0;
      lit = 0;
      if (!d_bit(0, OM_IS_MATCH + state)) begin
        int base;
        int unsigned sym;
        base = 768 * int'(e.prev[7:6]);
        sym = 1;
        if (state >= 7) begin
          int unsigned mb;
          int unsigned offs;
          int unsigned bt;
          mb = e.mbyte;
          offs = 32'h100;
          do begin
            mb = mb << 1;
            bt = offs;
            offs = offs & mb;
            if (d_bit(1, base + int'(offs + bt + sym))) begin
              sym = (sym << 1) | 1;
            end else begin
              sym = sym << 1;
              offs = offs ^ bt;
            end
          end while (sym < 32'h100);
        end else begin
          while (sym < 32'h100) sym = (sym << 1) | 32'(d_bit(1, base + int'(sym)));
        end
        k = KIND_LIT;
        lit = sym & 8'hFF;
        state = (state < 4) ? 0 : ((state < 10) ? state - 3 : state - 6);
      end else if (d_bit(0, OM_IS_REP + state)) begin
        if (!d_bit(0, OM_IS_REP_G0 + state)) begin
          k = d_bit(0, OM_IS_REP0_LONG + state) ? KIND_REP0 : KIND_SHORTREP;
        end else if (!d_bit(0, OM_IS_REP_G1 + state)) begin
          k = KIND_REP1;
        end else begin
          k = d_bit(0, OM_IS_REP_G2 + state) ? KIND_REP3 : KIND_REP2;
        end
        if (k == KIND_SHORTREP) begin
          state = (state < 7) ? 9 : 11;
        end else begin
          len = d_length(OM_REP_LEN);
          state = (state < 7) ? 8 : 11;
        end
      end else begin
        int unsigned slot;
        k = KIND_MATCH;
        len = d_length(OM_LEN);
        state = (state < 7) ? 7 : 10;
        slot = d_tree(OM_SLOT + 64 * ((len < 5) ? int'(len) - 2 : 3), 6);
        if (slot < 4) begin
          distance = slot;
        end else begin
          int nb;
          nb = int'(slot >> 1) - 1;
          distance = (2 | (slot & 1)) << nb;
          if (slot < 14) begin
            distance += d_reverse(OM_SPECIAL + int'(distance) - int'(slot) - 1, nb);
          end else begin
            int unsigned v;
            v = 0;
            for (int i = 0; i < nb - 4; i++) begin
              d_normalize();
              d_range = d_range >> 1;
              if (d_code >= d_range) begin
                d_code = d_code - d_range;
                v = (v << 1) | 1;
              end else begin
                v = v << 1;
              end
              d_direct++;
            end
            distance += v << 4;
            distance += d_reverse(OM_ALIGN, 4);
          end
        end
      end
      if (corrupt_check && n == 0) lit ^= 1;
      if (k != e.kind) begin
        fail($sformatf("stream %0d decision %0d: kind %0d, expected %0d", s, n, k, e.kind));
        return;
      end
      if (k == KIND_LIT && lit != e.lit)
        fail($sformatf("stream %0d decision %0d: literal %h, expected %h", s, n, lit, e.lit));
      if (k != KIND_LIT && k != KIND_SHORTREP && len != e.len)
        fail($sformatf("stream %0d decision %0d: length %0d, expected %0d", s, n, len, e.len));
      if (k == KIND_MATCH && distance != e.distance)
        fail($sformatf("stream %0d decision %0d: distance %h, expected %h", s, n, distance, e.distance));
    end
    if (d_overrun) fail($sformatf("stream %0d: decoder ran past the end", s));
    if (d_pos + ((d_range < 32'h0100_0000) ? 1 : 0) != bytes.size())
      fail($sformatf("stream %0d: %0d bytes, decoder needs %0d", s, bytes.size(),
                     d_pos + ((d_range < 32'h0100_0000) ? 1 : 0)));
  endfunction

  // ---------------------------------------------------------------------------
  // drivers

  int fed_streams = 0;
  int inits = 0;
  int windows = 0;
  int dec_percent = 100;
  int positions_fed = 0;
  longint first_accept_cycle = -1;

  bit abort_feed = 0;
  bit feed_running = 0;

  task automatic do_init();
    @(negedge clk);
    init_req = 1'b1;
    while (!init_done) begin
      @(negedge clk);
      if (!init_active && litm_wen == 6'h3F) begin
        init_active = 1;
        if (cnt_positions != 32'(positions_fed))
          fail($sformatf("init started with %0d of %0d positions coded", cnt_positions, positions_fed));
        if (dut.u_coder.in_stream || dut.u_coder.cache_busy)
          fail("init started before the previous stream left the coder");
      end
    end
    @(negedge clk);
    init_req = 1'b0;
    init_active = 0;
    inits++;
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 128; a++) begin
        if (init_writes[m][a] == 0) fail($sformatf("init missed macro %0d word %0d", m, a));
        init_writes[m][a] = 0;
      end
    end
  endtask

  // drive at the falling edge; a transfer happens at the next rising edge when both are high
  task automatic feed_stream(input int s);
    int first;
    first = stream_first_dec[s];
    @(negedge clk);
    for (int n = 0; n < stream_dec_count[s]; n++) begin
      while (rnd(100) >= dec_percent && !abort_feed) begin
        dec_valid = 1'b0;
        @(negedge clk);
      end
      dec_valid = 1'b1;
      dec = all_dec[first + n];
      while (!dec_ready && !abort_feed) @(negedge clk);
      if (abort_feed) break;
      if (first_accept_cycle < 0) first_accept_cycle = cycle + 1;
      if (all_dec[first + n].last_in_window) windows++;
      @(negedge clk);
    end
    dec_valid = 1'b0;
    positions_fed += stream_positions[s];
    fed_streams++;
  endtask

  task automatic wait_streams(input int n);
    int guard;
    guard = 0;
    while (streams_seen < n && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    if (streams_seen < n) fail("time-out waiting for the byte stream");
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    bit corrupt;
    int s;
    longint bits_before;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    corrupt = $test$plusargs("corrupt");
    void'($urandom(seed));
    dec_valid = 0;
    dec = '0;
    init_req = 0;
    refresh_done = 0;
    lp_req = '0;
    rf_req = '0;
    lp_addr = '0;
    rf_addr = '0;

    gen_random(600, 0);     // 0: timing run, no backpressure
    gen_directed();         // 1
    gen_random(400, 3);     // 2
    gen_far(300);           // 3
    gen_random(300, 2);     // 4
    gen_random(1, 0);       // 5
    gen_random(500, 4);     // 6
    gen_random(250, 0);     // 7, cut by a reset

    repeat (8) @(posedge clk);
    rst <= 0;
    repeat (4) @(posedge clk);

    // timing run
    ready_percent = 100;
    low_percent = 0;
    do_init();
    feed_stream(0);
    wait_streams(1);

    // backpressure, gaps and price traffic
    low_percent = 30;
    for (s = 1; s < 7; s++) begin
      ready_percent = (s % 3 == 0) ? 100 : ((s % 3 == 1) ? 50 : 12);
      throttle_percent = (s >= 3) ? 30 : 0;
      dec_percent = (s % 2 == 0) ? 100 : 40;
      do_init();
      feed_stream(s);
    end
    wait_streams(7);
    repeat (50) @(posedge clk);
    if (!coder_idle) fail("coder not idle after the last stream");

    // counters
    if (cnt_streams != 32'd7) fail($sformatf("cnt_streams %0d", cnt_streams));
    if (cnt_positions != 32'(positions_fed)) fail($sformatf("cnt_positions %0d, expected %0d", cnt_positions, positions_fed));
    if (cnt_bytes != 32'(bytes_seen)) fail($sformatf("cnt_bytes %0d, expected %0d", cnt_bytes, bytes_seen));
    if (refresh_count != windows + inits)
      fail($sformatf("%0d refresh starts, expected %0d windows and %0d inits", refresh_count, windows, inits));

    // decode what came out
    out_stream_start.push_back(out_q.size());
    for (s = 0; s < 7; s++) begin
      byte unsigned bytes[$];
      bytes = out_q[out_stream_start[s] : out_stream_start[s + 1] - 1];
      bits_before = d_bits;
      decode_stream(s, bytes, corrupt && s == 1);
      if (s == 0) begin
        $display("FIGURE cycles_per_modeled_bit %0.3f (%0d cycles, %0d modeled bits, %0d direct bits)",
                 real'(stream_end_cycle[0] - first_accept_cycle) / real'(d_bits), stream_end_cycle[0] - first_accept_cycle,
                 d_bits, d_direct);
      end
    end
    void'(out_stream_start.pop_back());

    // reset in the middle of a stream
    do_init();
    fork
      begin
        feed_running = 1;
        feed_stream(7);
        feed_running = 0;
      end
    join_none
    repeat (300) @(posedge clk);
    rst <= 1;
    abort_feed = 1;
    repeat (6) @(posedge clk);
    while (feed_running) @(posedge clk);
    abort_feed = 0;
    init_req = 0;
    rst <= 0;
    positions_fed = 0;
    repeat (20) @(posedge clk);
    if (markers != 2) fail($sformatf("%0d abort markers, expected 2", markers));
    if (cnt_streams != 0 || cnt_positions != 0 || cnt_bytes != 0) fail("counters not cleared by reset");
    do_init();
    feed_stream(1);
    wait_streams(8);
    begin
      byte unsigned bytes[$];
      bytes = out_q[out_stream_start[7] : out_q.size() - 1];
      decode_stream(1, bytes, 0);
    end

    // streams for the offline decoders
    begin
      int fd;
      string path;
      if ($value$plusargs("dump=%s", path)) begin
        fd = $fopen(path, "w");
        for (s = 0; s < 7; s++) begin
          $fwrite(fd, "S %0d %0d ", s, stream_far[s]);
          for (int i = 0; i < stream_positions[s]; i++) $fwrite(fd, "%02x", data_q[stream_data_start[s] + i]);
          $fwrite(fd, " ");
          for (int i = out_stream_start[s]; i < out_stream_start[s + 1]; i++) $fwrite(fd, "%02x", out_q[i]);
          $fwrite(fd, "\n");
          for (int n = 0; n < stream_dec_count[s]; n++) begin
            decision_t e;
            e = all_dec[stream_first_dec[s] + n];
            $fwrite(fd, "D %0d %0d %0d %0d %0d %0d\n", e.kind, e.len, e.distance, e.lit, e.mbyte, e.prev);
          end
        end
        $fclose(fd);
      end
    end

    $display("forwarding: %0d into the landing word, %0d into reads in flight, %0d into queued words (%0d into the next bit)",
             forward_land, forward_flight, forward_queue, same_word_pairs);
    if (forward_land == 0 || forward_flight == 0 || forward_queue == 0 || same_word_pairs == 0)
      fail("a forwarding path was never exercised");
    if (d_direct == 0) fail("no direct bits were coded");
    $display("decisions %0d, streams %0d, bytes %0d, modeled bits %0d, direct bits %0d, low reads %0d, refreshes %0d",
             all_dec.size(), streams_seen, bytes_seen, d_bits, d_direct, low_reads, refresh_count);
    if (errors == 0) $display("PASS tb_code_core");
    else $display("FAIL tb_code_core: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL tb_code_core: global time-out");
    $finish;
  end

endmodule
