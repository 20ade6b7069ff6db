module parse_core_tb;
  import lze_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // window inputs
  logic              win_valid;
  logic [5:0]        win_h;
  logic              win_first;
  logic              win_last;
  logic [32:0][31:0] node_r0;
  logic [31:0][31:0] node_r1;
  logic [31:0][7:0]  node_lit;
  logic [31:0][7:0]  node_r0byte;
  logic [7:0]        prev0;
  logic              beat_rd;
  logic [4:0]        beat_idx;
  logic [127:0]      beat_data;
  logic              lp_valid;
  logic [9:0]        lp_plain;
  logic [9:0]        lp_matched;
  logic              lp_pop;
  price_tables_t     tables;
  logic              slot0_ren;
  logic [5:0]        slot0_raddr;
  logic [63:0]       slot0_rdata;
  logic              slot1_ren;
  logic [5:0]        slot1_raddr;
  logic [63:0]       slot1_rdata;
  logic              parse_busy;
  logic              win_done;
  logic              dec_valid;
  decision_t         dec;
  logic              dec_ready;
  logic              core_idle;

  parse_core dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .win_valid   (win_valid),
    .win_h       (win_h),
    .win_first   (win_first),
    .win_last    (win_last),
    .node_r0     (node_r0),
    .start_r1     (node_r1[0]),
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

  // tables and slot price macros
  logic [31:0] table_words [0:729];
  logic [63:0] slot_mem [0:63];

  task automatic load_tables(input string path);
    int w;
    $readmemh(path, table_words);
    w = 0;
    for (int s = 0; s < 12; s++) tables.lit_bits[s] = 10'(table_words[w + s]);
    w += 12;
    for (int s = 0; s < 12; s++) tables.match_bits[s] = 10'(table_words[w + s]);
    w += 12;
    for (int s = 0; s < 12; s++) tables.shortrep_bits[s] = 10'(table_words[w + s]);
    w += 12;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 12; s++) tables.rep_bits[k][s] = 10'(table_words[w + s]);
      w += 12;
    end
    for (int l = 0; l < 63; l++) tables.match_len[l] = 12'(table_words[w + l]);
    w += 63;
    for (int l = 0; l < 63; l++) tables.rep_len[l] = 12'(table_words[w + l]);
    w += 63;
    for (int d = 0; d < 128; d++) tables.special[d] = 10'(table_words[w + d]);
    w += 128;
    for (int v = 0; v < 16; v++) tables.align[v] = 10'(table_words[w + v]);
    w += 16;
    for (int s = 0; s < 64; s++) begin
      for (int c = 0; c < 4; c++) slot_mem[s][16*c +: 16] = 16'(table_words[w + 4*s + c]);
    end
  endtask

  always_ff @(posedge clk) begin
    if (slot0_ren) slot0_rdata <= slot_mem[slot0_raddr];
    if (slot1_ren) slot1_rdata <= slot_mem[slot1_raddr];
  end

  // window buffer read port: data two cycles after the read, junk otherwise
  logic [127:0] beats [0:31];
  logic         read_q;
  logic [4:0]   read_idx_q;

  always_ff @(posedge clk) begin
    read_q <= beat_rd;
    read_idx_q <= beat_idx;
    beat_data <= read_q ? beats[read_idx_q] : {$urandom, $urandom, $urandom, $urandom};
  end

  // literal price queue, with gaps
  logic [9:0] plain [0:31];
  logic [9:0] matched [0:31];
  int         lp_next;
  int         lp_total;
  int         gap_rate;
  int         stall_rate;

  always_comb begin
    lp_plain = plain[lp_next[4:0]];
    lp_matched = matched[lp_next[4:0]];
  end

  always @(posedge clk) begin
    if (lp_valid && lp_pop) lp_next <= lp_next + 1;
  end

  always_ff @(negedge clk) begin
    lp_valid <= (lp_next < lp_total) && (($urandom % 100) >= gap_rate);
    dec_ready <= (($urandom % 100) >= stall_rate);
  end

  // expected decisions
  decision_t expected [$];
  int        checked;
  int        errors;

  always @(posedge clk) begin
    if (!rst && dec_valid && dec_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected decision %p", dec);
        errors++;
      end else begin
        if (dec !== expected[0]) begin
          $display("ERROR decision %0d: got %p, expected %p", checked, dec, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      checked++;
    end
  end

  // cycles in which the backtrack waited on a full FIFO
  int stalls;

  always @(posedge clk) begin
    if (!rst && dut.u_backtrack.phase == 2'd2 && dut.u_backtrack.fifo_full) stalls++;
  end

  // runs every window of a case file
  int windows;

  task automatic run_case(input string path);
    int fd;
    int code;
    string tag;
    string comment;
    logic [127:0] word;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
    logic [31:0] h;
    int count;
    int guard;
    decision_t item;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1 || tag == "Z") break;
      if (tag == "#") begin
        code = $fgets(comment, fd);
        continue;
      end
      if (tag == "W") begin
        code = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
        win_h <= 6'(a);
        win_first <= b[0];
        win_last <= c[0];
        prev0 <= d[7:0];
        count = 0;
        node_r0 <= '0;
        node_r1 <= '0;
        node_r0[a] <= e;
      end else if (tag == "B") begin
        code = $fscanf(fd, "%h %h %h %h %h", word, a, b, c, d);
        beats[count] = word;
        node_lit[count] <= word[7:0];
        node_r0byte[count] <= word[15:8];
        node_r0[count] <= a;
        node_r1[count] <= b;
        plain[count] = 10'(c);
        matched[count] = 10'(d);
        count++;
      end else if (tag == "D") begin
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h);
        item.kind = kind_t'(a[2:0]);
        item.len = 7'(b);
        item.distance = c;
        item.lit = d[7:0];
        item.mbyte = e[7:0];
        item.prev = f[7:0];
        item.last_in_window = g[0];
        item.last_in_stream = h[0];
        expected.push_back(item);
      end else if (tag == "E") begin
        // present the window, then release it on win_done
        @(posedge clk);
        lp_next <= 0;
        lp_total <= count;
        win_valid <= 1'b1;
        guard = 0;
        while (!win_done && guard < 20000) begin
          @(posedge clk);
          guard++;
        end
        if (guard >= 20000) begin
          $display("ERROR window %0d timed out", windows);
          errors++;
        end
        win_valid <= 1'b0;
        windows++;
        repeat ($urandom % 4) @(posedge clk);
      end
    end
    $fclose(fd);
    guard = 0;
    while ((expected.size() != 0 || dec_valid) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  string tables_path;
  string case_path;

  initial begin
    win_valid = 1'b0;
    win_h = 6'd1;
    win_first = 1'b0;
    win_last = 1'b0;
    prev0 = '0;
    node_r0 = '0;
    node_r1 = '0;
    node_lit = '0;
    node_r0byte = '0;
    lp_next = 0;
    lp_total = 0;
    checked = 0;
    errors = 0;
    windows = 0;
    stalls = 0;
    if (!$value$plusargs("gaps=%d", gap_rate)) gap_rate = 30;
    if (!$value$plusargs("stalls=%d", stall_rate)) stall_rate = 30;
    if (!$value$plusargs("tables=%s", tables_path)) tables_path = "tests/cases/parse_tables_init.hex";
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/parse_random_small_init.vec";
    load_tables(tables_path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    run_case(case_path);
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d decisions missing", expected.size());
      errors++;
    end
    if (!core_idle) begin
      $display("ERROR core not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s: %0d windows, %0d decisions, %0d full-FIFO stalls", case_path, windows, checked, stalls);
    end else begin
      $display("FAIL %s: %0d errors, %0d windows, %0d decisions", case_path, errors, windows, checked);
      $fatal(1, "parse core mismatch");
    end
    $finish;
  end

endmodule
