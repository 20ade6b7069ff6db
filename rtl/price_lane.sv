module price_lane
  import lze_pkg::*;
#(
  parameter bit TRACKED = 1'b0
) (
  input  logic                     clk,
  input  logic [4:0]               pos,
  input  logic [31:0]              distance,
  input  logic [6:0]               len,
  input  logic [5:0]               win_h,
  input  logic                     win_last,
  input  logic [32:0][31:0]        node_r0,
  input  logic [31:0]              r0_next,
  input  logic [63:0]              slot_price,
  input  price_tables_t            tables,
  input  logic [BITS_W-1:0]        footer_in,
  output logic [5:0]               slot,
  output logic [BITS_W-1:0]        footer,
  output logic [31:0]              info_dist,
  output logic                     info_ge1,
  output logic                     info_ge2,
  output logic                     info_r0eq,
  output logic [31:0]              arc_dist,
  output logic [6:0]               arc_len,
  output logic [30:0]              arc_valid,
  output logic [3:0][16:0]         arc_class
);

  // stage 1: slot address and footer; a lane that prices R0 or R1 takes
  // the footer tracked beside it from the candidate lanes

  dist_slot u_slot (
    .distance (distance),
    .slot (slot)
  );

  always_comb begin
    if (TRACKED) begin
      footer = footer_in;
    end else if (distance < 32'd4) begin
      footer = '0;
    end else if (distance < 32'd128) begin
      footer = tables.special[distance[6:0]];
    end else begin
      footer = tables.align[distance[3:0]];
    end
  end

  logic [31:0]       s2_dist;
  logic [6:0]        s2_len;
  logic [BITS_W-1:0] s2_footer;
  logic [6:0]        s2_end;
  logic [5:0]        s2_room;

  always_ff @(posedge clk) begin
    s2_dist <= distance;
    s2_len <= len;
    s2_footer <= footer;
    s2_end <= 7'(pos) + len;
    s2_room <= win_h - 6'(pos);
  end

  // stage 2: longest usable length and class prices
  logic [31:0]      r0_end;
  logic             full;
  logic [6:0]       lfull;
  logic [6:0]       lmax;
  logic [3:0][16:0] class_price;

  assign r0_end = node_r0[s2_end[5:0]];
  assign full = (s2_end <= 7'(win_h)) && ((win_last && s2_end == 7'(win_h)) || r0_end == s2_dist);

  always_comb begin
    if (s2_len < 7'd2) begin
      lfull = '0;
    end else if (full) begin
      lfull = s2_len;
    end else begin
      lfull = s2_len - 7'd1;
    end
    lmax = (lfull < 7'(s2_room)) ? lfull : 7'(s2_room);
    for (int c = 0; c < 4; c++) begin
      class_price[c] = 17'(slot_price[16*c +: 16]) + 17'(s2_footer);
    end
  end

  logic [31:0]      s3_dist;
  logic [6:0]       s3_len;
  logic [6:0]       s3_lmax;
  logic [3:0][16:0] s3_class;

  always_ff @(posedge clk) begin
    s3_dist <= s2_dist;
    s3_len <= s2_len;
    s3_lmax <= lmax;
    s3_class <= class_price;
    info_ge1 <= (s2_len != '0);
    info_ge2 <= (s2_len >= 7'd2);
    info_r0eq <= (r0_next == s2_dist);
  end

  assign info_dist = s3_dist;

  // stage 3: arcs
  logic [6:0] arc_lmax;

  always_ff @(posedge clk) begin
    arc_dist <= s3_dist;
    arc_len <= s3_len;
    arc_lmax <= s3_lmax;
    arc_class <= s3_class;
  end

  always_comb begin
    for (int m = 0; m < 31; m++) begin
      arc_valid[m] = (7'(m + 2) <= arc_lmax);
    end
  end

endmodule
