// Register port of revision D1 held to its wait after an acknowledge, a bound on the acknowledge and reg_ack in resets, with both resets free.
module rht_ack_wait_check (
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

  localparam logic [1:0] NO_ACCESS = 2'd0;
  localparam logic [1:0] OPEN      = 2'd1;
  localparam logic [1:0] ACKED     = 2'd2;

`ifndef ACK_EDGES
`define ACK_EDGES 17
`endif
  localparam logic [4:0] ACK_EDGES = `ACK_EDGES;

  // Checks (a), (b) and (c) below, one bit each
`ifndef CHECKS
`define CHECKS 7
`endif
  localparam logic [2:0] CHECKS = `CHECKS;

  (* gclk *) logic step_clk;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        xfer_req;
  logic        access;
  logic [720:0] core;

  // DESIGN
  checked_port u_port (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .test_mode(1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .enable(core[0]), .enable_set(core[1]), .line_length(core[13:2]), .entry_enable(core[23:14]),
    .low_limit(core[71:24]), .high_limit(core[119:72]), .entry_color(core[599:120]),
    .entry_code(core[719:600]), .apply_pending(core[720]), .copy_now, .flag_error, .dropping,
    .xfer_req (xfer_req),
    .\u_regs.access (access)
  );

  // CLOCKS
  // An edge acts on the values of the step before it, so a cfg_clk edge
  // sees reg_req as request_last.
  logic       first_step = 1'b1;
  logic       pix_last = 1'b0;
  logic       cfg_last = 1'b0;
  logic       pix_rise;
  logic       cfg_rise;
  logic [1:0] pix_edges = 2'd0;           // pix_clk rising edges since the last cfg_clk one, up to 2
  logic       pix_reset_seen = 1'b0;      // pix_rst_n low since the last cfg_clk rising edge
  logic       request_last = 1'b0;
  logic       pix_rst_last = 1'b0;
  logic       cfg_rst_last = 1'b0;
  logic       ack_last = 1'b0;
  logic       xfer_req_last = 1'b0;
  logic       ack_rise;
  logic       ack_seen;
  logic       issue_now;

  assign pix_rise  = pix_clk && !pix_last;
  assign cfg_rise  = cfg_clk && !cfg_last;
  assign ack_rise  = reg_ack && !ack_last;
  assign ack_seen  = cfg_rise && ack_last;
  assign issue_now = xfer_req && !xfer_req_last;

  // RESETS IN FORCE
  // Each reset acts from the fall of its pin to the second cfg_clk edge
  // after the pin rises, where the bridge's synchronizers release it. The
  // abort lasts two edges more. Edges are counted on cfg_clk for both, and
  // an edge in the step of a rise or a fall still sees the pin from before.
  logic [3:0] cfg_release = 4'd0;         // cfg_clk edges since cfg_rst_n rose, up to 15
  logic [3:0] pix_release = 4'd0;         // cfg_clk edges since pix_rst_n rose, up to 15
  logic [3:0] pix_fall = 4'd15;           // cfg_clk edges since pix_rst_n fell, up to 15
  logic [3:0] cfg_release_now;
  logic [3:0] pix_release_now;
  logic [3:0] pix_fall_now;
  logic       cfg_in_force;
  logic       pix_in_force;
  logic       abort_in_force;
  logic       overlap;

  always_comb begin
    cfg_release_now = cfg_release;
    pix_release_now = pix_release;
    pix_fall_now    = pix_fall;
    if (!cfg_rst_n) begin
      cfg_release_now = 4'd0;
    end else if (cfg_rise && cfg_rst_last && cfg_release != 4'd15) begin
      cfg_release_now = cfg_release + 4'd1;
    end
    if (!pix_rst_n) begin
      pix_release_now = 4'd0;
    end else if (cfg_rise && pix_rst_last && pix_release != 4'd15) begin
      pix_release_now = pix_release + 4'd1;
    end
    if (!pix_rst_n && pix_rst_last) begin
      pix_fall_now = 4'd0;
    end else if (cfg_rise && pix_fall != 4'd15) begin
      pix_fall_now = pix_fall + 4'd1;
    end
  end

  assign cfg_in_force   = cfg_release_now < 4'd2;
  assign pix_in_force   = pix_release_now < 4'd2;
  assign abort_in_force = pix_release_now < 4'd4;
`ifdef OVERLAP_AT_PINS
  assign overlap = !cfg_rst_n && !pix_rst_n;
`else
  assign overlap = cfg_in_force && pix_in_force;
`endif

  // HOST ACCESS IN HAND
  // An access opens on the first cfg_clk edge that sees reg_req high and
  // closes on the next edge that sees it low. It is ACKED from the first
  // later edge that sees reg_ack high with reg_req still high, as a host on
  // cfg_clk sees the acknowledge, and only a reset overlap makes it a new
  // access again. waited counts the edges that an open access has waited
  // with both pins high, from the later of its opening edge and their last
  // rise.
  logic [1:0] phase = NO_ACCESS;
  logic [1:0] phase_now;
  logic [4:0] waited = 5'd0;
  logic [4:0] waited_now;
  logic [3:0] ack_edges = 4'd0;           // cfg_clk edges since reg_ack rose, up to 15

  always_comb begin
    phase_now = phase;
    if (cfg_rise && request_last && phase == NO_ACCESS) begin
      phase_now = OPEN;
    end else if (cfg_rise && !request_last) begin
      phase_now = NO_ACCESS;
    end
    if (ack_seen && phase == OPEN && phase_now == OPEN) begin
      phase_now = ACKED;
    end
    if (overlap && phase_now == ACKED) begin
      phase_now = OPEN;
    end

    waited_now = waited;
    if (phase_now != OPEN || !cfg_rst_n || !pix_rst_n) begin
      waited_now = 5'd0;
    end else if (cfg_rise && cfg_rst_last && pix_rst_last && phase == OPEN && waited != 5'd31) begin
      waited_now = waited + 5'd1;
    end
  end

  // CHECKS
  // (a) Once an edge has seen reg_ack and reg_req high, nothing is issued to
  // the pixel side and the register file makes no access until an edge sees
  // reg_req low, whatever single resets fall between. Two resets in force
  // at one instant end the wait.
  // (b) An edge sees reg_ack high for an open access by the ACK_EDGES-th
  // cfg_clk edge after the later of its opening edge and the last rise of
  // either pin.
  // (c) reg_ack is low while cfg_rst_n is low, and from the third cfg_clk
  // edge after pix_rst_n falls until the abort has ended.
  always_comb begin
    if (!first_step) begin
      if (CHECKS[0] && phase == ACKED) begin
        assert (!issue_now);
        assert (!access);
      end
      if (CHECKS[1] && phase_now == OPEN) begin
        assert (waited_now < ACK_EDGES);
      end
      if (CHECKS[2] && (!cfg_rst_n || (pix_fall_now >= 4'd3 && abort_in_force))) begin
        assert (!reg_ack);
      end
    end
  end

  // ENVIRONMENT
  // Both resets at the start, and pix_clk rising at least twice in every
  // cfg_clk period unless the pixel reset is low in it, at any phase. Both
  // resets are free after the first step. An edge sees reg_req low before
  // the acknowledge only with reg_ack high or the cfg reset in force, as the
  // interface asks of the host, and the host's command is free.
  always_comb begin
    if (first_step) begin
      assume (!pix_rst_n && !cfg_rst_n && !pix_clk && !cfg_clk);
    end else begin
      if (cfg_rise && phase == OPEN && !request_last) begin
        assume (cfg_release < 4'd2 || ack_last);
      end
`ifdef PIXEL_RESET_ONLY
      assume (cfg_rst_n);
`endif
`ifdef HOST_EDGES
      if (phase == ACKED && cfg_rise && ack_edges == `HOST_EDGES - 1) begin
        assume (!request_last);
      end
`endif
    end
    if (cfg_rise) begin
      assume (pix_edges == 2'd2 || pix_reset_seen || !pix_rst_n);
    end
  end

`ifdef REACH
  // REACHED CASES
  // With REACH set to one of the cases below, its assertion fails where the
  // case is reached, so a run that fails shows it reachable.
  logic       ack_in_reset = 1'b0;        // the access in hand was acknowledged on E1 or E2 of a pixel reset
  logic       cfg_in_wait = 1'b0;         // a cfg reset fell while it waited
  logic       cfg_in_abort = 1'b0;        // ... after the pixel reset's end, in the abort that followed
  logic       low_after_ack = 1'b0;       // the last edge saw reg_req low and reg_ack high, after an acknowledge on E1 or E2
  logic       fast_host = 1'b0;           // opened on the edge after that, with no cfg reset since power-up
  logic       reopened = 1'b0;            // made a new access by an overlap
  logic       cfg_reset_seen = 1'b0;      // cfg_rst_n fell after power-up
  logic [6:1] reached;

  always_ff @(posedge step_clk) begin
    if (ack_rise) begin
      ack_in_reset <= pix_fall_now == 4'd1 || pix_fall_now == 4'd2;
    end
    if (phase_now != ACKED) begin
      cfg_in_wait  <= 1'b0;
      cfg_in_abort <= 1'b0;
    end else if (!cfg_rst_n) begin
      cfg_in_wait  <= 1'b1;
      cfg_in_abort <= cfg_in_abort || (abort_in_force && !pix_in_force);
    end
    if (cfg_rise) begin
      low_after_ack <= !request_last && ack_last && ack_in_reset;
    end
    if (phase_now == OPEN && phase == NO_ACCESS) begin
      fast_host <= low_after_ack && !cfg_reset_seen;
    end
    if (!cfg_rst_n && cfg_rst_last) begin
      cfg_reset_seen <= 1'b1;
    end
    if (phase_now == OPEN && phase == ACKED) begin
      reopened <= 1'b1;
    end else if (phase_now == NO_ACCESS) begin
      reopened <= 1'b0;
    end
  end

  always_comb begin
    reached[1] = ack_rise && pix_fall_now == 4'd2 && !pix_rst_n;
    reached[2] = phase == ACKED && ack_in_reset && pix_release == 4'd10;
    reached[3] = phase == ACKED && cfg_in_wait && cfg_release == 4'd10;
    reached[4] = phase == ACKED && cfg_in_abort && cfg_release == 4'd10;
    reached[5] = ack_seen && phase == OPEN && fast_host;
    reached[6] = ack_seen && phase == OPEN && reopened;
    if (!first_step) begin
      assert (!reached[`REACH]);
    end
  end
`endif

  always_ff @(posedge step_clk) begin
    first_step <= 1'b0;
    pix_last <= pix_clk;
    cfg_last <= cfg_clk;
    request_last <= reg_req;
    pix_rst_last <= pix_rst_n;
    cfg_rst_last <= cfg_rst_n;
    ack_last <= reg_ack;
    xfer_req_last <= xfer_req;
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

    cfg_release <= cfg_release_now;
    pix_release <= pix_release_now;
    pix_fall <= pix_fall_now;
    phase <= phase_now;
    waited <= waited_now;
    if (ack_rise) begin
      ack_edges <= 4'd0;
    end else if (cfg_rise && ack_edges != 4'd15) begin
      ack_edges <= ack_edges + 4'd1;
    end
  end

endmodule
