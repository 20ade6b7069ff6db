package lzma_pkg;

// raw lzma, lc=2 lp=0 pb=0, known number of positions, no end marker
class lzma_decoder;

  // other-model index layout, literals after it
  localparam int IS_MATCH = 0;
  localparam int IS_REP = 12;
  localparam int IS_REP_G0 = 24;
  localparam int IS_REP_G1 = 36;
  localparam int IS_REP_G2 = 48;
  localparam int IS_REP0_LONG = 60;
  localparam int SLOT = 72;
  localparam int SPECIAL = 328;
  localparam int ALIGN = 442;
  localparam int LEN = 458;
  localparam int REP_LEN = 732;
  localparam int LITERAL = 1006;
  localparam int TOTAL = 1006 + 4 * 768;

  int unsigned prob[TOTAL];
  int unsigned range;
  int unsigned code;
  int consumed;
  bit overrun;
  bit corrupt;
  byte unsigned stream[$];
  byte unsigned out[$];
  string error;

  // decisions seen, for coverage notes
  int literal_count;
  int match_count;
  int rep_count[4];
  int short_rep_count;

  function automatic byte unsigned next_byte();
    if (consumed >= stream.size()) begin
      overrun = 1;
      consumed++;
      return 0;
    end
    consumed++;
    return stream[consumed - 1];
  endfunction

  function automatic void normalize();
    if (range < 32'h0100_0000) begin
      range = range << 8;
      code = (code << 8) | next_byte();
    end
  endfunction

  function automatic int unsigned bit_decode(int index);
    int unsigned p;
    int unsigned bound;
    p = prob[index];
    bound = (range >> 11) * p;
    if (code < bound) begin
      range = bound;
      prob[index] = p + ((2048 - p) >> 5);
      normalize();
      return 0;
    end
    code -= bound;
    range -= bound;
    prob[index] = p - (p >> 5);
    normalize();
    return 1;
  endfunction

  function automatic int unsigned direct_bits(int count);
    int unsigned value;
    int unsigned t;
    value = 0;
    for (int i = 0; i < count; i++) begin
      range = range >> 1;
      code -= range;
      t = 0 - (code >> 31);
      code += range & t;
      if (code == range) corrupt = 1;
      normalize();
      value = (value << 1) + (t + 1);
    end
    return value;
  endfunction

  // tree node m at base+m, as the spec numbers nodes from 1
  function automatic int unsigned tree(int base, int bits);
    int unsigned m;
    m = 1;
    for (int i = 0; i < bits; i++) m = (m << 1) | bit_decode(base + int'(m));
    return m - (1 << bits);
  endfunction

  function automatic int unsigned reverse_tree(int base, int bits);
    int unsigned m;
    int unsigned value;
    int unsigned b;
    m = 1;
    value = 0;
    for (int i = 0; i < bits; i++) begin
      b = bit_decode(base + int'(m));
      m = (m << 1) | b;
      value |= b << i;
    end
    return value;
  endfunction

  // length coder: choice, choice 2, low, mid, high
  function automatic int unsigned length(int base);
    if (bit_decode(base) == 0) return tree(base + 2, 3);
    if (bit_decode(base + 1) == 0) return 8 + tree(base + 10, 3);
    return 16 + tree(base + 18, 8);
  endfunction

  function automatic int unsigned distance(int unsigned len);
    int unsigned class_index;
    int unsigned slot;
    int unsigned bits;
    int unsigned distance_value;
    class_index = len > 3 ? 3 : len;
    slot = tree(SLOT + 64 * int'(class_index), 6);
    if (slot < 4) return slot;
    bits = (slot >> 1) - 1;
    distance_value = (2 | (slot & 1)) << bits;
    if (slot < 14) return distance_value + reverse_tree(SPECIAL + int'(distance_value) - int'(slot) - 1, bits);
    distance_value += direct_bits(bits - 4) << 4;
    return distance_value + reverse_tree(ALIGN, 4);
  endfunction

  function automatic byte unsigned back(int unsigned distance_value);
    int index;
    index = out.size() - 1 - int'(distance_value);
    return out[index];
  endfunction

  // returns 1 when the stream decodes to exactly positions bytes and ends clean
  function automatic bit decode(byte unsigned bytes[$], int positions);
    int unsigned state;
    int unsigned rep[4];
    int unsigned len;
    int unsigned distance_value;
    int unsigned symbol;
    int unsigned match_byte;
    int unsigned match_bit;
    int unsigned b;
    int base;
    stream = bytes;
    out.delete();
    error = "";
    consumed = 0;
    overrun = 0;
    corrupt = 0;
    literal_count = 0;
    match_count = 0;
    short_rep_count = 0;
    foreach (rep_count[i]) rep_count[i] = 0;
    foreach (prob[i]) prob[i] = 1024;
    state = 0;
    foreach (rep[i]) rep[i] = 0;

    if (next_byte() != 0) begin
      error = "first byte is not 0";
      return 0;
    end
    code = 0;
    range = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) code = (code << 8) | next_byte();
    if (code == range) corrupt = 1;

    while (out.size() < positions && !overrun && !corrupt) begin
      if (bit_decode(IS_MATCH + int'(state)) == 0) begin
        base = LITERAL + 768 * (out.size() == 0 ? 0 : int'(back(0) >> 6));
        symbol = 1;
        if (state >= 7) begin
          if (rep[0] >= out.size()) begin
            error = $sformatf("matched literal at %0d with rep0 %0d before the stream", out.size(), rep[0]);
            return 0;
          end
          match_byte = back(rep[0]);
          do begin
            match_bit = (match_byte >> 7) & 1;
            match_byte = match_byte << 1;
            b = bit_decode(base + int'(((1 + match_bit) << 8) + symbol));
            symbol = (symbol << 1) | b;
          end while (match_bit == b && symbol < 256);
        end
        while (symbol < 256) symbol = (symbol << 1) | bit_decode(base + int'(symbol));
        out.push_back(byte'(symbol - 256));
        literal_count++;
        state = state < 4 ? 0 : (state < 10 ? state - 3 : state - 6);
        continue;
      end

      if (bit_decode(IS_REP + int'(state)) == 1) begin
        if (out.size() == 0) begin
          error = "rep at the first position";
          return 0;
        end
        if (bit_decode(IS_REP_G0 + int'(state)) == 0) begin
          if (bit_decode(IS_REP0_LONG + int'(state)) == 0) begin
            if (rep[0] >= out.size()) begin
              error = $sformatf("short rep at %0d with rep0 %0d before the stream", out.size(), rep[0]);
              return 0;
            end
            out.push_back(back(rep[0]));
            short_rep_count++;
            state = state < 7 ? 9 : 11;
            continue;
          end
          rep_count[0]++;
        end
        else begin
          if (bit_decode(IS_REP_G1 + int'(state)) == 0) begin
            distance_value = rep[1];
            rep_count[1]++;
          end
          else begin
            if (bit_decode(IS_REP_G2 + int'(state)) == 0) begin
              distance_value = rep[2];
              rep_count[2]++;
            end
            else begin
              distance_value = rep[3];
              rep[3] = rep[2];
              rep_count[3]++;
            end
            rep[2] = rep[1];
          end
          rep[1] = rep[0];
          rep[0] = distance_value;
        end
        len = length(REP_LEN);
        state = state < 7 ? 8 : 11;
      end
      else begin
        rep[3] = rep[2];
        rep[2] = rep[1];
        rep[1] = rep[0];
        len = length(LEN);
        state = state < 7 ? 7 : 10;
        rep[0] = distance(len);
        match_count++;
      end

      len += 2;
      if (rep[0] >= out.size()) begin
        error = $sformatf("distance %0d at position %0d reaches before the stream", rep[0], out.size());
        return 0;
      end
      if (out.size() + len > positions) begin
        error = $sformatf("length %0d at position %0d runs past %0d positions", len, out.size(), positions);
        return 0;
      end
      for (int i = 0; i < int'(len); i++) out.push_back(back(rep[0]));
    end

    if (corrupt) error = $sformatf("corrupt range code after %0d positions", out.size());
    else if (overrun) error = $sformatf("stream of %0d bytes ends after %0d of %0d positions", stream.size(), out.size(), positions);
    else if (code != 0) error = $sformatf("code 0x%08x is not 0 after the last position", code);
    else if (consumed != stream.size()) error = $sformatf("%0d bytes left after the last position", stream.size() - consumed);
    return error == "";
  endfunction

endclass

endpackage
