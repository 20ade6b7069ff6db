module tree_walker
  import lze_pkg::*;
  import price_refresh_pkg::*;
#(
  parameter int ROUTE = ROUTE_TREE,
  parameter int FIRST = OM_SPECIAL,
  parameter int LAST = OM_TOTAL - 1,
  parameter int DEPTH = 24,
  parameter int WIDTH = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic start,

  input  logic beat_valid,
  input  logic [6:0] beat_index,
  input  logic [7:0][10:0] beat_prob,
  output logic beat_pop,
  input  logic drained,

  // leaf prices, one per child
  output logic [1:0] write_en,
  output logic [1:0] write_table,
  output logic [1:0][6:0] write_index,
  output logic [1:0][WIDTH-1:0] write_value,

  output logic idle
);

  localparam int PTR_W = $clog2(DEPTH);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer, input int steps);
    int next;
    next = int'(pointer) + steps;
    if (next >= DEPTH) begin
      next = next - DEPTH;
    end
    return PTR_W'(next);
  endfunction

  // lane pick
  logic [7:0] remaining;
  logic [7:0] needs_after;
  logic [7:0] needs_after_next;
  logic popped_last;
  logic [2:0] lane;
  logic [7:0] remaining_next;

  logic pick_valid;
  logic [6:0] pick_index;
  logic [2:0] pick_lane;
  logic [1:0][6:0] pick_price;

  // node stage
  logic node_valid;
  node_info_t node;
  logic [1:0][6:0] node_price;

  logic [DEPTH-1:0][WIDTH-1:0] queue;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [3:0][WIDTH-1:0] prefix;

  logic [WIDTH-1:0] parent_cost;
  logic [1:0][WIDTH-1:0] child_cost;
  logic [1:0] push;

  always_comb begin
    lane = '0;
    for (int i = 7; i >= 0; i--) begin
      if (remaining[i]) begin
        lane = 3'(i);
      end
    end
    remaining_next = remaining & ~(8'd1 << lane);
    beat_pop = beat_valid && (remaining_next == '0);
  end

  // lanes of the next two beats, looked up a cycle early
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      popped_last <= 1'b0;
    end else if (start) begin
      remaining <= beat_needs(route_address(ROUTE, 7'd0), FIRST, LAST);
      needs_after <= beat_needs(route_address(ROUTE, 7'd1), FIRST, LAST);
      needs_after_next <= beat_needs(route_address(ROUTE, 7'd2), FIRST, LAST);
      popped_last <= 1'b0;
    end else begin
      needs_after <= beat_needs(route_address(ROUTE, beat_index + 7'd1), FIRST, LAST);
      needs_after_next <= beat_needs(route_address(ROUTE, beat_index + 7'd2), FIRST, LAST);
      popped_last <= beat_pop;
      if (beat_pop) begin
        remaining <= popped_last ? needs_after_next : needs_after;
      end else if (beat_valid) begin
        remaining <= remaining_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pick_valid <= 1'b0;
      node_valid <= 1'b0;
    end else begin
      pick_valid <= beat_valid && (remaining != '0);
      node_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= beat_index;
    pick_lane <= lane;
    pick_price[0] <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b0);
    pick_price[1] <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b1);
    node <= node_info({route_address(ROUTE, pick_index), pick_lane});
    node_price <= pick_price;
  end

  // head of the queue, which need not hold a power of two entries
  logic [WIDTH-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == PTR_W'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  // child costs
  always_comb begin
    case (node.src)
      SRC_QUEUE: parent_cost = queue_head;
      SRC_PREFIX: parent_cost = prefix[node.src_prefix];
      default: parent_cost = '0;
    endcase
    for (int b = 0; b < 2; b++) begin
      child_cost[b] = parent_cost + WIDTH'(node_price[b]);
      push[b] = node_valid && (node.dst[b] == DST_QUEUE);
      write_en[b] = node_valid && (node.dst[b] == DST_TABLE);
      write_index[b] = node.index[b];
      write_value[b] = child_cost[b];
    end
    write_table = node.table_sel;
  end

  // breadth-first queue of node costs
  always_ff @(posedge clk) begin
    if (rst || start) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (node_valid && (node.src == SRC_QUEUE)) begin
        head <= advance(head, 1);
      end
      tail <= advance(tail, int'(push[0]) + int'(push[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      queue[tail] <= child_cost[0];
    end
    if (push[1]) begin
      queue[advance(tail, int'(push[0]))] <= child_cost[1];
    end
    for (int b = 0; b < 2; b++) begin
      if (node_valid && (node.dst[b] == DST_PREFIX)) begin
        prefix[node.dst_prefix[b]] <= child_cost[b];
      end
    end
  end

  assign idle = drained && !pick_valid && !node_valid;

endmodule
