// Prints the register bridge's crossing signals at each change within a window, and dumps them.
module race_probe;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef GATES
  `define RP_Q(name) regulus_ht_tb.dut.name .Q
  wire pix_sync_1     = `RP_Q(\u_pix_reset_sync.stage1$_DFF_PN0_ );
  wire pix_sync_2     = `RP_Q(\u_pix_reset_sync.stage2$_DFF_PN0_ );
  wire abort_rsync_1  = `RP_Q(\u_reg_bridge.u_abort_reset_sync.stage1$_DFF_PN0_ );
  wire abort_rsync_2  = `RP_Q(\u_reg_bridge.u_abort_reset_sync.stage2$_DFF_PN0_ );
  wire abort_sync_1   = `RP_Q(\u_reg_bridge.u_abort_sync.stage1$_DFF_PN0_ );
  wire abort_sync_2   = `RP_Q(\u_reg_bridge.u_abort_sync.stage2$_DFF_PN0_ );
  wire request        = `RP_Q(\u_reg_bridge.request$_DFFE_PN0P_ );
  wire request_sync_1 = `RP_Q(\u_regs.u_request_sync.stage1$_DFF_PN0_ );
  wire request_sync_2 = `RP_Q(\u_regs.u_request_sync.stage2$_DFF_PN0_ );
  wire pixel_ack      = `RP_Q(\u_regs.ack$_DFF_PN0_ );
  wire ack_sync_1     = `RP_Q(\u_reg_bridge.u_ack_sync.stage1$_DFF_PN0_ );
  wire ack_sync_2     = `RP_Q(\u_reg_bridge.u_ack_sync.stage2$_DFF_PN0_ );
  wire [2:0] state    = {`RP_Q(\u_reg_bridge.state[2]$_DFFE_PN0P_ ),
                         `RP_Q(\u_reg_bridge.state[1]$_DFFE_PN0P_ ),
                         `RP_Q(\u_reg_bridge.state[0]$_DFFE_PN0P_ )};
  `undef RP_Q
`else
  wire pix_sync_1     = regulus_ht_tb.dut.u_pix_reset_sync.stage1;
  wire pix_sync_2     = regulus_ht_tb.dut.u_pix_reset_sync.stage2;
  wire abort_rsync_1  = regulus_ht_tb.dut.u_reg_bridge.u_abort_reset_sync.stage1;
  wire abort_rsync_2  = regulus_ht_tb.dut.u_reg_bridge.u_abort_reset_sync.stage2;
  wire abort_sync_1   = regulus_ht_tb.dut.u_reg_bridge.u_abort_sync.stage1;
  wire abort_sync_2   = regulus_ht_tb.dut.u_reg_bridge.u_abort_sync.stage2;
  wire request        = regulus_ht_tb.dut.u_reg_bridge.request;
  wire request_sync_1 = regulus_ht_tb.dut.u_regs.u_request_sync.stage1;
  wire request_sync_2 = regulus_ht_tb.dut.u_regs.u_request_sync.stage2;
  wire pixel_ack      = regulus_ht_tb.dut.u_regs.ack;
  wire ack_sync_1     = regulus_ht_tb.dut.u_reg_bridge.u_ack_sync.stage1;
  wire ack_sync_2     = regulus_ht_tb.dut.u_reg_bridge.u_ack_sync.stage2;
  wire [2:0] state    = regulus_ht_tb.dut.u_reg_bridge.state;
`endif

  wire cfg_clk   = regulus_ht_tb.cfg_clk;
  wire pix_clk   = regulus_ht_tb.pix_clk;
  wire pix_rst_n = regulus_ht_tb.pix_rst_n;
  wire reg_req   = regulus_ht_tb.reg_req;
  wire reg_ack   = regulus_ht_tb.reg_ack;
  int  edges;

  // WINDOW
  real from_ns;
  real to_ns;
  string vcd;

  initial begin
    if (!$value$plusargs("wave_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("wave_to_ns=%f", to_ns)) to_ns = 0.0;
    if ($value$plusargs("wave_vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, race_probe);
      $dumpoff;
      #(from_ns);
      $dumpon;
      #(to_ns - from_ns);
      $dumpoff;
    end
  end

  // The bench's count, copied into a signal of the probe's own
  always @(regulus_ht_tb.pix_reset_edges) edges = regulus_ht_tb.pix_reset_edges;

  task automatic show(input string name, input logic [2:0] value);
    if (to_ns > from_ns && $realtime >= from_ns && $realtime <= to_ns) begin
      $display("WAVE %0.3f %s %0d", $realtime, name, value);
    end
  endtask

  // CHANGES
  always @(cfg_clk)        show("cfg_clk", cfg_clk);
  always @(pix_clk)        show("pix_clk", pix_clk);
  always @(pix_rst_n)      show("pix_rst_n", pix_rst_n);
  always @(edges)          show("bench_edges", edges[2:0]);
  always @(pix_sync_1)     show("pix_sync_1", pix_sync_1);
  always @(pix_sync_2)     show("pix_sync_2", pix_sync_2);
  always @(abort_rsync_1)  show("abort_rsync_1", abort_rsync_1);
  always @(abort_rsync_2)  show("abort_rsync_2", abort_rsync_2);
  always @(abort_sync_1)   show("abort_sync_1", abort_sync_1);
  always @(abort_sync_2)   show("abort_sync_2", abort_sync_2);
  always @(reg_req)        show("reg_req", reg_req);
  always @(request)        show("request", request);
  always @(request_sync_1) show("request_sync_1", request_sync_1);
  always @(request_sync_2) show("request_sync_2", request_sync_2);
  always @(pixel_ack)      show("pixel_ack", pixel_ack);
  always @(ack_sync_1)     show("ack_sync_1", ack_sync_1);
  always @(ack_sync_2)     show("ack_sync_2", ack_sync_2);
  always @(state)          show("state", state);
  always @(reg_ack)        show("reg_ack", reg_ack);

endmodule

bind regulus_ht_tb race_probe u_race_probe ();
