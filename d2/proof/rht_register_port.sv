// Register port of revision D2 with its clock gates, the core's inputs free and scan_en low.
module rht_register_port #(
  parameter int N_COMB = 10
) (
  input  logic                 pix_clk,
  input  logic                 cfg_clk,
  input  logic                 pix_rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 test_mode,

  // host
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // core
  output logic                 enable,
  output logic                 enable_set,
  output logic [11:0]          line_length,
  output logic [N_COMB-1:0]    entry_enable,
  output logic [47:0]          low_limit,
  output logic [47:0]          high_limit,
  output logic [N_COMB*48-1:0] entry_color,
  output logic [N_COMB*12-1:0] entry_code,
  output logic                 apply_pending,
  input  logic                 copy_now,
  input  logic                 flag_error,
  input  logic                 dropping
);

  logic        rst_n;
  logic        cfg_sync_rst_n;
  logic        xfer_req;
  logic        xfer_we;
  logic        xfer_tag;
  logic        xfer_kept;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  rht_reset_sync u_pix_reset_sync (
    .clk      (pix_clk),
    .rst_in_n (pix_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  rht_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_sync_rst_n)
  );

  rht_reg_bridge u_reg_bridge (
    .clk       (cfg_clk),
    .rst_n     (cfg_sync_rst_n),
    .pix_rst_n (pix_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xfer_req  (xfer_req),
    .xfer_we   (xfer_we),
    .xfer_tag  (xfer_tag),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_kept (xfer_kept),
    .xfer_ack  (xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  rht_regs #(
    .N_COMB(N_COMB)
  ) u_regs (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_tag     (xfer_tag),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_kept    (xfer_kept),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .enable       (enable),
    .enable_set   (enable_set),
    .line_length  (line_length),
    .entry_enable (entry_enable),
    .low_limit    (low_limit),
    .high_limit   (high_limit),
    .entry_color  (entry_color),
    .entry_code   (entry_code),
    .apply_pending(apply_pending),
    .copy_now     (copy_now),
    .flag_error   (flag_error),
    .dropping     (dropping)
  );

endmodule
