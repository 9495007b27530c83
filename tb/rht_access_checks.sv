module rht_access_checks (
  input logic        cfg_clk,
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        cfg_rst_n,
  input logic        bridge_rst_n,
  input logic        pixel_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [2:0]  bridge_state,
  input logic        bridge_issue,
  input logic        bridge_request,
  input logic        making,
  input logic        command_we,
  input logic [7:0]  command_addr,
  input logic [31:0] command_wdata
);

  localparam int         MAX_MESSAGES = 20;
  localparam logic [2:0] BRIDGE_LAST  = 3'd4;     // DONE, the highest state of the bridge

  typedef enum {NO_ACCESS, OPEN, ACKED, WITHDRAWN, CLOSED} phase_t;

  // RUN FIGURES
  int unsigned accesses;
  int unsigned crossed_accesses;
  int unsigned withdrawn_accesses;
  int unsigned made_times [0:3];        // accesses by their count of makings, 3 and more in the last
  int unsigned short_repeats;
  int unsigned largest;
  int unsigned errors;

  // ACCESS IN HAND
  phase_t      phase;
  int unsigned index;
  realtime     open_time;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  bit          crossed;
  bit          cfg_reset_seen;
  int unsigned issues;                  // requests of the bridge for this access
  int unsigned makings;
  int unsigned resets;                  // pixel resets that reached it

  // SINCE THE LAST PIXEL RESET FELL
  int unsigned epoch_makings;
  int unsigned epoch_first_issue;
  int unsigned epoch_held_issue;        // last request before the abort, 0 for none
  bit          epoch_short;
  int unsigned previous_epoch_makings;
  realtime     fall_time;
  int unsigned edges_since_fall;

  realtime     last_cfg_edge;
  realtime     cfg_period;

  initial begin
    phase = NO_ACCESS;
    accesses = 0;
    crossed_accesses = 0;
    withdrawn_accesses = 0;
    made_times = '{default: 0};
    short_repeats = 0;
    largest = 0;
    errors = 0;
    epoch_makings = 0;
    epoch_held_issue = 0;
    epoch_short = 1'b0;
    previous_epoch_makings = 0;
    fall_time = 0.0;
    edges_since_fall = 1000;            // far from any reset
    last_cfg_edge = -1.0;
    cfg_period = 0.0;
  end

  function automatic string describe();
    return $sformatf("access %0d (%0s %02h, requested at %0.3f ns)", index,
                     access_we ? "write" : "read", access_addr, open_time);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $error("ACCESS: at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void tally();
    made_times[makings < 3 ? makings : 3]++;
    if (makings > largest) begin
      largest = makings;
    end
  endfunction

  // HOST HANDSHAKE AT THE BRIDGE
  // An access that opens on the first or second cfg_clk edge of a pixel
  // reset still meets its abort, so it counts as crossing that reset.
  function automatic void open_access();
    if (phase == WITHDRAWN) begin
      tally();
    end
    accesses++;
    index = accesses;
    phase = OPEN;
    open_time = $realtime;
    access_we = reg_we;
    access_addr = reg_addr;
    access_wdata = reg_wdata;
    crossed = pix_rst_n !== 1'b1 || edges_since_fall <= 2;
    cfg_reset_seen = 1'b0;
    issues = 0;
    makings = 0;
    resets = crossed;
    epoch_makings = 0;
    epoch_first_issue = 0;
    epoch_held_issue = 0;
    previous_epoch_makings = 0;
    if ($isunknown({reg_we, reg_addr}) || (reg_we && $isunknown(reg_wdata))) begin
      report($sformatf("%s: command unknown", describe()));
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (last_cfg_edge >= 0.0) begin
      cfg_period = $realtime - last_cfg_edge;
    end
    last_cfg_edge = $realtime;
    edges_since_fall++;

    if (cfg_rst_n === 1'b1 && $isunknown({reg_req, reg_ack})) begin
      report("reg_req or reg_ack unknown");
    end else if (!$isunknown(reg_req)) begin
      case (phase)
        NO_ACCESS, CLOSED, WITHDRAWN: begin
          if (reg_req) begin
            open_access();
          end
        end
        OPEN: begin
          if (!reg_req) begin
            if (!cfg_reset_seen) begin
              report($sformatf("%s: reg_req fell before reg_ack with no cfg reset", describe()));
            end
            phase = WITHDRAWN;
            withdrawn_accesses++;
            crossed_accesses += crossed;
          end
        end
        ACKED: begin
          if (!reg_req && reg_ack === 1'b0) begin
            phase = CLOSED;
          end
        end
        default: report("the checker's own phase is unknown");
      endcase
    end

    // The abort takes effect on the third edge of a pixel reset, so a request
    // issued on the first two is held through the reset like an earlier one.
    if (bridge_rst_n === 1'b1) begin
      if ($isunknown({bridge_state, bridge_issue}) || bridge_state > BRIDGE_LAST) begin
        report($sformatf("bridge state %b, issue %b", bridge_state, bridge_issue));
      end else if (bridge_issue) begin
        if (phase == OPEN) begin
          issues++;
          if (edges_since_fall <= 2) begin
            epoch_held_issue = issues;
          end
        end else begin
          report("the bridge issued a request with no host access open");
        end
      end
    end else if (cfg_rst_n === 1'b1 && $isunknown(bridge_rst_n)) begin
      report("the bridge's reset is unknown");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (phase == OPEN) begin
      cfg_reset_seen = 1'b1;
    end
  end

  // ACKNOWLEDGE
  // An acknowledge on the first two cfg_clk edges of a pixel reset reports
  // the making before the reset, and nothing may be made after it.
  always @(posedge reg_ack) begin
    if (phase != OPEN) begin
      if (reg_ack === 1'b1) begin
        report("reg_ack rose with no host access open");
      end
    end else begin
      phase = ACKED;
      crossed_accesses += crossed;
      tally();
      if (makings == 0) begin
        report($sformatf("%s: acknowledged but never made", describe()));
      end else if (resets > 0 && edges_since_fall <= 2) begin
        if (previous_epoch_makings == 0 || epoch_makings != 0) begin
          report($sformatf("%s: acknowledged on cfg_clk edge %0d of a pixel reset, made %0d times before it and %0d after it",
                           describe(), edges_since_fall, previous_epoch_makings, epoch_makings));
        end
      end else if (resets > 0 && epoch_makings == 0) begin
        report($sformatf("%s: acknowledged with no making after the pixel reset", describe()));
      end
    end
  end

  // PIXEL RESET
  always @(negedge pix_rst_n) begin
    fall_time = $realtime;
    edges_since_fall = 0;
    previous_epoch_makings = epoch_makings;
    epoch_makings = 0;
    epoch_first_issue = 0;
    epoch_short = 1'b0;
    epoch_held_issue = 0;
    if (phase == OPEN || phase == WITHDRAWN) begin
      epoch_held_issue = bridge_request === 1'b1 ? issues : 0;
      resets++;
    end
    if (phase == OPEN) begin
      crossed = 1'b1;
    end
  end

  always @(posedge pix_rst_n) begin
    epoch_short = cfg_period > 0.0 && $realtime - fall_time < 3.0 * cfg_period;
  end

  // MAKINGS ON THE PIXEL SIDE
  function automatic void count_making();
    if (command_we !== access_we || command_addr !== access_addr
        || (access_we && command_wdata !== access_wdata)) begin
      report($sformatf("%s: the register file made %0s %02h", describe(),
                       command_we ? "a write to" : "a read of", command_addr));
    end
    if (issues == 0) begin
      report($sformatf("%s: made before the bridge requested it", describe()));
    end
    makings++;

    // A pixel reset under three cfg_clk cycles can end before the abort
    // reaches the bridge. The request held through it is then made on the
    // reset file, and made once more when the bridge requests it again, so
    // that pair is the only second making let through.
    if (epoch_makings == 0) begin
      epoch_first_issue = issues;
    end else if (epoch_makings == 1 && epoch_short && epoch_held_issue != 0
                 && epoch_first_issue == epoch_held_issue && issues == epoch_first_issue + 1) begin
      short_repeats++;
    end else begin
      report($sformatf("%s: made %0d times %0s", describe(), epoch_makings + 1,
                       resets == 0 ? "with no pixel reset between" : "since the last pixel reset"));
    end
    epoch_makings++;
  endfunction

  always @(posedge pix_clk) begin
    if (pixel_rst_n === 1'b1) begin
      if ($isunknown(making)) begin
        report("the register file's access strobe is unknown");
      end else if (making) begin
        case (phase)
          OPEN, WITHDRAWN: count_making();
          ACKED: report($sformatf("%s: made again after reg_ack rose", describe()));
          default: report($sformatf("the register file made %0s %02h with no host access open",
                                    command_we ? "a write to" : "a read of", command_addr));
        endcase
      end
    end else if (pix_rst_n === 1'b1 && $isunknown(pixel_rst_n)) begin
      report("the pixel domain's reset is unknown");
    end
  end

  // SUMMARY
  final begin
    if (phase == WITHDRAWN) begin
      tally();
    end
    if (phase == OPEN) begin
      report($sformatf("%s: still open at the end of the run", describe()));
    end
    if (accesses == 0) begin
      report("no host access was seen");
    end
    $display("ACCESS CHECKS %0s: %0d accesses, %0d across a pixel reset, %0d withdrawn by a cfg reset, largest count %0d (made 0, 1, 2, 3 or more times: %0d, %0d, %0d, %0d), %0d repeated after a short pixel reset, %0d errors",
             errors == 0 ? "PASS" : "FAIL", accesses, crossed_accesses, withdrawn_accesses, largest,
             made_times[0], made_times[1], made_times[2], made_times[3], short_repeats, errors);
  end

endmodule

bind regulus_ht rht_access_checks u_access_checks (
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
  .making        (u_regs.access),
  .command_we    (u_regs.command_we),
  .command_addr  (u_regs.command_addr),
  .command_wdata (u_regs.command_wdata)
);
