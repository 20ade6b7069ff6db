module code_core
  import lze_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             dec_valid,
  input  decision_t        dec,
  output logic             dec_ready,
  input  logic             init_req,
  output logic             init_done,
  output logic             refresh_start,
  input  logic             refresh_done,
  output logic [5:0]       litm_ren,
  output logic [5:0][6:0]  litm_raddr,
  input  logic [5:0][63:0] litm_rdata,
  output logic [5:0]       litm_wen,
  output logic [5:0][6:0]  litm_waddr,
  output logic [5:0][63:0] litm_wdata,
  input  logic [5:0]       lp_req,
  input  logic [5:0][6:0]  lp_addr,
  output logic [5:0]       lp_gnt,
  output logic [5:0][63:0] lit_rdata,
  output logic [5:0]       lp_rvalid,
  output logic [1:0]       othm_ren,
  output logic [1:0][6:0]  othm_raddr,
  input  logic [1:0][63:0] othm_rdata,
  output logic [1:0]       othm_wen,
  output logic [1:0][6:0]  othm_waddr,
  output logic [1:0][63:0] othm_wdata,
  input  logic [1:0]       rf_req,
  input  logic [1:0][6:0]  rf_addr,
  output logic [1:0]       rf_gnt,
  output logic [1:0][63:0] oth_rdata,
  output logic [1:0]       rf_rvalid,
  output logic             byte_valid,
  input  logic             byte_ready,
  output logic [31:0]      byte_data,
  output logic [3:0]       byte_keep,
  output logic             byte_last,
  output logic [31:0]      cnt_streams,
  output logic [31:0]      cnt_positions,
  output logic [31:0]      cnt_bytes,
  output logic             coder_idle
);

  logic [7:0]       model_ren;
  logic [6:0]       model_raddr;
  logic [7:0][63:0] model_rdata;
  logic [7:0]       model_wen;
  logic [6:0]       model_waddr;
  logic [63:0]      model_wdata;

  logic       cache_valid;
  logic [7:0] cache_data;
  logic       cache_end;
  logic       cache_ready;
  logic       coder_quiet;
  logic       out_idle;

  range_coder u_coder (
    .clk(clk),
    .rst(rst),
    .dec_valid(dec_valid),
    .dec(dec),
    .dec_ready(dec_ready),
    .init_req(init_req),
    .init_done(init_done),
    .refresh_start(refresh_start),
    .refresh_done(refresh_done),
    .model_ren(model_ren),
    .model_raddr(model_raddr),
    .model_rdata(model_rdata),
    .model_wen(model_wen),
    .model_waddr(model_waddr),
    .model_wdata(model_wdata),
    .out_valid(cache_valid),
    .out_data(cache_data),
    .out_end(cache_end),
    .out_ready(cache_ready),
    .positions(cnt_positions),
    .idle(coder_quiet)
  );

  // literal models
  for (genvar m = 0; m < 6; m++) begin : g_literal
    model_port u_port (
      .clk(clk),
      .rst(rst),
      .coder_ren(model_ren[m]),
      .coder_raddr(model_raddr),
      .coder_wen(model_wen[m]),
      .coder_waddr(model_waddr),
      .coder_wdata(model_wdata),
      .low_req(lp_req[m]),
      .low_addr(lp_addr[m]),
      .low_gnt(lp_gnt[m]),
      .low_rvalid(lp_rvalid[m]),
      .rdata(model_rdata[m]),
      .mem_ren(litm_ren[m]),
      .mem_raddr(litm_raddr[m]),
      .mem_rdata(litm_rdata[m]),
      .mem_wen(litm_wen[m]),
      .mem_waddr(litm_waddr[m]),
      .mem_wdata(litm_wdata[m])
    );
    assign lit_rdata[m] = model_rdata[m];
  end

  // other models
  for (genvar m = 0; m < 2; m++) begin : g_other
    model_port u_port (
      .clk(clk),
      .rst(rst),
      .coder_ren(model_ren[6 + m]),
      .coder_raddr(model_raddr),
      .coder_wen(model_wen[6 + m]),
      .coder_waddr(model_waddr),
      .coder_wdata(model_wdata),
      .low_req(rf_req[m]),
      .low_addr(rf_addr[m]),
      .low_gnt(rf_gnt[m]),
      .low_rvalid(rf_rvalid[m]),
      .rdata(model_rdata[6 + m]),
      .mem_ren(othm_ren[m]),
      .mem_raddr(othm_raddr[m]),
      .mem_rdata(othm_rdata[m]),
      .mem_wen(othm_wen[m]),
      .mem_waddr(othm_waddr[m]),
      .mem_wdata(othm_wdata[m])
    );
    assign oth_rdata[m] = model_rdata[6 + m];
  end

  byte_out u_out (
    .clk(clk),
    .rst(rst),
    .in_valid(cache_valid),
    .in_data(cache_data),
    .in_end(cache_end),
    .in_ready(cache_ready),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready),
    .byte_data(byte_data),
    .byte_keep(byte_keep),
    .byte_last(byte_last),
    .cnt_streams(cnt_streams),
    .cnt_bytes(cnt_bytes),
    .idle(out_idle)
  );

  assign coder_idle = coder_quiet & out_idle;

endmodule
