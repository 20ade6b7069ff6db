module price_refresh
  import lze_pkg::*;
  import price_refresh_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic refresh_start,
  output logic refresh_done,

  // low-priority other-model reads
  output logic [1:0] rf_req,
  output logic [1:0][6:0] rf_addr,
  input  logic [1:0] rf_gnt,
  input  logic [1:0][63:0] oth_rdata,
  input  logic [1:0] rf_rvalid,

  output price_tables_t tables,

  output logic slot0_wen,
  output logic [5:0] slot0_waddr,
  output logic [63:0] slot0_wdata,
  output logic [63:0] slot0_wmask,
  output logic slot1_wen,
  output logic [5:0] slot1_waddr,
  output logic [63:0] slot1_wdata,
  output logic [63:0] slot1_wmask
);

  localparam int PORTS = 2;
  localparam int PORT_SLOT = 0;
  localparam int PORT_TREE = 1;

  // pass control, with done raised only after the last queued pass so that stream init waits for it
  logic pending;
  logic busy;
  logic start;
  logic slot_idle;
  logic tree_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      busy <= 1'b0;
      start <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      start <= !busy && pending;
      refresh_done <= 1'b0;
      if (!busy && pending) begin
        busy <= 1'b1;
        pending <= refresh_start;
      end else begin
        pending <= pending || refresh_start;
      end
      if (busy && !start && slot_idle && tree_idle) begin
        busy <= 1'b0;
        refresh_done <= !pending && !refresh_start;
      end
    end
  end

  // fetch units
  logic [PORTS-1:0][1:0] want;
  logic [PORTS-1:0][1:0][6:0] want_address;
  logic [PORTS-1:0][1:0] claim;
  logic [PORTS-1:0][1:0] fill;
  logic [PORTS-1:0] beat_valid;
  logic [PORTS-1:0][6:0] beat_index;
  logic [PORTS-1:0][7:0][10:0] beat_prob;
  logic [PORTS-1:0] beat_pop;
  logic [PORTS-1:0] drained;

  refresh_fetch #(.ROUTE(ROUTE_SLOT), .BEATS(SLOT_BEATS), .DEPTH(2)) u_slot_fetch (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .run          (busy && !start),
    .want         (want[PORT_SLOT]),
    .want_address (want_address[PORT_SLOT]),
    .claim        (claim[PORT_SLOT]),
    .fill         (fill[PORT_SLOT]),
    .fill_word    (oth_rdata),
    .beat_valid   (beat_valid[PORT_SLOT]),
    .beat_index   (beat_index[PORT_SLOT]),
    .beat_prob    (beat_prob[PORT_SLOT]),
    .pop          (beat_pop[PORT_SLOT]),
    .drained      (drained[PORT_SLOT])
  );

  refresh_fetch #(.ROUTE(ROUTE_TREE), .BEATS(TREE_BEATS), .DEPTH(2)) u_tree_fetch (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .run          (busy && !start),
    .want         (want[PORT_TREE]),
    .want_address (want_address[PORT_TREE]),
    .claim        (claim[PORT_TREE]),
    .fill         (fill[PORT_TREE]),
    .fill_word    (oth_rdata),
    .beat_valid   (beat_valid[PORT_TREE]),
    .beat_index   (beat_index[PORT_TREE]),
    .beat_prob    (beat_prob[PORT_TREE]),
    .pop          (beat_pop[PORT_TREE]),
    .drained      (drained[PORT_TREE])
  );

  // request per macro, held until granted; the walker goes first since it takes two beats at most
  logic [1:0] request_port;
  logic [1:0] load;

  always_comb begin
    claim = '0;
    for (int m = 0; m < 2; m++) begin
      load[m] = !rf_req[m] || rf_gnt[m];
      if (load[m]) begin
        if (want[PORT_TREE][m]) begin
          claim[PORT_TREE][m] = 1'b1;
        end else if (want[PORT_SLOT][m]) begin
          claim[PORT_SLOT][m] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_req <= '0;
      request_port <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (load[m]) begin
          rf_req[m] <= claim[PORT_SLOT][m] || claim[PORT_TREE][m];
          request_port[m] <= claim[PORT_TREE][m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (load[m]) begin
        if (claim[PORT_TREE][m]) begin
          rf_addr[m] <= want_address[PORT_TREE][m];
        end else begin
          rf_addr[m] <= want_address[PORT_SLOT][m];
        end
      end
    end
  end

  // owner of each granted read, in grant order
  logic [1:0][3:0] owner;
  logic [1:0][1:0] owner_head;
  logic [1:0][1:0] owner_tail;
  logic [1:0][2:0] owner_count;
  logic [1:0] granted;
  logic [1:0] returned;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      granted[m] = rf_req[m] && rf_gnt[m];
      returned[m] = rf_rvalid[m] && (owner_count[m] != '0);
      for (int p = 0; p < PORTS; p++) begin
        fill[p][m] = returned[m] && (owner[m][owner_head[m]] == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_head <= '0;
      owner_tail <= '0;
      owner_count <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (granted[m]) begin
          owner_tail[m] <= owner_tail[m] + 2'd1;
        end
        if (returned[m]) begin
          owner_head[m] <= owner_head[m] + 2'd1;
        end
        owner_count[m] <= owner_count[m] + 3'(granted[m]) - 3'(returned[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (granted[m]) begin
        owner[m][owner_tail[m]] <= request_port[m];
      end
    end
  end

  // state tables and slot words
  logic [11:0][BITS_W-1:0] lit_bits;
  logic [11:0][BITS_W-1:0] match_bits;
  logic [11:0][BITS_W-1:0] shortrep_bits;
  logic [3:0][11:0][BITS_W-1:0] rep_bits;
  logic slot_wen;
  logic [5:0] slot_waddr;
  logic [63:0] slot_wdata;
  logic [63:0] slot_wmask;

  state_slot_pricer u_state_slot (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .beat_valid    (beat_valid[PORT_SLOT]),
    .beat_index    (beat_index[PORT_SLOT]),
    .beat_prob     (beat_prob[PORT_SLOT]),
    .beat_pop      (beat_pop[PORT_SLOT]),
    .drained       (drained[PORT_SLOT]),
    .lit_bits      (lit_bits),
    .match_bits    (match_bits),
    .shortrep_bits (shortrep_bits),
    .rep_bits      (rep_bits),
    .slot_wen      (slot_wen),
    .slot_waddr    (slot_waddr),
    .slot_wdata    (slot_wdata),
    .slot_wmask    (slot_wmask),
    .idle          (slot_idle)
  );

  assign slot0_wen = slot_wen;
  assign slot0_waddr = slot_waddr;
  assign slot0_wdata = slot_wdata;
  assign slot0_wmask = slot_wmask;
  assign slot1_wen = slot_wen;
  assign slot1_waddr = slot_waddr;
  assign slot1_wdata = slot_wdata;
  assign slot1_wmask = slot_wmask;

  // footer, align and length trees
  // The walker queue holds the widest level of a tree, the 24 high-tree nodes 128..151 that lengths up
  // to 64 reach. The node order does not depend on the data, so every pass fills the queue to full depth.
  logic [1:0] tree_write;
  logic [1:0] tree_table;
  logic [1:0][6:0] tree_index;
  logic [1:0][10:0] tree_value;

  tree_walker #(.ROUTE(ROUTE_TREE), .FIRST(OM_SPECIAL), .LAST(OM_TOTAL - 1), .DEPTH(24)) u_tree_walker (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .beat_valid  (beat_valid[PORT_TREE]),
    .beat_index  (beat_index[PORT_TREE]),
    .beat_prob   (beat_prob[PORT_TREE]),
    .beat_pop    (beat_pop[PORT_TREE]),
    .drained     (drained[PORT_TREE]),
    .write_en    (tree_write),
    .write_table (tree_table),
    .write_index (tree_index),
    .write_value (tree_value),
    .idle        (tree_idle)
  );

  // footer and length tables
  logic footer_table;
  logic footer_gclk;
  logic length_gclk;

  assign footer_table = (tree_table == TAB_SPECIAL) || (tree_table == TAB_ALIGN);

  clock_gate u_footer_gate (
    .clk     (clk),
    .en      ((|tree_write) && footer_table),
    .test_en (scan_en),
    .gclk    (footer_gclk)
  );

  clock_gate u_length_gate (
    .clk     (clk),
    .en      ((|tree_write) && !footer_table),
    .test_en (scan_en),
    .gclk    (length_gclk)
  );

  // a sum of n bit prices needs 7 + ceil(log2 n) bits, the rest is tied low
  logic [7:4][6:0] special_one;
  logic [15:8][7:0] special_two;
  logic [63:16][8:0] special_four;
  logic [127:64][9:0] special_five;
  logic [15:0][8:0] align;
  logic [62:0][10:0] match_len;
  logic [62:0][10:0] rep_len;

  // Each entry loads from one child bus only. The child bit is the top bit of a reversed footer
  // offset and the low bit of a length symbol.
  function automatic int special_bus(input int distance);
    int top;
    top = 0;
    for (int i = 0; i < 7; i++) begin
      if ((distance >> i) != 0) begin
        top = i;
      end
    end
    return (distance >> (top - 2)) & 1;
  endfunction

  logic [127:0] special_load;
  logic [15:0] align_load;
  logic [62:0] match_len_load;
  logic [62:0] rep_len_load;

  always_comb begin
    special_load = '0;
    align_load = '0;
    match_len_load = '0;
    rep_len_load = '0;
    for (int d = 4; d < 128; d++) begin
      special_load[d] = tree_write[special_bus(d)] && (tree_table == TAB_SPECIAL)
                        && (tree_index[special_bus(d)] == 7'(d));
    end
    for (int i = 0; i < 16; i++) begin
      align_load[i] = tree_write[i >> 3] && (tree_table == TAB_ALIGN) && (tree_index[i >> 3] == 7'(i));
    end
    for (int n = 0; n < 63; n++) begin
      match_len_load[n] = tree_write[n & 1] && (tree_table == TAB_MATCH_LEN) && (tree_index[n & 1] == 7'(n));
      rep_len_load[n] = tree_write[n & 1] && (tree_table == TAB_REP_LEN) && (tree_index[n & 1] == 7'(n));
    end
  end

  always_ff @(posedge footer_gclk) begin
    for (int d = 4; d < 8; d++) begin
      if (special_load[d]) begin
        special_one[d] <= 7'(tree_value[special_bus(d)]);
      end
    end
    for (int d = 8; d < 16; d++) begin
      if (special_load[d]) begin
        special_two[d] <= 8'(tree_value[special_bus(d)]);
      end
    end
    for (int d = 16; d < 64; d++) begin
      if (special_load[d]) begin
        special_four[d] <= 9'(tree_value[special_bus(d)]);
      end
    end
    for (int d = 64; d < 128; d++) begin
      if (special_load[d]) begin
        special_five[d] <= 10'(tree_value[special_bus(d)]);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (align_load[i]) begin
        align[i] <= 9'(tree_value[i >> 3]);
      end
    end
  end

  always_ff @(posedge length_gclk) begin
    for (int n = 0; n < 63; n++) begin
      if (match_len_load[n]) begin
        match_len[n] <= tree_value[n & 1];
      end
      if (rep_len_load[n]) begin
        rep_len[n] <= tree_value[n & 1];
      end
    end
  end

  // distances below 4 have no footer
  always_comb begin
    tables.lit_bits = lit_bits;
    tables.match_bits = match_bits;
    tables.shortrep_bits = shortrep_bits;
    tables.rep_bits = rep_bits;
    for (int n = 0; n < 63; n++) begin
      tables.match_len[n] = LEN_W'(match_len[n]);
      tables.rep_len[n] = LEN_W'(rep_len[n]);
    end
    for (int d = 0; d < 128; d++) begin
      if (d < 4) begin
        tables.special[d] = '0;
      end else if (d < 8) begin
        tables.special[d] = BITS_W'(special_one[d]);
      end else if (d < 16) begin
        tables.special[d] = BITS_W'(special_two[d]);
      end else if (d < 64) begin
        tables.special[d] = BITS_W'(special_four[d]);
      end else begin
        tables.special[d] = special_five[d];
      end
    end
    for (int i = 0; i < 16; i++) begin
      tables.align[i] = BITS_W'(align[i]);
    end
  end

endmodule
