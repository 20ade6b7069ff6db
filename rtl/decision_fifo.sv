module decision_fifo
  import lze_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic      clk,
  input  logic      rst,
  input  logic      scan_en,
  input  logic      push,
  input  decision_t push_data,
  output logic      full,
  output logic      almost_full,
  output logic      empty,
  output logic      out_valid,
  output decision_t out_data,
  input  logic      out_ready
);

  localparam int AW = $clog2(DEPTH);

  // stored form: the distance field carries the match byte of a literal,
  // and a length never exceeds the window
  typedef struct packed {
    kind_t       kind;
    logic [5:0]  len;
    logic [31:0] payload;
    logic [7:0]  lit;
    logic [7:0]  prev;
    logic        last_in_window;
    logic        last_in_stream;
  } entry_t;

  entry_t [DEPTH-1:0] mem;
  entry_t             push_entry;
  entry_t             head;
  decision_t          head_data;
  logic [AW-1:0]      wr_ptr;
  logic [AW-1:0]      rd_ptr;
  logic [AW:0]        count;
  logic               load;
  logic               head_lit;

  assign full = (count == (AW+1)'(DEPTH));
  assign almost_full = (count >= (AW+1)'(DEPTH - 1));
  assign empty = (count == '0);

  // output register refills whenever it is free or being taken
  assign load = !empty && (!out_valid || out_ready);

  // pack
  always_comb begin
    push_entry.kind = push_data.kind;
    push_entry.len = push_data.len[5:0];
    push_entry.payload = (push_data.kind == KIND_LIT) ? {24'd0, push_data.mbyte} : push_data.distance;
    push_entry.lit = push_data.lit;
    push_entry.prev = push_data.prev;
    push_entry.last_in_window = push_data.last_in_window;
    push_entry.last_in_stream = push_data.last_in_stream;
  end

  // one clock gate per entry
  logic [DEPTH-1:0] entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (push && wr_ptr == AW'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    entry_t entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= push_entry;
    end

    assign mem[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (load) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(load);
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // unpack on the way into the output register
  assign head = mem[rd_ptr];
  assign head_lit = (head.kind == KIND_LIT);

  always_comb begin
    head_data.kind = head.kind;
    head_data.len = 7'(head.len);
    head_data.distance = head_lit ? '0 : head.payload;
    head_data.lit = head.lit;
    head_data.mbyte = head_lit ? head.payload[7:0] : '0;
    head_data.prev = head.prev;
    head_data.last_in_window = head.last_in_window;
    head_data.last_in_stream = head.last_in_stream;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
  end

endmodule
