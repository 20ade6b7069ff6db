module mailbox_engine (
  input  logic        clk,
  input  logic        rst,

  // mailbox, engine side
  input  logic        mbox_req,
  input  logic        mbox_hold,
  output logic        mbox_ack,
  output logic [31:0] snap_streams,
  output logic [31:0] snap_positions,
  output logic [31:0] snap_bytes,
  output logic        snap_idle,
  output logic        snap_aborted,

  // engine
  output logic        hold,
  output logic        cfg_valid,
  input  logic [31:0] cnt_streams,
  input  logic [31:0] cnt_positions,
  input  logic [31:0] cnt_bytes,
  input  logic        idle
);
  logic [5:0] quiet_count;
  logic       open;
  logic       req_seen;
  logic       serve;
  logic       aborted_pending;

  // no request is served for 32 cycles after reset, so that an acknowledge
  // from before the reset has left the register side's synchronizer
  assign open = quiet_count[5];

  always_ff @(posedge clk) begin
    if (rst)
      quiet_count <= 6'd0;
    else if (~open)
      quiet_count <= quiet_count + 6'd1;
  end

  // handshake
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (mbox_req),
    .q   (req_seen)
  );

  assign serve = open & req_seen & ~mbox_ack;

  always_ff @(posedge clk) begin
    if (rst)
      mbox_ack <= 1'b0;
    else if (serve)
      mbox_ack <= 1'b1;
    else if (~req_seen)
      mbox_ack <= 1'b0;
  end

  // delivered control, from the second transfer after reset on: the first
  // transfer's request may have been raised before or during the reset, with the
  // control value of then, while the second's is raised after the register side
  // has seen the first acknowledge, so after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (serve & ~aborted_pending) begin
      hold <= mbox_hold;
      cfg_valid <= 1'b1;
    end
  end

  // abort flag for the first snapshot after reset; it also marks the first transfer
  always_ff @(posedge clk) begin
    if (rst)
      aborted_pending <= 1'b1;
    else if (serve)
      aborted_pending <= 1'b0;
  end

  // snapshot held for the register side, no reset
  always_ff @(posedge clk) begin
    if (serve) begin
      snap_streams <= cnt_streams;
      snap_positions <= cnt_positions;
      snap_bytes <= cnt_bytes;
      snap_idle <= idle;
      snap_aborted <= aborted_pending;
    end
  end
endmodule
