module byte_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_end,
  output logic        in_ready,
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [31:0] byte_data,
  output logic [3:0]  byte_keep,
  output logic        byte_last,
  output logic [31:0] cnt_streams,
  output logic [31:0] cnt_bytes,
  output logic        idle
);

  localparam int DEPTH = 4;

  logic [31:0] pack_data;
  logic [2:0]  pack_count;

  logic [DEPTH-1:0][31:0] beat_data;
  logic [DEPTH-1:0][3:0]  beat_keep;
  logic [DEPTH-1:0]       beat_last;
  logic [2:0]             fill;

  logic        take;
  logic        push;
  logic        pop;
  logic [31:0] push_data;
  logic [3:0]  push_keep;
  logic        push_last;
  logic [2:0]  fill_after_pop;

  // packing; a full beat waits for the next byte, so the last one can be marked
  assign push = take & (in_end | (pack_count == 3'd4));
  assign in_ready = ~(in_end | (pack_count == 3'd4)) | (fill != 3'(DEPTH));
  assign take = in_valid & in_ready;

  assign push_data = pack_data;
  assign push_last = in_end;
  always_comb begin
    case (pack_count)
      3'd0: push_keep = 4'b0000;
      3'd1: push_keep = 4'b0001;
      3'd2: push_keep = 4'b0011;
      3'd3: push_keep = 4'b0111;
      default: push_keep = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
    end else if (take) begin
      if (in_end) begin
        pack_count <= '0;
      end else if (pack_count == 3'd4) begin
        pack_count <= 3'd1;
      end else begin
        pack_count <= pack_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !in_end) begin
      case (pack_count)
        3'd0: pack_data <= {24'd0, in_data};
        3'd1: pack_data[15:8] <= in_data;
        3'd2: pack_data[23:16] <= in_data;
        3'd3: pack_data[31:24] <= in_data;
        default: pack_data <= {24'd0, in_data};
      endcase
    end
  end

  // beat fifo, head in entry 0; the abort marker is the reset content
  assign pop = byte_valid & byte_ready;
  assign fill_after_pop = fill - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 3'd1;
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= '0;
      beat_last[0] <= 1'b1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && 3'(i) == fill_after_pop) begin
          beat_data[i] <= push_data;
          beat_keep[i] <= push_keep;
          beat_last[i] <= push_last;
        end else if (pop) begin
          if (i < DEPTH - 1) begin
            beat_data[i] <= beat_data[i + 1];
            beat_keep[i] <= beat_keep[i + 1];
            beat_last[i] <= beat_last[i + 1];
          end
        end
      end
      fill <= fill_after_pop + 3'(push);
    end
  end

  // byte_valid stays low through reset
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign byte_valid = running & (fill != 3'd0);
  assign byte_data = beat_data[0];
  assign byte_keep = beat_keep[0];
  assign byte_last = beat_last[0];

  // counters, one cycle behind the port to keep byte_ready off the adders
  logic       counted;
  logic [2:0] counted_bytes;
  logic       counted_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
      cnt_streams <= '0;
      cnt_bytes <= '0;
    end else begin
      counted <= pop;
      if (counted) begin
        cnt_bytes <= cnt_bytes + 32'(counted_bytes);
        cnt_streams <= cnt_streams + 32'(counted_stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    counted_bytes <= 3'(byte_keep[0]) + 3'(byte_keep[1]) + 3'(byte_keep[2]) + 3'(byte_keep[3]);
    counted_stream <= byte_last & byte_keep[0];
  end

  assign idle = (fill == 3'd0) & (pack_count == 3'd0);

endmodule
