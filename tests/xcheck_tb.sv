`timescale 1ns/1ps

module xcheck_tb;
  localparam int K = 24;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_REG_CYCLES = 100;

  // outputs by check
  localparam int CAND_READY = 0;
  localparam int BYTE_VALID = 1;
  localparam int BYTE_LAST = 2;
  localparam int BYTE_KEEP = 3;
  localparam int REG_ACK = 4;
  localparam int PT_OUT_VALID = 5;
  localparam int BYTE_DATA = 6;
  localparam int REG_RDATA = 7;
  localparam int PT_OUT_DATA = 8;
  localparam int PT_OUT_SIDE = 9;
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"cand_ready", "byte_valid", "byte_last", "byte_keep", "reg_ack",
                                         "pt_out_valid", "byte_data", "reg_rdata", "pt_out_data",
                                         "pt_out_side"};

  logic clk = 1'b0;
  logic pt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pt_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // idle inputs
  logic          cand_valid = 1'b0;
  logic [127:0]  cand_data = '0;
  logic          byte_ready = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [3:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [511:0]  pt_in_data = '0;
  logic [31:0]   pt_in_side = '0;
  logic          pt_in_valid = 1'b0;
  logic          scan_en = 1'b0;
  logic [K-1:0]  scan_in = '0;

  logic          cand_ready;
  logic          byte_valid;
  logic [31:0]   byte_data;
  logic [3:0]    byte_keep;
  logic          byte_last;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [511:0]  pt_out_data;
  logic [31:0]   pt_out_side;
  logic          pt_out_valid;
  logic [K-1:0]  scan_out;

  lze_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pt_clk       (pt_clk),
    .pt_rst_n     (pt_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .byte_valid   (byte_valid),
    .byte_ready   (byte_ready),
    .byte_data    (byte_data),
    .byte_keep    (byte_keep),
    .byte_last    (byte_last),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pt_in_data   (pt_in_data),
    .pt_in_side   (pt_in_side),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_side  (pt_out_side),
    .pt_out_valid (pt_out_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #0.5555 clk = ~clk;
  always #0.5 pt_clk = ~pt_clk;
  always #5 reg_clk = ~reg_clk;

  // each reset held for exactly its minimum
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pt_clk);
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // samples from the release of the last reset
  logic checking = 1'b0;
  logic pt_carried = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic sample(input int index, input logic is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
      if (unknown[index] <= 3)
        $error("%s unknown at %0.3f ns", NAMES[index], $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(CAND_READY, $isunknown(cand_ready));
      sample(BYTE_VALID, $isunknown(byte_valid));
      sample(BYTE_LAST, $isunknown(byte_last));
      sample(BYTE_KEEP, $isunknown(byte_keep));
      if (byte_valid === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (byte_keep[lane] === 1'b1)
            sample(BYTE_DATA, $isunknown(byte_data[8*lane +: 8]));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample(REG_ACK, $isunknown(reg_ack));
      if (reg_ack === 1'b1)
        sample(REG_RDATA, $isunknown(reg_rdata));
    end
  end

  // pass-through data holds the last valid beat, so it is known from the first one on
  always @(negedge pt_clk) begin
    if (checking) begin
      sample(PT_OUT_VALID, $isunknown(pt_out_valid));
      if (pt_out_valid === 1'b1)
        pt_carried = 1'b1;
      if (pt_carried) begin
        sample(PT_OUT_DATA, $isunknown(pt_out_data));
        sample(PT_OUT_SIDE, $isunknown(pt_out_side));
      end
    end
  end

  initial begin
    wait (rst_n && pt_rst_n && reg_rst_n);
    checking = 1'b1;
    repeat (RUN_REG_CYCLES) @(posedge reg_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("xcheck %s samples %0d unknown 0", NAMES[index], samples[index]);
      else
        $display("xcheck %s samples %0d unknown %0d first %0.3f", NAMES[index], samples[index], unknown[index],
                 first_unknown[index]);
    end
    $display("xcheck done at %0.3f ns", $realtime);
    $finish;
  end
endmodule
