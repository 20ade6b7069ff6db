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

  // slot price word, same for both copies
  output logic slot_wen,
  output logic [5:0] slot_waddr,
  output logic [63:0] slot_wdata,
  output logic [63:0] slot_wmask,

  output logic idle
);

  localparam int STATE_BEATS = 9;

  // bit prices of the beat in flight
  logic step_valid;
  logic [6:0] step_index;
  logic [7:0][1:0][6:0] price;

  logic step_go;
  logic is_state;
  logic [1:0] group;
  logic is_leaf;
  logic [1:0] tree;
  logic [1:0] path_word;

  // path costs of the tree in flight
  logic [1:0][8:0] cost3;
  logic [3:0][8:0] cost4;
  logic [7:0][9:0] cost5;

  // state sums still open
  logic [11:0][8:0] state_sum0;
  logic [11:0][8:0] state_sum1;

  logic [3:0] leaf_slot;
  logic [10:0] leaf_value;
  logic [1:0] write_class;
  logic [10:0] write_value;

  // beat decode, registered with the bit prices
  logic next_state;
  logic [5:0] next_slot_step;
  logic [3:0] next_phase;
  logic next_leaf;
  logic [1:0] next_tree;
  logic [1:0] next_word;

  always_comb begin
    next_state = (beat_index < 7'(STATE_BEATS));
    next_slot_step = 6'(beat_index - 7'(STATE_BEATS));
    next_phase = next_slot_step[3:0];
    next_tree = next_phase[3:2];
    next_word = next_phase[1:0];
    next_leaf = !next_state && (next_word == 2'd3);
  end

  // a leaf beat stays for its 16 slot writes
  assign step_go = step_valid && !(is_leaf && (leaf_slot != 4'd15));
  assign beat_pop = beat_valid && (!step_valid || step_go);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      step_valid <= 1'b0;
    end else if (beat_pop) begin
      step_valid <= 1'b1;
    end else if (step_go) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      step_index <= beat_index;
      is_state <= next_state;
      is_leaf <= next_leaf;
      group <= next_slot_step[5:4];
      tree <= next_tree;
      path_word <= next_word;
      for (int lane = 0; lane < 8; lane++) begin
        price[lane][0] <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b0);
        price[lane][1] <= lze_logp_pkg::bit_price(beat_prob[lane], 1'b1);
      end
    end
  end

  // slot trees, node n of a path beat sits in lane n mod 8
  always_ff @(posedge clk) begin
    if (step_go && !is_state && !is_leaf) begin
      if (path_word == 2'd0) begin
        for (int b = 0; b < 2; b++) begin
          cost3[b] <= 9'(price[1][group[1]]) + 9'(price[2 + group[1]][group[0]])
                      + 9'(price[4 + group][b]);
        end
      end else if (path_word == 2'd1) begin
        for (int j = 0; j < 4; j++) begin
          cost4[j] <= cost3[j >> 1] + 9'(price[{group, 1'(j >> 1)}][j & 1]);
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          for (int b = 0; b < 2; b++) begin
            cost5[2 * j + b] <= 10'(cost4[j]) + 10'(price[{group[0], 2'(j)}][b]);
          end
        end
      end
    end
  end

  // one slot of the tree's class per cycle, through the write mask
  always_comb begin
    leaf_value = 11'(cost5[leaf_slot[3:1]]) + 11'(price[leaf_slot[3:1]][leaf_slot[0]])
                 + 11'(direct_price({group, leaf_slot}));
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      leaf_slot <= '0;
      slot_wen <= 1'b0;
    end else begin
      slot_wen <= step_valid && is_leaf;
      if (step_valid && is_leaf) begin
        leaf_slot <= leaf_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && is_leaf) begin
      slot_waddr <= {group, leaf_slot};
      write_class <= tree;
      write_value <= leaf_value;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_wdata[16 * c +: 16] = 16'(write_value);
      slot_wmask[16 * c +: 16] = {16{write_class == 2'(c)}};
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
    .en      (step_go && is_state),
    .test_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge clk) begin
    if (step_go && is_state) begin
      for (int s = 0; s < 12; s++) begin
        if (step_index == 7'((OM_IS_MATCH + s) >> 3)) begin
          state_sum0[s] <= 9'(price[(OM_IS_MATCH + s) & 7][1]);
        end
        if (step_index == 7'((OM_IS_REP + s) >> 3)) begin
          state_sum0[s] <= state_sum0[s] + 9'(price[(OM_IS_REP + s) & 7][1]);
        end
        if (step_index == 7'((OM_IS_REP_G0 + s) >> 3)) begin
          state_sum0[s] <= state_sum0[s] + 9'(price[(OM_IS_REP_G0 + s) & 7][0]);
          state_sum1[s] <= state_sum0[s] + 9'(price[(OM_IS_REP_G0 + s) & 7][1]);
        end
        if (step_index == 7'((OM_IS_REP_G1 + s) >> 3)) begin
          state_sum1[s] <= state_sum1[s] + 9'(price[(OM_IS_REP_G1 + s) & 7][1]);
        end
      end
    end
  end

  always_ff @(posedge state_gclk) begin
    if (step_go && is_state) begin
      for (int s = 0; s < 12; s++) begin
        if (step_index == 7'((OM_IS_MATCH + s) >> 3)) begin
          lit_price[s] <= price[(OM_IS_MATCH + s) & 7][0];
        end
        if (step_index == 7'((OM_IS_REP + s) >> 3)) begin
          match_price[s] <= 8'(state_sum0[s]) + 8'(price[(OM_IS_REP + s) & 7][0]);
        end
        if (step_index == 7'((OM_IS_REP_G1 + s) >> 3)) begin
          near_rep_price[1][s] <= state_sum1[s] + 9'(price[(OM_IS_REP_G1 + s) & 7][0]);
        end
        if (step_index == 7'((OM_IS_REP_G2 + s) >> 3)) begin
          far_rep_price[0][s] <= 10'(state_sum1[s]) + 10'(price[(OM_IS_REP_G2 + s) & 7][0]);
          far_rep_price[1][s] <= 10'(state_sum1[s]) + 10'(price[(OM_IS_REP_G2 + s) & 7][1]);
        end
        if (step_index == 7'((OM_IS_REP0_LONG + s) >> 3)) begin
          shortrep_price[s] <= state_sum0[s] + 9'(price[(OM_IS_REP0_LONG + s) & 7][0]);
          near_rep_price[0][s] <= state_sum0[s] + 9'(price[(OM_IS_REP0_LONG + s) & 7][1]);
        end
      end
    end
  end

  assign idle = drained && !step_valid && !slot_wen;

  // direct bits of slots 14 and up
  function automatic logic [8:0] direct_price(input logic [5:0] slot);
    if (slot >= 6'd14) begin
      direct_price = 9'(16 * ((int'(slot) >> 1) - 5));
    end else begin
      direct_price = '0;
    end
  endfunction

endmodule
