module byte_cache (
  input  logic       clk,
  input  logic       rst,
  input  logic       shift_push,
  input  logic       shift_end,
  input  logic       shift_carry,
  input  logic [7:0] shift_byte,
  output logic       shift_room,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_end,
  input  logic       out_ready,
  output logic       busy
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]      fifo_end;
  logic [DEPTH-1:0]      fifo_carry;
  logic [DEPTH-1:0][7:0] fifo_byte;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic [2:0]            fill;

  logic        emitting;
  logic        closing;
  logic        first;
  logic [7:0]  first_byte;
  logic [7:0]  run_byte;
  logic [31:0] run_left;
  logic [7:0]  cache;
  logic [31:0] cache_size;

  logic        take;
  logic        head_end;
  logic        head_carry;
  logic [7:0]  head_byte;
  logic        head_flush;
  logic        sent;

  // shift events
  assign shift_room = (fill <= 3'(DEPTH - 2));
  assign take = (fill != 3'd0) & ~emitting & ~closing;
  assign head_end = fifo_end[read_ptr];
  assign head_carry = fifo_carry[read_ptr];
  assign head_byte = fifo_byte[read_ptr];
  assign head_flush = head_carry | (head_byte != 8'hFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (shift_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill <= fill + 3'(shift_push) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (shift_push) begin
      fifo_end[write_ptr] <= shift_end;
      fifo_carry[write_ptr] <= shift_carry;
      fifo_byte[write_ptr] <= shift_byte;
    end
  end

  // cache and pending run
  assign sent = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      emitting <= 1'b0;
      closing <= 1'b0;
      cache <= '0;
      cache_size <= 32'd1;
    end else begin
      if (take) begin
        if (head_end) begin
          closing <= 1'b1;
          cache <= '0;
          cache_size <= 32'd1;
        end else if (head_flush) begin
          emitting <= 1'b1;
          cache <= head_byte;
          cache_size <= 32'd1;
        end else begin
          cache_size <= cache_size + 32'd1;
        end
      end
      if (sent && closing) begin
        closing <= 1'b0;
      end
      if (sent && emitting && run_left == 32'd1) begin
        emitting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !head_end && head_flush) begin
      first <= 1'b1;
      first_byte <= cache + 8'(head_carry);
      run_byte <= head_carry ? 8'h00 : 8'hFF;
      run_left <= cache_size;
    end else if (sent && emitting) begin
      first <= 1'b0;
      run_left <= run_left - 32'd1;
    end
  end

  assign out_valid = emitting | closing;
  assign out_end = closing;
  assign out_data = first ? first_byte : run_byte;
  assign busy = (fill != 3'd0) | emitting | closing;

endmodule
