`timescale 1ns/1ps
module mailbox_tb;
  localparam real CLK_HALF = 0.5555;
  localparam real REG_HALF = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4531;
  // snapshots reach the registers within 12 reg_clk cycles, 120 ns
  localparam int FRESH_TICKS = 108;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst;
  logic reg_rst;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = 4'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        mbox_req;
  logic        mbox_hold;
  logic        mbox_ack;
  logic [31:0] snap_streams;
  logic [31:0] snap_positions;
  logic [31:0] snap_bytes;
  logic        snap_idle;
  logic        snap_aborted;
  logic        hold;
  logic        cfg_valid;

  logic [31:0] tick;
  int errors = 0;
  int takes = 0;
  int serves = 0;
  realtime last_snap_change = 0.0;
  realtime last_hold_change = 0.0;
  realtime rst_fall_time = 0.0;
  bit [1:0][3:0] phase_hit;
  logic rst_before = 1'b0;
  logic reg_rst_before = 1'b0;

  // asynchronous clocks; reg_clk jitters around 100 MHz
  initial begin
    #0.137;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    int jitter;
    #1.913;
    forever begin
      jitter = $urandom_range(0, 100);
      #(REG_HALF + 0.001 * (jitter - 50));
      reg_clk = ~reg_clk;
    end
  end

  // design
  reset_sync u_rst_sync (.clk(clk), .rst_n(rst_n), .rst(rst));
  reset_sync u_reg_rst_sync (.clk(reg_clk), .rst_n(reg_rst_n), .rst(reg_rst));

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
    .cnt_streams    (tick),
    .cnt_positions  (tick * 32'd3),
    .cnt_bytes      (~tick),
    .idle           (tick[9])
  );

  // engine counters, cleared by the engine reset
  always @(posedge clk) begin
    if (rst)
      tick <= 32'd0;
    else
      tick <= tick + 32'd1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // crossing: held data may change only long before the other side samples it
  always @(snap_streams or snap_positions or snap_bytes or snap_idle or snap_aborted)
    last_snap_change = $realtime;

  always @(mbox_hold)
    last_hold_change = $realtime;

  always @(posedge reg_clk) begin
    if (!reg_rst && u_reg_port.take) begin
      takes++;
      if ($realtime - last_snap_change < 19.7)
        fail($sformatf("snapshot changed %0.3f ns before the register side took it", $realtime - last_snap_change));
    end
  end

  always @(posedge clk) begin
    if (u_mailbox_engine.serve) begin
      serves++;
      if ($realtime - last_hold_change < 2.2)
        fail($sformatf("held control changed %0.3f ns before the engine took it", $realtime - last_hold_change));
    end
  end

  // engine blackout: nothing is served for 32 cycles after reset
  always @(negedge rst)
    rst_fall_time = $realtime;

  always @(posedge clk) begin
    if (!rst && u_mailbox_engine.serve && $realtime - rst_fall_time < 32 * 2 * CLK_HALF - 0.01)
      fail("engine served a request within 32 cycles of its reset");
  end

  // handshake phase at the edge where each side's reset acts
  always @(posedge clk) begin
    if (rst && !rst_before)
      phase_hit[0][{u_mailbox_engine.req_seen, mbox_ack}] = 1'b1;
    rst_before <= rst;
  end

  always @(posedge reg_clk) begin
    if (reg_rst && !reg_rst_before)
      phase_hit[1][{mbox_req, u_reg_port.ack_seen}] = 1'b1;
    reg_rst_before <= reg_rst;
  end

  // no stale hold with cfg_valid after a long engine reset
  bit hold_watch = 1'b0;
  logic hold_expected;
  string hold_case;

  always @(posedge clk) begin
    if (hold_watch && cfg_valid && hold !== hold_expected) begin
      fail($sformatf("%s: engine used hold %b with cfg_valid, CTRL holds %b", hold_case, hold, hold_expected));
      hold_watch = 1'b0;
    end
  end

  // register port: one access per handshake, ack two edges after the request
  task automatic access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int edges;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #1;
      edges++;
    end while (!reg_ack && edges < 40);
    if (edges != 2)
      fail($sformatf("reg_ack came %0d edges after the request", edges));
    rdata = reg_rdata;
    reg_req = 1'b0;
    @(posedge reg_clk);
    #1;
    if (reg_ack)
      fail("reg_ack stayed high after the request fell");
  endtask

  task automatic write_reg(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [3:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(input logic [3:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  // snapshot registers carry one engine cycle count each, recent and in the past
  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [31:0] seen;
    read_reg(4'h3, value);
    seen = value;
    if (seen > tick || tick - seen > FRESH_TICKS)
      fail($sformatf("%s: STREAMS %0d against engine count %0d", what, seen, tick));
    read_reg(4'h4, value);
    if (value % 3 != 0 || value / 3 > tick || tick - value / 3 > FRESH_TICKS)
      fail($sformatf("%s: POSITIONS %0d against engine count %0d", what, value, tick));
    read_reg(4'h5, value);
    if (~value > tick || tick - ~value > FRESH_TICKS)
      fail($sformatf("%s: BYTES %h against engine count %0d", what, value, tick));
    read_reg(4'h2, value);
    if (value[31:2] != 0)
      fail($sformatf("%s: STATUS upper bits %h", what, value));
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_hold(input logic expected, input string what);
    int cycles;
    cycles = 0;
    while ((hold !== expected || !cfg_valid) && cycles < 16) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (hold !== expected || !cfg_valid)
      fail($sformatf("%s: engine hold %b valid %b, expected hold %b", what, hold, cfg_valid, expected));
  endtask

  // reset one side alone so that the reset acts in the given phase of its view of the
  // handshake; the reset acts three edges of its clock after the reset input falls
  task automatic reset_side(input bit reg_side, input logic [1:0] phase, input bit jitter);
    if (reg_side) begin
      if (phase[0])
        @(posedge mbox_ack);
      else
        @(negedge mbox_ack);
      if (phase[1] != phase[0])
        @(posedge reg_clk);
      if (jitter)
        #($urandom_range(0, 20000) * 0.001);
      reg_rst_n = 1'b0;
      repeat (4 + $urandom_range(0, 3)) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b1;
    end else begin
      if (phase[1])
        @(posedge mbox_req);
      else
        @(negedge mbox_req);
      if (phase[1] == phase[0])
        @(posedge clk);
      if (jitter)
        #($urandom_range(0, 12000) * 0.001);
      rst_n = 1'b0;
      repeat (4 + $urandom_range(0, 3)) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
    end
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic hold_value;
    int attempts;
    int takes_before;
    int reset_cycles;
    int write_cycle;
    bit written;

    // both resets, then the first transfers
    repeat (6) @(posedge reg_clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (cfg_valid !== 1'b0)
      fail("cfg_valid high in reset");
    wait_reg(30);

    // identifier and unused addresses
    expect_reg(4'h0, ID_VALUE, "ID");
    write_reg(4'h0, 32'h0);
    expect_reg(4'h0, ID_VALUE, "ID after a write");
    for (int addr = 6; addr < 16; addr++) begin
      write_reg(addr[3:0], 32'hFFFF_FFFF);
      expect_reg(addr[3:0], 32'd0, $sformatf("register %0d", addr));
    end

    // the first snapshot after the engine reset sets ABORTED, a read clears it
    read_reg(4'h2, value);
    if (value[0] !== 1'b1)
      fail("ABORTED not set after power-up");
    read_reg(4'h2, value);
    if (value[0] !== 1'b0)
      fail("ABORTED not cleared by the read");
    write_reg(4'h2, 32'hFFFF_FFFF);
    expect_reg(4'h2, {30'd0, value[1], 1'b0}, "STATUS after a write");

    // control: one bit, delivered to the engine
    write_reg(4'h1, 32'hFFFF_FFFF);
    expect_reg(4'h1, 32'd1, "CTRL after writing ones");
    wait_hold(1'b1, "CTRL.HOLD set");
    write_reg(4'h1, 32'hFFFF_FFFE);
    expect_reg(4'h1, 32'd0, "CTRL after writing zero in bit 0");
    wait_hold(1'b0, "CTRL.HOLD clear");
    write_reg(4'h1, 32'd1);
    wait_hold(1'b1, "CTRL.HOLD set again");

    // read-only counters: writes are ignored, values are fresh
    write_reg(4'h3, 32'hDEAD_0000);
    write_reg(4'h4, 32'hDEAD_0001);
    write_reg(4'h5, 32'h0000_0000);
    for (int round = 0; round < 8; round++) begin
      check_counters("counters");
      wait_reg($urandom_range(0, 20));
    end

    // idle follows the engine within the snapshot age
    for (int round = 0; round < 12; round++) begin
      logic idle_then;
      idle_then = tick[9];
      read_reg(4'h2, value);
      if (value[1] !== tick[9] && value[1] !== idle_then && tick[8:0] > FRESH_TICKS + 40)
        fail($sformatf("IDLE %b against engine %b", value[1], tick[9]));
      wait_reg($urandom_range(5, 40));
    end

    // a snapshot with the abort flag in the same edge as a clearing read: the flag wins
    read_reg(4'h2, value);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    do @(negedge reg_clk); while (!(u_reg_port.take && snap_aborted));
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 4'h2;
    @(posedge reg_clk);
    #1;
    if (!u_reg_port.status_aborted)
      fail("collision: the clearing read won over the snapshot's abort flag");
    do @(posedge reg_clk); while (!reg_ack);
    #1;
    if (reg_rdata[0] !== 1'b0)
      fail("collision: the read saw ABORTED before the snapshot");
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
    read_reg(4'h2, value);
    if (value[0] !== 1'b1)
      fail("collision: ABORTED not reported by the next read");
    read_reg(4'h2, value);
    if (value[0] !== 1'b0)
      fail("collision: ABORTED not cleared afterwards");
    wait_hold(1'b1, "CTRL.HOLD after the engine reset");

    // a request held across the end of a register reset is served after it
    reg_rst_n = 1'b0;
    wait_reg(5);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 4'h0;
    wait_reg(2);
    if (reg_ack)
      fail("reg_ack high in reset");
    #1;
    reg_rst_n = 1'b1;
    attempts = 0;
    do begin
      @(posedge reg_clk);
      attempts++;
    end while (!reg_ack && attempts < 10);
    #1;
    if (!reg_ack || reg_rdata !== ID_VALUE)
      fail("request held across the register reset was not served");
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
    expect_reg(4'h1, 32'd0, "CTRL after the register reset");
    wait_hold(1'b0, "cleared CTRL after the register reset");
    expect_reg(4'h2, {30'd0, snap_idle, 1'b0}, "STATUS after the register reset");

    // CTRL written during long engine resets, four ones then a zero
    for (int round = 0; round < 5; round++) begin
      hold_value = round < 4;
      reset_cycles = round < 4 ? 300 + 100 * round : 450;
      write_cycle = round < 4 ? 10 + 50 * round : 85;
      hold_case = $sformatf("CTRL=%0d written %0d cycles into a %0d-cycle engine reset",
                            hold_value, write_cycle, reset_cycles);
      write_reg(4'h1, {31'd0, !hold_value});
      wait_hold(!hold_value, "CTRL before a long engine reset");

      @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      written = 1'b0;
      fork
        begin
          repeat (write_cycle) @(posedge clk);
          write_reg(4'h1, {31'd0, hold_value});
          written = 1'b1;
        end
        begin
          repeat (reset_cycles) @(posedge clk);
          #0.2;
          if (!written)
            fail($sformatf("%s: write not done inside the reset", hold_case));
          if (cfg_valid !== 1'b0)
            fail($sformatf("%s: cfg_valid high in reset", hold_case));
          hold_expected = hold_value;
          hold_watch = 1'b1;
          rst_n = 1'b1;
        end
      join

      wait_hold(hold_value, hold_case);
      hold_watch = 1'b0;
      expect_reg(4'h1, {31'd0, hold_value}, hold_case);
    end
    read_reg(4'h2, value);
    if (value[0] !== 1'b1)
      fail("ABORTED not set after the long engine resets");
    write_reg(4'h1, 32'd0);
    wait_hold(1'b0, "CTRL cleared after the long engine resets");

    // resets of either side alone in every phase of the mailbox handshake
    write_reg(4'h1, 32'd1);
    wait_hold(1'b1, "CTRL.HOLD before the reset sweep");
    phase_hit = '0;
    attempts = 0;
    for (int round = 0; round < 64; round++) begin
      bit reg_side;
      logic [1:0] phase;
      // eight aimed resets, then resets at random moments
      reg_side = round[2];
      phase = round[1:0];
      attempts++;
      hold_value = $urandom_range(0, 1);
      write_reg(4'h1, {31'd0, hold_value});
      wait_hold(hold_value, "CTRL.HOLD before a reset");
      read_reg(4'h2, value);
      reset_side(reg_side, phase, round >= 8);
      wait_reg(40);

      // the transfers go on
      takes_before = takes;
      wait_reg(30);
      if (takes - takes_before < 2)
        fail($sformatf("mailbox stalled after a reset of the %s side", reg_side ? "register" : "engine"));

      if (reg_side) begin
        expect_reg(4'h1, 32'd0, "CTRL after a register reset");
        wait_hold(1'b0, "engine hold after a register reset");
        read_reg(4'h2, value);
        if (value[0] !== 1'b0)
          fail("ABORTED set by a register reset alone");
      end else begin
        expect_reg(4'h1, {31'd0, hold_value}, "CTRL after an engine reset");
        wait_hold(hold_value, "engine hold after an engine reset");
        read_reg(4'h2, value);
        if (value[0] !== 1'b1)
          fail("ABORTED not set after an engine reset");
        read_reg(4'h2, value);
        if (value[0] !== 1'b0)
          fail("ABORTED not cleared after an engine reset");
      end
      check_counters(reg_side ? "after a register reset" : "after an engine reset");
    end
    for (int side = 0; side < 2; side++)
      for (int phase = 0; phase < 4; phase++)
        if (!phase_hit[side][phase])
          fail($sformatf("no %s reset acted in phase req=%0d ack=%0d", side ? "register" : "engine", phase / 2, phase % 2));

    $display("resets tried %0d, transfers %0d taken, %0d served", attempts, takes, serves);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
