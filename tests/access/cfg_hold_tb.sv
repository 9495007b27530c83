module cfg_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  real         cut_ns;

  always #4.3475 pix_clk = ~pix_clk;
  initial begin
    #3.1;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  regulus_ht dut (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .pix_in_valid(1'b0), .pix_in_data('0), .pix_in_sol(1'b0), .pix_in_eol(1'b0), .pix_in_sof(1'b0),
    .drop_out_ready(1'b1), .test_mode(1'b0), .scan_en(1'b0), .scan_in('0)
  );

  // HOST THAT HOLDS REG_REQ THROUGH A CFG RESET
  // The host is not reset with the bridge here, unlike the bench's host, and
  // keeps its write up through a 5 ns cfg reset cut_ns after the request.
  initial begin
    if (!$value$plusargs("cut_ns=%f", cut_ns)) begin
      cut_ns = 90.3;
    end
    #101.3 pix_rst_n = 1'b1;
    #12.4 cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    reg_we <= 1'b1;
    reg_addr <= 8'h10;
    reg_wdata <= 32'h1234_5678;
    reg_req <= 1'b1;
    @(posedge cfg_clk);
    #(cut_ns) cfg_rst_n = 1'b0;
    #5.0 cfg_rst_n = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge cfg_clk) reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    repeat (5) @(posedge cfg_clk);
    $finish;
  end
endmodule
