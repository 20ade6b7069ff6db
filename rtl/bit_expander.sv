module bit_expander
  import lze_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       dec_valid,
  input  decision_t  dec,
  output logic       dec_ready,
  input  logic       hold,
  output logic       item_valid,
  input  logic       item_ready,
  output logic       item_model,
  output logic       item_bit,
  output logic [9:0] item_key,
  output logic [1:0] item_lane,
  output logic       item_final,
  output logic [6:0] item_len,
  output logic       item_window_end,
  output logic       item_stream_end,
  output logic       busy
);

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_STATE,
    PH_LITERAL,
    PH_CHOICE,
    PH_CHOICE2,
    PH_TREE,
    PH_DIRECT
  } phase_t;

  typedef enum logic [1:0] {
    TREE_LENGTH,
    TREE_SLOT,
    TREE_SPECIAL,
    TREE_ALIGN
  } tree_t;

  phase_t      phase;
  kind_t       kind;
  logic [6:0]  positions;
  logic [5:0]  len_symbol;
  logic [31:0] distance;
  logic [1:0]  lit_context;
  logic        window_end;
  logic        stream_end;
  logic [3:0]  state;
  logic        stream_open;
  logic [2:0]  step;
  logic [5:0]  slot;
  logic [4:0]  count;

  logic [7:0]  lit_byte;
  logic [7:0]  lit_match;
  logic [7:0]  lit_node;
  logic        lit_offset;

  tree_t       tree;
  logic [9:0]  tree_base;
  logic [7:0]  tree_node;
  logic [7:0]  tree_symbol;
  logic        tree_reverse;

  // emitted item, then mapped item
  logic        emit_valid;
  logic        emit_model;
  logic        emit_literal;
  logic        emit_bit;
  logic [9:0]  emit_index;
  logic [1:0]  emit_context;
  logic        emit_final;
  logic [6:0]  emit_len;
  logic        emit_window_end;
  logic        emit_stream_end;

  logic        map_valid;
  logic        map_model;
  logic        map_bit;
  logic [9:0]  map_key;
  logic [1:0]  map_lane;
  logic        map_final;
  logic [6:0]  map_len;
  logic        map_window_end;
  logic        map_stream_end;

  logic        map_load;
  logic        emit_move;
  logic        generate_item;
  logic        accept;

  logic        gen_model;
  logic        gen_literal;
  logic        gen_bit;
  logic [9:0]  gen_index;
  logic        gen_final;
  logic        last_count;
  logic [9:0]  len_base;
  logic [1:0]  len_state;
  logic [4:0]  footer_bits;
  logic [9:0]  special_base;
  logic [5:0]  slot_next;
  logic [3:0]  state_next;
  logic        is_rep;

  assign map_load = ~map_valid | item_ready;
  assign emit_move = emit_valid & map_load;
  assign generate_item = (phase != PH_IDLE) & (~emit_valid | map_load);
  assign dec_ready = (phase == PH_IDLE) & ~hold;
  assign accept = dec_valid & dec_ready;

  assign last_count = (count == 5'd1);
  assign len_base = (kind == KIND_MATCH) ? 10'(OM_LEN) : 10'(OM_REP_LEN);
  assign len_state = (len_symbol < 6'd3) ? len_symbol[1:0] : 2'd3;
  assign footer_bits = 5'(slot[5:1]) - 5'd1;
  assign special_base = 10'(OM_SPECIAL) + (10'({1'b1, slot[0]}) << footer_bits) - 10'(slot) - 10'd1;
  assign is_rep = (kind == KIND_REP1) | (kind == KIND_REP2) | (kind == KIND_REP3);

  // distance slot
  always_comb begin
    slot_next = 6'(distance[1:0]);
    for (int n = 2; n < 32; n++) begin
      if (distance[n]) begin
        slot_next = 6'(2 * n) + 6'(distance[n - 1]);
      end
    end
  end

  // next lzma state
  always_comb begin
    case (kind)
      KIND_LIT: state_next = (state < 4'd4) ? 4'd0 : ((state < 4'd10) ? state - 4'd3 : state - 4'd6);
      KIND_MATCH: state_next = (state < 4'd7) ? 4'd7 : 4'd10;
      KIND_SHORTREP: state_next = (state < 4'd7) ? 4'd9 : 4'd11;
      default: state_next = (state < 4'd7) ? 4'd8 : 4'd11;
    endcase
  end

  // item of the current step
  always_comb begin
    gen_model = 1'b1;
    gen_literal = 1'b0;
    gen_bit = 1'b0;
    gen_index = '0;
    gen_final = 1'b0;
    case (phase)
      PH_STATE: begin
        case (step)
          3'd0: begin
            gen_index = 10'(OM_IS_MATCH) + 10'(state);
            gen_bit = (kind != KIND_LIT);
          end
          3'd1: begin
            gen_index = 10'(OM_IS_REP) + 10'(state);
            gen_bit = (kind != KIND_MATCH);
          end
          3'd2: begin
            gen_index = 10'(OM_IS_REP_G0) + 10'(state);
            gen_bit = is_rep;
          end
          3'd3: begin
            if (is_rep) begin
              gen_index = 10'(OM_IS_REP_G1) + 10'(state);
              gen_bit = (kind != KIND_REP1);
            end else begin
              gen_index = 10'(OM_IS_REP0_LONG) + 10'(state);
              gen_bit = (kind == KIND_REP0);
              gen_final = (kind == KIND_SHORTREP);
            end
          end
          default: begin
            gen_index = 10'(OM_IS_REP_G2) + 10'(state);
            gen_bit = (kind == KIND_REP3);
          end
        endcase
      end
      PH_LITERAL: begin
        gen_literal = 1'b1;
        gen_index = {lit_offset & lit_match[7], lit_offset & ~lit_match[7], lit_node};
        gen_bit = lit_byte[7];
        gen_final = last_count;
      end
      PH_CHOICE: begin
        gen_index = len_base + 10'(LC_CHOICE);
        gen_bit = (len_symbol >= 6'd8);
      end
      PH_CHOICE2: begin
        gen_index = len_base + 10'(LC_CHOICE2);
        gen_bit = (len_symbol >= 6'd16);
      end
      PH_TREE: begin
        gen_index = tree_base + 10'(tree_node);
        gen_bit = tree_reverse ? tree_symbol[0] : tree_symbol[7];
        case (tree)
          TREE_LENGTH: gen_final = last_count & (kind != KIND_MATCH);
          TREE_SLOT: gen_final = last_count & (slot < 6'd4);
          default: gen_final = last_count;
        endcase
      end
      PH_DIRECT: begin
        gen_model = 1'b0;
        gen_bit = distance[count + 5'd3];
      end
      default: begin
      end
    endcase
  end

  // step sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      stream_open <= 1'b0;
      state <= '0;
    end else begin
      if (accept) begin
        kind <= dec.kind;
        positions <= ((dec.kind == KIND_LIT) | (dec.kind == KIND_SHORTREP)) ? 7'd1 : dec.len;
        len_symbol <= 6'(dec.len - 7'd2);
        distance <= dec.distance;
        lit_context <= dec.prev[7:6];
        window_end <= dec.last_in_window;
        stream_end <= dec.last_in_stream;
        lit_byte <= dec.lit;
        lit_match <= dec.mbyte;
        stream_open <= ~dec.last_in_stream;
        if (~stream_open) begin
          state <= '0;
        end
        step <= '0;
        phase <= PH_STATE;
      end

      if (generate_item) begin
        if (gen_final) begin
          state <= state_next;
          phase <= PH_IDLE;
        end else begin
          case (phase)
            PH_STATE: begin
              step <= step + 3'd1;
              if (step == 3'd0 && kind == KIND_LIT) begin
                lit_node <= 8'd1;
                lit_offset <= (state >= 4'd7);
                count <= 5'd8;
                phase <= PH_LITERAL;
              end
              if ((step == 3'd1 && kind == KIND_MATCH) ||
                  (step == 3'd3 && (kind == KIND_REP0 || kind == KIND_REP1)) ||
                  step == 3'd4) begin
                phase <= PH_CHOICE;
              end
            end
            PH_LITERAL: begin
              lit_node <= {lit_node[6:0], lit_byte[7]};
              lit_offset <= lit_offset & (lit_match[7] == lit_byte[7]);
              lit_byte <= lit_byte << 1;
              lit_match <= lit_match << 1;
              count <= count - 5'd1;
            end
            PH_CHOICE: begin
              if (len_symbol < 6'd8) begin
                tree <= TREE_LENGTH;
                tree_base <= len_base + 10'(LC_LOW);
                tree_node <= 8'd1;
                tree_symbol <= {len_symbol[2:0], 5'd0};
                tree_reverse <= 1'b0;
                count <= 5'd3;
                phase <= PH_TREE;
              end else begin
                phase <= PH_CHOICE2;
              end
            end
            PH_CHOICE2: begin
              tree <= TREE_LENGTH;
              tree_node <= 8'd1;
              tree_reverse <= 1'b0;
              phase <= PH_TREE;
              if (len_symbol < 6'd16) begin
                tree_base <= len_base + 10'(LC_MID);
                tree_symbol <= {len_symbol[2:0], 5'd0};
                count <= 5'd3;
              end else begin
                tree_base <= len_base + 10'(LC_HIGH);
                tree_symbol <= 8'(len_symbol - 6'd16);
                count <= 5'd8;
              end
            end
            PH_TREE: begin
              tree_node <= {tree_node[6:0], gen_bit};
              tree_symbol <= tree_reverse ? (tree_symbol >> 1) : (tree_symbol << 1);
              count <= count - 5'd1;
              if (last_count) begin
                tree_node <= 8'd1;
                if (tree == TREE_LENGTH) begin
                  tree <= TREE_SLOT;
                  tree_base <= 10'(OM_SLOT) + {2'd0, len_state, 6'd0};
                  tree_symbol <= {slot, 2'd0};
                  tree_reverse <= 1'b0;
                  count <= 5'd6;
                end else if (slot < 6'd14) begin
                  tree <= TREE_SPECIAL;
                  tree_base <= special_base;
                  tree_symbol <= distance[7:0];
                  tree_reverse <= 1'b1;
                  count <= footer_bits;
                end else begin
                  count <= footer_bits - 5'd4;
                  phase <= PH_DIRECT;
                end
              end
            end
            PH_DIRECT: begin
              count <= count - 5'd1;
              if (last_count) begin
                tree <= TREE_ALIGN;
                tree_base <= 10'(OM_ALIGN);
                tree_node <= 8'd1;
                tree_symbol <= {4'd0, distance[3:0]};
                tree_reverse <= 1'b1;
                count <= 5'd4;
                phase <= PH_TREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // emit stage
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else if (generate_item) begin
      emit_valid <= 1'b1;
    end else if (emit_move) begin
      emit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_item) begin
      emit_model <= gen_model;
      emit_literal <= gen_literal;
      emit_bit <= gen_bit;
      emit_index <= gen_index;
      emit_context <= lit_context;
      emit_final <= gen_final;
      emit_len <= positions;
      emit_window_end <= window_end;
      emit_stream_end <= stream_end;
    end
  end

  // word map: literal word w = 6q + 2r + w[0] with h = w >> 1 = 3q + r
  logic [7:0]  word;
  logic [6:0]  half;
  logic [13:0] half_scaled;
  logic [4:0]  third;
  logic [1:0]  third_rest;
  logic [9:0]  key_next;

  assign word = emit_index[9:2];
  assign half = word[7:1];
  assign half_scaled = 14'(half) * 14'd43;
  assign third = half_scaled[11:7];
  assign third_rest = 2'(half - 7'(third) * 7'd3);

  always_comb begin
    if (emit_literal) begin
      key_next = {{third_rest, word[0]}, emit_context, third};
    end else begin
      key_next = {2'b11, word[0], half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
    end else if (map_load) begin
      map_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (map_load && emit_valid) begin
      map_model <= emit_model;
      map_bit <= emit_bit;
      map_key <= key_next;
      map_lane <= emit_index[1:0];
      map_final <= emit_final;
      map_len <= emit_len;
      map_window_end <= emit_window_end;
      map_stream_end <= emit_stream_end;
    end
  end

  assign item_valid = map_valid;
  assign item_model = map_model;
  assign item_bit = map_bit;
  assign item_key = map_key;
  assign item_lane = map_lane;
  assign item_final = map_final;
  assign item_len = map_len;
  assign item_window_end = map_window_end;
  assign item_stream_end = map_stream_end;
  assign busy = (phase != PH_IDLE) | emit_valid | map_valid;

endmodule
