`timescale 1ns/1ps

module lze_tb;
  import lzma_pkg::*;

  localparam int K = 24;
  localparam string CASES = "tests/cases";
  localparam int MAX_BEATS = 65536;
  localparam int MAX_BYTES = 16384;
  localparam int MAX_INFO = 1024;

  // register map
  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] STREAMS = 4'h3;
  localparam logic [3:0] POSITIONS = 4'h4;
  localparam logic [3:0] BYTES = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_4531;

  // snapshots and CTRL cross within about 12 reg_clk cycles
  localparam int SETTLE = 16;

  class stream_record;
    string name;
    int index;
    int positions;
    int model_length;
    bit single_window;
    bit stepped;
    bit settled;
    bit overlapped;
    int model_cycles;
    logic [127:0] beats[$];
    byte unsigned literals[$];
    byte unsigned model[$];
  endclass

  // clocks
  real clk_period = 1.111;
  real pt_period = 1.0;
  real reg_period = 10.0;
  logic clk = 0;
  logic pt_clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(pt_period / 2.0) pt_clk = ~pt_clk;

  initial forever #(reg_period / 2.0) reg_clk = ~reg_clk;

  // ports
  logic rst_n = 0;
  logic pt_rst_n = 0;
  logic reg_rst_n = 0;
  logic cand_valid = 0;
  logic cand_ready;
  logic [127:0] cand_data = '0;
  logic byte_valid;
  logic byte_ready = 1;
  logic [31:0] byte_data;
  logic [3:0] byte_keep;
  logic byte_last;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [511:0] pt_in_data = '0;
  logic [31:0] pt_in_side = '0;
  logic pt_in_valid = 0;
  logic [511:0] pt_out_data;
  logic [31:0] pt_out_side;
  logic pt_out_valid;
  logic scan_en = 0;
  logic [K-1:0] scan_in = '0;
  logic [K-1:0] scan_out;

  lze_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pt_clk(pt_clk),
    .pt_rst_n(pt_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready),
    .byte_data(byte_data),
    .byte_keep(byte_keep),
    .byte_last(byte_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pt_in_data(pt_in_data),
    .pt_in_side(pt_in_side),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side),
    .pt_out_valid(pt_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures and the end of a run
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // run watchdog
  real deadline_ns = 100000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // random numbers, reproducible in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // cycle counts
  longint clk_cycle = 0;
  longint pt_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  always @(posedge pt_clk) pt_cycle <= pt_cycle + 1;

  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // port trace for the first cycles, with +show=CYCLES
  int show_cycles = 0;

  initial void'($value$plusargs("show=%d", show_cycles));

  always @(posedge clk) begin
    if (clk_cycle < show_cycles)
      $display("%0.3f clk %0d: rst_n %b cand %b%b byte %b%b keep %b last %b data %h", $time, clk_cycle, rst_n, cand_valid,
               cand_ready, byte_valid, byte_ready, byte_keep, byte_last, byte_data);
  end

  // test cases
  logic [127:0] case_beats [MAX_BEATS];
  logic [7:0] case_bytes [MAX_BYTES];
  logic [31:0] case_info [MAX_INFO];

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_case(string name, ref stream_record list[$]);
    string base;
    int beat_at;
    int byte_at;
    int count;
    stream_record s;
    base = {CASES, "/", name};
    if (!readable({base, ".beats.hex"}) || !readable({base, ".bytes.hex"}) || !readable({base, ".info.hex"})) begin
      fail($sformatf("case %s: missing files under %s", name, CASES));
      return;
    end
    foreach (case_info[i]) case_info[i] = 'x;
    $readmemh({base, ".beats.hex"}, case_beats);
    $readmemh({base, ".bytes.hex"}, case_bytes);
    $readmemh({base, ".info.hex"}, case_info);
    if ($isunknown(case_info[0]) || $isunknown(case_info[1]) || $isunknown(case_info[2])
        || case_info[0] > MAX_BEATS || case_info[2] > MAX_BYTES || 3 + 4 * case_info[1] > MAX_INFO) begin
      fail($sformatf("case %s: bad info header", name));
      return;
    end
    beat_at = 0;
    byte_at = 0;
    count = case_info[1];
    for (int n = 0; n < count; n++) begin
      s = new;
      s.name = name;
      s.index = n;
      s.positions = case_info[3 + 4 * n];
      s.model_length = case_info[4 + 4 * n];
      s.single_window = case_info[5 + 4 * n][0];
      s.stepped = case_info[5 + 4 * n][1];
      if (case_info[5 + 4 * n][31:2] != 0)
        fail($sformatf("case %s stream %0d: unknown flags %h", name, n, case_info[5 + 4 * n]));
      s.model_cycles = case_info[6 + 4 * n];
      if (s.positions < 1 || beat_at + s.positions > case_info[0] || byte_at + s.model_length > case_info[2]) begin
        fail($sformatf("case %s stream %0d: sizes exceed the header", name, n));
        return;
      end
      if (s.single_window != (s.positions <= 32))
        fail($sformatf("case %s stream %0d: single-window flag %0d with %0d positions", name, n, s.single_window, s.positions));
      for (int i = 0; i < s.positions; i++) begin
        s.beats.push_back(case_beats[beat_at + i]);
        s.literals.push_back(case_beats[beat_at + i][7:0]);
        if ($isunknown(case_beats[beat_at + i]) || case_beats[beat_at + i][109] != (i == 0)
            || case_beats[beat_at + i][108] != (i == s.positions - 1))
          fail($sformatf("case %s stream %0d beat %0d: bad flags", name, n, i));
      end
      for (int i = 0; i < s.model_length; i++) s.model.push_back(case_bytes[byte_at + i]);
      beat_at += s.positions;
      byte_at += s.model_length;
      list.push_back(s);
    end
    if (beat_at != case_info[0] || byte_at != case_info[2])
      fail($sformatf("case %s: streams hold %0d beats and %0d bytes, header says %0d and %0d", name, beat_at, byte_at,
                     case_info[0], case_info[2]));
  endfunction

  // register port state, kept by the bench
  bit reg_in_reset = 1;
  longint reg_reset_cycle = 0;
  longint reg_release_cycle = 0;
  int register_accesses = 0;
  int acks_seen = 0;
  int max_ack_latency = 0;
  logic reg_ack_last = 0;
  logic reg_req_last = 0;
  logic [31:0] ctrl_value = 0;
  bit aborted_due = 0;
  longint aborted_due_cycle = 0;
  bit aborted_maybe = 0;
  longint aborted_maybe_cycle = 0;

  longint last_ack_cycle = 0;

  // engine reset state, kept by the bench
  bit engine_in_reset = 1;
  longint engine_reset_cycle = 0;
  longint engine_release_cycle = 0;
  int accepted_since_reset = 0;
  int engine_resets = 0;
  bit marker_due = 1;
  bit hold_enforced = 0;

  // candidate driver
  logic [127:0] cand_queue[$];
  stream_record cand_owner[$];
  int cand_gap_percent = 0;
  bit cand_pause = 0;
  longint first_accept_cycle = -1;
  longint beats_accepted = 0;
  stream_record expected[$];

  function automatic void offer(stream_record s);
    foreach (s.beats[i]) begin
      cand_queue.push_back(s.beats[i]);
      cand_owner.push_back(s);
    end
  endfunction

  function automatic void offer_all(stream_record list[$]);
    foreach (list[i]) offer(list[i]);
  endfunction

  function automatic void offer_some(stream_record list[$], int first, int count);
    for (int i = 0; i < count; i++) offer(list[(first + i) % list.size()]);
  endfunction

  always @(posedge clk) begin
    bit moved;
    moved = cand_valid && cand_ready === 1'b1;
    if (cand_valid && $isunknown(cand_ready) && !engine_in_reset)
      fail("cand_ready is unknown");
    if (moved) begin
      if (hold_enforced)
        fail("a beat was accepted while CTRL.HOLD was set");
      if (engine_in_reset && clk_cycle - engine_reset_cycle >= 4)
        fail("a beat was accepted during the engine reset");
      // no mailbox request is served for 32 cycles after the reset, and intake waits for CTRL
      if (clk_cycle - engine_release_cycle < 32)
        fail($sformatf("a beat was accepted %0d cycles after the engine reset, before CTRL can arrive",
                       clk_cycle - engine_release_cycle));
      if (first_accept_cycle < 0) first_accept_cycle = clk_cycle;
      beats_accepted++;
      accepted_since_reset++;
      if (cand_data[109]) expected.push_back(cand_owner[0]);
      void'(cand_queue.pop_front());
      void'(cand_owner.pop_front());
    end
    if (moved || !cand_valid) begin
      if (cand_queue.size() > 0 && !cand_pause && !chance(cand_gap_percent)) begin
        cand_valid <= 1;
        cand_data <= cand_queue[0];
      end
      else begin
        cand_valid <= 0;
        cand_data <= {random32(), random32(), random32(), random32()};
      end
    end
  end

  // byte stream receiver and scoreboard
  lzma_decoder decoder = new;
  byte unsigned received[$];
  int byte_stall_percent = 0;
  int byte_pace = 0;
  longint last_byte_cycle = 0;
  int streams_checked = 0;
  stream_record last_checked;
  int markers = 0;
  longint output_bytes = 0;
  longint model_bytes = 0;
  bit byte_pending = 0;
  logic [36:0] byte_held;

  // counts since the last engine reset, for the counter registers
  int streams_done = 0;
  int positions_done = 0;
  int bytes_sent = 0;

  // with byte_pace set, byte_ready rises only once in that many cycles
  always @(posedge clk) byte_ready <= !chance(byte_stall_percent) && (byte_pace == 0 || clk_cycle % byte_pace == 0);

  function automatic void check_stream(stream_record s, byte unsigned got[$]);
    string where;
    int mismatch;
    where = $sformatf("%s stream %0d (%0d positions, %0d bytes, model %0d)", s.name, s.index, s.positions, got.size(),
                      s.model_length);
    if (!decoder.decode(got, s.positions))
      fail($sformatf("%s does not decode: %s", where, decoder.error));
    else if (decoder.out != s.literals) begin
      mismatch = 0;
      while (decoder.out[mismatch] == s.literals[mismatch]) mismatch++;
      fail($sformatf("%s decodes to a wrong byte at position %0d", where, mismatch));
    end
    if ((s.single_window || s.stepped || s.settled || s.overlapped) && got != s.model) begin
      mismatch = 0;
      while (mismatch < got.size() && mismatch < s.model.size() && got[mismatch] == s.model[mismatch]) mismatch++;
      fail($sformatf("%s differs from the model at byte %0d", where, mismatch));
    end
    if (!s.single_window && !s.stepped && !s.settled && !s.overlapped && got.size() * 100 > s.model_length * 103 + 1600)
      fail($sformatf("%s is more than 3%% + 16 bytes longer than the model", where));
    streams_checked++;
    last_checked = s;
    output_bytes += got.size();
    model_bytes += s.model_length;
  endfunction

  always @(posedge clk) begin
    if (byte_pending && !engine_in_reset
        && (byte_valid !== 1'b1 || {byte_data, byte_keep, byte_last} !== byte_held))
      fail("a byte beat changed previous it moved");
    if (!engine_in_reset && byte_valid === 1'bx)
      fail("byte_valid is unknown");
    if (engine_in_reset && clk_cycle - engine_reset_cycle >= 4 && byte_valid !== 1'b0)
      fail("byte_valid is not low during the engine reset");
    byte_pending = byte_valid === 1'b1 && byte_ready !== 1'b1 && !engine_in_reset;
    byte_held = {byte_data, byte_keep, byte_last};
    // at power-up the outputs mean nothing until the reset has reached them
    if (byte_valid === 1'b1 && byte_ready === 1'b1 && !(engine_resets == 0 && clk_cycle < 4)) begin
      if ($isunknown({byte_keep, byte_last}) || $isunknown(byte_data & {{8{byte_keep[3]}}, {8{byte_keep[2]}},
                                                                       {8{byte_keep[1]}}, {8{byte_keep[0]}}}))
        fail("unknown bits in a byte beat");
      else if (byte_keep == 4'b0000) begin
        if (!byte_last)
          fail("a byte beat with keep 0 is not last");
        else if (!marker_due)
          fail("an abort marker came without an engine reset");
        marker_due = 0;
        markers++;
        received.delete();
      end
      else begin
        if (marker_due)
          fail("the first byte beat after an engine reset is not an abort marker");
        marker_due = 0;
        if (!(byte_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          fail($sformatf("byte_keep %b is not contiguous from bit 0", byte_keep));
        if (!byte_last && byte_keep != 4'b1111)
          fail($sformatf("byte_keep %b on a beat that is not last", byte_keep));
        for (int i = 0; i < 4; i++) begin
          if (byte_keep[i]) begin
            received.push_back(byte_data[8 * i +: 8]);
            bytes_sent++;
          end
        end
        if (byte_last) begin
          last_byte_cycle = clk_cycle;
          if (expected.size() == 0)
            fail($sformatf("a stream of %0d bytes came out with no stream expected", received.size()));
          else begin
            check_stream(expected[0], received);
            streams_done++;
            positions_done += expected[0].positions;
            void'(expected.pop_front());
          end
          received.delete();
        end
      end
    end
  end

  // engine reset at its own clock, cycles sampled low
  task automatic engine_reset(int cycles);
    @(negedge clk);
    rst_n <= 0;
    engine_in_reset = 1;
    engine_reset_cycle = clk_cycle;
    engine_resets++;
    repeat (cycles) @(negedge clk);
    rst_n <= 1;
    engine_in_reset = 0;
    engine_release_cycle = clk_cycle;
    accepted_since_reset = 0;
    expected.delete();
    received.delete();
    byte_pending = 0;
    marker_due = 1;
    streams_done = 0;
    positions_done = 0;
    bytes_sent = 0;
    aborted_due = 1;
    aborted_due_cycle = reg_cycle;
  endtask

  // counts of the last 64 reg_clk cycles, to bound what a snapshot may show
  int streams_history [64] = '{default: 0};
  int positions_history [64] = '{default: 0};
  int bytes_history [64] = '{default: 0};

  always @(posedge reg_clk) begin
    streams_history[reg_cycle % 64] <= streams_done;
    positions_history[reg_cycle % 64] <= positions_done;
    bytes_history[reg_cycle % 64] <= bytes_sent;
  end

  // register port
  always @(posedge reg_clk) begin
    if (!reg_in_reset && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_in_reset && reg_cycle - reg_reset_cycle >= 4 && reg_ack !== 1'b0)
      fail("reg_ack is not low during the register reset");
    if (!reg_in_reset && reg_ack === 1'b1 && reg_ack_last !== 1'b1) begin
      acks_seen++;
      if (acks_seen > 1)
        fail("one register request was acknowledged twice");
      if (reg_req_last !== 1'b1)
        fail("reg_ack rose with no request");
    end
    reg_ack_last = reg_ack;
    reg_req_last = reg_req;
  end

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    // tasks drive and sample at the falling edge, because a task resumed by the
    // rising edge can run before or after the flops of that edge
    @(negedge reg_clk);
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    acks_seen = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no reg_ack for address %0d", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    last_ack_cycle = reg_cycle;
    if (!reg_in_reset && reg_cycle - reg_release_cycle > waited + 8) begin
      if (waited > max_ack_latency) max_ack_latency = waited;
      if (waited > 2)
        fail($sformatf("reg_ack came %0d cycles after the request", waited));
    end
    reg_req <= 0;
    reg_write <= random32();
    reg_addr <= random32();
    reg_wdata <= random32();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail("reg_ack stays high after the request dropped");
        break;
      end
    end while (reg_ack !== 1'b0);
    if (!reg_in_reset && reg_cycle - reg_release_cycle > waited + 8 && waited > 3)
      fail($sformatf("reg_ack fell %0d cycles after the request dropped", waited));
    register_accesses++;
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
    if (address == CTRL) ctrl_value = {31'b0, data[0]};
  endtask

  // checks a STATUS value against the engine resets that the bench made
  function automatic void status_seen(logic [31:0] value, longint cycle);
    if ($isunknown(value) || value[31:2] != 0)
      fail($sformatf("STATUS reads %h", value));
    if (value[0]) begin
      if (aborted_due)
        aborted_due = 0;
      else if (aborted_maybe)
        aborted_maybe = 0;
      else
        fail("STATUS.ABORTED is set with no engine reset since the last read");
    end
    else begin
      if (aborted_due && cycle >= (aborted_due_cycle > reg_release_cycle ? aborted_due_cycle : reg_release_cycle) + SETTLE)
        fail("STATUS.ABORTED is not set after an engine reset");
      if (aborted_maybe && cycle >= aborted_maybe_cycle + SETTLE) aborted_maybe = 0;
    end
  endfunction

  task automatic read_status(output logic [31:0] value);
    longint cycle;
    cycle = reg_cycle;
    reg_read(STATUS, value);
    status_seen(value, cycle);
  endtask

  task automatic set_hold(bit value);
    if (!value) hold_enforced = 0;
    reg_write_word(CTRL, {31'b0, value});
    if (value) begin
      repeat (SETTLE) @(negedge reg_clk);
      if (ctrl_value[0]) hold_enforced = 1;
    end
  endtask

  task automatic register_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n <= 0;
    reg_in_reset = 1;
    reg_reset_cycle = reg_cycle;
    hold_enforced = 0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n <= 1;
    reg_in_reset = 0;
    reg_release_cycle = reg_cycle;
    ctrl_value = 0;
    if (aborted_due) begin
      aborted_due = 0;
      aborted_maybe = 1;
    end
    if (aborted_maybe) aborted_maybe_cycle = reg_cycle;
  endtask

  // counters against the traffic, once the engine is idle
  task automatic check_counters();
    logic [31:0] value;
    repeat (SETTLE) @(negedge reg_clk);
    reg_read(STREAMS, value);
    if (value !== streams_done)
      fail($sformatf("STREAMS reads %0d, expected %0d", value, streams_done));
    reg_read(POSITIONS, value);
    if (value !== positions_done)
      fail($sformatf("POSITIONS reads %0d, expected %0d", value, positions_done));
    reg_read(BYTES, value);
    if (value !== bytes_sent)
      fail($sformatf("BYTES reads %0d, expected %0d", value, bytes_sent));
    read_status(value);
    if (value[1] !== 1'b1)
      fail("STATUS.IDLE is not set with the engine idle");
  endtask

  // waits until every offered stream has come out
  task automatic drain(string what, int patience = 40000);
    longint last_progress;
    longint seen_beats;
    int seen_bytes;
    last_progress = clk_cycle;
    seen_beats = beats_accepted;
    seen_bytes = bytes_sent;
    while (cand_queue.size() > 0 || expected.size() > 0 || received.size() > 0 || marker_due || engine_in_reset) begin
      @(negedge clk);
      if (beats_accepted != seen_beats || bytes_sent != seen_bytes) begin
        last_progress = clk_cycle;
        seen_beats = beats_accepted;
        seen_bytes = bytes_sent;
      end
      if (clk_cycle - last_progress > patience && !hold_enforced) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d beats to offer, %0d streams expected, %0d bytes pending",
                       what, patience, cand_queue.size(), expected.size(), received.size()));
        cand_queue.delete();
        cand_owner.delete();
        expected.delete();
        received.delete();
        marker_due = 0;
        return;
      end
    end
  endtask

  // pass-through driver and model
  int pt_valid_percent = 0;
  bit pt_quiet = 0;
  bit pt_model_reset = 1;
  bit pt_skip_check = 1;
  logic [543:0] model_stage1;
  logic [543:0] model_stage2;
  bit model_valid1 = 0;
  bit model_valid2 = 0;
  bit model_known = 0;
  int pt_beats_checked = 0;

  // pt_in_valid at the last two edges; a valid output needs a beat two edges back, in every cycle,
  // reset release included
  logic [1:0] pt_offered = '0;

  always @(posedge pt_clk) begin
    if (pt_cycle >= 6 && pt_out_valid !== 1'b0 && pt_offered[1] !== 1'b1)
      fail($sformatf("pt_out_valid is %b with no beat offered two cycles earlier", pt_out_valid));
    pt_offered = {pt_offered[0], pt_in_valid};
    if (!pt_skip_check) begin
      if (pt_out_valid !== model_valid2)
        fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, model_valid2));
      else if (model_valid2) begin
        if ({pt_out_side, pt_out_data} !== model_stage2)
          fail("pass-through data differs from the beat two cycles earlier");
        pt_beats_checked++;
      end
      else if (model_known && {pt_out_side, pt_out_data} !== model_stage2)
        fail("pass-through outputs did not keep the last valid beat");
    end
    if (model_valid1) begin
      model_stage2 = model_stage1;
      model_known = 1;
    end
    model_valid2 = model_valid1;
    if (pt_in_valid) model_stage1 = {pt_in_side, pt_in_data};
    model_valid1 = pt_in_valid;
    if (pt_model_reset) begin
      model_valid1 = 0;
      model_valid2 = 0;
    end
    pt_in_valid <= !pt_quiet && chance(pt_valid_percent);
    for (int i = 0; i < 16; i++) pt_in_data[32 * i +: 32] <= random32();
    pt_in_side <= random32();
  end

  // pass-through reset; beats offered while it holds must be dropped
  task automatic pt_reset(int cycles, bit offer_after = 1);
    int passed;
    pt_quiet = 1;
    repeat (3) @(negedge pt_clk);
    pt_rst_n <= 0;
    pt_model_reset = 1;
    pt_skip_check = 1;
    model_known = 0;
    repeat (4) @(negedge pt_clk);
    pt_skip_check = 0;
    pt_quiet = 0;
    repeat (cycles - 4) @(negedge pt_clk);
    pt_rst_n <= 1;
    pt_skip_check = 1;
    pt_quiet = !offer_after;
    repeat (4) @(negedge pt_clk);
    pt_quiet = 1;
    repeat (5) @(negedge pt_clk);
    pt_model_reset = 0;
    pt_skip_check = 0;
    pt_quiet = 0;
  endtask

  // power-up: every reset low for 8 cycles of its clock
  task automatic power_up();
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n <= 1;
        engine_in_reset = 0;
        engine_release_cycle = clk_cycle;
        aborted_due = 1;
        aborted_due_cycle = reg_cycle;
      end
      begin
        repeat (8) @(negedge pt_clk);
        pt_rst_n <= 1;
        repeat (6) @(negedge pt_clk);
        pt_model_reset = 0;
        pt_skip_check = 0;
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n <= 1;
        reg_in_reset = 0;
        reg_release_cycle = reg_cycle;
      end
    join
  endtask

  // tests
  stream_record workload[$];
  stream_record directed[$];
  stream_record small_streams[$];
  stream_record windows[$];
  string directed_names[$] = '{"single_literal", "all_same", "r1_literal_pairs", "r4_abcabc", "r4_rep1_full",
                               "r4_end_match", "r5_literal_takeover", "end_short_rep", "r8_two_streams",
                               "price_window", "sparse_candidates", "lane_room", "r2_r3_full_buffer"};
  string stepped_names[$] = '{"stepped", "stepped_prices", "stepped_held", "stepped_ties", "stepped_rep3",
                              "stepped_matched", "stepped_lanes"};
  string settled_names[$] = '{"settled_lead", "footer_ties", "settled_pairs", "settled_reps", "settled_high_pairs",
                              "far_slots"};

  function automatic stream_record longest(stream_record list[$], int limit);
    stream_record best;
    best = list[0];
    foreach (list[i]) if (list[i].positions > best.positions && list[i].positions <= limit) best = list[i];
    return best;
  endfunction

  // polls the registers while traffic runs; counters never move back
  bit polling = 0;
  bit poll_done = 0;

  // a counter read must lie between the count SETTLE cycles before the read and the count now
  function automatic void check_fresh(string name, logic [31:0] value, int low, int high);
    if ($isunknown(value) || value < low || value > high)
      fail($sformatf("%s reads %0d while the traffic gives %0d to %0d", name, value, low, high));
  endfunction

  task automatic poll_registers();
    logic [31:0] value;
    longint cycle;
    logic [31:0] last_streams;
    logic [31:0] last_positions;
    logic [31:0] last_bytes;
    last_streams = 0;
    last_positions = 0;
    last_bytes = 0;
    poll_done = 0;
    while (reg_cycle < SETTLE) @(negedge reg_clk);
    while (polling) begin
      reg_read(ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
      cycle = reg_cycle;
      reg_read(STREAMS, value);
      if (value < last_streams) fail("STREAMS moved back");
      check_fresh("STREAMS", value, streams_history[(cycle - SETTLE) % 64], streams_done);
      last_streams = value;
      cycle = reg_cycle;
      reg_read(POSITIONS, value);
      if (value < last_positions) fail("POSITIONS moved back");
      check_fresh("POSITIONS", value, positions_history[(cycle - SETTLE) % 64], accepted_since_reset);
      last_positions = value;
      cycle = reg_cycle;
      reg_read(BYTES, value);
      if (value < last_bytes) fail("BYTES moved back");
      check_fresh("BYTES", value, bytes_history[(cycle - SETTLE) % 64], bytes_sent);
      last_bytes = value;
      repeat (pick(2, 20)) @(negedge reg_clk);
    end
    poll_done = 1;
  endtask

  task automatic start_polling();
    polling = 1;
    poll_done = 0;
    fork
      poll_registers();
    join_none
  endtask

  task automatic stop_polling();
    polling = 0;
    while (!poll_done) @(negedge reg_clk);
  endtask

  task automatic test_workload();
    longint positions;
    real cycles_per_byte;
    deadline_ns = 200000.0;
    load_case("workload", workload);
    pt_valid_percent = 50;
    start_polling();
    first_accept_cycle = -1;
    offer_all(workload);
    drain("workload", 60000);
    positions = 0;
    foreach (workload[i]) positions += workload[i].positions;
    cycles_per_byte = real'(last_byte_cycle - first_accept_cycle + 1) / real'(positions);
    $display("workload: %0d positions in %0d cycles, %0d bytes against the model's %0d", positions,
             last_byte_cycle - first_accept_cycle + 1, output_bytes, model_bytes);
    $display("FIGURE cycles_per_byte %0.3f", cycles_per_byte);
    stop_polling();
    check_counters();
  endtask

  // the decoder against the model's own streams, every case
  stream_record model_streams[$];

  function automatic void check_decoder();
    int checked;
    foreach (directed_names[n]) load_case(directed_names[n], model_streams);
    load_case("random_small", model_streams);
    load_case("random_window", model_streams);
    load_case("workload", model_streams);
    load_case("stepped_held_pointer", model_streams);
    load_case("rep2_state1", model_streams);
    load_case("settled_stalls", model_streams);
    foreach (stepped_names[n]) load_case(stepped_names[n], model_streams);
    foreach (settled_names[n]) load_case(settled_names[n], model_streams);
    checked = 0;
    foreach (model_streams[i]) begin
      if (!decoder.decode(model_streams[i].model, model_streams[i].positions))
        fail($sformatf("model stream %s %0d does not decode: %s", model_streams[i].name, model_streams[i].index,
                       decoder.error));
      else if (decoder.out != model_streams[i].literals)
        fail($sformatf("model stream %s %0d decodes to other literals", model_streams[i].name, model_streams[i].index));
      else
        checked++;
    end
    $display("decoder: %0d model streams decode to their literals", checked);
    if (checked < 90) fail("fewer model streams than the cases hold");
  endfunction

  // a stepped stream is offered one window at a time. The next window waits
  // until POSITIONS shows every offered position coded and then STEP_MARGIN
  // more cycles, so the tables were rebuilt after the window and the model's
  // prices from the previous window's models apply exactly. STATUS.IDLE is not
  // used, because an engine with a stream open may read busy.
  // The margin is over twice a rebuild that reads each table entry's path one
  // probability per cycle (about 3,500 reads).
  localparam int STEP_MARGIN = 8192;
  localparam int STEP_PATIENCE = 40000;
  int step_margin = STEP_MARGIN;
  initial void'($value$plusargs("step_margin=%d", step_margin));

  // windows that start before step_from are offered free-running, and their
  // wait grows with the positions offered
  task automatic offer_stepped(stream_record s, int step_from = 0);
    logic [31:0] coded;
    longint start;
    longint patience;
    int base;
    int waited_at;
    base = positions_done;
    waited_at = 0;
    for (int first = 0; first < s.positions; first += 32) begin
      for (int i = first; i < first + 32 && i < s.positions; i++) begin
        cand_queue.push_back(s.beats[i]);
        cand_owner.push_back(s);
      end
      if (first + 32 >= s.positions) break;
      if (first + 32 < step_from) continue;
      start = clk_cycle;
      patience = STEP_PATIENCE + 32 * (first + 32 - waited_at);
      waited_at = first + 32;
      while (cand_queue.size() > 0 && clk_cycle - start < patience) @(negedge clk);

      // every offered position coded
      do reg_read(POSITIONS, coded);
      while (coded !== base + first + 32 && clk_cycle - start < patience);
      if (coded !== base + first + 32) begin
        fail($sformatf("%s stream %0d window %0d: POSITIONS reads %0d, expected %0d", s.name, s.index, first / 32,
                       coded, base + first + 32));
        return;
      end
      repeat (step_margin) @(negedge clk);
    end
  endtask

  // window 1 of an overlap stream is offered this many cycles after the
  // stream's first byte beat, so that it is relaxed while window 0 is coded
  // and after the first rebuild that a decision of window 0 could start
  localparam int OVERLAP_DELAY = 100;
  int overlap_delay = OVERLAP_DELAY;
  initial void'($value$plusargs("overlap_delay=%d", overlap_delay));

  task automatic offer_overlapped(stream_record s, int delay);
    int sent;
    longint start;
    sent = bytes_sent;
    for (int i = 0; i < 32; i++) begin
      cand_queue.push_back(s.beats[i]);
      cand_owner.push_back(s);
    end
    start = clk_cycle;
    while (bytes_sent == sent && clk_cycle - start < STEP_PATIENCE) @(negedge clk);
    if (bytes_sent == sent) fail($sformatf("%s stream %0d: no byte beat from window 0", s.name, s.index));
    repeat (delay) @(negedge clk);
    for (int i = 32; i < s.positions; i++) begin
      cand_queue.push_back(s.beats[i]);
      cand_owner.push_back(s);
    end
  endtask

  task automatic offer_lead_case(string name);
    directed.delete();
    load_case(name, directed);
    foreach (directed[i]) begin
      if (!directed[i].stepped) fail($sformatf("%s stream %0d has no stepped flag", name, i));
      offer_stepped(directed[i], (directed[i].positions - 1) / 32 * 32);
      drain($sformatf("%s stream %0d", name, i));
    end
  endtask

  // ties that one table entry decides. The first four streams are stepped before their last window. The two
  // length streams are offered free-running: each tie window follows a pad window that leaves the prices of its
  // tie unchanged, and the model gives the same bytes at lags of 1 to 4 windows
  localparam int ENTRY_STEPPED = 4;
  localparam int ENTRY_STREAMS = 6;

  task automatic offer_entry_ties();
    stream_record ties[$];
    load_case("entry_ties", ties);
    if (ties.size() != ENTRY_STREAMS) fail($sformatf("entry_ties holds %0d streams, expected %0d", ties.size(),
                                                     ENTRY_STREAMS));
    foreach (ties[i]) begin
      if (!ties[i].stepped) fail($sformatf("entry_ties stream %0d has no stepped flag", i));
      offer_stepped(ties[i], i < ENTRY_STEPPED ? (ties[i].positions - 1) / 32 * 32 : ties[i].positions);
      drain($sformatf("entry_ties stream %0d", i));
    end
  endtask

  // five special entry ties in the last window of one stream, which is offered once the tables of the lead are
  // rebuilt. The wait covers the rebuild after the coder's last window and the one that it may queue behind, each
  // at most 1,000 cycles long while the coder is idle
  localparam int REBUILT_WAIT = 2000;

  task automatic offer_footer_entry_ties();
    stream_record ties[$];
    int kept;
    load_case("footer_entry_ties", ties);
    if (ties.size() != 1) fail($sformatf("footer_entry_ties holds %0d streams, expected 1", ties.size()));
    kept = step_margin;
    step_margin = REBUILT_WAIT;
    foreach (ties[i]) begin
      if (!ties[i].stepped) fail($sformatf("footer_entry_ties stream %0d has no stepped flag", i));
      offer_stepped(ties[i], (ties[i].positions - 1) / 32 * 32);
      drain($sformatf("footer_entry_ties stream %0d", i));
    end
    step_margin = kept;
  endtask

  // align ties in windows that run free, matched byte for byte because the model gives the same bytes at lags of
  // 1 to 4 windows
  task automatic offer_align_entry_ties();
    stream_record ties[$];
    load_case("align_entry_ties", ties);
    if (ties.size() != 1) fail($sformatf("align_entry_ties holds %0d streams, expected 1", ties.size()));
    foreach (ties[i]) begin
      if (!ties[i].stepped) fail($sformatf("align_entry_ties stream %0d has no stepped flag", i));
      offer_stepped(ties[i], ties[i].positions);
      drain($sformatf("align_entry_ties stream %0d", i));
    end
  endtask

  task automatic test_directed();
    deadline_ns = 900000.0;
    check_decoder();
    foreach (directed_names[i]) begin
      directed.delete();
      load_case(directed_names[i], directed);
      offer_all(directed);
      drain(directed_names[i]);
    end

    // multi-window streams, exact under the stepped schedule
    foreach (stepped_names[n]) begin
      directed.delete();
      load_case(stepped_names[n], directed);
      foreach (directed[i]) begin
        if (!directed[i].stepped) fail($sformatf("%s stream %0d has no stepped flag", stepped_names[n], i));
        offer_stepped(directed[i]);
        drain($sformatf("%s stream %0d", stepped_names[n], i));
      end
    end

    // multi-window streams, exact under any schedule
    foreach (settled_names[n]) begin
      directed.delete();
      load_case(settled_names[n], directed);
      foreach (directed[i]) directed[i].settled = 1;
      offer_all(directed);
      drain(settled_names[n]);
    end

    // cache flushes of three bytes and more
    directed.delete();
    load_case("cache_runs", directed);
    offer_all(directed);
    drain("cache_runs");

    // late window positions priced from their own literals
    directed.delete();
    load_case("stepped_gather", directed);
    foreach (directed[i]) begin
      if (!directed[i].stepped) fail($sformatf("stepped_gather stream %0d has no stepped flag", i));
      offer_stepped(directed[i]);
      drain($sformatf("stepped_gather stream %0d", i));
    end

    // a lead whose parse no table order changes, free-running, then the last
    // window stepped
    offer_lead_case("trained_footer");

    // window 1 is relaxed while window 0, all literals, is still coded, so it
    // sees the initial tables and the model's lag of two windows is exact
    directed.delete();
    load_case("refresh_overlap", directed);
    foreach (directed[i]) begin
      directed[i].overlapped = 1;
      offer_overlapped(directed[i], overlap_delay);
      drain($sformatf("refresh_overlap stream %0d", i));
    end

    // last-window ties that one rebuilt table entry decides
    offer_lead_case("tail_ties");
    check_counters();
  endtask

  // one byte beat in PACE cycles carries about half the bytes that the coder makes of the far copies
  localparam int PACE = 128;
  stream_record paced[$];

  task automatic test_random();
    deadline_ns = 300000.0;
    load_case("random_small", small_streams);
    load_case("random_window", windows);
    pt_valid_percent = 30;
    start_polling();
    for (int round = 0; round < 2; round++) begin
      cand_gap_percent = pick(0, 60);
      byte_stall_percent = pick(0, 70);
      $display("random round %0d: %0d%% gaps, %0d%% byte stalls", round, cand_gap_percent, byte_stall_percent);
      if (round % 2 == 0) offer_all(small_streams);
      else offer_some(windows, pick(0, windows.size() - 1), 20);
      while (cand_queue.size() > 0) begin
        repeat (pick(1, 400)) @(negedge clk);
        cand_gap_percent = chance(30) ? 0 : pick(0, 90);
        byte_stall_percent = chance(30) ? 0 : pick(0, 90);
      end
      drain("random");
      $display("random round %0d done at %0.0f ns", round, $realtime);
    end

    // far copies with the byte stream paced below the coder's rate, so the
    // coder stalls on a full byte cache with its probability queue full
    load_case("far_paced", paced);
    cand_gap_percent = 0;
    byte_stall_percent = 0;
    byte_pace = PACE;
    offer_all(paced);
    drain("paced output");
    offer_init_race();
    byte_pace = 0;
    stop_polling();
    cand_gap_percent = 0;
    byte_stall_percent = 0;
    check_counters();
  endtask

  // Stream 0 of init_race ends in a short window whose rebuild request is queued behind the rebuild of the window
  // before it, with the byte stream paced by PACE. Stream 1 waits for the model init, which starts while the
  // queued rebuild still reads the models, and must match the model
  task automatic offer_init_race();
    stream_record race[$];
    deadline_ns = $realtime + 20000.0;
    load_case("init_race", race);
    if (race.size() != 2 || race[0].single_window || !race[1].single_window) begin
      fail("init_race does not hold a multi-window stream and then a one-window stream");
      return;
    end
    offer_all(race);
    drain("init_race");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] previous;
    longint start;
    logic [3:0] read_only[5];
    stream_record runs[$];
    stream_record single[$];
    stream_record stepped[$];
    stream_record rep2[$];
    stream_record stalls[$];
    longint coded_at;
    read_only = '{ID, STATUS, STREAMS, POSITIONS, BYTES};
    deadline_ns = 270000.0;
    load_case("random_small", small_streams);
    load_case("r2_r3_full_buffer", directed);

    // identifier, reset values and unused addresses
    reg_read(ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    reg_read(CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads %h after reset", value));
    for (int address = 6; address < 16; address++) begin
      reg_write_word(address, random32());
      reg_read(address, value);
      if (value !== 0) fail($sformatf("address %0d reads %h", address, value));
    end

    // ABORTED from power-up, cleared by its read
    repeat (SETTLE) @(negedge reg_clk);
    read_status(value);
    if (value[0] !== 1'b1) fail("STATUS.ABORTED is not set after power-up");
    read_status(value);
    if (value[0] !== 1'b0) fail("STATUS.ABORTED is not cleared by its read");

    // writes to read-only registers are ignored
    engine_reset(4);
    repeat (SETTLE) @(negedge reg_clk);
    foreach (read_only[i]) reg_write_word(read_only[i], 32'hFFFF_FFFF);
    reg_read(ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h after a write", value));
    read_status(value);
    if (value[0] !== 1'b1) fail("a write to STATUS cleared ABORTED");
    read_status(value);
    reg_write_word(CTRL, 32'hFFFF_FFFF);
    reg_read(CTRL, value);
    if (value !== 1) fail($sformatf("CTRL reads %h after writing all ones", value));
    reg_write_word(CTRL, 32'hFFFF_FFFE);
    reg_read(CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads %h after clearing HOLD", value));

    // traffic against the counters; IDLE clear while busy
    offer_all(small_streams);
    offer_all(directed);
    repeat (200) @(negedge clk);
    read_status(value);
    if (value[1] !== 1'b0) fail("STATUS.IDLE is set while the engine codes");
    drain("regs traffic");
    check_counters();
    for (int address = 3; address < 6; address++) begin
      reg_read(address, previous);
      reg_write_word(address, ~previous);
      reg_read(address, value);
      if (value !== previous) fail($sformatf("a write changed the counter at address %0d", address));
    end

    // IDLE clear with a stream open whose first window is not complete, before anything is coded
    offer(directed[0]);
    start = beats_accepted;
    while (beats_accepted - start < 5) @(negedge clk);
    cand_pause = 1;
    repeat (SETTLE) @(negedge reg_clk);
    read_status(value);
    if (value[1] !== 1'b0) fail("STATUS.IDLE is set while a stream is open");
    cand_pause = 0;
    drain("open stream");

    // reps and short reps back to back in state 11, offered to an idle engine; the coder reads the
    // state's isMatch word in the cycle that writes it back
    load_case("byte_runs", runs);
    offer_all(runs);
    drain("byte_runs");

    // a rep 3 pointer that a held entry passes on, window 1 offered after window 0 is coded
    load_case("stepped_held_pointer", stepped);
    foreach (stepped[i]) begin
      if (!stepped[i].stepped) fail($sformatf("stepped_held_pointer stream %0d has no stepped flag", i));
      offer_stepped(stepped[i]);
      drain($sformatf("stepped_held_pointer stream %0d", i));
    end

    // a rep 2 from state 1 against a near tie
    load_case("rep2_state1", rep2);
    offer_all(rep2);
    drain("rep2_state1");

    // last windows gathered while the coder reads literal macro 5 or 3, matched byte for byte
    load_case("settled_stalls", stalls);
    foreach (stalls[i]) stalls[i].settled = 1;
    offer_all(stalls);
    drain("settled_stalls");

    // ties that one table entry decides
    offer_entry_ties();
    offer_footer_entry_ties();
    offer_align_entry_ties();

    // IDLE clear while a coded stream's bytes wait for byte_ready
    load_case("single_literal", single);
    byte_stall_percent = 100;
    offer(single[0]);
    start = clk_cycle;
    do reg_read(POSITIONS, value);
    while (value !== positions_done + single[0].positions && clk_cycle - start < 40000);
    if (value !== positions_done + single[0].positions)
      fail($sformatf("POSITIONS reads %0d with the byte stream stalled", value));
    repeat (SETTLE) @(negedge reg_clk);
    for (int i = 0; i < 3; i++) begin
      read_status(value);
      if (value[1] !== 1'b0) fail("STATUS.IDLE is set while the stream's bytes wait for byte_ready");
    end
    byte_stall_percent = 0;
    drain("held bytes");

    // HOLD stops intake and releasing it resumes
    set_hold(1);
    offer_some(small_streams, 0, 5);
    repeat (60) @(negedge reg_clk);
    set_hold(0);
    start = clk_cycle;
    while (cand_queue.size() == beats_total(small_streams, 0, 5) && clk_cycle - start <= 10 * SETTLE) @(negedge clk);
    if (cand_queue.size() == beats_total(small_streams, 0, 5))
      fail("intake did not resume after CTRL.HOLD was cleared");
    drain("after hold");

    // HOLD set mid-stream
    offer_some(small_streams, 5, 6);
    repeat (300) @(negedge clk);
    set_hold(1);
    repeat (40) @(negedge reg_clk);
    set_hold(0);
    drain("hold mid-stream");
    check_counters();

    // IDLE clear while a lone literal is coded, before its first byte reaches the output
    // only the coder is busy there, for about 26 cycles, which a snapshot every 54 cycles can miss, so each
    // offer starts at a fixed phase of reg_clk and the next one 8 cycles later. byte_ready is held low to keep
    // the stream open until those snapshots have been read
    byte_stall_percent = 100;
    for (int offset = 0; offset < 56; offset += 8) begin
      do @(negedge reg_clk);
      while (reg_cycle % 60 != 0);
      repeat (offset) @(negedge clk);
      start = beats_accepted;
      offer(single[0]);
      while (beats_accepted == start) @(negedge clk);
      start = clk_cycle;
      repeat (SETTLE) @(negedge reg_clk);
      coded_at = -1;
      while ((coded_at < 0 || reg_cycle < coded_at + SETTLE) && clk_cycle - start < 40000) begin
        read_status(value);
        if (value[1] !== 1'b0)
          fail($sformatf("STATUS.IDLE is set while a lone literal is coded (offset %0d)", offset));
        if (coded_at < 0 && byte_valid === 1'b1) coded_at = reg_cycle;
      end
      if (coded_at < 0) fail("no byte beat from a lone literal");
      byte_stall_percent = 0;
      drain("lone literal");
      byte_stall_percent = 100;
    end
    byte_stall_percent = 0;
    check_counters();
    offer_rep_price_case();
  endtask

  // a rep of 11 from the R0 lane and a rep 3 from state 5, each deciding a near tie in window 1
  task automatic offer_rep_price_case();
    stream_record reps[$];
    load_case("stepped_rep_prices", reps);
    foreach (reps[i]) begin
      if (!reps[i].stepped) fail($sformatf("stepped_rep_prices stream %0d has no stepped flag", i));
      offer_stepped(reps[i]);
      drain($sformatf("stepped_rep_prices stream %0d", i));
    end
    check_counters();
  endtask

  function automatic int beats_total(stream_record list[$], int first, int count);
    int total;
    total = 0;
    for (int i = 0; i < count; i++) total += list[(first + i) % list.size()].positions;
    return total;
  endfunction

  // a settled stream whose last window changes when a read of literal macro 2
  // returns the word that the coder reads in the same cycle. That window is
  // gathered while the lead is coded, so the catch depends on when the two
  // reads meet
  task automatic offer_shared_reads();
    stream_record shared[$];
    deadline_ns = $realtime + 40000.0;
    load_case("shared_reads", shared);
    foreach (shared[i]) shared[i].settled = 1;
    offer_all(shared);
    drain("shared_reads");
  endtask

  task automatic test_passthru();
    int densities[6];
    densities = '{100, 50, 10, 90, 0, 70};
    deadline_ns = 60000.0;
    load_case("random_small", small_streams);
    foreach (densities[i]) begin
      pt_valid_percent = densities[i];
      if (i == 3) offer_all(small_streams);
      repeat (2000) @(negedge pt_clk);
    end
    drain("passthru traffic");
    if (pt_beats_checked < 5000) fail($sformatf("only %0d pass-through beats checked", pt_beats_checked));
    offer_shared_reads();
  endtask

  // an engine reset in the middle of a stream that keeps being offered
  task automatic cut_stream(stream_record s, int after_beats, stream_record next);
    logic [31:0] value;
    longint start;
    offer(s);
    offer(next);
    start = beats_accepted;
    while (beats_accepted - start < after_beats) @(negedge clk);
    engine_reset(4);
    offer(next);
    fork
      begin
        reg_read(ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h after the engine reset", value));
      end
    join_none
    drain($sformatf("after a reset %0d beats into %s stream %0d", after_beats, s.name, s.index));
    if (last_checked != next)
      fail($sformatf("the stream offered after a reset %0d beats into %s stream %0d was not coded", after_beats, s.name,
                     s.index));
    repeat (SETTLE) @(negedge reg_clk);
    read_status(value);
    if (value[0] !== 1'b1) fail("STATUS.ABORTED is not set after the engine reset");
  endtask

  task automatic test_reset_engine();
    stream_record s;
    deadline_ns = 120000.0;
    load_case("random_small", small_streams);
    load_case("r2_r3_full_buffer", directed);
    load_case("random_window", windows);
    pt_valid_percent = 40;
    s = longest(small_streams, 1000);
    // input cut inside the first window, across windows, output cut while coding
    cut_stream(s, 5, windows[0]);
    cut_stream(directed[0], 40, windows[1]);
    cut_stream(directed[0], 200, small_streams[3]);
    cut_stream(directed[0], directed[0].positions, windows[2]);
    // random points with backpressure
    for (int round = 0; round < 4; round++) begin
      cand_gap_percent = pick(0, 50);
      byte_stall_percent = pick(0, 80);
      cut_stream(directed[0], pick(1, directed[0].positions), windows[pick(0, windows.size() - 1)]);
    end
    cand_gap_percent = 0;
    byte_stall_percent = 0;
    offer_some(small_streams, 0, 6);
    drain("after the resets");
    check_counters();
  endtask

  task automatic test_reset_pt();
    deadline_ns = 60000.0;
    load_case("random_small", small_streams);
    pt_valid_percent = 80;
    offer_all(small_streams);
    for (int round = 0; round < 12; round++) begin
      repeat (pick(20, 300)) @(negedge pt_clk);
      pt_reset(round < 4 ? 4 : pick(4, 12));
    end
    drain("engine traffic across pass-through resets");
    check_counters();
  endtask

  // a two-window stream whose second window changes when a 0 bit read from
  // literal macro 0 is priced at the odd probability index above its own
  task automatic offer_odd_index();
    stream_record odd[$];
    load_case("stepped_odd_index", odd);
    foreach (odd[i]) begin
      if (!odd[i].stepped) fail($sformatf("stepped_odd_index stream %0d has no stepped flag", i));
      offer_stepped(odd[i]);
      drain($sformatf("stepped_odd_index stream %0d", i));
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    deadline_ns = 150000.0;
    load_case("random_small", small_streams);
    pt_valid_percent = 30;
    repeat (SETTLE) @(negedge reg_clk);
    read_status(value);
    offer_all(small_streams);
    for (int round = 0; round < 8; round++) begin
      repeat (pick(1, 30)) @(negedge reg_clk);
      reg_write_word(CTRL, 0);
      fork
        register_reset(round < 4 ? 4 : pick(4, 8));
        begin
          // a request raised during the reset and held across its end
          repeat (2) @(negedge reg_clk);
          reg_read(ID, value);
          if (value !== ID_VALUE) fail($sformatf("ID reads %h across the register reset", value));
          if (last_ack_cycle - reg_release_cycle > 6)
            fail($sformatf("a request held across the register reset was acknowledged %0d cycles after it",
                           last_ack_cycle - reg_release_cycle));
        end
      join
      reg_read(CTRL, value);
      if (value !== 0) fail($sformatf("CTRL reads %h after the register reset", value));
      reg_read(STATUS, value);
      if (value[31:2] !== 0) fail($sformatf("STATUS reads %h", value));
    end
    drain("engine traffic across register resets");
    check_counters();
    // HOLD cleared by a register reset reaches the engine
    set_hold(1);
    offer_some(small_streams, 0, 4);
    repeat (40) @(negedge reg_clk);
    register_reset(4);
    drain("after a register reset released HOLD");
    check_counters();
    snapshots_across_register_reset();
    offer_odd_index();
  endtask

  // the first read after a register reset sees the cleared snapshots, before
  // the first mailbox transfer brings the engine's values back
  task automatic snapshots_across_register_reset();
    logic [31:0] value;
    logic [3:0] cleared [4] = '{STATUS, STREAMS, POSITIONS, BYTES};
    foreach (cleared[i]) begin
      fork
        register_reset(4);
        begin
          repeat (2) @(negedge reg_clk);
          reg_read(cleared[i], value);
          if (value !== 0)
            fail($sformatf("register %0d reads %h in the first cycle after a register reset", cleared[i], value));
        end
      join
      check_counters();
    end
  endtask

  // sweeps of the reset start across the mailbox round
  task automatic hold_sweep_engine(int offset, bit with_release);
    logic [31:0] value;
    longint start;
    // HOLD must survive an engine reset at any point of the handshake
    if (!hold_enforced) set_hold(1);
    if (with_release) offer(windows[offset % windows.size()]);
    @(negedge reg_clk);
    fork
      begin
        repeat (offset) @(negedge clk);
        engine_reset(4);
      end
      begin
        // STATUS reads meet the flagged snapshot, or the write that clears HOLD meets the reset
        if (!with_release) repeat (3) read_status(value);
        else begin
          repeat (offset % 5) read_status(value);
          set_hold(0);
        end
      end
    join
    start = clk_cycle;
    while ((marker_due || engine_in_reset) && clk_cycle - start < 4000) @(negedge clk);
    if (marker_due) fail($sformatf("no abort marker after the engine reset at offset %0d", offset));
    if (with_release) drain($sformatf("engine reset at offset %0d", offset), 4000);
    while (reg_cycle < aborted_due_cycle + SETTLE) @(negedge reg_clk);
    read_status(value);
    if (aborted_due) fail($sformatf("no STATUS read saw ABORTED after the engine reset at offset %0d", offset));
  endtask

  task automatic hold_sweep_register(int offset);
    logic [31:0] value;
    set_hold(1);
    offer(windows[offset % windows.size()]);
    repeat (offset) @(negedge reg_clk);
    fork
      register_reset(4);
      begin
        // a read straddles the reset
        repeat (pick(0, 5)) @(negedge reg_clk);
        reg_read(ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h at offset %0d", value, offset));
      end
    join
    drain($sformatf("register reset at offset %0d", offset), 4000);
    reg_read(CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads %h after the register reset", value));
    check_counters();
  endtask

  // a CTRL write during a long engine reset holds from the release on
  task automatic hold_in_long_reset(int length, int write_at);
    set_hold(0);
    drain("before the long engine reset");
    fork
      engine_reset(length);
      begin
        repeat (write_at) @(negedge clk);
        set_hold(1);
      end
    join
    offer(small_streams[pick(0, small_streams.size() - 1)]);
    repeat (2000) @(negedge clk);
    if (accepted_since_reset != 0)
      fail($sformatf("%0d beats accepted after a %0d-cycle engine reset in which HOLD was set", accepted_since_reset, length));
    set_hold(0);
    drain($sformatf("HOLD set in a %0d-cycle engine reset", length));
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    int which;
    deadline_ns = 400000.0;
    load_case("random_small", small_streams);
    load_case("random_window", windows);
    load_case("r2_r3_full_buffer", directed);
    pt_valid_percent = 50;

    // resets alone and together from random traffic
    for (int round = 0; round < 7; round++) begin
      which = round + 1;
      cand_gap_percent = pick(0, 40);
      byte_stall_percent = pick(0, 60);
      offer(windows[pick(0, windows.size() - 1)]);
      if (round % 2 == 1) offer(directed[0]);
      offer(small_streams[pick(0, small_streams.size() - 1)]);
      repeat (pick(10, 600)) @(negedge clk);
      fork
        if (which[0]) engine_reset(4);
        if (which[1]) pt_reset(4);
        if (which[2]) register_reset(4);
        begin
          repeat (pick(0, 8)) @(negedge reg_clk);
          reg_read(ID, value);
          if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        end
      join
      cand_gap_percent = 0;
      byte_stall_percent = 0;
      drain($sformatf("resets %b", 3'(which)));
      reg_read(CTRL, value);
      if (value !== ctrl_value) fail($sformatf("CTRL reads %h, expected %h", value, ctrl_value));
      check_counters();
    end

    // engine reset start over a mailbox round in clk cycles, a beat waiting under HOLD
    set_hold(1);
    offer(windows[0]);
    for (int offset = 0; offset < 80; offset++) hold_sweep_engine(offset, 0);
    set_hold(0);
    drain("the beat held through the sweep");

    // the write that clears HOLD meeting the engine reset
    for (int offset = 1; offset < 80; offset += 6) hold_sweep_engine(offset, 1);

    // register reset start over a mailbox round
    for (int offset = 0; offset < 8; offset++) hold_sweep_register(offset);

    // both together, engine reset leading or trailing
    for (int lead = -40; lead <= 40; lead += 16) begin
      offer(small_streams[pick(0, small_streams.size() - 1)]);
      fork
        begin
          if (lead > 0) repeat (lead) @(negedge clk);
          engine_reset(4);
        end
        begin
          if (lead < 0) repeat (-lead) @(negedge clk);
          register_reset(4);
        end
      join
      drain($sformatf("both resets %0d cycles apart", lead));
      check_counters();
    end
    // HOLD written while the engine is held in reset
    for (int round = 0; round < 4; round++) hold_in_long_reset(300 + 100 * round, 10 + 50 * round);
    offer_far_lead();
    offer_rebuild_short_reps();
    offer_tree_lane_6();
  endtask

  // candidates 0 and 1, R0 and R1 at a distance of 32,768 or more, after a lead
  // coded as reps
  task automatic offer_far_lead();
    stream_record far[$];
    load_case("far_lead", far);
    foreach (far[i]) far[i].settled = 1;
    offer_all(far);
    drain("far_lead");
    check_counters();
  endtask

  // Window REBUILD_FIRST of rebuild_short_reps waits until the engine has
  // coded the windows before it. Each later window follows the last beat of
  // the one before after a pause that grows by REBUILD_STEP, so that their
  // relaxation sweeps across the start of a rebuild, where the state bits are
  // written
  localparam int REBUILD_FIRST = 8;
  localparam int REBUILD_DRAIN = 3000;
  localparam int REBUILD_PAUSE = 400;
  localparam int REBUILD_STEP = 8;
  int rebuild_pause = REBUILD_PAUSE;
  int rebuild_step = REBUILD_STEP;
  initial void'($value$plusargs("rebuild_pause=%d", rebuild_pause));
  initial void'($value$plusargs("rebuild_step=%d", rebuild_step));

  task automatic offer_rebuild_short_reps();
    stream_record reps[$];
    stream_record s;
    int window;
    load_case("rebuild_short_reps", reps);
    if (reps.size() != 1) begin
      fail($sformatf("rebuild_short_reps holds %0d streams, expected 1", reps.size()));
      return;
    end
    s = reps[0];
    s.settled = 1;
    for (int first = 0; first < s.positions; first += 32) begin
      window = first / 32;
      if (window >= REBUILD_FIRST) begin
        while (cand_queue.size() > 0) @(negedge clk);
        repeat (window == REBUILD_FIRST ? REBUILD_DRAIN : rebuild_pause + rebuild_step * (window - REBUILD_FIRST))
          @(negedge clk);
      end
      for (int i = first; i < first + 32 && i < s.positions; i++) begin
        cand_queue.push_back(s.beats[i]);
        cand_owner.push_back(s);
      end
    end
    drain("rebuild_short_reps");
  endtask

  // two windows stepped, so that the second is priced from a tree word whose
  // lane 6 holds 993
  task automatic offer_tree_lane_6();
    stream_record lane[$];
    load_case("tree_lane_6", lane);
    foreach (lane[i]) begin
      if (!lane[i].stepped) fail($sformatf("tree_lane_6 stream %0d has no stepped flag", i));
      offer_stepped(lane[i]);
      drain($sformatf("tree_lane_6 stream %0d", i));
    end
  endtask

  // the next stream follows the last beat of a two-position window after this
  // many cycles, and 12 more at each further split, so that its beats arrive
  // after the window has loaded and before its slot is released
  localparam int TAIL_PAUSE = 8;

  // window 0 of s is coded before the rest of s is offered, so the last window
  // loads from an empty buffer, and next follows pause cycles after the last
  // beat of s, while that window is parsed
  task automatic offer_split(stream_record s, stream_record next, int pause);
    logic [31:0] coded;
    longint start;
    int target;
    target = positions_done + 32;
    for (int i = 0; i < 32; i++) begin
      cand_queue.push_back(s.beats[i]);
      cand_owner.push_back(s);
    end
    start = clk_cycle;
    do reg_read(POSITIONS, coded);
    while (coded !== target && clk_cycle - start < STEP_PATIENCE);
    if (coded !== target) begin
      fail($sformatf("%s stream %0d: POSITIONS reads %0d, expected %0d", s.name, s.index, coded, target));
      return;
    end

    for (int i = 32; i < s.positions; i++) begin
      cand_queue.push_back(s.beats[i]);
      cand_owner.push_back(s);
    end
    while (cand_queue.size() > 0) @(negedge clk);
    repeat (pause) @(negedge clk);
    offer(next);
  endtask

  // copies that candidate 1 alone offers and copies split by a rep or short rep. Only the last window of a stream
  // is stepped, because the generator finds the same decisions in every earlier window at lags of 1 to 4
  task automatic offer_split_copies();
    stream_record copies[$];
    load_case("split_copies", copies);
    foreach (copies[i]) begin
      if (!copies[i].stepped) fail($sformatf("split_copies stream %0d has no stepped flag", i));
      offer_stepped(copies[i], (copies[i].positions - 1) / 32 * 32);
      drain($sformatf("split_copies stream %0d", i));
    end
  endtask

  // the next stream is coded in full after an engine reset that lands between
  // streams, and after a short last window
  task automatic test_first_flag();
    logic [31:0] value;
    int splits;
    deadline_ns = 60000.0;
    load_case("random_window", windows);
    load_case("r8_two_streams", directed);

    // previous stream complete and out
    offer(windows[0]);
    drain("first stream");
    engine_reset(4);
    offer(windows[1]);
    drain("stream after a reset between streams");

    // last beat accepted, output still running
    offer(directed[0]);
    while (cand_queue.size() > 0) @(negedge clk);
    engine_reset(4);
    offer(windows[2]);
    drain("stream after a reset during coding");

    // next first beat offered during the reset and held across its end
    for (int round = 0; round < 7; round++) begin
      offer(windows[3 + 2 * round]);
      offer(windows[4 + 2 * round]);
      while (cand_queue.size() > windows[4 + 2 * round].positions + 1) @(negedge clk);
      cand_pause = 1;
      while (cand_queue.size() > windows[4 + 2 * round].positions) @(negedge clk);
      fork
        engine_reset(round < 6 ? 4 + round : 4);
        begin
          repeat (round < 6 ? 3 + round : 6) @(negedge clk);
          cand_pause = 0;
        end
      join
      drain($sformatf("first beat held across a reset, round %0d", round));
      if (last_checked != windows[4 + 2 * round])
        fail($sformatf("round %0d: the stream whose first beat waited across the reset was not coded", round));
    end

    // a reset with nothing in flight leaves only a marker
    repeat (100) @(negedge clk);
    engine_reset(4);
    drain("empty marker");
    offer(directed[1]);
    drain("after an empty marker");

    // a last window of two positions, released while the beats of the next
    // stream arrive back to back
    load_case("random_small", small_streams);
    splits = 0;
    foreach (small_streams[i]) begin
      if (small_streams[i].positions == 34 && i + 1 < small_streams.size()) begin
        offer_split(small_streams[i], small_streams[i + 1], TAIL_PAUSE + 12 * splits);
        drain($sformatf("random_small stream %0d, split", i));
        splits++;
      end
    end
    if (splits != 2) fail($sformatf("random_small holds %0d streams of 34 positions, not 2", splits));
    offer_split_copies();
    check_counters();
  endtask

  task automatic finish_run();
    $display("%s: %0d errors, %0d streams checked, %0d register accesses, %0d pass-through beats", test_name,
             errors, streams_checked, register_accesses, pt_beats_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("test %s, clk %0.3f ns, pt_clk %0.3f ns, reg_clk %0.3f ns", test_name, clk_period, pt_period, reg_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "random": test_random();
      "regs": test_regs();
      "passthru": test_passthru();
      "reset_engine": test_reset_engine();
      "reset_pt": test_reset_pt();
      "reset_reg": test_reset_reg();
      "reset_all": test_reset_all();
      "first_flag": test_first_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    if (markers != engine_resets + 1)
      fail($sformatf("%0d abort markers for %0d engine resets and power-up", markers, engine_resets));
    finish_run();
  end

endmodule
