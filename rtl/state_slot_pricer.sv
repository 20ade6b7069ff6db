module state_slot_pricer
  import lze_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,

  input  logic beat_valid,
  input  logic [6:0] beat_index,
  input  logic [7:0][10:0] beat_prob,
  output logic beat_pop,
  input  logic drained,

  // state tables
  output logic [11:0][BITS_W-1:0] lit_bits,
  output logic [11:0][BITS_W-1:0] match_bits,
  output logic [11:0][BITS_W-1:0] shortrep_bits,
  output logic [3:0][11:0][BITS_W-1:0] rep_bits,

  // slot price writes, one class field at a time
  output logic slot_wen,
  output logic [5:0] slot_waddr,
  output logic [63:0] slot_wdata,
  output logic [63:0] slot_wmask,

  output logic idle
);

  localparam logic [2:0] OP_STATE = 3'd0;
  localparam logic [2:0] OP_ROOT = 3'd1;
  localparam logic [2:0] OP_LEVEL3 = 3'd2;
  localparam logic [2:0] OP_LEVEL4 = 3'd3;
  localparam logic [2:0] OP_LEVEL5 = 3'd4;
  localparam logic [2:0] OP_LEAF = 3'd5;

  // beat decode
  // State beats come per group of four states, one beat for each state bit.
  logic [2:0] state_kind;
  logic [1:0] state_group;
  logic is_state;
  logic [5:0] slot_step;
  logic [1:0] group;
  logic [1:0] tree;
  logic [1:0] word;
  logic [3:0] step;
  logic [3:0] last_step;
  logic [2:0] lane;
  logic [2:0] kind;

  always_comb begin
    is_state = (beat_index < 7'(price_refresh_pkg::STATE_BEATS));
    slot_step = 6'(beat_index - 7'(price_refresh_pkg::STATE_BEATS));
    group = slot_step[5:4];
    tree = slot_step[3:2];
    word = slot_step[1:0];
    lane = step[2:0];
    if (is_state) begin
      kind = OP_STATE;
      last_step = 4'd3;
      lane = {state_kind[0] ^ state_group[0], step[1:0]};
    end else begin
      case (word)
        2'd0: begin
          kind = (step == 4'd2) ? OP_LEVEL3 : OP_ROOT;
          last_step = 4'd2;
          case (step[1:0])
            2'd0: lane = 3'd1;
            2'd1: lane = {2'b01, group[1]};
            default: lane = {1'b1, group};
          endcase
        end
        2'd1: begin
          kind = OP_LEVEL4;
          last_step = 4'd1;
          lane = {group, step[0]};
        end
        2'd2: begin
          kind = OP_LEVEL5;
          last_step = 4'd3;
          lane = {group[0], step[1:0]};
        end
        default: begin
          kind = OP_LEAF;
          last_step = 4'd0;
        end
      endcase
    end
  end

  // one probability per cycle
  logic leaf_busy;
  logic [3:0] leaf_slot;
  logic issue;

  assign issue = beat_valid && !((kind == OP_LEAF) && leaf_busy && (leaf_slot != 4'd15));
  assign beat_pop = issue && (step == last_step);

  logic op_valid;
  logic [2:0] op_kind;
  logic [3:0] op_step;
  logic [1:0] op_group;
  logic [1:0] op_tree;
  logic [6:0] op_price0;
  logic [6:0] op_price1;
  logic [2:0] op_state_kind;
  logic [3:0] op_state_index;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      step <= '0;
      op_valid <= 1'b0;
      state_kind <= '0;
      state_group <= '0;
    end else begin
      op_valid <= issue;
      if (issue) begin
        step <= beat_pop ? 4'd0 : step + 4'd1;
      end
      if (beat_pop && is_state) begin
        if (state_kind == 3'd5) begin
          state_kind <= '0;
          state_group <= state_group + 2'd1;
        end else begin
          state_kind <= state_kind + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_kind <= kind;
      op_step <= step;
      op_group <= group;
      op_tree <= tree;
      op_state_kind <= state_kind;
      op_state_index <= {state_group, step[1:0]};
      op_price0 <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b0);
      op_price1 <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b1);
    end
  end

  // path costs of the tree in flight and state sums still open
  logic [7:0] root_cost;
  logic [1:0][8:0] cost3;
  logic [3:0][8:0] cost4;
  logic [7:0][9:0] cost5;
  logic [3:0][8:0] state_sum0;
  logic [3:0][8:0] state_sum1;

  // shared parent cost and the two child sums
  logic [9:0] base;
  logic [9:0] child0;
  logic [9:0] child1;

  always_comb begin
    base = '0;
    case (op_kind)
      OP_STATE: begin
        case (op_state_kind)
          3'd1, 3'd2, 3'd5: base = 10'(state_sum0[op_state_index[1:0]]);
          3'd3, 3'd4: base = 10'(state_sum1[op_state_index[1:0]]);
          default: base = '0;
        endcase
      end
      OP_ROOT: base = (op_step[1:0] == 2'd0) ? 10'd0 : 10'(root_cost);
      OP_LEVEL3: base = 10'(root_cost);
      OP_LEVEL4: base = 10'(cost3[op_step[0]]);
      OP_LEVEL5: base = 10'(cost4[op_step[1:0]]);
      default: base = '0;
    endcase
    child0 = base + 10'(op_price0);
    child1 = base + 10'(op_price1);
  end

  // slot trees
  always_ff @(posedge clk) begin
    if (op_valid) begin
      case (op_kind)
        OP_ROOT: root_cost <= 8'((op_step[1:0] == 2'd0 ? op_group[1] : op_group[0]) ? child1 : child0);
        OP_LEVEL3: begin
          cost3[0] <= 9'(child0);
          cost3[1] <= 9'(child1);
        end
        OP_LEVEL4: begin
          cost4[{op_step[0], 1'b0}] <= 9'(child0);
          cost4[{op_step[0], 1'b1}] <= 9'(child1);
        end
        OP_LEVEL5: begin
          cost5[{op_step[1:0], 1'b0}] <= child0;
          cost5[{op_step[1:0], 1'b1}] <= child1;
        end
        default: begin
        end
      endcase
    end
  end

  // leaf writer, one class field per cycle
  // It keeps its own copy of the leaf beat and the level 5 costs, so the next tree's path runs meanwhile.
  logic [7:0][7:0] leaf_prob;
  logic [7:0][9:0] leaf_cost;
  logic [1:0] leaf_group;
  logic [1:0] leaf_tree;
  logic leaf_start;
  logic price_valid;
  logic [5:0] price_slot;
  logic [1:0] price_class;
  logic [6:0] leaf_price;
  logic [9:0] leaf_base;
  logic [1:0] write_class;
  logic [10:0] write_value;
  logic [10:0] leaf_prob_full;

  assign leaf_start = op_valid && (op_kind == OP_LEAF);

  always_ff @(posedge clk) begin
    if (issue && (kind == OP_LEAF)) begin
      for (int j = 0; j < 8; j++) begin
        leaf_prob[j] <= {beat_prob[j][10:4], beat_prob[j][0]};
      end
    end
    if (leaf_start) begin
      leaf_cost <= cost5;
      leaf_group <= op_group;
      leaf_tree <= op_tree;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      leaf_busy <= 1'b0;
      leaf_slot <= '0;
      price_valid <= 1'b0;
      slot_wen <= 1'b0;
    end else begin
      if (leaf_start) begin
        leaf_busy <= 1'b1;
      end else if (leaf_slot == 4'd15) begin
        leaf_busy <= 1'b0;
      end
      if (leaf_busy) begin
        leaf_slot <= leaf_slot + 4'd1;
      end
      price_valid <= leaf_busy;
      slot_wen <= price_valid;
    end
  end

  always_comb begin
    leaf_prob_full = {leaf_prob[leaf_slot[3:1]][7:1], 3'b000, leaf_prob[leaf_slot[3:1]][0]};
  end

  always_ff @(posedge clk) begin
    if (leaf_busy) begin
      price_slot <= {leaf_group, leaf_slot};
      price_class <= leaf_tree;
      leaf_price <= lze_logp_pkg::bit_price(leaf_prob_full, leaf_slot[0]);
      leaf_base <= leaf_cost[leaf_slot[3:1]];
    end
    if (price_valid) begin
      slot_waddr <= price_slot;
      write_class <= price_class;
      write_value <= 11'(leaf_base) + 11'(leaf_price) + 11'(direct_price(price_slot));
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_wdata[16 * c +: 16] = 16'(write_value);
      slot_wmask[16 * c +: 16] = {16{write_class == 2'(c)}};
    end
  end

  // state sums
  logic state_write;

  assign state_write = op_valid && (op_kind == OP_STATE);

  always_ff @(posedge clk) begin
    if (state_write) begin
      for (int s = 0; s < 4; s++) begin
        if (op_state_index[1:0] == 2'(s)) begin
          case (op_state_kind)
            3'd0, 3'd1: state_sum0[s] <= 9'(child1);
            3'd2: begin
              state_sum0[s] <= 9'(child0);
              state_sum1[s] <= 9'(child1);
            end
            3'd3: state_sum1[s] <= 9'(child1);
            default: begin
            end
          endcase
        end
      end
    end
  end

  // state tables; a sum of n bit prices needs 7 + ceil(log2 n) bits, the rest is tied low
  logic state_gclk;
  logic [11:0][6:0] lit_price;
  logic [11:0][7:0] match_price;
  logic [11:0][8:0] shortrep_price;
  logic [1:0][11:0][8:0] near_rep_price;
  logic [1:0][11:0][9:0] far_rep_price;

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      lit_bits[s] = BITS_W'(lit_price[s]);
      match_bits[s] = BITS_W'(match_price[s]);
      shortrep_bits[s] = BITS_W'(shortrep_price[s]);
      rep_bits[0][s] = BITS_W'(near_rep_price[0][s]);
      rep_bits[1][s] = BITS_W'(near_rep_price[1][s]);
      rep_bits[2][s] = far_rep_price[0][s];
      rep_bits[3][s] = far_rep_price[1][s];
    end
  end

  clock_gate u_state_gate (
    .clk     (clk),
    .en      (state_write),
    .test_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    for (int s = 0; s < 12; s++) begin
      if (state_write && (op_state_index == 4'(s))) begin
        case (op_state_kind)
          3'd0: lit_price[s] <= 7'(child0);
          3'd1: match_price[s] <= 8'(child0);
          3'd3: near_rep_price[1][s] <= 9'(child0);
          3'd4: begin
            far_rep_price[0][s] <= child0;
            far_rep_price[1][s] <= child1;
          end
          3'd5: begin
            shortrep_price[s] <= 9'(child0);
            near_rep_price[0][s] <= 9'(child1);
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign idle = drained && !op_valid && !leaf_busy && !price_valid && !slot_wen;

  // direct bits of slots 14 and up
  function automatic logic [8:0] direct_price(input logic [5:0] slot);
    if (slot >= 6'd14) begin
      direct_price = 9'(16 * ((int'(slot) >> 1) - 5));
    end else begin
      direct_price = '0;
    end
  endfunction

endmodule
