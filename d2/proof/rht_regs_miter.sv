// Register file of revision D2 against revision D1's, from reset with scan_en low and every input shared and free.
module rht_regs_miter #(
  parameter int N_COMB = 10
) (
  input logic        rst_n,
  input logic        xfer_req,
  input logic        xfer_we,
  input logic        xfer_tag,
  input logic [7:0]  xfer_addr,
  input logic [31:0] xfer_wdata,
  input logic        copy_now,
  input logic        flag_error,
  input logic        dropping
);

  localparam int N_PAIRS = (N_COMB + 1) / 2;

  // CLOCK
  // clk toggles on every step, so each input may change in either phase.
  (* gclk *) logic step_clk;

  logic clk = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge step_clk) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // BOTH REVISIONS
  logic                 d1_kept;
  logic                 d1_ack;
  logic [31:0]          d1_rdata;
  logic                 d1_enable;
  logic                 d1_enable_set;
  logic [11:0]          d1_line_length;
  logic [N_COMB-1:0]    d1_entry_enable;
  logic [47:0]          d1_low_limit;
  logic [47:0]          d1_high_limit;
  logic [N_COMB*48-1:0] d1_entry_color;
  logic [N_COMB*12-1:0] d1_entry_code;
  logic                 d1_apply_pending;

  logic                 d2_kept;
  logic                 d2_ack;
  logic [31:0]          d2_rdata;
  logic                 d2_enable;
  logic                 d2_enable_set;
  logic [11:0]          d2_line_length;
  logic [N_COMB-1:0]    d2_entry_enable;
  logic [47:0]          d2_low_limit;
  logic [47:0]          d2_high_limit;
  logic [N_COMB*48-1:0] d2_entry_color;
  logic [N_COMB*12-1:0] d2_entry_code;
  logic                 d2_apply_pending;

  rht_regs_d1 #(
    .N_COMB(N_COMB)
  ) u_d1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_tag     (xfer_tag),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_kept    (d1_kept),
    .xfer_ack     (d1_ack),
    .xfer_rdata   (d1_rdata),
    .enable       (d1_enable),
    .enable_set   (d1_enable_set),
    .line_length  (d1_line_length),
    .entry_enable (d1_entry_enable),
    .low_limit    (d1_low_limit),
    .high_limit   (d1_high_limit),
    .entry_color  (d1_entry_color),
    .entry_code   (d1_entry_code),
    .apply_pending(d1_apply_pending),
    .copy_now     (copy_now),
    .flag_error   (flag_error),
    .dropping     (dropping)
  );

  rht_regs #(
    .N_COMB(N_COMB)
  ) u_d2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_tag     (xfer_tag),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_kept    (d2_kept),
    .xfer_ack     (d2_ack),
    .xfer_rdata   (d2_rdata),
    .enable       (d2_enable),
    .enable_set   (d2_enable_set),
    .line_length  (d2_line_length),
    .entry_enable (d2_entry_enable),
    .low_limit    (d2_low_limit),
    .high_limit   (d2_high_limit),
    .entry_color  (d2_entry_color),
    .entry_code   (d2_entry_code),
    .apply_pending(d2_apply_pending),
    .copy_now     (copy_now),
    .flag_error   (flag_error),
    .dropping     (dropping)
  );

  // START
  // Both copies start in reset. The registers without a reset (the command
  // and the read-data hold) start from any value, but the same value in
  // both, as one netlist would.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (u_d1.command_we == u_d2.command_we);
      assume (u_d1.command_tag == u_d2.command_tag);
      assume (u_d1.command_addr == u_d2.command_addr);
      assume (u_d1.command_wdata == u_d2.command_wdata);
      assume (u_d1.rdata_hold == u_d2.rdata_hold);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (d1_kept == d2_kept);
    assert (d1_ack == d2_ack);
    assert (d1_rdata == d2_rdata);
    assert (d1_enable == d2_enable);
    assert (d1_enable_set == d2_enable_set);
    assert (d1_line_length == d2_line_length);
    assert (d1_entry_enable == d2_entry_enable);
    assert (d1_low_limit == d2_low_limit);
    assert (d1_high_limit == d2_high_limit);
    assert (d1_entry_color == d2_entry_color);
    assert (d1_entry_code == d2_entry_code);
    assert (d1_apply_pending == d2_apply_pending);
  end

`ifndef OUTPUTS_ONLY
  // MATCHING REGISTERS
  // Every register of one copy equals its namesake in the other, which
  // makes the proof close by induction. The gates' latches need no
  // assertion of their own at depth 2.
  always_comb begin
    assert (u_d1.u_request_sync.stage1 == u_d2.u_request_sync.stage1);
    assert (u_d1.u_request_sync.stage2 == u_d2.u_request_sync.stage2);
    assert (u_d1.access == u_d2.access);
    assert (u_d1.command_we == u_d2.command_we);
    assert (u_d1.command_tag == u_d2.command_tag);
    assert (u_d1.command_addr == u_d2.command_addr);
    assert (u_d1.command_wdata == u_d2.command_wdata);
    assert (u_d1.rdata_hold == u_d2.rdata_hold);
    assert (u_d1.kept_valid == u_d2.kept_valid);
    assert (u_d1.staged_line_length == u_d2.staged_line_length);
    assert (u_d1.staged_entry_enable == u_d2.staged_entry_enable);
    assert (u_d1.staged_low == u_d2.staged_low);
    assert (u_d1.staged_high == u_d2.staged_high);
    assert (u_d1.staged_color == u_d2.staged_color);
    assert (u_d1.staged_code == u_d2.staged_code);
    assert (u_d1.apply_refused == u_d2.apply_refused);
    assert (u_d1.flag_error_seen == u_d2.flag_error_seen);
    assert (u_d1.staging_locked == u_d2.staging_locked);
  end
`endif

endmodule
