module cand_in (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 cand_valid,
  output logic                 cand_ready,
  input  logic [127:0]         cand_data,
  input  logic                 hold,
  input  logic                 cfg_valid,
  output logic                 win_ren,
  output logic [6:0]           win_raddr,
  input  logic [63:0]          win_rdata_lo,
  input  logic [63:0]          win_rdata_hi,
  output logic                 win_wen,
  output logic [6:0]           win_waddr,
  output logic [127:0]         win_wdata,
  output logic                 win_valid,
  output logic [5:0]           win_h,
  output logic                 win_first,
  output logic                 win_last,
  output logic [32:0][31:0]    node_r0,
  output logic [31:0]          start_r1,
  output logic [31:0][7:0]     node_lit,
  output logic [31:0][7:0]     node_r0byte,
  output logic [7:0]           prev0,
  output logic [5:0]           loaded,
  input  logic                 beat_rd,
  input  logic [4:0]           beat_idx,
  output logic [127:0]         beat_data,
  input  logic                 win_done,
  output logic                 init_req,
  input  logic                 init_done,
  output logic                 in_idle
);

  import lze_pkg::*;

  typedef enum logic [1:0] {
    LOAD = 2'd0,
    INIT = 2'd1,
    READY = 2'd2
  } load_state_t;

  logic accept;
  logic synced;
  logic [7:0] used;
  logic [7:0] used_next;
  logic [7:0] release_count;

  load_state_t state;
  logic [6:0] base;
  logic [5:0] issued;
  logic end_seen;
  logic issue;
  logic load_ren;
  logic [6:0] load_raddr;
  logic load_rd1;
  logic beat_valid;
  logic [31:0] r0;
  logic [31:0] r1;
  logic [7:0] last_lit;
  logic drained;

  beat_t beat;
  logic [31:0] r0_before;
  logic [31:0] r1_before;
  logic r0_update;
  logic same_r0;
  logic same_zero;
  logic [4:0] node;
  logic track;
  logic [31:0] bus_r0_first;
  logic [31:0] bus_r0_next;
  logic [31:0] bus_r1;
  logic [31:0] bus_r1_next;
  logic [7:0] bus_lit;
  logic [7:0] bus_r0byte;
  logic [7:0] bus_prev0;
  logic [31:0] node_en;
  logic [31:0] node_clk;
  logic track_clk;
  logic [32:0][31:0] node_r0_n;
  logic [31:0] start_r1_n;
  logic [31:0][7:0] node_lit_n;
  logic [31:0][7:0] node_r0byte_n;

  // input stage
  // beats go straight into the window buffer, which sits under the candidate
  // pins. ready is raised only with a free slot for the next beat
  assign accept = cand_valid & cand_ready;
  assign win_wen = accept & (synced | cand_data[109]);
  assign win_wdata = cand_data;
  assign release_count = (state == READY && win_done) ? {2'b00, win_h} : 8'd0;
  assign used_next = used + {7'd0, win_wen} - release_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_ready <= 1'b0;
      synced <= 1'b0;
      win_waddr <= '0;
      used <= '0;
      in_idle <= 1'b1;
    end else begin
      cand_ready <= cfg_valid & ~hold & (used_next < 8'd128);
      if (accept && cand_data[109]) begin
        synced <= 1'b1;
      end
      if (win_wen) begin
        win_waddr <= win_waddr + 7'd1;
      end
      used <= used_next;
      in_idle <= used_next == 8'd0;
    end
  end

  // load step
  assign beat = beat_t'(beat_data);
  assign node = loaded[4:0];
  assign r0_before = beat.first ? 32'd0 : r0;
  assign r1_before = beat.first ? 32'd0 : r1;
  assign same_r0 = beat.cand0_dist == r0;
  assign same_zero = beat.cand0_dist == 32'd0;
  assign r0_update = (beat.cand0_len >= 7'd2) && !(beat.first ? same_zero : same_r0);
  assign issue = (state == LOAD) && !end_seen && (issued != 6'd32) && ({2'b00, issued} < used);
  assign drained = !load_ren && !load_rd1 && !beat_valid;
  assign track = beat_valid && !end_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD;
      base <= '0;
      issued <= '0;
      loaded <= '0;
      end_seen <= 1'b0;
      load_ren <= 1'b0;
      load_raddr <= '0;
      load_rd1 <= 1'b0;
      beat_valid <= 1'b0;
      win_valid <= 1'b0;
      win_h <= '0;
      win_last <= 1'b0;
      init_req <= 1'b0;
    end else begin
      load_ren <= issue;
      if (issue) begin
        load_raddr <= base + {2'b00, issued[4:0]};
        issued <= issued + 6'd1;
      end
      load_rd1 <= load_ren;
      beat_valid <= load_rd1;

      if (track) begin
        loaded <= loaded + 6'd1;
        if (beat.last || node == 5'd31) begin
          end_seen <= 1'b1;
          win_h <= loaded + 6'd1;
          win_last <= beat.last;
        end
      end

      // window end
      // reads issued past the stream's last beat are still in flight here,
      // so the window is offered only after they have drained
      if (state == LOAD && end_seen && drained) begin
        if (win_first) begin
          state <= INIT;
          init_req <= 1'b1;
        end else begin
          state <= READY;
          win_valid <= 1'b1;
        end
      end

      if (state == INIT && init_done) begin
        state <= READY;
        init_req <= 1'b0;
        win_valid <= 1'b1;
      end

      // slot release
      if (state == READY && win_done) begin
        state <= LOAD;
        win_valid <= 1'b0;
        base <= base + {1'b0, win_h};
        issued <= '0;
        loaded <= '0;
        end_seen <= 1'b0;
      end
    end
  end

  // node write buses
  // every node entry loads from one shared bus through its own clock gate.
  // node n+1 takes R0 after beat n, so node H is complete with the last beat
  assign bus_r0_first = rst ? 32'd0 : r0_before;
  assign bus_r0_next = rst ? 32'd0 : (r0_update ? beat.cand0_dist : r0_before);
  assign bus_r1 = rst ? 32'd0 : r1_before;
  assign bus_r1_next = rst ? 32'd0 : (r0_update ? r0_before : r1_before);
  assign bus_lit = rst ? 8'd0 : beat.literal;
  assign bus_r0byte = rst ? 8'd0 : beat.rep0_byte;
  assign bus_prev0 = (rst || beat.first) ? 8'd0 : last_lit;

  // r0 and r1 tracking
  clock_gate u_track_gate (
    .clk     (clk),
    .en      (rst | track),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    r0 <= bus_r0_next;
    r1 <= bus_r1_next;
    last_lit <= bus_lit;
  end

  // node entries
  // the entries hold the complement of the bus, inverted once ahead of all
  // 32 of them, so the outputs come straight from the inverting flop outputs
  assign node_r0 = ~node_r0_n;
  assign start_r1 = ~start_r1_n;
  assign node_lit = ~node_lit_n;
  assign node_r0byte = ~node_r0byte_n;

  for (genvar n = 0; n < 32; n++) begin : g_node
    assign node_en[n] = rst | (track & (node == 5'(n)));

    clock_gate u_gate (
      .clk     (clk),
      .en      (node_en[n]),
      .test_en (scan_en),
      .gclk    (node_clk[n])
    );

    always_ff @(posedge node_clk[n]) begin
      node_r0_n[n+1] <= ~bus_r0_next;
      node_lit_n[n] <= ~bus_lit;
      node_r0byte_n[n] <= ~bus_r0byte;
    end
  end

  always_ff @(posedge node_clk[0]) begin
    node_r0_n[0] <= ~bus_r0_first;
    start_r1_n <= ~bus_r1;
    prev0 <= bus_prev0;
    win_first <= ~rst & beat.first;
  end

  // read port
  // lane reads take the macro address straight from beat_idx, so that the
  // data is registered and still arrives two cycles after beat_rd. the
  // macro holds its output between reads, so the register loads every cycle
  assign win_ren = (state == READY) ? beat_rd : load_ren;
  assign win_raddr = (state == READY) ? (base + {2'b00, beat_idx}) : load_raddr;

  always_ff @(posedge clk) begin
    beat_data <= {win_rdata_hi, win_rdata_lo};
  end

endmodule
