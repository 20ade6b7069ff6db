module reg_port (
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // mailbox, register side
  output logic        mbox_req,
  output logic        mbox_hold,
  input  logic        mbox_ack,
  input  logic [31:0] snap_streams,
  input  logic [31:0] snap_positions,
  input  logic [31:0] snap_bytes,
  input  logic        snap_idle,
  input  logic        snap_aborted
);
  localparam logic [31:0] ID_VALUE = 32'h4C5A4531;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_STREAMS = 4'h3;
  localparam logic [3:0] ADDR_POSITIONS = 4'h4;
  localparam logic [3:0] ADDR_BYTES = 4'h5;

  logic        served;
  logic        access;
  logic        ctrl_hold;
  logic        status_aborted;
  logic        status_idle;
  logic [31:0] streams;
  logic [31:0] positions;
  logic [31:0] bytes;
  logic [31:0] read_value;
  logic        status_read;
  logic        ack_seen;
  logic        take;
  logic        launch;

  // port handshake
  assign access = reg_req & ~reg_ack & ~served;

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      served <= access;
      if (served)
        reg_ack <= 1'b1;
      else if (~reg_req)
        reg_ack <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {31'd0, ctrl_hold};
      ADDR_STATUS:    read_value = {30'd0, status_idle, status_aborted};
      ADDR_STREAMS:   read_value = streams;
      ADDR_POSITIONS: read_value = positions;
      ADDR_BYTES:     read_value = bytes;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= 32'd0;
    else if (access & ~reg_write)
      reg_rdata <= read_value;
  end

  // control register
  always_ff @(posedge clk) begin
    if (rst)
      ctrl_hold <= 1'b0;
    else if (access & reg_write & (reg_addr == ADDR_CTRL))
      ctrl_hold <= reg_wdata[0];
  end

  // mailbox handshake
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (mbox_ack),
    .q   (ack_seen)
  );

  assign take = mbox_req & ack_seen;
  assign launch = ~mbox_req & ~ack_seen;

  always_ff @(posedge clk) begin
    if (rst)
      mbox_req <= 1'b0;
    else if (launch)
      mbox_req <= 1'b1;
    else if (take)
      mbox_req <= 1'b0;
  end

  // control value held for the engine, no reset
  always_ff @(posedge clk) begin
    if (launch)
      mbox_hold <= ctrl_hold;
  end

  // snapshot copies
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      streams <= 32'd0;
      positions <= 32'd0;
      bytes <= 32'd0;
    end else if (take) begin
      status_idle <= snap_idle;
      streams <= snap_streams;
      positions <= snap_positions;
      bytes <= snap_bytes;
    end
  end

  // aborted flag: a snapshot that sets it wins over a read that clears it
  assign status_read = access & ~reg_write & (reg_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (rst)
      status_aborted <= 1'b0;
    else if (take & snap_aborted)
      status_aborted <= 1'b1;
    else if (status_read)
      status_aborted <= 1'b0;
  end
endmodule
