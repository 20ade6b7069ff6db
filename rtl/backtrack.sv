module backtrack
  import lze_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [5:0]         win_h,
  input  logic               win_last,
  input  logic [32:0][4:0]   node_src,
  input  logic [32:0][2:0]   node_kind,
  input  logic [32:0][31:0]  node_dist,
  input  logic [32:0]        node_flag,
  input  logic [32:0]        node_matched,
  input  logic [31:0][7:0]   node_lit,
  input  logic [31:0][7:0]   node_r0byte,
  input  logic [7:0]         prev0,
  output logic               busy,
  output logic               win_done,
  output logic               fifo_empty,
  output logic               dec_valid,
  output decision_t          dec,
  input  logic               dec_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    EMIT
  } phase_t;

  phase_t          phase;
  logic [5:0]      node;
  logic [31:0][5:0] forward;

  // walk back from node H, leaving a forward pointer at each source
  logic [4:0] src;

  assign src = node_src[node];

  // emit forward from node 0
  logic [4:0]  from;
  logic [5:0]  to;
  logic        fifo_full;
  logic        fifo_almost_full;
  logic        push_q;
  decision_t   item_q;
  logic        push;
  decision_t   item;
  logic [2:0]  kind;
  logic        ends;

  assign from = node[4:0];
  assign to = forward[from];
  assign kind = node_kind[to];
  assign ends = (to == win_h);
  // the decision is registered on its way into the FIFO, so leave room for it
  assign push = (phase == EMIT) && !fifo_full && !(fifo_almost_full && push_q);

  always_comb begin
    item.kind = kind_t'(kind);
    item.len = 7'(to - 6'(from));
    item.distance = (kind == KIND_LIT) ? '0 : node_dist[to];
    item.lit = node_lit[from];
    if (kind == KIND_LIT && node_matched[6'(from)]) begin
      item.mbyte = node_flag[6'(from)] ? node_lit[from] : node_r0byte[from];
    end else begin
      item.mbyte = '0;
    end
    item.prev = (from == '0) ? prev0 : node_lit[from - 5'd1];
    item.last_in_window = ends;
    item.last_in_stream = ends && win_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      win_done <= 1'b0;
    end else begin
      win_done <= push_q && item_q.last_in_window;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (src == '0) begin
            phase <= EMIT;
          end
        end
        default: begin
          if (push && ends) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        node <= win_h;
      end
      WALK: begin
        forward[src] <= node;
        node <= 6'(src);
      end
      default: begin
        if (push) begin
          node <= to;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
    item_q <= item;
  end

  assign busy = (phase != IDLE) || push_q;

  decision_fifo #(.DEPTH(32)) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (push_q),
    .push_data   (item_q),
    .full        (fifo_full),
    .almost_full (fifo_almost_full),
    .empty       (fifo_empty),
    .out_valid   (dec_valid),
    .out_data    (dec),
    .out_ready   (dec_ready)
  );

endmodule
