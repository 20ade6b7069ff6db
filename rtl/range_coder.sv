module range_coder
  import lze_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            dec_valid,
  input  decision_t       dec,
  output logic            dec_ready,
  input  logic            init_req,
  output logic            init_done,
  output logic            refresh_start,
  input  logic            refresh_done,
  output logic [7:0]      model_ren,
  output logic [6:0]      model_raddr,
  input  logic [7:0][63:0] model_rdata,
  output logic [7:0]      model_wen,
  output logic [6:0]      model_waddr,
  output logic [63:0]     model_wdata,
  output logic            out_valid,
  output logic [7:0]      out_data,
  output logic            out_end,
  input  logic            out_ready,
  output logic [31:0]     positions,
  output logic            idle
);

  // fetched items in flight plus queued
  localparam int DEPTH = 5;

  typedef enum logic [2:0] {
    INIT_IDLE,
    INIT_WRITE,
    INIT_REFRESH,
    INIT_WAIT,
    INIT_DONE
  } init_t;

  typedef enum logic [1:0] {
    CODE_RUN,
    CODE_UPDATE,
    CODE_FLUSH
  } code_t;

  function automatic logic [10:0] lane_of(input logic [43:0] word, input logic [1:0] lane);
    return word[11 * lane +: 11];
  endfunction

  function automatic logic [43:0] unpack(input logic [63:0] data);
    return {data[58:48], data[42:32], data[26:16], data[10:0]};
  endfunction

  function automatic logic [63:0] pack(input logic [43:0] word);
    return {5'd0, word[43:33], 5'd0, word[32:22], 5'd0, word[21:11], 5'd0, word[10:0]};
  endfunction

  init_t       init_state;
  logic [6:0]  init_addr;
  logic        refresh_busy;
  logic        window_refresh;
  logic        in_stream;

  code_t       code_state;
  logic [2:0]  flush_step;
  logic [31:0] range_q;
  logic [32:0] low_q;
  logic [31:0] bound_q;

  // expander
  logic       item_valid;
  logic       item_ready;
  logic       item_model;
  logic       item_bit;
  logic [9:0] item_key;
  logic [1:0] item_lane;
  logic       item_final;
  logic [6:0] item_len;
  logic       item_window_end;
  logic       item_stream_end;
  logic       expander_busy;
  logic       hold;

  assign hold = (init_state != INIT_IDLE);

  bit_expander u_expander (
    .clk(clk),
    .rst(rst),
    .dec_valid(dec_valid),
    .dec(dec),
    .dec_ready(dec_ready),
    .hold(hold),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_model(item_model),
    .item_bit(item_bit),
    .item_key(item_key),
    .item_lane(item_lane),
    .item_final(item_final),
    .item_len(item_len),
    .item_window_end(item_window_end),
    .item_stream_end(item_stream_end),
    .busy(expander_busy)
  );

  // update stage
  logic        update_bit;
  logic [9:0]  update_key;
  logic [1:0]  update_lane;
  logic [43:0] update_word;
  logic [10:0] update_prob;
  logic        update_final;
  logic [6:0]  update_len;
  logic        update_window_end;
  logic        update_stream_end;

  logic        write_now;
  logic [10:0] prob_next;
  logic [43:0] word_next;

  assign write_now = (code_state == CODE_UPDATE);

  always_comb begin
    if (update_bit) begin
      prob_next = update_prob - 11'(update_prob[10:5]);
    end else begin
      prob_next = update_prob + 11'((12'd2048 - 12'(update_prob)) >> 5);
    end
    word_next = update_word;

    // lanes are written through constant selects, because a variable
    // part-select write is flattened into a shift by a negative amount,
    // which the simulator reads wrongly
    for (int lane = 0; lane < 4; lane++) begin
      if (update_lane == 2'(lane)) begin
        word_next[11 * lane +: 11] = prob_next;
      end
    end
  end

  function automatic logic hit(input logic model, input logic [9:0] key);
    return write_now & model & (key == update_key);
  endfunction

  // issue
  logic [2:0] flight_valid;
  logic [2:0] flight_model;
  logic [2:0] flight_bit;
  logic [2:0][9:0] flight_key;
  logic [2:0][1:0] flight_lane;
  logic [2:0] flight_final;
  logic [2:0][6:0] flight_len;
  logic [2:0] flight_window_end;
  logic [2:0] flight_stream_end;
  logic [2:0] flight_patched;
  logic [2:0][43:0] flight_patch;

  logic [2:0] queue_count;
  logic [2:0] outstanding;
  logic       issue;

  assign item_ready = (outstanding < 3'(DEPTH));
  assign issue = item_valid & item_ready;

  always_comb begin
    model_ren = '0;
    if (issue && item_model) begin
      model_ren[item_key[9:7]] = 1'b1;
    end
  end
  assign model_raddr = item_key[6:0];

  // reads in flight collect the writes their macro read misses
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_model[0] <= item_model;
    flight_bit[0] <= item_bit;
    flight_key[0] <= item_key;
    flight_lane[0] <= item_lane;
    flight_final[0] <= item_final;
    flight_len[0] <= item_len;
    flight_window_end[0] <= item_window_end;
    flight_stream_end[0] <= item_stream_end;
    flight_patched[0] <= hit(item_model, item_key);
    flight_patch[0] <= word_next;
    for (int i = 1; i < 3; i++) begin
      flight_model[i] <= flight_model[i - 1];
      flight_bit[i] <= flight_bit[i - 1];
      flight_key[i] <= flight_key[i - 1];
      flight_lane[i] <= flight_lane[i - 1];
      flight_final[i] <= flight_final[i - 1];
      flight_len[i] <= flight_len[i - 1];
      flight_window_end[i] <= flight_window_end[i - 1];
      flight_stream_end[i] <= flight_stream_end[i - 1];
      if (hit(flight_model[i - 1], flight_key[i - 1])) begin
        flight_patched[i] <= 1'b1;
        flight_patch[i] <= word_next;
      end else begin
        flight_patched[i] <= flight_patched[i - 1];
        flight_patch[i] <= flight_patch[i - 1];
      end
    end
  end

  // landing word
  logic [43:0] land_word;

  always_comb begin
    if (hit(flight_model[2], flight_key[2])) begin
      land_word = word_next;
    end else if (flight_patched[2]) begin
      land_word = flight_patch[2];
    end else begin
      land_word = unpack(model_rdata[flight_key[2][9:7]]);
    end
  end

  // queue, head in entry 0
  logic [DEPTH-1:0]       queue_model;
  logic [DEPTH-1:0]       queue_bit;
  logic [DEPTH-1:0][9:0]  queue_key;
  logic [DEPTH-1:0][1:0]  queue_lane;
  logic [DEPTH-1:0][43:0] queue_word;
  logic [DEPTH-1:0][10:0] queue_prob;
  logic [DEPTH-1:0]       queue_final;
  logic [DEPTH-1:0][6:0]  queue_len;
  logic [DEPTH-1:0]       queue_window_end;
  logic [DEPTH-1:0]       queue_stream_end;

  logic       shift_room;
  logic       pop;
  logic [2:0] count_after_pop;

  assign pop = (code_state == CODE_RUN) & (queue_count != 3'd0) & shift_room;
  assign count_after_pop = queue_count - 3'(pop);

  // items issued and not yet popped, kept as one count to shorten the issue path
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      outstanding <= '0;
    end else begin
      queue_count <= count_after_pop + 3'(flight_valid[2]);
      outstanding <= outstanding + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (flight_valid[2] && 3'(i) == count_after_pop) begin
        queue_model[i] <= flight_model[2];
        queue_bit[i] <= flight_bit[2];
        queue_key[i] <= flight_key[2];
        queue_lane[i] <= flight_lane[2];
        queue_word[i] <= land_word;
        queue_prob[i] <= lane_of(land_word, flight_lane[2]);
        queue_final[i] <= flight_final[2];
        queue_len[i] <= flight_len[2];
        queue_window_end[i] <= flight_window_end[2];
        queue_stream_end[i] <= flight_stream_end[2];
      end else if (pop) begin
        if (i < DEPTH - 1) begin
          queue_model[i] <= queue_model[i + 1];
          queue_bit[i] <= queue_bit[i + 1];
          queue_key[i] <= queue_key[i + 1];
          queue_lane[i] <= queue_lane[i + 1];
          queue_word[i] <= queue_word[i + 1];
          queue_prob[i] <= queue_prob[i + 1];
          queue_final[i] <= queue_final[i + 1];
          queue_len[i] <= queue_len[i + 1];
          queue_window_end[i] <= queue_window_end[i + 1];
          queue_stream_end[i] <= queue_stream_end[i + 1];
        end
      end else if (hit(queue_model[i], queue_key[i])) begin
        // a pop never meets a write, so forwarding needs no shifted copy
        queue_word[i] <= word_next;
        queue_prob[i] <= lane_of(word_next, queue_lane[i]);
      end
    end
  end

  // range and low
  logic [31:0] range_sub;
  logic [31:0] range_coded;
  logic [32:0] low_coded;
  logic [31:0] range_half;
  logic [32:0] low_direct;
  logic        shift_push;
  logic        cache_busy;
  logic        shift_end;
  logic        shift_carry;
  logic [7:0]  shift_byte;

  assign range_sub = range_q - bound_q;
  assign range_coded = update_bit ? range_sub : bound_q;
  assign low_coded = update_bit ? (low_q + 33'(bound_q)) : low_q;
  assign range_half = {1'b0, range_q[31:1]};
  assign low_direct = queue_bit[0] ? (low_q + 33'(range_half)) : low_q;

  always_comb begin
    shift_push = 1'b0;
    shift_end = 1'b0;
    shift_carry = low_q[32];
    shift_byte = low_q[31:24];
    case (code_state)
      CODE_UPDATE: begin
        shift_push = (range_coded[31:24] == 8'd0);
        shift_carry = low_coded[32];
        shift_byte = low_coded[31:24];
      end
      CODE_FLUSH: begin
        shift_push = shift_room;
        shift_end = (flush_step == 3'd5);
      end
      default: begin
        if (pop && !queue_model[0]) begin
          shift_push = (range_half[31:24] == 8'd0);
          shift_carry = low_direct[32];
          shift_byte = low_direct[31:24];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_state <= CODE_RUN;
      range_q <= 32'hFFFF_FFFF;
      low_q <= '0;
      flush_step <= '0;
      positions <= '0;
      window_refresh <= 1'b0;
    end else begin
      window_refresh <= 1'b0;
      case (code_state)
        CODE_RUN: begin
          if (pop) begin
            if (queue_model[0]) begin
              code_state <= CODE_UPDATE;
            end else if (range_half[31:24] == 8'd0) begin
              range_q <= {range_half[23:0], 8'd0};
              low_q <= {1'b0, low_direct[23:0], 8'd0};
            end else begin
              range_q <= range_half;
              low_q <= low_direct;
            end
          end
        end
        CODE_UPDATE: begin
          if (range_coded[31:24] == 8'd0) begin
            range_q <= {range_coded[23:0], 8'd0};
            low_q <= {1'b0, low_coded[23:0], 8'd0};
          end else begin
            range_q <= range_coded;
            low_q <= low_coded;
          end
          code_state <= CODE_RUN;
          if (update_final) begin
            positions <= positions + 32'(update_len);
            window_refresh <= update_window_end;
            if (update_stream_end) begin
              flush_step <= '0;
              code_state <= CODE_FLUSH;
            end
          end
        end
        default: begin
          if (shift_room) begin
            flush_step <= flush_step + 3'd1;
            low_q <= {1'b0, low_q[23:0], 8'd0};
            if (flush_step == 3'd5) begin
              range_q <= 32'hFFFF_FFFF;
              low_q <= '0;
              code_state <= CODE_RUN;
            end
          end
        end
      endcase
    end
  end

  // multiply stage
  always_ff @(posedge clk) begin
    if (pop && queue_model[0]) begin
      bound_q <= range_q[31:11] * 32'(queue_prob[0]);
      update_bit <= queue_bit[0];
      update_key <= queue_key[0];
      update_lane <= queue_lane[0];
      update_word <= queue_word[0];
      update_prob <= queue_prob[0];
      update_final <= queue_final[0];
      update_len <= queue_len[0];
      update_window_end <= queue_window_end[0];
      update_stream_end <= queue_stream_end[0];
    end
  end

  byte_cache u_cache (
    .clk(clk),
    .rst(rst),
    .shift_push(shift_push),
    .shift_end(shift_end),
    .shift_carry(shift_carry),
    .shift_byte(shift_byte),
    .shift_room(shift_room),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_end(out_end),
    .out_ready(out_ready),
    .busy(cache_busy)
  );

  // model writes
  always_comb begin
    model_wen = '0;
    model_waddr = update_key[6:0];
    model_wdata = pack(word_next);
    if (init_state == INIT_WRITE) begin
      model_wen = '1;
      model_waddr = init_addr;
      model_wdata = {4{5'd0, PROB_INIT}};
    end else if (write_now) begin
      model_wen[update_key[9:7]] = 1'b1;
    end
  end

  // stream and init control
  logic quiet;

  assign quiet = ~in_stream & ~expander_busy & (flight_valid == '0) & (queue_count == '0) &
                 (code_state == CODE_RUN) & ~cache_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_stream <= 1'b0;
    end else if (dec_valid && dec_ready) begin
      in_stream <= 1'b1;
    end else if (code_state == CODE_FLUSH && shift_room && flush_step == 3'd5) begin
      in_stream <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= INIT_IDLE;
      init_addr <= '0;
      init_done <= 1'b0;
      refresh_start <= 1'b0;
      refresh_busy <= 1'b0;
    end else begin
      init_done <= 1'b0;
      refresh_start <= window_refresh | (init_state == INIT_REFRESH);
      if (refresh_start) begin
        refresh_busy <= 1'b1;
      end else if (refresh_done) begin
        refresh_busy <= 1'b0;
      end
      case (init_state)
        INIT_IDLE: begin
          init_addr <= '0;
          if (init_req && quiet && !refresh_busy && !refresh_start && !window_refresh) begin
            init_state <= INIT_WRITE;
          end
        end
        INIT_WRITE: begin
          init_addr <= init_addr + 7'd1;
          if (init_addr == 7'd127) begin
            init_state <= INIT_REFRESH;
          end
        end
        INIT_REFRESH: begin
          init_state <= INIT_WAIT;
        end
        INIT_WAIT: begin
          if (refresh_done && !refresh_start) begin
            init_done <= 1'b1;
            init_state <= INIT_DONE;
          end
        end
        default: begin
          init_state <= INIT_IDLE;
        end
      endcase
    end
  end

  assign idle = quiet & (init_state == INIT_IDLE);

endmodule
