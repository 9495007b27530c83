// Register port of revision C held to the interface's count of makings across pixel resets, from both resets.
module rht_tag_abort_check (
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

`ifndef HOST_EDGES
`define HOST_EDGES 7
`endif
  localparam logic [3:0] HOST_EDGES = `HOST_EDGES;

  (* gclk *) logic step_clk;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pixel_rst_n;               // the register file's reset
  logic        xfer_req;
  logic        xfer_tag;
  logic        start;
  logic        access;
  logic        write_access;
  logic        repeat_access;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [31:0] read_value;
  logic        making;
  logic [720:0] core;

  // DESIGN
  checked_port u_port (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .test_mode(1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .enable(core[0]), .enable_set(core[1]), .line_length(core[13:2]), .entry_enable(core[23:14]),
    .low_limit(core[71:24]), .high_limit(core[119:72]), .entry_color(core[599:120]),
    .entry_code(core[719:600]), .apply_pending(core[720]), .copy_now, .flag_error, .dropping,
    .rst_n (pixel_rst_n),
    .xfer_req (xfer_req),
    .xfer_tag (xfer_tag),
    .\u_regs.start (start),
    .\u_regs.access (access),
    .\u_regs.write_access (write_access),
    .\u_regs.repeat_access (repeat_access),
    .\u_regs.command_we (command_we),
    .\u_regs.command_addr (command_addr),
    .\u_regs.command_wdata (command_wdata),
    .\u_regs.read_value (read_value)
  );

  assign making = write_access || (access && !command_we && !repeat_access);

  // CLOCKS AND HOST
  // As in the harness of the mutant proofs: both resets at the start, and
  // pix_clk rising at least twice in every cfg_clk period unless the pixel
  // reset is low in it, at any phase. The cfg reset ends after the first
  // step, and the host keeps reg_req and its command from the first edge
  // that sees the request until reg_ack rises, as the interface asks
  // outside a cfg reset. It lowers reg_req in time for the HOST_EDGES-th
  // cfg_clk edge after reg_ack rose to see it low. The pixel reset is free.
  logic       first_step = 1'b1;
  logic       pix_last = 1'b0;
  logic       cfg_last = 1'b0;
  logic       pix_rise;
  logic       cfg_rise;
  logic [1:0] pix_edges = 2'd0;           // pix_clk rising edges since the last cfg_clk one, up to 2
  logic       pix_reset_seen = 1'b0;      // pix_rst_n low since the last cfg_clk rising edge
  logic       request_last = 1'b0;
  logic [40:0] command_last = '0;

  assign pix_rise = pix_clk && !pix_last;
  assign cfg_rise = cfg_clk && !cfg_last;

  // LAST STEP
  logic        pix_rst_last = 1'b1;
  logic        ack_last = 1'b0;
  logic        xfer_req_last = 1'b0;
  logic        xfer_tag_last = 1'b0;
  logic        start_last = 1'b0;
  logic        making_last = 1'b0;
  logic        repeat_last = 1'b0;
  logic        command_we_last = 1'b0;
  logic [7:0]  command_addr_last = '0;
  logic [31:0] command_wdata_last = '0;
  logic [31:0] read_value_last = '0;

  // HOST ACCESS IN HAND
  logic [1:0]  phase = NO_ACCESS;
  logic [3:0]  ack_edges = 4'd0;          // cfg_clk edges since reg_ack rose, up to 15
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        issued = 1'b0;             // the bridge has requested it
  logic [1:0]  makings = 2'd0;            // up to 3
  logic        crossed = 1'b0;            // a pixel reset reached it
  logic [31:0] read_made = '0;            // read data of its last access on the pixel side
  logic        issued_tag = 1'b0;         // the bridge's tag at its last request

  // SINCE THE LAST PIXEL RESET FELL
  logic [1:0]  edges_since_fall = 2'd3;   // cfg_clk edges, up to 3
  logic [1:0]  reset_edges = 2'd0;        // cfg_clk edges up to the reset's end, up to 3
  logic        epoch_short = 1'b0;        // the reset ended within two cfg_clk edges
  logic [1:0]  epoch_makings = 2'd0;      // up to 3
  logic        held = 1'b0;               // a request was held into the abort
  logic [1:0]  after_held = 2'd0;         // requests since the held one, up to 2
  logic        first_held = 1'b0;         // the first making was of the held request
  logic        taken = 1'b0;              // the bridge's last request was taken
  logic        changed_capture = 1'b0;    // a request taken with a tag other than its own

  // THIS STEP
  logic        pix_fall;
  logic        pix_release;
  logic        ack_rise;
  logic        issue_now;
  logic        made;
  logic        repeated;
  logic        captured;
  logic        short_pair;
  logic        host_match;
  logic        opening;
  logic [1:0]  phase_now;
  logic        host_we_now;
  logic [7:0]  host_addr_now;
  logic [31:0] host_wdata_now;
  logic        issued_now;
  logic [1:0]  makings_now;
  logic        crossed_now;
  logic [31:0] read_made_now;
  logic        issued_tag_now;
  logic [1:0]  edges_now;
  logic [1:0]  reset_edges_now;
  logic        short_now;
  logic [1:0]  epoch_makings_now;
  logic        held_now;
  logic [1:0]  after_held_now;
  logic        first_held_now;
  logic        taken_now;
  logic        changed_capture_now;

  assign pix_fall    = !pix_rst_n && pix_rst_last;
  assign pix_release = pix_rst_n && !pix_rst_last;
  assign ack_rise    = reg_ack && !ack_last;
  assign issue_now   = xfer_req && !xfer_req_last;

  // An edge of pix_clk acts on the values of the step before it, and the
  // register file's reset in this step undoes what it would take.
  assign made     = pix_rise && pixel_rst_n && making_last;
  assign repeated = pix_rise && pixel_rst_n && repeat_last;
  assign captured = pix_rise && pixel_rst_n && start_last;

  // After a pixel reset that ends within two cfg_clk edges the request held
  // into the abort can be made on the reset register file, and the bridge's
  // next request must then be made too. That pair is the only second making
  // let through.
  assign host_match = command_we_last == host_we && command_addr_last == host_addr
                      && (!host_we || command_wdata_last == host_wdata);
  assign short_pair = epoch_makings == 2'd1 && epoch_short && held && first_held && after_held == 2'd1;

  always_comb begin
    phase_now           = phase;
    host_we_now         = host_we;
    host_addr_now       = host_addr;
    host_wdata_now      = host_wdata;
    issued_now          = issued;
    makings_now         = makings;
    crossed_now         = crossed;
    read_made_now       = read_made;
    issued_tag_now      = issued_tag;
    edges_now           = edges_since_fall;
    reset_edges_now     = reset_edges;
    short_now           = epoch_short;
    epoch_makings_now   = epoch_makings;
    held_now            = held;
    after_held_now      = after_held;
    first_held_now      = first_held;
    taken_now           = taken;
    changed_capture_now = changed_capture;

    // Takings of the register file, of a request issued before this step
    if (captured && xfer_tag_last != issued_tag) begin
      changed_capture_now = 1'b1;
    end
    if (made || repeated) begin
      taken_now = 1'b1;
      if (!command_we_last) begin
        read_made_now = read_value_last;
      end
    end
    if (made) begin
      if (epoch_makings == 2'd0) begin
        first_held_now = held && after_held == 2'd0;
      end
      if (epoch_makings != 2'd3) begin
        epoch_makings_now = epoch_makings + 2'd1;
      end
      if (makings != 2'd3) begin
        makings_now = makings + 2'd1;
      end
    end

    // Edges of cfg_clk since the fall. One in the step of the fall still
    // samples the values from before it.
    if (pix_fall) begin
      edges_now       = 2'd0;
      reset_edges_now = 2'd0;
    end else if (cfg_rise) begin
      if (edges_since_fall != 2'd3) begin
        edges_now = edges_since_fall + 2'd1;
      end
      if (reset_edges != 2'd3) begin
        reset_edges_now = reset_edges + 2'd1;
      end
    end
    if (pix_release) begin
      short_now = reset_edges_now != 2'd3;
    end

    // Host handshake at the bridge
    opening = cfg_rise && request_last && phase == NO_ACCESS;
    if (opening) begin
      phase_now           = OPEN;
      host_we_now         = command_last[40];
      host_addr_now       = command_last[39:32];
      host_wdata_now      = command_last[31:0];
      issued_now          = 1'b0;
      makings_now         = 2'd0;
      crossed_now         = !pix_rst_n || edges_now != 2'd3;
      epoch_makings_now   = 2'd0;
      held_now            = 1'b0;
      first_held_now      = 1'b0;
      taken_now           = 1'b0;
      changed_capture_now = 1'b0;
    end else if (cfg_rise && !request_last && phase != NO_ACCESS) begin
      phase_now = NO_ACCESS;
    end
    if (ack_rise && phase_now == OPEN) begin
      phase_now = ACKED;
    end

    // Requests of the bridge. One on the first two edges of a pixel reset
    // still meets the abort.
    if (issue_now) begin
      issued_now     = 1'b1;
      issued_tag_now = xfer_tag;
      taken_now      = 1'b0;
      if (after_held_now != 2'd2) begin
        after_held_now = after_held_now + 2'd1;
      end
      if (edges_now == 2'd1 || edges_now == 2'd2) begin
        held_now       = 1'b1;
        after_held_now = 2'd0;
      end
    end

    if (pix_fall) begin
      epoch_makings_now   = 2'd0;
      short_now           = 1'b0;
      held_now            = xfer_req && phase_now == OPEN;
      after_held_now      = 2'd0;
      first_held_now      = 1'b0;
      taken_now           = 1'b0;
      changed_capture_now = 1'b0;
      if (phase_now == OPEN) begin
        crossed_now = 1'b1;
      end
    end

    if (!first_step) begin
      assert (!issue_now || phase_now == OPEN);
      if (made || repeated) begin
        assert (phase == OPEN);
        assert (host_match);
        assert (issued);
        assert (!taken);
      end
      if (made) begin
        assert (epoch_makings == 2'd0 || short_pair);
      end
      if (repeated) begin
        assert (epoch_makings != 2'd0 && !short_pair);
      end
      if (ack_rise) begin
        assert (phase == OPEN);
        assert (makings_now != 2'd0);
        if (crossed_now && edges_now != 2'd3) begin
          assert (epoch_makings_now == 2'd0);
        end else if (crossed_now) begin
          assert (epoch_makings_now != 2'd0);
        end
        if (!host_we) begin
          assert (reg_rdata == read_made_now);
        end
      end
    end

`ifdef COVER
    cover (made && short_pair && changed_capture);
    cover (made && short_pair && !changed_capture);
    cover (captured && !xfer_req_last && xfer_tag_last != issued_tag);
    cover (ack_rise && crossed_now && edges_now == 2'd3 && epoch_makings_now == 2'd2 && host_we);
    cover (ack_rise && crossed_now && edges_now == 2'd3 && epoch_makings_now == 2'd2 && !host_we);
    cover (ack_rise && crossed_now && edges_now != 2'd3);
`endif
  end

  // ENVIRONMENT
  always_comb begin
    if (first_step) begin
      assume (!pix_rst_n && !cfg_rst_n && !pix_clk && !cfg_clk);
    end else begin
      assume (cfg_rst_n);
      if (phase_now == OPEN && !reg_ack) begin
        assume (reg_req && {reg_we, reg_addr, reg_wdata} == command_last);
      end
      if (phase == ACKED && cfg_rise && ack_edges == HOST_EDGES - 4'd1) begin
        assume (!request_last);
      end
    end
    if (cfg_rise) begin
      assume (pix_edges == 2'd2 || pix_reset_seen || !pix_rst_n);
    end
  end

  always_ff @(posedge step_clk) begin
    first_step <= 1'b0;
    pix_last <= pix_clk;
    cfg_last <= cfg_clk;
    request_last <= reg_req;
    command_last <= {reg_we, reg_addr, reg_wdata};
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

    pix_rst_last <= pix_rst_n;
    ack_last <= reg_ack;
    xfer_req_last <= xfer_req;
    xfer_tag_last <= xfer_tag;
    start_last <= start;
    making_last <= making;
    repeat_last <= access && repeat_access;
    command_we_last <= command_we;
    command_addr_last <= command_addr;
    command_wdata_last <= command_wdata;
    read_value_last <= read_value;

    phase <= phase_now;
    if (ack_rise) begin
      ack_edges <= 4'd0;
    end else if (cfg_rise && ack_edges != 4'd15) begin
      ack_edges <= ack_edges + 4'd1;
    end
    host_we <= host_we_now;
    host_addr <= host_addr_now;
    host_wdata <= host_wdata_now;
    issued <= issued_now;
    makings <= makings_now;
    crossed <= crossed_now;
    read_made <= read_made_now;
    issued_tag <= issued_tag_now;
    edges_since_fall <= edges_now;
    reset_edges <= reset_edges_now;
    epoch_short <= short_now;
    epoch_makings <= epoch_makings_now;
    held <= held_now;
    after_held <= after_held_now;
    first_held <= first_held_now;
    taken <= taken_now;
    changed_capture <= changed_capture_now;
  end

endmodule
