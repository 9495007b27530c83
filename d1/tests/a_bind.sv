// A's bridge and register file carry no tags, so D1's checker runs on them
// with its tag assertions off and every access strobe a making. A copy whose
// bridge has no wait is run with BRIDGE_WITHOUT_WAIT, which turns the wait's
// rules off and leaves the port rule on.
`ifdef BRIDGE_WITHOUT_WAIT
bind regulus_ht rht_access_checks #(.TAGS(1'b0), .WAIT(1'b0)) u_access_checks (
`else
bind regulus_ht rht_access_checks #(.TAGS(1'b0)) u_access_checks (
`endif
  .cfg_clk       (cfg_clk),
  .pix_clk       (pix_clk),
  .pix_rst_n     (pix_rst_n),
  .cfg_rst_n     (cfg_rst_n),
  .bridge_rst_n  (cfg_sync_rst_n),
  .pixel_rst_n   (rst_n),
  .reg_req       (reg_req),
  .reg_we        (reg_we),
  .reg_addr      (reg_addr),
  .reg_wdata     (reg_wdata),
  .reg_ack       (reg_ack),
  .bridge_state  (u_reg_bridge.state),
  .bridge_issue  (u_reg_bridge.issue),
  .bridge_request(u_reg_bridge.request),
  .access        (u_regs.access),
  .write_access  (u_regs.write_access),
  .repeat_access (1'b0),
  .command_tag   (1'b0),
  .kept_tag      (1'b0),
  .kept_valid    (1'b0),
  .request_fresh (1'b1),
`ifdef BRIDGE_WITHOUT_WAIT
  .ack_wait      (1'b0),
`else
  .ack_wait      (u_reg_bridge.ack_wait),
`endif
  .bridge_abort  (u_reg_bridge.abort),
  .command_we    (u_regs.command_we),
  .command_addr  (u_regs.command_addr),
  .command_wdata (u_regs.command_wdata)
);
