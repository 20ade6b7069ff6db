`timescale 1ns/1ps

module cand_in_tb;

  import lze_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [127:0] cand_data = '0;
  logic hold = 1'b0;
  logic cfg_valid = 1'b0;
  logic win_ren;
  logic [6:0] win_raddr;
  logic [63:0] win_rdata_lo;
  logic [63:0] win_rdata_hi;
  logic win_wen;
  logic [6:0] win_waddr;
  logic [127:0] win_wdata;
  logic win_valid;
  logic [5:0] win_h;
  logic win_first;
  logic win_last;
  logic [32:0][31:0] node_r0;
  logic [31:0] start_r1;
  logic [31:0][7:0] node_lit;
  logic [31:0][7:0] node_r0byte;
  logic [7:0] prev0;
  logic [5:0] loaded;
  logic scan_en = 1'b0;
  logic beat_rd = 1'b0;
  logic [4:0] beat_idx = '0;
  logic [127:0] beat_data;
  logic win_done = 1'b0;
  logic init_req;
  logic init_done = 1'b0;
  logic in_idle;

  always #0.5 clk = ~clk;

  cand_in dut (.*);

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

  int errors = 0;
  int windows = 0;
  int discarded = 0;
  int kept = 0;
  int released = 0;
  int resets = 0;
  int first_windows = 0;
  int last_windows = 0;
  int lane_checks = 0;
  int full_cycles = 0;
  int hold_cycles = 0;
  int load_cycles_total = 0;
  int load_positions_total = 0;
  int load_count = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // beat source, a match finder that keeps running across engine resets
  int stream_left = 0;
  bit stream_start = 1'b1;
  bit source_stop = 1'b0;
  bit source_idle = 1'b0;
  logic [31:0] dist_pool [4];

  function automatic int pick_length();
    int sel;
    sel = $urandom_range(0, 9);
    case (sel)
      0: return 1;
      1: return 32;
      2: return 33;
      3: return 31;
      4: return 64;
      5: return $urandom_range(2, 8);
      default: return $urandom_range(1, 100);
    endcase
  endfunction

  function automatic logic [127:0] make_beat();
    beat_t b;
    b = '0;
    if (stream_left == 0) begin
      stream_left = pick_length();
      stream_start = 1'b1;
    end
    b.literal = 8'($urandom);
    b.rep0_byte = ($urandom_range(0, 3) == 0) ? b.literal : 8'($urandom);
    b.rep0_len = 7'($urandom_range(0, 64));
    b.rep1_len = 7'($urandom_range(0, 64));
    b.cand0_len = 7'($urandom_range(0, 4) == 0 ? $urandom_range(0, 1) : $urandom_range(2, 64));
    if ($urandom_range(0, 2) == 0) begin
      b.cand0_dist = dist_pool[$urandom_range(0, 3)];
    end else begin
      b.cand0_dist = $urandom;
      dist_pool[$urandom_range(0, 3)] = b.cand0_dist;
    end
    b.cand1_len = 7'($urandom_range(0, 64));
    b.cand1_dist = $urandom;
    b.first = stream_start;
    stream_start = 1'b0;
    stream_left--;
    b.last = (stream_left == 0);
    return b;
  endfunction

  int valid_bias = 80;

  // the testbench drives and samples at the falling edge, the design
  // samples at the rising edge
  logic accepted = 1'b0;

  always @(posedge clk) begin
    accepted <= cand_valid && cand_ready;
  end

  initial begin
    for (int i = 0; i < 4; i++) begin
      dist_pool[i] = $urandom_range(0, 5);
    end
    // start in the middle of a stream, as after a reset
    stream_left = 17;
    stream_start = 1'b0;
    forever begin
      @(negedge clk);
      if (accepted) begin
        cand_valid = 1'b0;
      end
      if (!cand_valid) begin
        if (source_stop && stream_left == 0) begin
          source_idle = 1'b1;
        end else if ($urandom_range(0, 99) < valid_bias) begin
          cand_valid = 1'b1;
          cand_data = make_beat();
        end
      end
    end
  end

  // reference: accepted beats and window contents
  beat_t ref_beats[$];
  bit ref_synced = 1'b0;
  logic [31:0] ref_r0 = '0;
  logic [31:0] ref_r1 = '0;
  logic [7:0] ref_last_lit = '0;
  int held = 0;
  bit exp_ready = 1'b0;
  bit exp_idle = 1'b1;
  bit after_reset = 1'b0;

  // ready and idle are registered: each is checked against what the
  // previous edge left
  always @(posedge clk) begin
    if (after_reset && cand_ready !== exp_ready) begin
      fail($sformatf("cand_ready %b expected %b with %0d beats held", cand_ready, exp_ready, held));
    end
    if (after_reset && in_idle !== exp_idle) begin
      fail($sformatf("in_idle %b expected %b with %0d beats held", in_idle, exp_idle, held));
    end
    if (rst) begin
      held = 0;
    end else begin
      if (cand_valid && cand_ready) begin
        if (!ref_synced && !cand_data[109]) begin
          discarded++;
        end else begin
          ref_synced = 1'b1;
          ref_beats.push_back(beat_t'(cand_data));
          kept++;
          held++;
        end
      end
      if (win_valid && win_done) begin
        held -= int'(win_h);
      end
      if (held > 128) begin
        fail($sformatf("%0d beats held in 128 slots", held));
      end
    end
    after_reset = after_reset || rst;
    exp_ready = !rst && cfg_valid && !hold && (held < 128);
    exp_idle = rst || held == 0;
  end

  // ready rules: registered, so a condition shows one cycle later
  logic hold_q = 1'b0;
  logic cfg_q = 1'b0;
  logic rst_q = 1'b1;

  always @(posedge clk) begin
    if ((hold_q || !cfg_q || rst_q) && cand_ready) begin
      fail("cand_ready high after hold, cfg_valid low or reset");
    end
    if (held == 128 && cand_valid && !cand_ready) begin
      full_cycles++;
    end
    if (hold) begin
      hold_cycles++;
    end
    hold_q <= hold;
    cfg_q <= cfg_valid;
    rst_q <= rst;
  end

  // window consumer
  beat_t exp_beats[32];
  int exp_h;

  task automatic check_window();
    logic [31:0] r0;
    logic [31:0] r1;
    logic [7:0] prev;
    bit first;
    bit last;
    int h;
    h = 0;
    first = 1'b0;
    last = 1'b0;
    while (h < 32 && !last) begin
      if (ref_beats.size() == 0) begin
        fail("window offered before its beats were accepted");
        return;
      end
      exp_beats[h] = ref_beats.pop_front();
      if (h == 0) begin
        first = exp_beats[0].first;
        prev = first ? 8'd0 : ref_last_lit;
      end
      if (exp_beats[h].first) begin
        ref_r0 = '0;
        ref_r1 = '0;
      end
      if (node_r0[h] !== ref_r0) begin
        fail($sformatf("window %0d node %0d r0 %h expected %h", windows, h, node_r0[h], ref_r0));
      end
      if (h == 0 && start_r1 !== ref_r1) begin
        fail($sformatf("window %0d start r1 %h expected %h", windows, start_r1, ref_r1));
      end
      if (node_lit[h] !== exp_beats[h].literal) begin
        fail($sformatf("window %0d node %0d literal", windows, h));
      end
      if (node_r0byte[h] !== exp_beats[h].rep0_byte) begin
        fail($sformatf("window %0d node %0d byte at r0", windows, h));
      end
      if (exp_beats[h].cand0_len >= 2 && exp_beats[h].cand0_dist != ref_r0) begin
        ref_r1 = ref_r0;
        ref_r0 = exp_beats[h].cand0_dist;
      end
      ref_last_lit = exp_beats[h].literal;
      last = exp_beats[h].last;
      h++;
    end
    exp_h = h;
    if (node_r0[h] !== ref_r0) begin
      fail($sformatf("window %0d end node r0 %h expected %h", windows, node_r0[h], ref_r0));
    end
    if (win_h !== 6'(h)) begin
      fail($sformatf("window %0d horizon %0d expected %0d", windows, win_h, h));
    end
    if (win_first !== first) begin
      fail($sformatf("window %0d first flag", windows));
    end
    if (win_last !== last) begin
      fail($sformatf("window %0d last flag", windows));
    end
    if (prev0 !== prev) begin
      fail($sformatf("window %0d prev0 %h expected %h", windows, prev0, prev));
    end
    first_windows += first;
    last_windows += last;
  endtask

  bit consumer_enable = 1'b1;
  bit init_given = 1'b0;
  int done_delay_max = 40;
  int load_start = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst) begin
        continue;
      end
      if (init_req && !win_valid && consumer_enable) begin
        int epoch;
        epoch = resets;
        repeat ($urandom_range(0, 6)) @(negedge clk);
        if (rst || resets != epoch) continue;
        init_done = 1'b1;
        init_given = 1'b1;
        @(negedge clk);
        init_done = 1'b0;
        continue;
      end
      if (win_valid && consumer_enable) begin
        int reads;
        int epoch;
        int idx_q [1];
        bit rd_q [1];
        epoch = resets;
        if (win_first !== init_given) begin
          fail($sformatf("window %0d offered with first %b after init_done %b", windows, win_first, init_given));
        end
        if (init_req) begin
          fail("init_req still high with the window offered");
        end
        init_given = 1'b0;
        check_window();
        windows++;
        if (win_h == 6'd32 && !win_first && load_start != 0) begin
          load_cycles_total += cycle - load_start;
          load_positions_total += 32;
          load_count++;
        end
        // lane reads, data two cycles after the request; sometimes none, and
        // win_done right away
        reads = ($urandom_range(0, 9) == 0) ? -1 : $urandom_range(0, 60);
        rd_q[0] = 1'b0;
        for (int c = 0; c < reads + 1; c++) begin
          if (c < reads && $urandom_range(0, 3) != 0) begin
            beat_rd = 1'b1;
            beat_idx = 5'($urandom_range(0, exp_h - 1));
          end else begin
            beat_rd = 1'b0;
            beat_idx = 5'($urandom);
          end
          @(negedge clk);
          if (rst || resets != epoch) break;
          if (rd_q[0] && beat_data !== 128'(exp_beats[idx_q[0]])) begin
            fail($sformatf("window %0d lane read of beat %0d got %h expected %h", windows, idx_q[0], beat_data, 128'(exp_beats[idx_q[0]])));
          end
          lane_checks += rd_q[0];
          rd_q[0] = beat_rd;
          idx_q[0] = beat_idx;
        end
        beat_rd = 1'b0;
        if (rst || resets != epoch) continue;
        if (reads >= 0) begin
          repeat ($urandom_range(0, done_delay_max)) @(negedge clk);
        end
        if (rst || resets != epoch) continue;
        win_done = 1'b1;
        @(negedge clk);
        win_done = 1'b0;
        released += exp_h;
        load_start = ref_beats.size() >= 32 ? cycle : 0;
        @(negedge clk);
        if (win_valid) begin
          fail("win_valid still high after win_done");
        end
      end
    end
  end

  // a first window waits for init_done
  bit init_acked = 1'b0;
  logic win_valid_q = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      init_acked = 1'b0;
    end else begin
      if (win_valid && !win_valid_q) begin
        if (win_first !== init_acked) begin
          fail($sformatf("window offered with first %b after init_done %b", win_first, init_acked));
        end
        init_acked = 1'b0;
      end
      if (init_done) begin
        if (!init_req) begin
          fail("init_done without init_req");
        end
        init_acked = 1'b1;
      end
    end
    win_valid_q <= win_valid;
  end


  // positions below loaded are complete and stay put until the release
  int mon_loaded = 0;
  logic [31:0] mon_r0;
  logic [31:0] mon_r1;
  logic [32:0][31:0] snap_r0;
  logic [31:0][31:0] snap_r1;
  logic [31:0][7:0] snap_lit;
  logic [31:0][7:0] snap_r0byte;
  logic [7:0] snap_prev0;
  int first_load_cycle = 0;
  int early_cycles_total = 0;
  int early_count = 0;
  int loaded_checks = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst) begin
        mon_loaded = 0;
        continue;
      end
      if (int'(loaded) == 0) begin
        mon_loaded = 0;
      end else if (int'(loaded) == mon_loaded + 1) begin
        beat_t b;
        int k;
        k = mon_loaded;
        if (win_valid) begin
          fail("loaded moved with the window offered");
        end
        if (ref_beats.size() <= k) begin
          fail($sformatf("position %0d loaded before its beat was accepted", k));
        end else begin
          b = ref_beats[k];
          if (k == 0) begin
            mon_r0 = ref_r0;
            mon_r1 = ref_r1;
            first_load_cycle = cycle;
            if (prev0 !== (b.first ? 8'd0 : ref_last_lit)) begin
              fail($sformatf("prev0 %h wrong with position 0 loaded", prev0));
            end
            if (win_first !== b.first) begin
              fail("first flag wrong with position 0 loaded");
            end
            snap_prev0 = prev0;
          end
          if (b.first) begin
            mon_r0 = '0;
            mon_r1 = '0;
          end
          if (node_r0[k] !== mon_r0 || (k == 0 && start_r1 !== mon_r1) || node_lit[k] !== b.literal || node_r0byte[k] !== b.rep0_byte) begin
            fail($sformatf("node %0d wrong when loaded rose to %0d", k, k + 1));
          end
          if (b.cand0_len >= 2 && b.cand0_dist != mon_r0) begin
            mon_r1 = mon_r0;
            mon_r0 = b.cand0_dist;
          end
          if (node_r0[k+1] !== mon_r0) begin
            fail($sformatf("node %0d r0 %h expected %h when loaded rose to %0d", k + 1, node_r0[k+1], mon_r0, k + 1));
          end
          snap_r0[k] = node_r0[k];
          snap_r0[k+1] = node_r0[k+1];
          if (k == 0) begin
            snap_r1[0] = start_r1;
          end
          snap_lit[k] = node_lit[k];
          snap_r0byte[k] = node_r0byte[k];
          loaded_checks++;
        end
        mon_loaded++;
      end else if (int'(loaded) != mon_loaded) begin
        fail($sformatf("loaded went from %0d to %0d", mon_loaded, loaded));
        mon_loaded = int'(loaded);
      end
      if (mon_loaded > 0 && prev0 !== snap_prev0) begin
        fail("prev0 changed with positions loaded");
      end
      for (int n = 0; n < mon_loaded; n++) begin
        if (node_r0[n+1] !== snap_r0[n+1] || (n == 0 && start_r1 !== snap_r1[0]) || node_lit[n] !== snap_lit[n] || node_r0byte[n] !== snap_r0byte[n]) begin
          fail($sformatf("node %0d changed below loaded %0d", n, mon_loaded));
        end
      end
      if (win_valid && loaded !== win_h) begin
        fail($sformatf("loaded %0d with a window of %0d offered", loaded, win_h));
      end
      if (win_valid && !win_valid_q && win_h == 6'd32 && !win_first) begin
        early_cycles_total += cycle - first_load_cycle;
        early_count++;
      end
    end
  end

  // ports that must stay low outside their phases
  always @(posedge clk) begin
    if (!rst && win_wen && win_ren && win_waddr == win_raddr) begin
      fail("read and write of one slot in one cycle");
    end
  end

  task automatic engine_reset();
    resets++;
    rst = 1'b1;
    cfg_valid = 1'b0;
    win_done = 1'b0;
    init_done = 1'b0;
    beat_rd = 1'b0;
    repeat (4) @(negedge clk);
    ref_beats.delete();
    ref_synced = 1'b0;
    ref_r0 = '0;
    ref_r1 = '0;
    ref_last_lit = '0;
    init_given = 1'b0;
    rst = 1'b0;
    repeat ($urandom_range(1, 20)) @(negedge clk);
    cfg_valid = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    engine_reset();

    // random traffic with hold and a slow consumer
    for (int phase = 0; phase < 12; phase++) begin
      valid_bias = $urandom_range(20, 100);
      done_delay_max = (phase % 3 == 0) ? 200 : 30;
      repeat (3000) begin
        @(negedge clk);
        if ($urandom_range(0, 499) == 0) begin
          hold = 1'b1;
          repeat ($urandom_range(1, 40)) @(negedge clk);
          hold = 1'b0;
        end
      end
      if (phase == 4 || phase == 9) begin
        engine_reset();
      end
    end

    // drain
    source_stop = 1'b1;
    done_delay_max = 10;
    wait (source_idle);
    repeat (3000) @(negedge clk);
    if (held != 0) begin
      fail($sformatf("%0d beats never offered in a window", held));
    end
    if (!in_idle) begin
      fail("in_idle low after drain");
    end
    if (windows < 100 || resets < 3 || discarded == 0 || first_windows == 0 || last_windows == 0 || full_cycles == 0) begin
      fail("coverage too low");
    end
    $display("windows %0d kept %0d discarded %0d resets %0d first %0d last %0d lane reads %0d full %0d hold %0d",
             windows, kept, discarded, resets, first_windows, last_windows, lane_checks, full_cycles, hold_cycles);
    if (loaded_checks == 0) begin
      fail("no loaded position seen");
    end
    $display("loaded positions checked %0d", loaded_checks);
    if (early_count > 0) begin
      $display("FIGURE first_position_lead_32 %0d", early_cycles_total / early_count);
    end
    if (load_count > 0) begin
      $display("FIGURE load_cycles_32 %0d", load_cycles_total / load_count);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
