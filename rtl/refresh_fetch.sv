module refresh_fetch
  import price_refresh_pkg::*;
#(
  parameter int ROUTE = ROUTE_SLOT,
  parameter int BEATS = SLOT_BEATS,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic run,

  // requests towards the arbiter, one per macro
  output logic [1:0] want,
  output logic [1:0][6:0] want_address,
  input  logic [1:0] claim,

  // returned words
  input  logic [1:0] fill,
  input  logic [1:0][63:0] fill_word,

  // beats in route order, lanes 0..3 from macro 0 and 4..7 from macro 1
  output logic beat_valid,
  output logic [6:0] beat_index,
  output logic [7:0][10:0] beat_prob,
  input  logic pop,
  output logic drained
);

  localparam int PTR_W = $clog2(DEPTH);

  // a probability with the same two bit prices
  function automatic logic [10:0] expand(input logic [7:0] stored);
    return {stored[7:1], 3'b000, stored[0]};
  endfunction

  logic [1:0][6:0] claimed;
  logic [1:0][6:0] filled;
  logic [6:0] popped;
  logic [1:0][DEPTH-1:0][3:0][7:0] store;

  // credit per macro covers the held request, reads in flight and stored words
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      want[m] = run && (claimed[m] < 7'(BEATS)) && ((claimed[m] - popped) < 7'(DEPTH));
      want_address[m] = route_address(ROUTE, claimed[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      claimed <= '0;
      filled <= '0;
      popped <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (claim[m]) begin
          claimed[m] <= claimed[m] + 7'd1;
        end
        if (fill[m]) begin
          filled[m] <= filled[m] + 7'd1;
        end
      end
      if (pop) begin
        popped <= popped + 7'd1;
      end
    end
  end

  // word store, no reset; a price reads only p[10:4] and whether p[3:0] is zero
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (fill[m]) begin
        for (int j = 0; j < 4; j++) begin
          store[m][filled[m][PTR_W-1:0]][j] <= {fill_word[m][16 * j + 4 +: 7], |fill_word[m][16 * j +: 4]};
        end
      end
    end
  end

  always_comb begin
    beat_valid = (filled[0] != popped) && (filled[1] != popped);
    beat_index = popped;
    drained = (popped == 7'(BEATS));
    for (int j = 0; j < 4; j++) begin
      beat_prob[j] = expand(store[0][popped[PTR_W-1:0]][j]);
      beat_prob[4 + j] = expand(store[1][popped[PTR_W-1:0]][j]);
    end
  end

endmodule
