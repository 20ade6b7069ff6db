`timescale 1ns/1ps

module lit_pricer_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [5:0] win_h = '0;
  logic [31:0][7:0] node_lit = '0;
  logic [31:0][7:0] node_r0byte = '0;
  logic [7:0] prev0 = '0;
  logic [5:0] loaded = '0;
  logic [5:0] lp_req;
  logic [5:0][6:0] lp_addr;
  logic [5:0] lp_gnt;
  logic [5:0][63:0] lit_rdata;
  logic [5:0] lp_rvalid;
  logic lp_valid;
  logic [9:0] lp_plain;
  logic [9:0] lp_matched;
  logic lp_pop = 1'b0;

  always #0.5 clk = ~clk;

  lit_pricer dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // literal models, 4 contexts x 768 probabilities
  logic [10:0] probs [4][768];

  function automatic logic [63:0] model_word(input int macro, input int row);
    int a;
    logic [63:0] w;
    a = row * 6 + macro;
    w = '0;
    for (int j = 0; j < 4; j++) begin
      w[16*j +: 11] = probs[a / 192][(a % 192) * 4 + j];
    end
    return w;
  endfunction

  task automatic fill_models(input int style);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 768; k++) begin
        case (style)
          0: probs[c][k] = 11'd1024;
          1: probs[c][k] = 11'($urandom_range(31, 2017));
          default: begin
            case ($urandom_range(0, 5))
              0: probs[c][k] = 11'd1;
              1: probs[c][k] = 11'd2047;
              2: probs[c][k] = 11'd31;
              3: probs[c][k] = 11'd2017;
              default: probs[c][k] = 11'($urandom_range(1, 2047));
            endcase
          end
        endcase
      end
    end
  endtask

  // low-priority port: random grants, data two cycles after the grant
  logic [5:0] allow = '0;
  logic [5:0] s1_valid = '0;
  logic [5:0][6:0] s1_addr;
  int grants = 0;

  assign lp_gnt = lp_req & allow;

  always @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      s1_valid[m] <= lp_req[m] && lp_gnt[m];
      s1_addr[m] <= lp_addr[m];
      lp_rvalid[m] <= s1_valid[m];
      if (s1_valid[m]) begin
        lit_rdata[m] <= model_word(m, int'(s1_addr[m]));
      end else begin
        lit_rdata[m] <= {$urandom, $urandom};
      end
      grants += (lp_req[m] && lp_gnt[m]) ? 1 : 0;
    end
  end

  // reference prices, LitEnc_EncodeMatched of the LZMA SDK
  function automatic int plain_price(input logic [7:0] lit, input int c);
    int m;
    int price;
    m = 1;
    price = 0;
    for (int i = 7; i >= 0; i--) begin
      price += int'(lze_logp_pkg::bit_price(probs[c][m], lit[i]));
      m = 2 * m + int'(lit[i]);
    end
    return price;
  endfunction

  function automatic int matched_price(input logic [7:0] lit, input logic [7:0] mbyte, input int c);
    int offs;
    int symbol;
    int match_byte;
    int index;
    int b;
    int price;
    offs = 'h100;
    symbol = int'(lit) | 'h100;
    match_byte = int'(mbyte);
    price = 0;
    for (int i = 0; i < 8; i++) begin
      match_byte = match_byte << 1;
      index = offs + (match_byte & offs) + (symbol >> 8);
      b = (symbol >> 7) & 1;
      symbol = symbol << 1;
      offs = offs & ~(match_byte ^ symbol);
      price += int'(lze_logp_pkg::bit_price(probs[c][index], 1'(b)));
    end
    return price;
  endfunction

  // words a position needs, each read once
  function automatic int words_needed(input logic [7:0] lit, input logic [7:0] mbyte);
    int words [16];
    int count;
    int offs;
    int symbol;
    int match_byte;
    int m;
    m = 1;
    for (int i = 7; i >= 0; i--) begin
      words[7 - i] = m >> 2;
      m = 2 * m + int'(lit[i]);
    end
    offs = 'h100;
    symbol = int'(lit) | 'h100;
    match_byte = int'(mbyte);
    for (int i = 0; i < 8; i++) begin
      match_byte = match_byte << 1;
      words[8 + i] = (offs + (match_byte & offs) + (symbol >> 8)) >> 2;
      symbol = symbol << 1;
      offs = offs & ~(match_byte ^ symbol);
    end
    count = 0;
    for (int i = 0; i < 16; i++) begin
      bit seen;
      seen = 1'b0;
      for (int j = 0; j < i; j++) begin
        seen = seen || (words[j] == words[i]);
      end
      count += seen ? 0 : 1;
    end
    return count;
  endfunction

  // parser side
  int exp_plain [$];
  int exp_matched [$];
  int popped = 0;
  int pop_bias = 100;
  int first_pop_cycle = -1;
  int last_pop_cycle = 0;
  int cycle = 0;
  int start_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && lp_valid && lp_pop) begin
      if (exp_plain.size() == 0) begin
        fail("price without a position");
      end else begin
        int p;
        int q;
        p = exp_plain.pop_front();
        q = exp_matched.pop_front();
        if (int'(lp_plain) != p || int'(lp_matched) != q) begin
          fail($sformatf("position %0d plain %0d matched %0d expected %0d %0d", popped, lp_plain, lp_matched, p, q));
        end
      end
      popped++;
      if (first_pop_cycle < 0) begin
        first_pop_cycle = cycle;
      end
      last_pop_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    lp_pop = ($urandom_range(0, 99) < pop_bias);
  end

  int grant_bias = 100;
  int reset_at = -1;
  int reset_left = 0;

  always @(negedge clk) begin
    if (cycle == reset_at) begin
      rst = 1'b1;
      reset_left = 3;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        exp_plain.delete();
        exp_matched.delete();
        popped = 1000;
        rst = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int m = 0; m < 6; m++) begin
      allow[m] = ($urandom_range(0, 99) < grant_bias);
    end
  end

  // one window: positions are loaded all before the start (load 0), one a
  // cycle from the start on (load 1) or at a random pace (load 2). entries
  // at and above loaded hold junk, and loaded falls to zero after the window
  logic [31:0][7:0] real_lit;
  logic [31:0][7:0] real_r0byte;
  logic [7:0] real_prev0;
  int load_pct = 100;

  task automatic load_position();
    if (loaded == 6'd0) begin
      prev0 = real_prev0;
    end
    node_lit[loaded[4:0]] = real_lit[loaded[4:0]];
    node_r0byte[loaded[4:0]] = real_r0byte[loaded[4:0]];
    loaded = loaded + 6'd1;
  endtask

  task automatic run_window(input int h, input int match_pct, input int load_mode, output int span);
    logic [7:0] prev;
    int reads;
    int grants_before;
    reads = 0;
    win_h = 6'($urandom);
    real_prev0 = ($urandom_range(0, 3) == 0) ? 8'd0 : 8'($urandom);
    prev = real_prev0;
    for (int i = 0; i < 32; i++) begin
      real_lit[i] = 8'($urandom);
      case ($urandom_range(0, 2))
        0: real_r0byte[i] = 8'($urandom);
        1: real_r0byte[i] = real_lit[i] ^ (8'd1 << $urandom_range(0, 7));
        default: real_r0byte[i] = real_lit[i];
      endcase
      if ($urandom_range(0, 99) >= match_pct) begin
        real_r0byte[i] = 8'($urandom);
      end else if ($urandom_range(0, 1) == 0) begin
        real_r0byte[i] = real_lit[i];
      end
      if (i < h) begin
        exp_plain.push_back(plain_price(real_lit[i], int'(prev[7:6])));
        exp_matched.push_back(matched_price(real_lit[i], real_r0byte[i], int'(prev[7:6])));
        reads += words_needed(real_lit[i], real_r0byte[i]);
      end
      prev = real_lit[i];
      node_lit[i] = 8'($urandom);
      node_r0byte[i] = 8'($urandom);
    end
    prev0 = 8'($urandom);
    load_pct = (load_mode == 1) ? 100 : $urandom_range(20, 100);
    load_position();
    while (load_mode == 0 && int'(loaded) < h) begin
      load_position();
    end
    popped = 0;
    first_pop_cycle = -1;
    @(negedge clk);
    grants_before = grants;
    start = 1'b1;
    span = cycle;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (popped < h) begin
      if (int'(loaded) < h && $urandom_range(0, 99) < load_pct) begin
        load_position();
      end
      @(negedge clk);
      if (cycle - span > 2000) begin
        fail("window stalled");
        break;
      end
    end
    span = last_pop_cycle - span;
    if (popped == h && grants - grants_before != reads) begin
      fail($sformatf("%0d model reads for %0d words", grants - grants_before, reads));
    end
    repeat ($urandom_range(1, 5)) @(negedge clk);
    if (lp_valid) begin
      fail("price left over after the window");
    end
    if (lp_req != '0) begin
      fail("model read requested after the window");
    end
    loaded = '0;
    repeat ($urandom_range(0, 3)) @(negedge clk);
  endtask

  initial begin
    int seed;
    int span;
    int total_span;
    int total_steady;
    int positions;
    int first_latency;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    // the price table, against its definition
    for (int k = 0; k < 128; k++) begin
      real bits;
      int expected;
      bits = -16.0 * $ln(real'(k == 0 ? 1 : k) / 128.0) / $ln(2.0);
      expected = int'($floor(bits + 0.5));
      if (int'(lze_logp_pkg::logp(7'(k))) != expected) begin
        fail($sformatf("LogP[%0d] %0d expected %0d", k, lze_logp_pkg::logp(7'(k)), expected));
      end
    end

    fill_models(1);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // free ports and a parser that always pops: cycles per position
    for (int match_pct = 0; match_pct <= 100; match_pct += 50) begin
      total_span = 0;
      total_steady = 0;
      positions = 0;
      first_latency = 0;
      for (int w = 0; w < 40; w++) begin
        run_window(32, match_pct, 0, span);
        first_latency += first_pop_cycle - start_cycle;
        total_span += span;
        total_steady += last_pop_cycle - first_pop_cycle;
        positions += 32;
      end
      $display("FIGURE cycles_per_position_match%0d %0.2f steady %0.2f first price after %0.1f", match_pct,
               real'(total_span) / positions, real'(total_steady) / (positions - 40), real'(first_latency) / 40);
      if (real'(total_steady) / (positions - 40) > 3.0) begin
        fail("gather slower than 3 cycles per position with free ports");
      end
    end

    // free ports, positions loaded one a cycle from the start on
    total_span = 0;
    for (int w = 0; w < 40; w++) begin
      run_window(32, 50, 1, span);
      total_span += span;
    end
    $display("FIGURE cycles_per_window_overlapped %0.1f", real'(total_span) / 40);

    // random grants, pops, horizons and models
    for (int w = 0; w < 600; w++) begin
      if (w % 50 == 0) begin
        fill_models(w % 150 == 0 ? 0 : (w % 100 == 0 ? 2 : 1));
      end
      grant_bias = $urandom_range(10, 100);
      pop_bias = $urandom_range(5, 100);
      run_window($urandom_range(1, 32), $urandom_range(0, 100), 2, span);
    end
    grant_bias = 100;
    pop_bias = 100;

    // reset in the middle of a window
    reset_at = cycle + 12;
    run_window(32, 50, 1, span);
    repeat (4) @(negedge clk);
    run_window(17, 50, 1, span);

    $display("grants %0d", grants);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
