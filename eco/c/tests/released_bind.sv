// The released bridge and register file carry no tags, so the checker runs
// on them with its tag assertions off and every access strobe a making.
bind regulus_ht rht_access_checks #(.TAGS(1'b0)) u_access_checks (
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
  .command_we    (u_regs.command_we),
  .command_addr  (u_regs.command_addr),
  .command_wdata (u_regs.command_wdata)
);
