// Register port of revision C against a changed copy, with both clocks free but for their ratio, from both resets.
module rht_port_harness (
  input logic        pix_clk,
  input logic        cfg_clk,
  input logic        pix_rst_n,
  input logic        cfg_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        copy_now,
  input logic        flag_error,
  input logic        dropping
);

  (* gclk *) logic step_clk;

  logic        golden_ack;
  logic        golden_ack_seen;
  logic        golden_access;
  logic        golden_write;
  logic        golden_we;
  logic [7:0]  golden_addr;
  logic [31:0] golden_wdata;
  logic [31:0] golden_rdata;
  logic [720:0] golden_core;
  logic        mutant_ack;
  logic        mutant_ack_seen;
  logic        mutant_access;
  logic        mutant_write;
  logic        mutant_we;
  logic [7:0]  mutant_addr;
  logic [31:0] mutant_wdata;
  logic [31:0] mutant_rdata;
  logic [720:0] mutant_core;

  logic       first_step = 1'b1;
  logic       pix_last = 1'b0;
  logic       cfg_last = 1'b0;
  logic [1:0] pix_edges = 2'd0;       // pix_clk rising edges since the last cfg_clk one, up to 2
  logic       pix_reset_seen = 1'b0;  // pix_rst_n low since the last cfg_clk rising edge
  logic       pix_rise;
  logic       cfg_rise;
  logic       request_last = 1'b0;
  logic [40:0] command_last = '0;
  logic       request_seen = 1'b0;    // reg_req high at the last cfg_clk edge
  logic       acknowledged = 1'b0;    // reg_ack high since that edge
  logic       holding;

  assign pix_rise = pix_clk && !pix_last;
  assign cfg_rise = cfg_clk && !cfg_last;

  // ENVIRONMENT
  // The run starts in both resets, which then change freely and act at once.
  // pix_clk (8.695 ns, or 7.692 ns in the grade) rises at least twice in
  // every cfg_clk period (20 ns) unless the pixel reset is low in it, since
  // its clock may stop then. Any phase is allowed, edges of both clocks in
  // one step too, and cfg_clk may be slower or stopped. The host keeps its
  // command from the first cfg_clk edge that sees reg_req high until
  // reg_ack rises, unless an edge has seen reg_req low in between.
  assign holding = cfg_rise ? request_last : request_seen;

  always_ff @(posedge step_clk) begin
    first_step <= 1'b0;
    request_last <= reg_req;
    command_last <= {reg_we, reg_addr, reg_wdata};
    if (cfg_rise) begin
      request_seen <= request_last;
    end
    if (cfg_rise && !request_last) begin
      acknowledged <= 1'b0;
    end else if (golden_ack) begin
      acknowledged <= 1'b1;
    end
    pix_last <= pix_clk;
    cfg_last <= cfg_clk;
    if (cfg_rise) begin
      pix_edges <= {1'b0, pix_rise};
      pix_reset_seen <= !pix_rst_n;
    end else begin
      if (pix_rise && pix_edges != 2'd2) begin
        pix_edges <= pix_edges + 2'd1;
      end
      if (!pix_rst_n) begin
        pix_reset_seen <= 1'b1;
      end
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!pix_rst_n && !cfg_rst_n && !pix_clk && !cfg_clk);
    end
    if (!first_step && holding && !acknowledged && !golden_ack) begin
      assume ({reg_we, reg_addr, reg_wdata} == command_last);
    end
    if (cfg_rise) begin
      assume (pix_edges == 2'd2 || pix_reset_seen || !pix_rst_n);
    end
  end

  // DESIGNS
  golden_port u_golden (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .test_mode(1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(golden_ack), .reg_rdata(golden_rdata),
    .enable(golden_core[0]), .enable_set(golden_core[1]), .line_length(golden_core[13:2]), .entry_enable(golden_core[23:14]),
    .low_limit(golden_core[71:24]), .high_limit(golden_core[119:72]), .entry_color(golden_core[599:120]),
    .entry_code(golden_core[719:600]), .apply_pending(golden_core[720]), .copy_now, .flag_error, .dropping,
    .\u_reg_bridge.ack_seen (golden_ack_seen),
    .\u_regs.access (golden_access),
    .\u_regs.write_access (golden_write),
    .\u_regs.command_we (golden_we),
    .\u_regs.command_addr (golden_addr),
    .\u_regs.command_wdata (golden_wdata)
  );

  mutant_port u_mutant (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .test_mode(1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(mutant_ack), .reg_rdata(mutant_rdata),
    .enable(mutant_core[0]), .enable_set(mutant_core[1]), .line_length(mutant_core[13:2]), .entry_enable(mutant_core[23:14]),
    .low_limit(mutant_core[71:24]), .high_limit(mutant_core[119:72]), .entry_color(mutant_core[599:120]),
    .entry_code(mutant_core[719:600]), .apply_pending(mutant_core[720]), .copy_now, .flag_error, .dropping,
    .\u_reg_bridge.ack_seen (mutant_ack_seen),
    .\u_regs.access (mutant_access),
    .\u_regs.write_access (mutant_write),
    .\u_regs.command_we (mutant_we),
    .\u_regs.command_addr (mutant_addr),
    .\u_regs.command_wdata (mutant_wdata)
  );

  // CHECKS
  // With PORTS defined every output of the register port is compared. Else
  // the signals below are, which leave out the register file's staging,
  // apply, status and working copies. Those are reset by the pixel reset and
  // change only by these signals and the core's inputs, and a read takes its
  // value at the access, so equal signals here give equal ports.
  always_comb begin
    if (!first_step) begin
      assert (golden_ack == mutant_ack);
`ifdef PORTS
      assert (golden_rdata == mutant_rdata);
      assert (golden_core == mutant_core);
`else
      assert (golden_ack_seen == mutant_ack_seen);
      assert (golden_access == mutant_access);
      assert (golden_write == mutant_write);
      if (golden_access) begin
        assert (golden_we == mutant_we && golden_addr == mutant_addr);
      end
      if (golden_write) begin
        assert (golden_wdata == mutant_wdata);
      end
`endif
    end
  end

endmodule
