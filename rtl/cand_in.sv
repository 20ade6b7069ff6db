module cand_in (
  input  logic                 clk,
  input  logic                 rst,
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
  output logic [31:0][31:0]    node_r1,
  output logic [31:0][7:0]     node_lit,
  output logic [31:0][7:0]     node_r0byte,
  output logic [7:0]           prev0,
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
  logic [8:0] reserved_next;
  logic [7:0] release_count;
  logic store_next;

  load_state_t state;
  logic [6:0] base;
  logic [5:0] issued;
  logic [5:0] processed;
  logic end_seen;
  logic issue;
  logic load_ren;
  logic [6:0] load_raddr;
  logic load_rd1;
  logic beat_rd1;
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

  // input stage
  // a beat is written one cycle after it is accepted, and a slot is reserved
  // for it when ready is raised, so the write is never refused
  assign accept = cand_valid & cand_ready;
  assign store_next = accept & (synced | cand_data[109]);
  assign release_count = (state == READY && win_done) ? {2'b00, win_h} : 8'd0;
  assign used_next = used + {7'd0, win_wen} - release_count;
  assign reserved_next = {1'b0, used_next} + {8'd0, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_ready <= 1'b0;
      synced <= 1'b0;
      win_wen <= 1'b0;
      win_waddr <= '0;
      win_wdata <= '0;
      used <= '0;
      in_idle <= 1'b1;
    end else begin
      cand_ready <= cfg_valid & ~hold & (reserved_next < 9'd128);
      if (accept && cand_data[109]) begin
        synced <= 1'b1;
      end
      win_wen <= store_next;
      if (store_next) begin
        win_wdata <= cand_data;
      end
      if (win_wen) begin
        win_waddr <= win_waddr + 7'd1;
      end
      used <= used_next;
      in_idle <= (used_next == 8'd0) & ~store_next;
    end
  end

  // load step
  assign beat = beat_t'(beat_data);
  assign node = processed[4:0];
  assign r0_before = beat.first ? 32'd0 : r0;
  assign r1_before = beat.first ? 32'd0 : r1;
  assign same_r0 = beat.cand0_dist == r0;
  assign same_zero = beat.cand0_dist == 32'd0;
  assign r0_update = (beat.cand0_len >= 7'd2) && !(beat.first ? same_zero : same_r0);
  assign issue = (state == LOAD) && !end_seen && (issued != 6'd32) && ({2'b00, issued} < used);
  assign drained = !load_ren && !load_rd1 && !beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD;
      base <= '0;
      issued <= '0;
      processed <= '0;
      end_seen <= 1'b0;
      load_ren <= 1'b0;
      load_raddr <= '0;
      load_rd1 <= 1'b0;
      beat_valid <= 1'b0;
      r0 <= '0;
      r1 <= '0;
      last_lit <= '0;
      win_valid <= 1'b0;
      win_h <= '0;
      win_first <= 1'b0;
      win_last <= 1'b0;
      init_req <= 1'b0;
      prev0 <= '0;
      node_r0 <= '0;
      node_r1 <= '0;
      node_lit <= '0;
      node_r0byte <= '0;
    end else begin
      load_ren <= issue;
      if (issue) begin
        load_raddr <= base + {2'b00, issued[4:0]};
        issued <= issued + 6'd1;
      end
      load_rd1 <= load_ren;
      beat_valid <= load_rd1;

      // beat tracking
      if (beat_valid && !end_seen) begin
        node_r0[node] <= r0_before;
        node_r1[node] <= r1_before;
        node_lit[node] <= beat.literal;
        node_r0byte[node] <= beat.rep0_byte;
        r0 <= r0_update ? beat.cand0_dist : r0_before;
        r1 <= r0_update ? r0_before : r1_before;
        last_lit <= beat.literal;
        processed <= processed + 6'd1;
        if (node == 5'd0) begin
          win_first <= beat.first;
          prev0 <= beat.first ? 8'd0 : last_lit;
        end
        if (beat.last || node == 5'd31) begin
          end_seen <= 1'b1;
          win_h <= processed + 6'd1;
          win_last <= beat.last;
        end
      end

      // window end
      // reads issued past the stream's last beat are still in flight here,
      // so the window is offered only after they have drained
      if (state == LOAD && end_seen && drained) begin
        node_r0[win_h] <= r0;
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
        processed <= '0;
        end_seen <= 1'b0;
      end
    end
  end

  // read port
  // lane reads take the macro address straight from beat_idx, so that the
  // data is registered and still arrives two cycles after beat_rd
  assign win_ren = (state == READY) ? beat_rd : load_ren;
  assign win_raddr = (state == READY) ? (base + {2'b00, beat_idx}) : load_raddr;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_rd1 <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_rd1 <= win_ren;
      if (beat_rd1) begin
        beat_data <= {win_rdata_hi, win_rdata_lo};
      end
    end
  end

endmodule
