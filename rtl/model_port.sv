module model_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        coder_ren,
  input  logic [6:0]  coder_raddr,
  input  logic        coder_wen,
  input  logic [6:0]  coder_waddr,
  input  logic [63:0] coder_wdata,
  input  logic        low_req,
  input  logic [6:0]  low_addr,
  output logic        low_gnt,
  output logic        low_rvalid,
  output logic [63:0] rdata,
  output logic        mem_ren,
  output logic [6:0]  mem_raddr,
  input  logic [63:0] mem_rdata,
  output logic        mem_wen,
  output logic [6:0]  mem_waddr,
  output logic [63:0] mem_wdata
);

  logic        coder_ren_q;
  logic [6:0]  coder_raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        read_d1;
  logic        low_gnt_d1;
  logic        low_gnt_d2;
  logic [63:0] rdata_q;

  // coder request and write beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      coder_ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      coder_ren_q <= coder_ren;
      wen_q <= coder_wen;
    end
  end

  always_ff @(posedge clk) begin
    coder_raddr_q <= coder_raddr;
    waddr_q <= coder_waddr;
    wdata_q <= coder_wdata;
  end

  // coder first
  assign low_gnt = low_req & ~coder_ren_q;
  assign mem_ren = coder_ren_q | low_req;
  assign mem_raddr = coder_ren_q ? coder_raddr_q : low_addr;

  assign mem_wen = wen_q;
  assign mem_waddr = waddr_q;
  assign mem_wdata = wdata_q;

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      low_gnt_d1 <= 1'b0;
      low_gnt_d2 <= 1'b0;
    end else begin
      read_d1 <= mem_ren;
      low_gnt_d1 <= low_gnt;
      low_gnt_d2 <= low_gnt_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d1) begin
      rdata_q <= mem_rdata;
    end
  end

  assign rdata = rdata_q;
  assign low_rvalid = low_gnt_d2;

endmodule
