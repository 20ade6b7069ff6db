package price_refresh_pkg;

  import lze_pkg::*;

  // read routes, one per consumer
  localparam int ROUTE_SLOT = 0;
  localparam int ROUTE_TREE = 1;

  localparam int STATE_BEATS = 18;
  localparam int SLOT_BEATS = STATE_BEATS + 64;
  localparam int TREE_BEATS = 44;

  // node sources and child destinations of the tree walkers
  localparam logic [1:0] SRC_ZERO = 2'd0;
  localparam logic [1:0] SRC_QUEUE = 2'd1;
  localparam logic [1:0] SRC_PREFIX = 2'd2;

  localparam logic [1:0] DST_NONE = 2'd0;
  localparam logic [1:0] DST_QUEUE = 2'd1;
  localparam logic [1:0] DST_PREFIX = 2'd2;
  localparam logic [1:0] DST_TABLE = 2'd3;

  localparam logic [1:0] TAB_SPECIAL = 2'd0;
  localparam logic [1:0] TAB_ALIGN = 2'd1;
  localparam logic [1:0] TAB_MATCH_LEN = 2'd2;
  localparam logic [1:0] TAB_REP_LEN = 2'd3;

  // length coder prefixes: low root, choice 1, mid root, high root
  localparam logic [1:0] PRE_LOW = 2'd0;
  localparam logic [1:0] PRE_CHOICE = 2'd1;
  localparam logic [1:0] PRE_MID = 2'd2;
  localparam logic [1:0] PRE_HIGH = 2'd3;

  // high tree symbols used by lengths up to 64
  localparam int HIGH_LAST = 46;

  typedef struct packed {
    logic need;
    logic [1:0] src;
    logic [1:0] src_prefix;
    logic [1:0][1:0] dst;
    logic [1:0][1:0] dst_prefix;
    logic [1:0] table_sel;
    logic [1:0][6:0] index;
  } node_info_t;

  function automatic int tree_level(input int node);
    int level;
    level = 0;
    for (int i = 1; i < 9; i++) begin
      if ((node >> i) != 0) begin
        level = i;
      end
    end
    return level;
  endfunction

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int i = 0; i < 5; i++) begin
      if (i < width) begin
        result = result | (((value >> i) & 1) << (width - 1 - i));
      end
    end
    return result;
  endfunction

  // high tree node on the path of some symbol up to HIGH_LAST
  function automatic logic high_needed(input int node);
    int level;
    level = tree_level(node);
    return ((node - (1 << level)) << (8 - level)) <= HIGH_LAST;
  endfunction

  // beat address of a route's n-th read
  function automatic logic [6:0] route_address(input int route, input logic [6:0] n);
    int i;
    int group;
    int step;
    int tree;
    int word;
    i = int'(n);
    route_address = '0;
    if (route == ROUTE_SLOT) begin
      // per group of four states the word of each state bit, then per group of 16 slots and
      // per tree three path beats and the leaf beat
      if (i < STATE_BEATS) begin
        word = 3 * (i % 6) + i / 6;
        route_address = 7'(word >> 1);
      end else begin
        group = (i - STATE_BEATS) >> 4;
        step = (i - STATE_BEATS) & 15;
        tree = step >> 2;
        word = step & 3;
        if (word == 2) begin
          word = 2 + (group >> 1);
        end else if (word == 3) begin
          word = 4 + group;
        end
        route_address = 7'(OM_SLOT / 8 + 8 * tree + word);
      end
    end else if (i < 16) begin
      // footer and align trees, then the beats of the length coders that lengths up to 64 reach
      route_address = 7'(OM_SPECIAL / 8 + i);
    end else begin
      case (i)
        16: route_address = 7'd57;
        17: route_address = 7'd58;
        18: route_address = 7'd59;
        19: route_address = 7'd60;
        20: route_address = 7'd61;
        21: route_address = 7'd63;
        22: route_address = 7'd64;
        23: route_address = 7'd67;
        24: route_address = 7'd68;
        25: route_address = 7'd75;
        26: route_address = 7'd76;
        27: route_address = 7'd77;
        28: route_address = 7'd78;
        29: route_address = 7'd91;
        30: route_address = 7'd92;
        31: route_address = 7'd93;
        32: route_address = 7'd94;
        33: route_address = 7'd95;
        34: route_address = 7'd96;
        35: route_address = 7'd97;
        36: route_address = 7'd98;
        37: route_address = 7'd101;
        38: route_address = 7'd102;
        39: route_address = 7'd103;
        40: route_address = 7'd109;
        41: route_address = 7'd110;
        42: route_address = 7'd111;
        default: route_address = 7'd112;
      endcase
    end
  endfunction

  // walker step for other-model probability k
  function automatic node_info_t node_info(input logic [9:0] k);
    node_info_t info;
    int index;
    int node;
    int level;
    int bits;
    int first;
    int offset;
    int leaf;
    int child;
    int base;
    int offset_in_coder;
    logic [1:0] length_table;
    index = int'(k);
    info = '0;

    // special footer trees
    if (index >= OM_SPECIAL && index < OM_ALIGN) begin
      for (int slot = 4; slot < 14; slot++) begin
        bits = (slot >> 1) - 1;
        first = (2 | (slot & 1)) << bits;
        offset = OM_SPECIAL + first - slot - 1;
        if (index > offset && index < offset + (1 << bits)) begin
          node = index - offset;
          info.need = 1'b1;
          info.src = (node == 1) ? SRC_ZERO : SRC_QUEUE;
          info.table_sel = TAB_SPECIAL;
          if (tree_level(node) == bits - 1) begin
            for (int b = 0; b < 2; b++) begin
              leaf = 2 * node + b - (1 << bits);
              info.dst[b] = DST_TABLE;
              info.index[b] = 7'(first + bit_reverse(leaf, bits));
            end
          end else begin
            info.dst[0] = DST_QUEUE;
            info.dst[1] = DST_QUEUE;
          end
        end
      end
    end

    // align tree
    if (index > OM_ALIGN && index < OM_ALIGN + 16) begin
      node = index - OM_ALIGN;
      info.need = 1'b1;
      info.src = (node == 1) ? SRC_ZERO : SRC_QUEUE;
      info.table_sel = TAB_ALIGN;
      if (tree_level(node) == 3) begin
        for (int b = 0; b < 2; b++) begin
          info.dst[b] = DST_TABLE;
          info.index[b] = 7'(bit_reverse(2 * node + b - 16, 4));
        end
      end else begin
        info.dst[0] = DST_QUEUE;
        info.dst[1] = DST_QUEUE;
      end
    end

    // length coders
    if (index >= OM_LEN) begin
      base = (index >= OM_REP_LEN) ? OM_REP_LEN : OM_LEN;
      length_table = (index >= OM_REP_LEN) ? TAB_REP_LEN : TAB_MATCH_LEN;
      offset_in_coder = index - base;
      info.table_sel = length_table;
      if (offset_in_coder == LC_CHOICE) begin
        info.need = 1'b1;
        info.src = SRC_ZERO;
        info.dst[0] = DST_PREFIX;
        info.dst_prefix[0] = PRE_LOW;
        info.dst[1] = DST_PREFIX;
        info.dst_prefix[1] = PRE_CHOICE;
      end else if (offset_in_coder == LC_CHOICE2) begin
        info.need = 1'b1;
        info.src = SRC_PREFIX;
        info.src_prefix = PRE_CHOICE;
        info.dst[0] = DST_PREFIX;
        info.dst_prefix[0] = PRE_MID;
        info.dst[1] = DST_PREFIX;
        info.dst_prefix[1] = PRE_HIGH;
      end else if (offset_in_coder > LC_LOW && offset_in_coder < LC_HIGH && offset_in_coder != LC_MID) begin
        // low and mid trees, leaves are symbols 0..7 and 8..15
        node = (offset_in_coder > LC_MID) ? offset_in_coder - LC_MID : offset_in_coder - LC_LOW;
        info.need = 1'b1;
        if (node == 1) begin
          info.src = SRC_PREFIX;
          info.src_prefix = (offset_in_coder > LC_MID) ? PRE_MID : PRE_LOW;
        end else begin
          info.src = SRC_QUEUE;
        end
        for (int b = 0; b < 2; b++) begin
          if (node >= 4) begin
            info.dst[b] = DST_TABLE;
            info.index[b] = 7'(2 * node + b - 8 + ((offset_in_coder > LC_MID) ? 8 : 0));
          end else begin
            info.dst[b] = DST_QUEUE;
          end
        end
      end else if (offset_in_coder > LC_HIGH) begin
        node = offset_in_coder - LC_HIGH;
        if (high_needed(node)) begin
          info.need = 1'b1;
          if (node == 1) begin
            info.src = SRC_PREFIX;
            info.src_prefix = PRE_HIGH;
          end else begin
            info.src = SRC_QUEUE;
          end
          level = tree_level(node);
          for (int b = 0; b < 2; b++) begin
            child = 2 * node + b;
            if (level == 7) begin
              leaf = child - 256;
              if (leaf <= HIGH_LAST) begin
                info.dst[b] = DST_TABLE;
                info.index[b] = 7'(16 + leaf);
              end
            end else if (high_needed(child)) begin
              info.dst[b] = DST_QUEUE;
            end
          end
        end
      end
    end
    return info;
  endfunction

  // lanes of a beat that a walker prices, within its own probability range
  function automatic logic [7:0] beat_needs(input logic [6:0] address, input int first, input int last);
    logic [9:0] k;
    beat_needs = '0;
    for (int lane = 0; lane < 8; lane++) begin
      k = {address, 3'(lane)};
      if (int'(k) >= first && int'(k) <= last) begin
        beat_needs[lane] = node_info(k).need;
      end
    end
  endfunction

endpackage
