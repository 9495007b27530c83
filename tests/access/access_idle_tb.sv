module access_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;

  always #4.3475 pix_clk = ~pix_clk;
  always #10.0 cfg_clk = ~cfg_clk;

  regulus_ht dut (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .reg_req,
    .pix_in_valid(1'b0), .pix_in_data('0), .pix_in_sol(1'b0), .pix_in_eol(1'b0), .pix_in_sof(1'b0),
    .drop_out_ready(1'b1), .reg_we(1'b0), .reg_addr(8'h02), .reg_wdata('0),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0)
  );

  // No access at all, or reg_req unknown with REQUEST_UNKNOWN
  initial begin
    #101.3 pix_rst_n = 1'b1;
    #12.4 cfg_rst_n = 1'b1;
`ifdef REQUEST_UNKNOWN
    #500.3 reg_req = 1'bx;
`endif
    #1000.0 $finish;
  end
endmodule
