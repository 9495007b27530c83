module held_request_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real        CFG_PERIOD   = 20.0;
  localparam real        PIX_PERIOD   = 8.695;
  localparam real        SHORT_RESET  = 5.0;
  localparam real        LONG_RESET   = 64.35;    // three cfg_clk cycles and a part
  localparam real        LONG_PIXEL   = 70.45;
  localparam real        LEAD         = 100.0;    // case start to E0
  localparam real        STEP         = 0.5;
  localparam real        NEAR         = 0.05;     // either side of an edge
  localparam real        CLEAR        = 0.01;     // least distance of a reset change from an edge
  localparam int         ACK_TIMEOUT  = 100;
  localparam int         MAX_FAILURES = 40;       // failing cases printed
  localparam logic [7:0] ADDR_APPLY   = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_ENABLES = 8'h05;
  localparam logic [7:0] ADDR_WRITE   = 8'h10;    // ENTRY_0_CMYK
  localparam logic [7:0] ADDR_READ    = 8'h12;    // ENTRY_1_CMYK
  localparam logic [7:0] ADDR_NEXT    = 8'h14;    // ENTRY_2_CMYK

  typedef enum {WRITE, READ, APPLY} operation_t;
  typedef enum {HOLD, WITHDRAW, LOWER_IN_RESET, LOWER_AFTER_RESET} host_mode_t;

  typedef struct {
    operation_t operation;
    host_mode_t mode;
    bit         cfg_reset;
    real        cfg_at;          // fall of cfg_rst_n from E0
    real        cfg_length;
    bit         pix_reset;
    real        pix_at;
    real        pix_length;
    bit         raise_late;      // raised at raise_at from E0, not on the edge before E0
    real        raise_at;
  } case_t;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  regulus_ht dut (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .pix_in_valid(1'b0), .pix_in_data('0), .pix_in_sol(1'b0), .pix_in_eol(1'b0), .pix_in_sof(1'b0),
    .drop_out_ready(1'b1), .test_mode(1'b0), .scan_en(1'b0), .scan_in('0)
  );

  // CLOCKS
  // Each case restarts pix_clk so that its first rising edge after E0
  // falls pix_first after E0, which makes a case depend on its offsets alone.
  real  pix_first;
  real  pix_delay = 4.0;
  event pix_restart;

  initial begin
    #3.1;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  always begin : pix_generator
    fork
      begin
        #(pix_delay);
        forever begin
          pix_clk = 1'b1;
          #(PIX_PERIOD / 2.0);
          pix_clk = 1'b0;
          #(PIX_PERIOD / 2.0);
        end
      end
      @(pix_restart);
    join_any
    disable fork;
    pix_clk = 1'b0;
  end

  // MONITORS
  int unsigned ack_rises;
  int unsigned copies;
  int unsigned write_makings [bit [39:0]];
  bit          pix_fall_seen;
  int          edges_after_fall;
  realtime     last_ack_time;
  int          last_ack_edge;              // edge of the pixel reset that raised reg_ack, 0 before its fall

  always @(posedge reg_ack) begin
    if (reg_ack === 1'b1) begin
      ack_rises++;
      last_ack_time = $realtime;
      last_ack_edge = pix_fall_seen ? edges_after_fall : 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (pix_fall_seen) begin
      edges_after_fall++;
    end
  end

  always @(negedge pix_rst_n) begin
    pix_fall_seen = 1'b1;
    edges_after_fall = 0;
  end

  always @(posedge pix_clk) begin
    if (dut.rst_n === 1'b1) begin
      if (dut.u_regs.write_access === 1'b1) begin
        write_makings[{dut.u_regs.command_addr, dut.u_regs.command_wdata}]++;
      end
      if (dut.copy_now === 1'b1) begin
        copies++;
      end
    end
  end

  // Makings of the command on the port at the next issue, which splits a
  // withdrawn access from the same command raised again
  bit          issue_armed;
  int unsigned makings_at_issue;

  always @(posedge cfg_clk) begin
    if (issue_armed && dut.u_reg_bridge.issue === 1'b1) begin
      issue_armed = 1'b0;
      makings_at_issue = makings_of(reg_addr, reg_wdata);
    end
  end

  function automatic int unsigned makings_of(input logic [7:0] addr, input logic [31:0] data);
    return write_makings.exists({addr, data}) ? write_makings[{addr, data}] : 0;
  endfunction

  function automatic int unsigned checker_errors();
    return dut.u_access_checks.errors;
  endfunction

  // REGISTER MODEL
  // Entry words 0 to 2, as the host expects them
  logic [31:0] model [3] = '{default: '0};
  logic [15:0] serial = 16'd1;
  bit          needs_setup = 1'b1;

  function automatic int slot(input logic [7:0] addr);
    return (addr == ADDR_WRITE || addr == ADDR_READ || addr == ADDR_NEXT) ? (addr - ADDR_WRITE) / 2 : -1;
  endfunction

  function automatic logic [31:0] register_value(input int index);
    case (index)
      0:       return dut.u_regs.staged_color[31:0];
      1:       return dut.u_regs.staged_color[48 +: 32];
      default: return dut.u_regs.staged_color[96 +: 32];
    endcase
  endfunction

  // Unique in the run, with bit 0 set so that it also starts an apply
  function automatic logic [31:0] new_data();
    serial++;
    return {~serial, serial[14:0], 1'b1};
  endfunction

  // HOST
  // A host lowering reg_req after a cfg reset does so in the first cycle
  // after its rise, 1 ns after it or halfway to the next edge if that comes
  // sooner. With +late_lower it lowers it 1 ns after that edge instead, one
  // cycle too late, which the checker must report.
  bit      late_lower;
  realtime last_cfg_rise;

  always @(posedge cfg_clk) begin
    last_cfg_rise = $realtime;
  end

  function automatic real lower_delay();
    real to_edge;
    to_edge = last_cfg_rise + CFG_PERIOD - $realtime;
    return to_edge < 2.0 ? to_edge / 2.0 : 1.0;
  endfunction

  // The host is clocked by cfg_clk and is not reset with the bridge. It
  // raises a request on the edge it is called at and holds it until an edge
  // sees reg_ack, on which it lowers it.
  task automatic raise(input bit we, input logic [7:0] addr, input logic [31:0] data);
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;
  endtask

  task automatic wait_ack(output bit acked, output logic [31:0] rdata);
    acked = 1'b0;
    rdata = 'x;
    for (int edges = 0; edges < ACK_TIMEOUT; edges++) begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        reg_req <= 1'b0;
        return;
      end
    end
    reg_req <= 1'b0;
  endtask

  task automatic settle();
    wait (reg_ack === 1'b0 && pix_rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (6) @(posedge cfg_clk);
  endtask

  // RESULTS
  string       group_name;
  string       case_name;
  string       problems [$];
  int unsigned failing_checks [string];   // failed checks of the group by kind
  int unsigned cases;
  int unsigned passed;
  int unsigned skipped;
  int unsigned failed;
  int unsigned total_cases;
  int unsigned total_failed;
  int unsigned total_skipped;
  int unsigned printed;
  int unsigned unmade_withdrawals;
  realtime     held_ack_offset;            // reg_ack after E0 in the last case
  realtime     case_end;

  function automatic void problem(input string kind, input string message);
    problems.push_back(message);
    failing_checks[kind]++;
  endfunction

  task automatic recover();
    reg_req = 1'b0;
    #3.3;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #50.0;
    pix_rst_n = 1'b1;
    #12.4;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    model = '{default: '0};
    needs_setup = 1'b1;
  endtask

  task automatic close_case(input bit was_skipped);
    cases++;
    total_cases++;
    if (was_skipped) begin
      skipped++;
      total_skipped++;
    end else if (problems.size() == 0) begin
      passed++;
    end else begin
      failed++;
      total_failed++;
      if (printed < MAX_FAILURES) begin
        printed++;
        $display("HELD FAIL %s, %s: %s", group_name, case_name, problems[0]);
        for (int i = 1; i < problems.size() && i < 4; i++) begin
          $display("  and %s", problems[i]);
        end
      end
      recover();
    end
    problems.delete();
    case_end = $realtime;
  endtask

  // A plain access, outside the cases' resets
  task automatic plain_access(input bit we, input logic [7:0] addr, input logic [31:0] data,
                              input logic [31:0] expected);
    int unsigned acks_before;
    int unsigned made_before;
    bit          acked;
    logic [31:0] rdata;

    @(posedge cfg_clk);
    acks_before = ack_rises;
    made_before = makings_of(addr, data);
    raise(we, addr, data);
    wait_ack(acked, rdata);
    wait (reg_ack === 1'b0);
    if (!acked) begin
      problem("acknowledges", $sformatf("access to %02h never acknowledged", addr));
    end else if (ack_rises - acks_before != 1) begin
      problem("acknowledges", $sformatf("access to %02h acknowledged %0d times", addr, ack_rises - acks_before));
    end else if (we && makings_of(addr, data) - made_before != 1) begin
      problem("makings", $sformatf("write to %02h made %0d times", addr, makings_of(addr, data) - made_before));
    end else if (!we && rdata !== expected) begin
      problem("read values", $sformatf("read of %02h returned %h, expected %h", addr, rdata, expected));
    end
    if (we && slot(addr) >= 0) begin
      model[slot(addr)] = data;
    end
  endtask

  // After a pixel reset the staging copy is reset, so the entries enabled
  // for an apply and the word that the reads return are written again. A
  // problem found here counts against the case that follows.
  task automatic setup();
    string name;

    name = case_name;
    case_name = $sformatf("setup before %s", name);
    settle();
    plain_access(1'b1, ADDR_ENABLES, 32'h0000_0001, 'x);
    plain_access(1'b1, ADDR_STATUS, 32'h0000_000e, 'x);
    plain_access(1'b1, ADDR_READ, new_data(), 'x);
    plain_access(1'b0, ADDR_READ, '0, model[1]);
    for (int index = 0; index < 3; index++) begin
      if (register_value(index) !== model[index]) begin
        problem("entry words", $sformatf("setup left entry word %0d at %h, expected %h", index, register_value(index), model[index]));
      end
    end
    needs_setup = 1'b0;
    case_name = name;
  endtask

  // CASE
  // A case raises one access held by the host, with the resets of c, then
  // raises the next access on the first cfg_clk edge after reg_req falls.
  task automatic run_case(input case_t c);
    realtime     start;
    realtime     e0;
    int unsigned errors_before;
    int unsigned copies_before;
    int unsigned acks_at_raise;
    int unsigned acks_at_again;
    int unsigned acks_at_next;
    int unsigned made_before_again;
    logic [31:0] model_before [3];
    bit          held_we;
    logic [7:0]  held_addr;
    logic [31:0] held_data;
    logic [7:0]  next_addr;
    logic [31:0] next_data;
    bit          acked;
    bit          next_acked;
    logic [31:0] rdata;
    logic [31:0] next_rdata;
    int          held_ack_edge;
    int          next_ack_edge;
    bit          cfg_done;
    bit          pix_done;
    bit          cfg_applied;
    bit          pixel_fell;
    real         delay;

    errors_before = checker_errors();
    if (needs_setup) begin
      setup();
    end
    settle();

    // PHASE OF PIX_CLK
    @(posedge cfg_clk);
    start = $realtime;
    e0 = start + LEAD;
    delay = LEAD + pix_first - PIX_PERIOD * $floor((LEAD + pix_first) / PIX_PERIOD);
    pix_delay = delay < 1.0 ? delay + PIX_PERIOD : delay;
    -> pix_restart;

    copies_before = copies;
    model_before = model;
    pix_fall_seen = 1'b0;
    cfg_done = !c.cfg_reset;
    pix_done = !c.pix_reset;
    cfg_applied = 1'b0;

    held_we = c.operation != READ;
    held_addr = c.operation == WRITE ? ADDR_WRITE : c.operation == READ ? ADDR_READ : ADDR_APPLY;
    held_data = c.operation == READ ? '0 : new_data();
    next_addr = c.operation == READ ? ADDR_READ : ADDR_NEXT;
    next_data = new_data();

    // RESETS
    // A cfg reset due after reg_ack rose is left out and the case skipped.
    fork
      if (c.cfg_reset) begin
        #(LEAD + c.cfg_at);
        if (acks_at_raise == ack_rises) begin
          cfg_applied = 1'b1;
          cfg_rst_n = 1'b0;
          #(c.cfg_length);
          cfg_rst_n = 1'b1;
        end
        cfg_done = 1'b1;
      end
      if (c.pix_reset) begin
        #(LEAD + c.pix_at);
        pix_rst_n = 1'b0;
        #(c.pix_length);
        pix_rst_n = 1'b1;
        pix_done = 1'b1;
      end
    join_none

    // HELD ACCESS
    acks_at_raise = ack_rises;
    if (c.raise_late) begin
      #(LEAD + c.raise_at);
      acks_at_raise = ack_rises;
      reg_we = held_we;
      reg_addr = held_addr;
      reg_wdata = held_data;
      reg_req = 1'b1;
    end else begin
      repeat (4) @(posedge cfg_clk);
      acks_at_raise = ack_rises;
      raise(held_we, held_addr, held_data);
    end

    acks_at_again = ack_rises;
    made_before_again = 0;
    if (c.mode == HOLD) begin
      wait_ack(acked, rdata);
    end else begin
      if (c.mode == LOWER_AFTER_RESET) begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        if (late_lower) begin
          @(posedge cfg_clk);
          #1.0;
        end else begin
          #(lower_delay());
        end
      end else begin
        wait (cfg_rst_n === 1'b0);
        #(c.cfg_length / 2.0);
      end
      reg_req = 1'b0;
      @(posedge cfg_clk);
      acks_at_again = ack_rises;
      if (c.mode != WITHDRAW) begin
        issue_armed = 1'b1;
        raise(held_we, held_addr, held_data);
        wait_ack(acked, rdata);
        issue_armed = 1'b0;
        made_before_again = makings_at_issue;
      end
    end
    held_ack_offset = last_ack_time - e0;
    held_ack_edge = last_ack_edge;

    // NEXT ACCESS
    if (c.mode != WITHDRAW) begin
      if (!acked) begin
        problem("acknowledges", "the held access was never acknowledged");
        wait (cfg_done && pix_done);
        close_case(1'b0);
        return;
      end
      @(posedge cfg_clk);
    end
    acks_at_next = ack_rises;
    raise(1'b1, next_addr, next_data);
    wait_ack(next_acked, next_rdata);
    next_ack_edge = last_ack_edge;
    wait (cfg_done && pix_done);
    settle();
    pixel_fell = pix_fall_seen;

    // VERDICT
    if (c.cfg_reset && !cfg_applied) begin
      close_case(1'b1);
      return;
    end
    if (checker_errors() != errors_before) begin
      problem("checker", $sformatf("the access checker reported %0d errors", checker_errors() - errors_before));
    end
    if (c.mode == HOLD) begin
      if (acks_at_next - acks_at_raise != 1) begin
        problem("acknowledges", $sformatf("the held access was acknowledged %0d times", acks_at_next - acks_at_raise));
      end
    end else begin
      if (acks_at_again != acks_at_raise) begin
        problem("acknowledges", "the withdrawn access was acknowledged");
      end
      if (made_before_again > 1) begin
        problem("makings", $sformatf("the withdrawn access was made %0d times", made_before_again));
      end
      if (c.mode != WITHDRAW && acks_at_next - acks_at_again != 1) begin
        problem("acknowledges", $sformatf("the access raised again was acknowledged %0d times", acks_at_next - acks_at_again));
      end
    end
    if (!next_acked) begin
      problem("acknowledges", "the next access was never acknowledged");
    end else if (ack_rises - acks_at_next != 1) begin
      problem("acknowledges", $sformatf("the next access was acknowledged %0d times", ack_rises - acks_at_next));
    end

    // Makings of writes, where no pixel reset allows a second
    if (!pixel_fell) begin
      if (held_we) begin
        if (c.mode == HOLD && makings_of(held_addr, held_data) != 1) begin
          problem("makings", $sformatf("the held write was made %0d times", makings_of(held_addr, held_data)));
        end
        if ((c.mode == LOWER_IN_RESET || c.mode == LOWER_AFTER_RESET)
            && makings_of(held_addr, held_data) - made_before_again != 1) begin
          problem("makings", $sformatf("the write raised again was made %0d times",
                            makings_of(held_addr, held_data) - made_before_again));
        end
      end
      if (makings_of(next_addr, next_data) != 1) begin
        problem("makings", $sformatf("the next write was made %0d times", makings_of(next_addr, next_data)));
      end
      if (c.operation == APPLY && c.mode == HOLD && copies - copies_before != 1) begin
        problem("apply copies", $sformatf("the apply was copied %0d times", copies - copies_before));
      end
    end else if (copies - copies_before > 1) begin
      problem("apply copies", $sformatf("the apply was copied %0d times", copies - copies_before));
    end
    if (c.mode == WITHDRAW) begin
      made_before_again = makings_of(held_addr, held_data);
      if (made_before_again > 1) begin
        problem("makings", $sformatf("the withdrawn access was made %0d times", made_before_again));
      end
      if (made_before_again == 0) begin
        unmade_withdrawals++;
      end
    end

    // Register values by the outcome of a pixel reset
    if (!pixel_fell) begin
      if (c.operation == WRITE && (c.mode != WITHDRAW || made_before_again != 0)) begin
        model[0] = held_data;
      end
      model[slot(next_addr)] = next_data;
    end else begin
      model = '{default: '0};
      if (c.operation == WRITE && held_ack_edge > 2) begin
        model[0] = held_data;
      end
      if (next_ack_edge > 2) begin
        model[slot(next_addr)] = next_data;
      end
      needs_setup = 1'b1;
    end
    if (c.operation == READ) begin
      if (!pixel_fell || held_ack_edge <= 2) begin
        if (rdata !== model_before[1]) begin
          problem("read values", $sformatf("the read returned %h, expected %h", rdata, model_before[1]));
        end
      end else if (rdata !== '0) begin
        problem("read values", $sformatf("the read after the pixel reset returned %h, expected the reset value 0", rdata));
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (register_value(index) !== model[index]) begin
        problem("entry words", $sformatf("entry word %0d holds %h, expected %h", index, register_value(index), model[index]));
      end
    end
    close_case(1'b0);
  endtask

  // SWEEPS
  // Offsets are taken from E0, the first cfg_clk edge that sees a request
  // raised on the edge before it. Every reset change is kept at least 10 ps
  // clear of both clocks' edges, as in the bench.
  real positions [$];

  function automatic real distance_to_grid(input real t, input real origin, input real period);
    real phase;
    phase = (t - origin) / period - $floor((t - origin) / period);
    return (phase < 0.5 ? phase : 1.0 - phase) * period;
  endfunction

  function automatic bit clear_of_edges(input real t);
    return distance_to_grid(t, 0.0, CFG_PERIOD) >= CLEAR && distance_to_grid(t, pix_first, PIX_PERIOD) >= CLEAR;
  endfunction

  function automatic void add_position(input real at, input real length, input real low, input real high);
    while (!clear_of_edges(at) || !clear_of_edges(at + length)) begin
      at += 2.0 * CLEAR;
    end
    if (at <= low || at >= high) begin
      return;
    end
    foreach (positions[i]) begin
      if (positions[i] > at - 0.001 && positions[i] < at + 0.001) begin
        return;
      end
    end
    positions.push_back(at);
  endfunction

  // A grid of step from low, and both sides of every cfg_clk and pix_clk
  // edge for the fall and for the rise of a reset of the given length
  function automatic void sweep(input real low, input real high, input real step, input real length);
    positions.delete();
    for (real at = low + step / 2.0; at < high; at += step) begin
      add_position(at, length, low, high);
    end
    for (int k = -6; k <= 12; k++) begin
      add_position(k * CFG_PERIOD - NEAR, length, low, high);
      add_position(k * CFG_PERIOD + NEAR, length, low, high);
      add_position(k * CFG_PERIOD - length - NEAR, length, low, high);
      add_position(k * CFG_PERIOD - length + NEAR, length, low, high);
    end
    for (int j = -15; j <= 30; j++) begin
      add_position(pix_first + j * PIX_PERIOD - NEAR, length, low, high);
      add_position(pix_first + j * PIX_PERIOD + NEAR, length, low, high);
      add_position(pix_first + j * PIX_PERIOD - length - NEAR, length, low, high);
      add_position(pix_first + j * PIX_PERIOD - length + NEAR, length, low, high);
    end
    positions.sort();
  endfunction

  function automatic case_t plain_case(input operation_t operation);
    case_t c;
    c.operation = operation;
    c.mode = HOLD;
    c.cfg_reset = 1'b0;
    c.cfg_at = 0.0;
    c.cfg_length = SHORT_RESET;
    c.pix_reset = 1'b0;
    c.pix_at = 0.0;
    c.pix_length = SHORT_RESET;
    c.raise_late = 1'b0;
    c.raise_at = 0.0;
    return c;
  endfunction

  function automatic string operation_name(input operation_t operation);
    return operation == WRITE ? "write" : operation == READ ? "read" : "APPLY";
  endfunction

  task automatic open_group(input string name);
    group_name = name;
    failing_checks.delete();
    cases = 0;
    passed = 0;
    skipped = 0;
    failed = 0;
  endtask

  task automatic close_group(input string detail);
    string checks;

    foreach (failing_checks[kind]) begin
      checks = {checks, $sformatf("%s%s %0d", checks == "" ? "" : ", ", kind, failing_checks[kind])};
    end
    if (checks != "") begin
      $display("HELD-REQUEST note: failed checks in %s: %s", group_name, checks);
    end
    $display("HELD-REQUEST %s %s: %0d cases, %0d passed, %0d failed, %0d skipped%s",
             group_name, failed == 0 && cases != 0 ? "PASS" : "FAIL", cases, passed, failed, skipped, detail);
  endtask

  // Reference case, then the sweep of a cfg reset over the held access up to
  // the rise of reg_ack
  task automatic held_group();
    operation_t operations [3] = '{WRITE, READ, APPLY};
    real        lengths [2] = '{SHORT_RESET, LONG_RESET};
    real        ack_at;
    case_t      c;

    open_group("held");
    foreach (operations[o]) begin
      c = plain_case(operations[o]);
      case_name = $sformatf("%s with no reset", operation_name(c.operation));
      run_case(c);
      ack_at = held_ack_offset;
      $display("HELD-REQUEST note: %s acknowledged %0.3f ns after E0 with no reset", operation_name(c.operation), ack_at);
      foreach (lengths[l]) begin
        sweep(-CFG_PERIOD, ack_at, STEP, lengths[l]);
        $display("HELD-REQUEST note: %s, %0.2f ns cfg reset, %0d positions from %0.3f to %0.3f ns",
                 operation_name(c.operation), lengths[l], positions.size(), positions[0], positions[$]);
        foreach (positions[p]) begin
          c.cfg_reset = 1'b1;
          c.cfg_at = positions[p];
          c.cfg_length = lengths[l];
          case_name = $sformatf("%s, %0.2f ns cfg reset at E0%+0.3f ns", operation_name(c.operation), lengths[l], positions[p]);
          run_case(c);
        end
      end
    end
    close_group("");
  endtask

  // A pixel reset that falls in the cfg_clk cycle before or after the issue
  task automatic pixel_issue_group();
    operation_t operations [3] = '{WRITE, READ, APPLY};
    real        lengths [2] = '{SHORT_RESET, LONG_PIXEL};
    case_t      c;

    open_group("pixel_issue");
    foreach (operations[o]) begin
      foreach (lengths[l]) begin
        sweep(-CFG_PERIOD, CFG_PERIOD, STEP, lengths[l]);
        foreach (positions[p]) begin
          c = plain_case(operations[o]);
          c.pix_reset = 1'b1;
          c.pix_at = positions[p];
          c.pix_length = lengths[l];
          case_name = $sformatf("%s, %0.2f ns pixel reset at E0%+0.3f ns", operation_name(c.operation), lengths[l], positions[p]);
          run_case(c);
        end
      end
    end
    close_group("");
  endtask

  // A pixel reset that overlaps a cfg reset placed before the issue, just
  // after it, after the pixel side took the request and after it made it
  task automatic overlap_group();
    operation_t operations [3] = '{WRITE, READ, APPLY};
    real        cfg_places [4] = '{-10.3, 2.3, 12.3, 45.3};
    real        cfg_lengths [2] = '{SHORT_RESET, LONG_RESET};
    real        pix_lengths [2] = '{SHORT_RESET, LONG_PIXEL};
    case_t      c;

    open_group("overlap");
    foreach (operations[o]) begin
      foreach (cfg_places[k]) begin
        foreach (cfg_lengths[m]) begin
          foreach (pix_lengths[n]) begin
            positions.delete();
            for (real shift = -pix_lengths[n] - 5.0; shift < cfg_lengths[m] + 5.0; shift += 1.0) begin
              add_position(cfg_places[k] + shift, pix_lengths[n], -LEAD, 200.0);
            end
            foreach (positions[p]) begin
              c = plain_case(operations[o]);
              c.cfg_reset = 1'b1;
              c.cfg_at = cfg_places[k];
              c.cfg_length = cfg_lengths[m];
              c.pix_reset = 1'b1;
              c.pix_at = positions[p];
              c.pix_length = pix_lengths[n];
              case_name = $sformatf("%s, %0.2f ns cfg reset at E0%+0.3f ns, %0.2f ns pixel reset at E0%+0.3f ns",
                                    operation_name(c.operation), cfg_lengths[m], cfg_places[k], pix_lengths[n], positions[p]);
              run_case(c);
            end
          end
        end
      end
    end
    close_group("");
  endtask

  // A request raised during a cfg reset or in the first cycle after it,
  // for a 5 ns reset with and without a cfg_clk edge inside it
  task automatic raise_group();
    operation_t operations [3] = '{WRITE, READ, APPLY};
    real        lengths [2] = '{SHORT_RESET, LONG_RESET};
    real        cfg_places [2] = '{-12.7, -2.7};
    case_t      c;

    open_group("raise");
    foreach (operations[o]) begin
      foreach (lengths[l]) begin
        foreach (cfg_places[k]) begin
          sweep(cfg_places[k], cfg_places[k] + lengths[l] + 2.0 * CFG_PERIOD, STEP, 0.0);
          foreach (positions[p]) begin
            c = plain_case(operations[o]);
            c.cfg_reset = 1'b1;
            c.cfg_at = cfg_places[k];
            c.cfg_length = lengths[l];
            c.raise_late = 1'b1;
            c.raise_at = positions[p];
            case_name = $sformatf("%s raised at E0%+0.3f ns, %0.2f ns cfg reset at E0%+0.3f ns",
                                  operation_name(c.operation), positions[p], lengths[l], cfg_places[k]);
            run_case(c);
          end
        end
      end
    end
    close_group("");
  endtask

  // A request lowered in a cfg reset or in the first cycle after it, and
  // raised again on the next edge as a new access
  task automatic lower_group();
    operation_t operations [2] = '{WRITE, READ};
    host_mode_t modes [2] = '{LOWER_IN_RESET, LOWER_AFTER_RESET};
    real        lengths [2] = '{SHORT_RESET, LONG_RESET};
    real        ack_at;
    case_t      c;

    open_group("lower");
    foreach (operations[o]) begin
      c = plain_case(operations[o]);
      case_name = $sformatf("%s with no reset", operation_name(c.operation));
      run_case(c);
      ack_at = held_ack_offset;
      foreach (modes[h]) begin
        foreach (lengths[l]) begin
          sweep(-CFG_PERIOD, ack_at, 1.0, lengths[l]);
          foreach (positions[p]) begin
            c.mode = modes[h];
            c.cfg_reset = 1'b1;
            c.cfg_at = positions[p];
            c.cfg_length = lengths[l];
            case_name = $sformatf("%s lowered %0s, %0.2f ns cfg reset at E0%+0.3f ns", operation_name(c.operation),
                                  modes[h] == LOWER_IN_RESET ? "in the reset" : "after the reset", lengths[l], positions[p]);
            run_case(c);
          end
        end
      end
    end
    close_group("");
  endtask

  // Write, read, write and read of one word, back to back (DR24)
  task automatic write_read_group();
    logic [31:0] first;
    logic [31:0] second;
    int unsigned errors_before;

    open_group("write_read_write");
    for (int round = 0; round < 8; round++) begin
      errors_before = checker_errors();
      if (needs_setup) begin
        setup();
      end
      settle();
      @(posedge cfg_clk);
      pix_delay = 0.5 + round * 1.1;
      -> pix_restart;
      first = new_data();
      second = new_data();
      case_name = $sformatf("round %0d", round);
      plain_access(1'b1, ADDR_WRITE, first, 'x);
      plain_access(1'b0, ADDR_WRITE, '0, first);
      plain_access(1'b1, ADDR_WRITE, second, 'x);
      plain_access(1'b0, ADDR_WRITE, '0, second);
      settle();
      if (checker_errors() != errors_before) begin
        problem("checker", $sformatf("the access checker reported %0d errors", checker_errors() - errors_before));
      end
      for (int index = 0; index < 3; index++) begin
        if (register_value(index) !== model[index]) begin
          problem("entry words", $sformatf("entry word %0d holds %h, expected %h", index, register_value(index), model[index]));
        end
      end
      close_case(1'b0);
    end
    close_group("");
  endtask

  // A write to ENTRY_9_CMYK from the power-up reset, with no reset and with
  // a 5 ns pixel reset that falls in the cycle before reg_ack rises, so that
  // the reset clears the write made before it. This is the counterexample
  // of the port proof for sign-off's mutant 29, in which the register file
  // starts the access again while its acknowledge is up.
  task automatic first_write_group();
    localparam logic [7:0]  ADDR_ENTRY_9 = 8'h22;
    localparam logic [31:0] DATA         = 32'h8000_0000;
    int unsigned errors_before;
    int unsigned acks_before;
    int unsigned made_before;
    bit          acked;
    logic [31:0] rdata;
    logic [31:0] expected;

    open_group("first_write");
    for (int round = 0; round < 2; round++) begin
      recover();
      errors_before = checker_errors();
      case_name = round == 0 ? "write with no reset" : "write with a pixel reset before reg_ack";
      @(posedge cfg_clk);
      pix_delay = pix_first;
      -> pix_restart;
      @(posedge cfg_clk);
      acks_before = ack_rises;
      made_before = makings_of(ADDR_ENTRY_9, DATA);
      raise(1'b1, ADDR_ENTRY_9, DATA);
      if (round == 1) begin
        fork
          begin
            wait (dut.u_reg_bridge.state === 3'd3);
            #3.3 pix_rst_n = 1'b0;
            #(SHORT_RESET) pix_rst_n = 1'b1;
          end
        join_none
      end
      wait_ack(acked, rdata);
      settle();
      expected = round == 0 ? DATA : '0;
      if (checker_errors() != errors_before) begin
        problem("checker", $sformatf("the access checker reported %0d errors", checker_errors() - errors_before));
      end
      if (!acked || ack_rises - acks_before != 1) begin
        problem("acknowledges", $sformatf("the write was acknowledged %0d times", ack_rises - acks_before));
      end
      if (makings_of(ADDR_ENTRY_9, DATA) - made_before != 1) begin
        problem("makings", $sformatf("the write was made %0d times", makings_of(ADDR_ENTRY_9, DATA) - made_before));
      end
      if (dut.u_regs.staged_color[9*48 +: 32] !== expected) begin
        problem("entry words", $sformatf("ENTRY_9_CMYK holds %h, expected %h", dut.u_regs.staged_color[9*48 +: 32], expected));
      end
      close_case(1'b0);
    end
    recover();
    close_group("");
  endtask

  // A write or APPLY acknowledged on the first or second cfg_clk edge of a
  // 5 ns pixel reset, as the bridge leaves CONFIRM_FIRST or CONFIRM_SECOND.
  // The host lowers reg_req on the edge after it sees reg_ack, or holds it
  // ten cycles longer, which the handshake allows. The access was made
  // before the reset, which undoes it, and nothing may be made after it.
  // This is the counterexample of the register-port proof with a host that
  // lowers reg_req on the eighth edge after reg_ack rose: the abort returns
  // the bridge to IDLE, which issues the held request again.
  task automatic slow_host_group();
    operation_t  operations [2] = '{WRITE, APPLY};
    logic [2:0]  states [2] = '{3'd2, 3'd3};
    int          holds [2] = '{0, 10};
    int unsigned errors_before;
    int unsigned acks_before;
    int unsigned made_before;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          acked;
    int          ack_edge;

    open_group("slow_host");
    foreach (operations[o]) begin
      foreach (states[s]) begin
        foreach (holds[h]) begin
          case_name = $sformatf("%s, pixel reset in %0s, reg_req held %0d cycles after reg_ack",
                                operation_name(operations[o]), states[s] == 3'd2 ? "CONFIRM_FIRST" : "CONFIRM_SECOND",
                                holds[h] + 1);
          errors_before = checker_errors();
          if (needs_setup) begin
            setup();
          end
          settle();
          @(posedge cfg_clk);
          pix_delay = pix_first;
          -> pix_restart;
          @(posedge cfg_clk);
          pix_fall_seen = 1'b0;
          addr = operations[o] == WRITE ? ADDR_WRITE : ADDR_APPLY;
          data = new_data();
          acks_before = ack_rises;
          made_before = makings_of(addr, data);
          raise(1'b1, addr, data);
          fork
            begin
              wait (dut.u_reg_bridge.state === states[s]);
              #3.3 pix_rst_n = 1'b0;
              #(SHORT_RESET) pix_rst_n = 1'b1;
            end
          join_none

          acked = 1'b0;
          for (int edges = 0; edges < ACK_TIMEOUT && !acked; edges++) begin
            @(posedge cfg_clk);
            acked = reg_ack === 1'b1;
          end
          ack_edge = last_ack_edge;
          repeat (holds[h]) @(posedge cfg_clk);
          reg_req <= 1'b0;
          settle();
          repeat (10) @(posedge cfg_clk);

          if (!acked) begin
            problem("acknowledges", "the access was never acknowledged");
          end else if (ack_edge < 1 || ack_edge > 2) begin
            problem("placement", $sformatf("reg_ack rose on edge %0d of the pixel reset, not on the first or second", ack_edge));
          end
          if (checker_errors() != errors_before) begin
            problem("checker", $sformatf("the access checker reported %0d errors", checker_errors() - errors_before));
          end
          if (ack_rises - acks_before != 1) begin
            problem("acknowledges", $sformatf("the access was acknowledged %0d times", ack_rises - acks_before));
          end
          if (makings_of(addr, data) - made_before != 1) begin
            problem("makings", $sformatf("the access was made %0d times", makings_of(addr, data) - made_before));
          end
          if (operations[o] == WRITE && register_value(0) !== '0) begin
            problem("entry words", $sformatf("entry word 0 holds %h after the pixel reset, expected 0", register_value(0)));
          end
          if (operations[o] == APPLY && dut.u_regs.apply_refused !== 1'b0) begin
            problem("apply refused", "APPLY_REFUSED is set after the pixel reset with no APPLY written since");
          end
          model = '{default: '0};
          needs_setup = 1'b1;
          close_case(1'b0);
        end
      end
    end
    close_group("");
  endtask

  // DR25: an access issued and withdrawn by a cfg reset, often before the
  // pixel side made it, then lowered; the next write must be made
  task automatic withdrawn_group();
    real   lengths [2] = '{SHORT_RESET, LONG_RESET};
    case_t c;

    open_group("withdrawn");
    unmade_withdrawals = 0;
    foreach (lengths[l]) begin
      sweep(0.0, 25.0, 0.25, lengths[l]);
      foreach (positions[p]) begin
        c = plain_case(WRITE);
        c.mode = WITHDRAW;
        c.cfg_reset = 1'b1;
        c.cfg_at = positions[p];
        c.cfg_length = lengths[l];
        case_name = $sformatf("write withdrawn by a %0.2f ns cfg reset at E0%+0.3f ns", lengths[l], positions[p]);
        run_case(c);
      end
    end
    if (unmade_withdrawals == 0) begin
      $display("HELD FAIL withdrawn: no withdrawn write went unmade, so the case of DR25 was never reached");
      failed++;
      total_failed++;
    end
    close_group($sformatf(", %0d withdrawn writes not made", unmade_withdrawals));
  endtask

  // A case that hangs ends the run with no verdict of PASS
  initial begin
    forever begin
      #10000.0;
      if ($realtime - case_end > 50000.0) begin
        $display("HELD FAIL %s, %s: no verdict after %0.0f ns", group_name, case_name, $realtime - case_end);
        $display("HELD-REQUEST FAIL: the run hung");
        $finish;
      end
    end
  end

  // RUN
  initial begin
    string group;

    if (!$value$plusargs("group=%s", group)) begin
      group = "held";
    end
    late_lower = $test$plusargs("late_lower");
    if (!$value$plusargs("pix_first=%f", pix_first)) begin
      pix_first = 4.0;
    end
    #101.3 pix_rst_n = 1'b1;
    #12.4 cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    case (group)
      "held":             held_group();
      "pixel_issue":      pixel_issue_group();
      "overlap":          overlap_group();
      "raise":            raise_group();
      "lower":            lower_group();
      "write_read_write": write_read_group();
      "withdrawn":        withdrawn_group();
      "first_write":      first_write_group();
      "slow_host":        slow_host_group();
      default: begin
        $display("HELD-REQUEST FAIL: no group %s", group);
        total_failed++;
      end
    endcase

    $display("HELD-REQUEST %s: group %s at pix_first %0.2f ns, %0d cases, %0d failed, %0d skipped",
             total_failed == 0 && total_cases != 0 ? "PASS" : "FAIL", group, pix_first, total_cases,
             total_failed, total_skipped);
    $finish;
  end

endmodule
