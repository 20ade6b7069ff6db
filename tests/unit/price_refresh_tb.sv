`timescale 1ns / 1ps

module price_refresh_tb;

  import lze_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic refresh_start = 1'b0;
  logic refresh_done;
  logic [1:0] rf_req;
  logic [1:0][6:0] rf_addr;
  logic [1:0] rf_gnt;
  logic [1:0][63:0] oth_rdata;
  logic [1:0] rf_rvalid;
  price_tables_t tables;
  logic slot0_wen;
  logic [5:0] slot0_waddr;
  logic [63:0] slot0_wdata;
  logic [63:0] slot0_wmask;
  logic slot1_wen;
  logic [5:0] slot1_waddr;
  logic [63:0] slot1_wdata;
  logic [63:0] slot1_wmask;

  always #0.555 clk = !clk;

  price_refresh dut (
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

  // other-model probabilities and the two macros built from them
  int prob [0:1023];
  logic [63:0] model_word [0:1][0:127];
  logic [4:0] pad [0:1023];

  task automatic build_words();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 128; a++) begin
        model_word[m][a] = '0;
      end
    end
    for (int k = 0; k < 1024; k++) begin
      model_word[(k >> 2) % 2][k >> 3][16 * (k & 3) +: 16] = {pad[k], 11'(prob[k])};
    end
  endtask

  // coder side of the read port: random grants, data two cycles after the grant
  int grant_percent = 100;
  logic [1:0] allow;
  logic [1:0] stage_valid;
  logic [1:0][6:0] stage_addr;

  always @(negedge clk) begin
    for (int m = 0; m < 2; m++) begin
      allow[m] <= ($urandom_range(99) < grant_percent);
    end
  end

  assign rf_gnt = rf_req & allow;

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      stage_valid[m] <= rf_req[m] && rf_gnt[m];
      stage_addr[m] <= rf_addr[m];
      rf_rvalid[m] <= stage_valid[m];
      if (stage_valid[m]) begin
        oth_rdata[m] <= model_word[m][stage_addr[m]];
      end else begin
        oth_rdata[m] <= {$urandom, $urandom};
      end
    end
  end

  // a held request keeps its address
  logic [1:0] held;
  logic [1:0][6:0] held_addr;
  int errors = 0;

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst && held[m] && rf_req[m] && (rf_addr[m] != held_addr[m])) begin
        $display("ERROR: macro %0d request address changed while waiting", m);
        errors++;
      end
      if (!rst && rf_req[m] && (rf_addr[m] > 7'd125)) begin
        $display("ERROR: macro %0d read address %0d outside the model", m, rf_addr[m]);
        errors++;
      end
      held[m] <= rf_req[m] && !rf_gnt[m];
      held_addr[m] <= rf_addr[m];
    end
  end

  // slot price macros
  logic [63:0] slot_mem [0:1][0:63];

  always @(posedge clk) begin
    if (slot0_wen) begin
      slot_mem[0][slot0_waddr] <= (slot_mem[0][slot0_waddr] & ~slot0_wmask) | (slot0_wdata & slot0_wmask);
    end
    if (slot1_wen) begin
      slot_mem[1][slot1_waddr] <= (slot_mem[1][slot1_waddr] & ~slot1_wmask) | (slot1_wdata & slot1_wmask);
    end
  end

  // reference prices, straight from the definitions
  function automatic int logp(input int k);
    real x;
    if (k == 0) begin
      k = 1;
    end
    x = -16.0 * $ln(real'(k) / 128.0) / $ln(2.0);
    return int'($floor(x + 0.5));
  endfunction

  function automatic int price(input int p, input int b);
    if (b == 0) begin
      return logp((p >> 4) & 127);
    end
    return logp(((2048 - p) >> 4) & 127);
  endfunction

  function automatic int tree_price(input int base, input int bits, input int symbol);
    int node;
    int sum;
    int b;
    node = 1;
    sum = 0;
    for (int i = bits - 1; i >= 0; i--) begin
      b = (symbol >> i) & 1;
      sum += price(prob[base + node], b);
      node = 2 * node + b;
    end
    return sum;
  endfunction

  function automatic int reverse_price(input int base, input int bits, input int symbol);
    int node;
    int sum;
    int b;
    node = 1;
    sum = 0;
    for (int i = 0; i < bits; i++) begin
      b = (symbol >> i) & 1;
      sum += price(prob[base + node], b);
      node = 2 * node + b;
    end
    return sum;
  endfunction

  function automatic int length_price(input int coder, input int symbol);
    if (symbol < 8) begin
      return price(prob[coder + LC_CHOICE], 0) + tree_price(coder + LC_LOW, 3, symbol);
    end
    if (symbol < 16) begin
      return price(prob[coder + LC_CHOICE], 1) + price(prob[coder + LC_CHOICE2], 0)
             + tree_price(coder + LC_MID, 3, symbol - 8);
    end
    return price(prob[coder + LC_CHOICE], 1) + price(prob[coder + LC_CHOICE2], 1)
           + tree_price(coder + LC_HIGH, 8, symbol - 16);
  endfunction

  function automatic int distance_slot(input int d);
    int top;
    if (d < 4) begin
      return d;
    end
    top = 0;
    for (int i = 0; i < 32; i++) begin
      if ((d >> i) != 0) begin
        top = i;
      end
    end
    return 2 * top + ((d >> (top - 1)) & 1);
  endfunction

  int exp_lit [12];
  int exp_match [12];
  int exp_shortrep [12];
  int exp_rep [4][12];
  int exp_match_len [63];
  int exp_rep_len [63];
  int exp_special [128];
  int exp_align [16];
  int exp_slot [64][4];

  task automatic expect_tables();
    int slot;
    int bits;
    int first;
    for (int s = 0; s < 12; s++) begin
      int m1;
      int r1;
      m1 = price(prob[OM_IS_MATCH + s], 1);
      r1 = m1 + price(prob[OM_IS_REP + s], 1);
      exp_lit[s] = price(prob[OM_IS_MATCH + s], 0);
      exp_match[s] = m1 + price(prob[OM_IS_REP + s], 0);
      exp_shortrep[s] = r1 + price(prob[OM_IS_REP_G0 + s], 0) + price(prob[OM_IS_REP0_LONG + s], 0);
      exp_rep[0][s] = r1 + price(prob[OM_IS_REP_G0 + s], 0) + price(prob[OM_IS_REP0_LONG + s], 1);
      exp_rep[1][s] = r1 + price(prob[OM_IS_REP_G0 + s], 1) + price(prob[OM_IS_REP_G1 + s], 0);
      exp_rep[2][s] = r1 + price(prob[OM_IS_REP_G0 + s], 1) + price(prob[OM_IS_REP_G1 + s], 1)
                      + price(prob[OM_IS_REP_G2 + s], 0);
      exp_rep[3][s] = r1 + price(prob[OM_IS_REP_G0 + s], 1) + price(prob[OM_IS_REP_G1 + s], 1)
                      + price(prob[OM_IS_REP_G2 + s], 1);
    end
    for (int l = 2; l <= 64; l++) begin
      exp_match_len[l - 2] = length_price(OM_LEN, l - 2);
      exp_rep_len[l - 2] = length_price(OM_REP_LEN, l - 2);
    end
    for (int d = 0; d < 128; d++) begin
      exp_special[d] = 0;
      if (d >= 4) begin
        slot = distance_slot(d);
        bits = (slot >> 1) - 1;
        first = (2 | (slot & 1)) << bits;
        exp_special[d] = reverse_price(OM_SPECIAL + first - slot - 1, bits, d - first);
      end
    end
    for (int i = 0; i < 16; i++) begin
      exp_align[i] = reverse_price(OM_ALIGN, 4, i);
    end
    for (int s = 0; s < 64; s++) begin
      for (int c = 0; c < 4; c++) begin
        exp_slot[s][c] = tree_price(OM_SLOT + 64 * c, 6, s) + ((s >= 14) ? 16 * ((s >> 1) - 5) : 0);
      end
    end
  endtask

  // number of entries that differ from the reference
  function automatic int table_mismatches(input price_tables_t t, input bit report);
    int bad;
    bad = 0;
    for (int s = 0; s < 12; s++) begin
      if (int'(t.lit_bits[s]) != exp_lit[s]) begin
        bad++;
        if (report) $display("  lit_bits[%0d] = %0d, expected %0d", s, t.lit_bits[s], exp_lit[s]);
      end
      if (int'(t.match_bits[s]) != exp_match[s]) begin
        bad++;
        if (report) $display("  match_bits[%0d] = %0d, expected %0d", s, t.match_bits[s], exp_match[s]);
      end
      if (int'(t.shortrep_bits[s]) != exp_shortrep[s]) begin
        bad++;
        if (report) $display("  shortrep_bits[%0d] = %0d, expected %0d", s, t.shortrep_bits[s], exp_shortrep[s]);
      end
      for (int r = 0; r < 4; r++) begin
        if (int'(t.rep_bits[r][s]) != exp_rep[r][s]) begin
          bad++;
          if (report) $display("  rep_bits[%0d][%0d] = %0d, expected %0d", r, s, t.rep_bits[r][s], exp_rep[r][s]);
        end
      end
    end
    for (int n = 0; n < 63; n++) begin
      if (int'(t.match_len[n]) != exp_match_len[n]) begin
        bad++;
        if (report) $display("  match_len[%0d] = %0d, expected %0d", n, t.match_len[n], exp_match_len[n]);
      end
      if (int'(t.rep_len[n]) != exp_rep_len[n]) begin
        bad++;
        if (report) $display("  rep_len[%0d] = %0d, expected %0d", n, t.rep_len[n], exp_rep_len[n]);
      end
    end
    for (int d = 0; d < 128; d++) begin
      if (int'(t.special[d]) != exp_special[d]) begin
        bad++;
        if (report) $display("  special[%0d] = %0d, expected %0d", d, t.special[d], exp_special[d]);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (int'(t.align[i]) != exp_align[i]) begin
        bad++;
        if (report) $display("  align[%0d] = %0d, expected %0d", i, t.align[i], exp_align[i]);
      end
    end
    return bad;
  endfunction

  function automatic int slot_mismatches(input bit report);
    int bad;
    bad = 0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int s = 0; s < 64; s++) begin
        for (int c = 0; c < 4; c++) begin
          if (int'(slot_mem[copy][s][16 * c +: 16]) != exp_slot[s][c]) begin
            bad++;
            if (report) begin
              $display("  slot copy %0d word %0d class %0d = %0d, expected %0d",
                       copy, s, c, slot_mem[copy][s][16 * c +: 16], exp_slot[s][c]);
            end
          end
        end
      end
    end
    return bad;
  endfunction

  // every table entry may only move to its final value during a pass
  price_tables_t last_tables;
  bit watch = 0;
  int stray = 0;

  always @(posedge clk) begin
    if (watch && (tables != last_tables)) begin
      price_tables_t t;
      t = tables;
      for (int s = 0; s < 12; s++) begin
        if (t.lit_bits[s] != last_tables.lit_bits[s] && int'(t.lit_bits[s]) != exp_lit[s]) stray++;
        if (t.match_bits[s] != last_tables.match_bits[s] && int'(t.match_bits[s]) != exp_match[s]) stray++;
        if (t.shortrep_bits[s] != last_tables.shortrep_bits[s] && int'(t.shortrep_bits[s]) != exp_shortrep[s]) stray++;
        for (int r = 0; r < 4; r++) begin
          if (t.rep_bits[r][s] != last_tables.rep_bits[r][s] && int'(t.rep_bits[r][s]) != exp_rep[r][s]) stray++;
        end
      end
      for (int n = 0; n < 63; n++) begin
        if (t.match_len[n] != last_tables.match_len[n] && int'(t.match_len[n]) != exp_match_len[n]) stray++;
        if (t.rep_len[n] != last_tables.rep_len[n] && int'(t.rep_len[n]) != exp_rep_len[n]) stray++;
      end
      for (int d = 0; d < 128; d++) begin
        if (t.special[d] != last_tables.special[d] && int'(t.special[d]) != exp_special[d]) stray++;
      end
      for (int i = 0; i < 16; i++) begin
        if (t.align[i] != last_tables.align[i] && int'(t.align[i]) != exp_align[i]) stray++;
      end
    end
    last_tables <= tables;
  end

  int done_count = 0;

  always @(posedge clk) begin
    if (refresh_done) begin
      done_count++;
    end
  end

  task automatic fill_init();
    for (int k = 0; k < 1024; k++) begin
      prob[k] = int'(PROB_INIT);
      pad[k] = '0;
    end
    build_words();
  endtask

  task automatic fill_random(input int low, input int high);
    for (int k = 0; k < 1024; k++) begin
      prob[k] = $urandom_range(high, low);
      pad[k] = 5'($urandom);
    end
    build_words();
  endtask

  // the two ends of the range, where every bit costs the most on one side
  task automatic fill_extreme();
    for (int k = 0; k < 1024; k++) begin
      prob[k] = $urandom_range(1) ? 1 : 2047;
      pad[k] = 5'($urandom);
    end
    build_words();
  endtask

  // one pass from a start pulse, checked when done
  task automatic run_pass(input string name, input int percent);
    int cycles;
    int bad;
    int done_before;
    grant_percent = percent;
    expect_tables();
    stray = 0;
    done_before = done_count;
    @(negedge clk);
    refresh_start = 1'b1;
    watch = 1;
    @(negedge clk);
    refresh_start = 1'b0;
    cycles = 1;
    while (done_count == done_before && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    watch = 0;
    repeat (2) @(negedge clk);
    if (done_count != done_before + 1) begin
      $display("ERROR: %s: %0d done pulses after %0d cycles", name, done_count - done_before, cycles);
      errors++;
    end
    bad = table_mismatches(tables, 1) + slot_mismatches(1);
    if (bad != 0 || stray != 0) begin
      $display("ERROR: %s: %0d entries wrong, %0d intermediate values", name, bad, stray);
      errors++;
    end
    $display("PASS-RESULT %s grant=%0d%% cycles=%0d wrong=%0d stray=%0d", name, percent, cycles, bad, stray);
  endtask

  initial begin
    fill_init();
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 64; s++) begin
        slot_mem[c][s] = {$urandom, $urandom};
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // initial probabilities: every bit costs 16
    run_pass("init", 100);
    if (int'(tables.match_len[0]) != 64 || int'(tables.lit_bits[0]) != 16) begin
      $display("ERROR: init prices match_len[0]=%0d lit_bits[0]=%0d", tables.match_len[0], tables.lit_bits[0]);
      errors++;
    end

    for (int i = 0; i < 4; i++) begin
      fill_random(1, 2047);
      run_pass($sformatf("random%0d", i), 100);
    end
    for (int i = 0; i < 4; i++) begin
      fill_random(31, 2017);
      run_pass($sformatf("stall%0d", i), 50);
    end
    fill_random(1, 2047);
    run_pass("stall_heavy", 20);
    for (int i = 0; i < 3; i++) begin
      fill_extreme();
      run_pass($sformatf("extreme%0d", i), 60);
    end
    for (int k = 0; k < 1024; k++) begin
      prob[k] = 1;
    end
    build_words();
    run_pass("all_low", 100);
    for (int k = 0; k < 1024; k++) begin
      prob[k] = 2047;
    end
    build_words();
    run_pass("all_high", 100);
    fill_init();
    run_pass("init_stall", 50);

    // a start during a pass: the second pass sees the model as changed mid-pass
    begin
      int cycles;
      int done_before;
      grant_percent = 70;
      fill_random(1, 2047);
      done_before = done_count;
      @(negedge clk);
      refresh_start = 1'b1;
      @(negedge clk);
      refresh_start = 1'b0;
      repeat (40) @(negedge clk);
      fill_random(1, 2047);
      expect_tables();
      refresh_start = 1'b1;
      @(negedge clk);
      refresh_start = 1'b0;
      cycles = 0;
      while (done_count < done_before + 2 && cycles < 5000) begin
        @(negedge clk);
        cycles++;
      end
      repeat (20) @(negedge clk);
      if (done_count != done_before + 2) begin
        $display("ERROR: restart: %0d done pulses, expected 2", done_count - done_before);
        errors++;
      end
      if (table_mismatches(tables, 1) + slot_mismatches(1) != 0) begin
        $display("ERROR: restart: tables do not match the model of the second pass");
        errors++;
      end
      $display("PASS-RESULT restart dones=%0d", done_count - done_before);
    end

    // reset in the middle of a pass, with reads in flight, then a clean pass
    begin
      grant_percent = 80;
      fill_random(1, 2047);
      @(negedge clk);
      refresh_start = 1'b1;
      @(negedge clk);
      refresh_start = 1'b0;
      repeat (60) @(negedge clk);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      repeat (2) @(negedge clk);
      fill_random(1, 2047);
      run_pass("after_reset", 80);
    end

    // open clock gates change nothing but timing
    scan_en = 1'b1;
    fill_random(1, 2047);
    run_pass("gates_open", 70);
    scan_en = 1'b0;

    // scan enable only opens the clock gates
    scan_en = 1'b1;
    repeat (10) @(negedge clk);
    scan_en = 1'b0;
    if (table_mismatches(tables, 1) != 0) begin
      $display("ERROR: tables changed under scan enable without writes");
      errors++;
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: price_refresh");
    $finish;
  end

endmodule
