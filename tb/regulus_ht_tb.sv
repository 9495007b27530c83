module regulus_ht_tb;

  // The stimulus is placed to fractions of a nanosecond, and a simulator's
  // own default precision can be a whole one.
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PIXELS   = 32768;
  localparam int MAX_WORDS    = 16384;
  localparam int MAX_ERRORS   = 20;
  localparam int STALL_LIMIT  = 40000;      // pixel cycles without progress
  localparam int ACCESS_LIMIT = 2000;       // cfg cycles for one register access
  localparam real CFG_HALF    = 10.0;
  localparam real PIX_START   = 1.0;        // first step of each clock generator
  localparam real CFG_START   = 3.1;
  localparam real WATCHDOG_NS = 4.0e6;

  // COMMAND CODES
  localparam logic [31:0] OP_END           = 32'h00;
  localparam logic [31:0] OP_WRITE         = 32'h01;
  localparam logic [31:0] OP_READ          = 32'h02;
  localparam logic [31:0] OP_READ_EITHER   = 32'h03;
  localparam logic [31:0] OP_FEED          = 32'h04;
  localparam logic [31:0] OP_WAIT_ACCEPTED = 32'h05;
  localparam logic [31:0] OP_WAIT_OUTPUTS  = 32'h06;
  localparam logic [31:0] OP_WAIT_CYCLES   = 32'h07;
  localparam logic [31:0] OP_RATE          = 32'h08;
  localparam logic [31:0] OP_DRAIN         = 32'h09;
  localparam logic [31:0] OP_LIMIT         = 32'h0A;
  localparam logic [31:0] OP_SKIP_OUTPUTS  = 32'h0B;
  localparam logic [31:0] OP_PIXEL_RESET   = 32'h0C;
  localparam logic [31:0] OP_CFG_CUT       = 32'h0D;
  localparam logic [31:0] OP_CFG_RESET     = 32'h0E;
  localparam logic [31:0] OP_RACE          = 32'h0F;
  localparam logic [31:0] OP_FIGURE        = 32'h10;
  localparam logic [31:0] OP_STOPPED_RESET = 32'h11;
  localparam logic [31:0] OP_APPLY_RACE    = 32'h12;
  localparam logic [31:0] OP_SHORT_RESET   = 32'h13;

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_APPLY        = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_ENTRY_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_ENTRY_0_CMYK = 8'h10;

  // PORTS
  logic        pix_clk;
  logic        cfg_clk;
  logic        pix_rst_n;
  logic        cfg_rst_n;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [47:0] pix_in_data;
  logic        pix_in_sol;
  logic        pix_in_eol;
  logic        pix_in_sof;
  logic        drop_out_valid;
  logic        drop_out_ready;
  logic [11:0] drop_out_code;
  logic        drop_out_sol;
  logic        drop_out_eol;
  logic        drop_out_sof;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  regulus_ht dut (
    .pix_clk        (pix_clk),
    .cfg_clk        (cfg_clk),
    .pix_rst_n      (pix_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sol     (pix_in_sol),
    .pix_in_eol     (pix_in_eol),
    .pix_in_sof     (pix_in_sof),
    .drop_out_valid (drop_out_valid),
    .drop_out_ready (drop_out_ready),
    .drop_out_code  (drop_out_code),
    .drop_out_sol   (drop_out_sol),
    .drop_out_eol   (drop_out_eol),
    .drop_out_sof   (drop_out_sof),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  real         pix_period;
  real         pix_half;            // as the generator waits it, in whole picoseconds
  real         cfg_pulse;           // +cfg_pulse_ns: the length of every cfg reset of the run
  int          errors;
  bit          checks_on;
  realtime     last_pix_rise;
  bit          pix_clk_stopped;     // holds pix_clk low, for resets taken with no clock edge
  int unsigned reset_placements;
  int unsigned placements_moved;
  real         most_moved;

  logic [51:0] pixel_mem    [0:MAX_PIXELS-1];
  logic [14:0] expected_mem [0:MAX_PIXELS-1];
  logic [31:0] command_mem  [0:MAX_WORDS-1];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("Too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("reset placements: %0d of %0d moved clear of the clock edges, by at most %0.3f ns",
             placements_moved, reset_placements, most_moved);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    // The run ends with this time step, so the caller must not go on to read
    // commands past the end of its file.
    forever @(posedge pix_clk);
  endtask

  // CLOCKS
  initial begin
    pix_clk = 1'b0;
    last_pix_rise = 0.0;
    #(PIX_START);
    forever begin
      #(pix_half);
      if (!pix_clk_stopped) begin
        pix_clk = 1'b1;
        last_pix_rise = $realtime;
      end
      #(pix_half);
      pix_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_START);
    forever begin
      #(CFG_HALF);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // PIXEL SOURCE
  int unsigned feed_pointer;
  int unsigned feed_limit;
  int unsigned accepted;
  longint      pix_cycle;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned burst_mode;
  int unsigned burst_left;
  logic [31:0] input_random;
  logic [31:0] output_random;

  always @(posedge pix_clk) begin
    pix_cycle++;
    if (pix_in_valid && pix_in_ready === 1'b1 && pix_rst_n) begin
      accepted++;
      feed_pointer++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = pix_cycle;
      end
      last_accept_cycle = pix_cycle;
    end
    input_random = xorshift(input_random);
    if (feed_pointer < feed_limit && (input_random % 100) < valid_percent) begin
      pix_in_valid <= 1'b1;
      {pix_in_sof, pix_in_eol, pix_in_sol, pix_in_data} <= pixel_mem[feed_pointer][50:0];
    end else begin
      // Offer garbage behind a low valid, so that nothing may sample it
      pix_in_valid <= 1'b0;
      {pix_in_sof, pix_in_eol, pix_in_sol} <= input_random[2:0];
      pix_in_data <= {input_random[15:0], xorshift(input_random)};
    end
  end

  // DROP CODE CHECKER
  int unsigned output_pointer;
  int unsigned output_limit;
  int unsigned codes_checked;
  int unsigned quiet_cycles;
  bit          free_codes;          // codes go to the apply race, which checks them itself
  bit          free_code_seen;
  logic [14:0] free_code;

  always @(posedge pix_clk) begin
    logic [14:0] expected;
    logic [14:0] received;
    if (checks_on && pix_rst_n && drop_out_valid === 1'b1 && drop_out_ready) begin
      received = {drop_out_sof, drop_out_eol, drop_out_sol, drop_out_code};
      if (free_codes) begin
        free_code = received;
        free_code_seen = 1'b1;
        output_pointer++;
        codes_checked++;
      end else if (output_pointer >= output_limit) begin
        fail($sformatf("unexpected drop code %03h (sof %b eol %b sol %b) after code %0d",
                       drop_out_code, drop_out_sof, drop_out_eol, drop_out_sol, output_limit));
      end else begin
        expected = expected_mem[output_pointer];
        if (received !== expected) begin
          fail($sformatf("code %0d: got %03h sof %b eol %b sol %b, expected %03h sof %b eol %b sol %b",
                         output_pointer, drop_out_code, drop_out_sof, drop_out_eol, drop_out_sol,
                         expected[11:0], expected[14], expected[13], expected[12]));
        end
        output_pointer++;
        codes_checked++;
      end
    end
    quiet_cycles = (drop_out_valid === 1'b0) ? quiet_cycles + 1 : 0;

    output_random = xorshift(output_random);
    if (burst_left > 0) begin
      burst_left--;
      drop_out_ready <= 1'b0;
    end else if (burst_mode != 0 && output_random[31:26] == 6'd0) begin
      burst_left = 10 + int'(output_random[7:0]) % 90;
      drop_out_ready <= 1'b0;
    end else begin
      drop_out_ready <= (output_random % 100) < ready_percent;
    end
  end

  // STREAM RULES
  bit ready_closed;                 // disabled or reset: pix_in_ready must stay low
  bit valid_closed;                 // after a pixel reset: no drop code until enabled

  assert property (@(posedge pix_clk) disable iff (!checks_on)
                   !pix_rst_n |-> pix_in_ready === 1'b0 && drop_out_valid === 1'b0)
    else fail("pix_in_ready or drop_out_valid high during the pixel reset");

  assert property (@(posedge pix_clk) disable iff (!checks_on || !pix_rst_n)
                   ready_closed |-> pix_in_ready === 1'b0)
    else fail("pix_in_ready high while the block is disabled or not yet enabled");

  assert property (@(posedge pix_clk) disable iff (!checks_on || !pix_rst_n)
                   valid_closed |-> drop_out_valid === 1'b0)
    else fail("drop_out_valid high after a pixel reset before the block was enabled");

  assert property (@(posedge pix_clk) disable iff (!checks_on)
                   !$isunknown({pix_in_ready, drop_out_valid}))
    else fail("pix_in_ready or drop_out_valid unknown");

  assert property (@(posedge pix_clk) disable iff (!checks_on)
                   drop_out_valid === 1'b1 |-> !$isunknown({drop_out_code, drop_out_sol, drop_out_eol, drop_out_sof}))
    else fail("drop code or flags unknown while valid");

  always @(negedge pix_rst_n) begin
    if (checks_on) begin
      #1.0;
      if (pix_in_ready !== 1'b0 || drop_out_valid !== 1'b0) begin
        fail("pix_in_ready or drop_out_valid did not fall with the pixel reset");
      end
    end
  end

  property code_held;
    @(posedge pix_clk) disable iff (!pix_rst_n || !checks_on)
      drop_out_valid && !drop_out_ready |=>
        drop_out_valid && $stable({drop_out_code, drop_out_sol, drop_out_eol, drop_out_sof});
  endproperty

  assert property (code_held)
    else fail("an offered drop code changed or was withdrawn before it was taken");

  // REGISTER HOST
  typedef enum logic [1:0] {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_LOW} host_state_t;

  host_state_t host_state;
  bit          host_start;
  bit          host_we;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_acked;
  realtime     host_ack_time;
  int unsigned host_done;
  logic [31:0] host_random;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_req <= 1'b0;
      host_state = HOST_IDLE;
    end else begin
      host_random = xorshift(host_random);
      case (host_state)
        HOST_IDLE: begin
          if (host_start) begin
            host_start = 1'b0;
            host_acked = 1'b0;
            reg_req <= 1'b1;
            reg_we <= host_we;
            reg_addr <= host_addr;
            reg_wdata <= host_wdata;
            host_state = HOST_WAIT_ACK;
          end else begin
            reg_we <= host_random[0];
            reg_addr <= host_random[15:8];
            reg_wdata <= xorshift(host_random);
          end
        end
        HOST_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            host_rdata = reg_rdata;
            host_acked = 1'b1;
            host_ack_time = $realtime;
            reg_req <= 1'b0;
            host_state = HOST_WAIT_LOW;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            host_done++;
            host_state = HOST_IDLE;
          end
        end
      endcase
    end
  end

  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int unsigned done_before;
    int cycles;
    done_before = host_done;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_start = 1'b1;
    cycles = 0;
    while (host_done == done_before) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("register access to %02h never completed", addr));
        finish_run();
      end
    end
    rdata = host_rdata;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    if (addr == ADDR_CTRL && data[0]) begin
      ready_closed = 1'b0;
      valid_closed = 1'b0;
    end
    access(1'b1, addr, data, unused);
    if (addr == ADDR_CTRL && !data[0]) begin
      ready_closed = 1'b1;
    end
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'h0, data);
  endtask

  // STIMULUS TIMING
  // A reset that changes in the same time step as a rising clock edge races
  // the flops that sample it, and the simulator may order the two either way.
  realtime last_cfg_edge = -1.0;
  realtime last_pix_edge = -1.0;
  realtime last_reset_change = -1.0;

  always @(posedge cfg_clk) begin
    last_cfg_edge = $realtime;
    if (last_reset_change == $realtime) begin
      fail("a reset changed in the same time step as a cfg_clk edge");
    end
  end

  always @(posedge pix_clk) begin
    last_pix_edge = $realtime;
    if (last_reset_change == $realtime) begin
      fail("a reset changed in the same time step as a pix_clk edge");
    end
  end

  always @(pix_rst_n or cfg_rst_n) begin
    last_reset_change = $realtime;
    if (last_cfg_edge == $realtime || last_pix_edge == $realtime) begin
      fail("a reset changed in the same time step as a clock edge");
    end
  end

  // RESET PLACEMENT
  // A reset change is moved to the first picosecond at or after its planned
  // time that lies at least EDGE_CLEARANCE from every edge of both clocks,
  // and a pulse is moved whole so that it keeps its length. The edges are
  // predicted on the generators' own grids, which pix_clk keeps while it is
  // stopped.
  localparam real EDGE_CLEARANCE = 0.010;

  function automatic real grid_distance(input realtime t, input real origin, input real half);
    real steps;
    steps = (t - origin) / half;
    steps -= $floor(steps + 0.5);
    return (steps < 0.0 ? -steps : steps) * half;
  endfunction

  function automatic bit near_clock_edge(input realtime t);
    return grid_distance(t, PIX_START, pix_half) < EDGE_CLEARANCE
        || grid_distance(t, CFG_START, CFG_HALF) < EDGE_CLEARANCE;
  endfunction

  // Waits delay_ns, or a little longer, for a reset that changes now and
  // changes back length_ns later (0 for a single change)
  task automatic wait_reset_time(input real delay_ns, input real length_ns);
    realtime planned;
    realtime placed;
    planned = $realtime + delay_ns;
    placed = planned;
    while (near_clock_edge(placed) || near_clock_edge(placed + length_ns)) begin
      placed += 0.001;
    end
    reset_placements++;
    if (placed > planned) begin
      placements_moved++;
      if (placed - planned > most_moved) begin
        most_moved = placed - planned;
      end
    end
    #(placed - $realtime);
  endtask

  // REGISTER PORT RULES
  int unsigned pix_reset_edges;

  // A pixel reset reaches the bridge through two synchronizers, so an
  // acknowledge may still rise on the first two cfg_clk edges of the reset.
  always @(posedge reg_ack) begin
    if (checks_on && !cfg_rst_n) begin
      fail("reg_ack rose during the cfg reset");
    end
    if (checks_on && !pix_rst_n && pix_reset_edges > 2) begin
      fail($sformatf("reg_ack rose on cfg_clk edge %0d of the pixel reset", pix_reset_edges));
    end
  end

  always @(negedge cfg_rst_n) begin
    if (checks_on) begin
      #1.0;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack did not fall with the cfg reset");
      end
    end
  end

  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   !cfg_rst_n |-> reg_ack === 1'b0)
    else fail("reg_ack high during the cfg reset");

  // The abort crosses a reset synchronizer and a two-flop synchronizer.
  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   pix_reset_edges >= 3 |-> reg_ack === 1'b0)
    else fail("reg_ack high during the pixel reset");

  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   reg_ack !== 1'b1 |-> reg_rdata === 32'h0)
    else fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));

  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   !$isunknown(reg_ack))
    else fail("reg_ack unknown");

  always @(posedge cfg_clk) begin
    pix_reset_edges = pix_rst_n ? 0 : pix_reset_edges + 1;
  end

  // WAITS
  task automatic wait_accepted(input int unsigned count);
    int idle;
    int unsigned seen;
    idle = 0;
    seen = accepted;
    while (accepted < count) begin
      @(posedge pix_clk);
      idle = (accepted == seen) ? idle + 1 : 0;
      seen = accepted;
      if (idle > STALL_LIMIT) begin
        fail($sformatf("input stalled at pixel %0d, waiting for %0d", accepted, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_outputs(input int unsigned count);
    int idle;
    int unsigned seen;
    idle = 0;
    seen = output_pointer;
    while (output_pointer < count) begin
      @(posedge pix_clk);
      idle = (output_pointer == seen) ? idle + 1 : 0;
      seen = output_pointer;
      if (idle > STALL_LIMIT) begin
        fail($sformatf("output stalled at code %0d, waiting for %0d", output_pointer, count));
        finish_run();
      end
    end
  endtask

  task automatic drain(input int unsigned quiet);
    int cycles;
    cycles = 0;
    while (quiet_cycles < quiet) begin
      @(posedge pix_clk);
      cycles++;
      if (cycles > STALL_LIMIT) begin
        fail("drop_out_valid never went quiet");
        finish_run();
      end
    end
  endtask

  // RESETS
  task automatic pixel_reset(input real hold_ns, input int unsigned next_output, input real delay_ns);
    @(posedge pix_clk);
    wait_reset_time(delay_ns, hold_ns);
    pix_rst_n = 1'b0;
    ready_closed = 1'b1;
    valid_closed = 1'b1;
    if (output_pointer > next_output) begin
      fail("more drop codes than pixels before the pixel reset");
    end
    output_pointer = next_output;
    output_limit = MAX_PIXELS;
    #(hold_ns);
    pix_rst_n = 1'b1;
  endtask

  // A write cut by a cfg reset, which resets the host as well
  bit          cut_acked;
  int unsigned cut_landed;
  int unsigned cut_lost;

  task automatic cfg_cut(input logic [7:0] addr, input logic [31:0] data, input real offset_ns);
    real length;
    length = cfg_pulse > 0.0 ? cfg_pulse : 71.3;
    @(negedge cfg_clk);
    host_we = 1'b1;
    host_addr = addr;
    host_wdata = data;
    host_start = 1'b1;
    @(posedge cfg_clk);
    wait_reset_time(offset_ns, length);
    cfg_rst_n = 1'b0;
    cut_acked = host_acked;
    host_start = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input real hold_ns);
    real length;
    length = cfg_pulse > 0.0 ? cfg_pulse : hold_ns;
    @(posedge cfg_clk);
    wait_reset_time(7.3, length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  // CFG RESETS ALONE
  // Writes cut by a cfg reset with no pixel traffic, the reset falling from
  // 0.5 to 240 ns after the request in steps of step_ns, so over the whole
  // access. A read follows in the first cfg_clk cycle after each reset, and
  // the register is left at its reset value.
  task automatic cfg_alone(input real length_ns, input real step_ns);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    int unsigned acked;
    int unsigned made;
    int unsigned lost;
    previous = 32'h0;
    acked = 0;
    made = 0;
    lost = 0;
    for (int position = 0; 0.5 + position * step_ns <= 240.0; position++) begin
      value = 32'h6C8E9CF5 * (position + 1);
      cfg_cut(ADDR_ENTRY_0_CMYK, value, 0.5 + position * step_ns);
      read_register(ADDR_ENTRY_0_CMYK, data);
      acked += cut_acked;
      if (data === value) begin
        made++;
      end else if (data === previous && !cut_acked) begin
        lost++;
      end else begin
        fail($sformatf("cfg reset of %0.3f ns alone, %0.3f ns into a write: read %08h, expected %08h%s",
                       length_ns, 0.5 + position * step_ns, data, value,
                       cut_acked ? "" : $sformatf(" or %08h", previous)));
      end
      previous = data;
    end
    write_register(ADDR_ENTRY_0_CMYK, 32'h0);
    read_register(ADDR_ENTRY_0_CMYK, data);
    if (data !== 32'h0) begin
      fail($sformatf("ENTRY_0_CMYK reads %08h after the cfg resets alone, expected 0", data));
    end
    $display("cfg resets of %0.3f ns alone over %0d writes: %0d made (%0d acknowledged before the reset), %0d not made",
             length_ns, made + lost, made, acked, lost);
  endtask

  // Each write starts at the same phase of pix_clk, so the reset offsets
  // step across the pixel side's acknowledge in 1 ns steps. +race_only=K
  // runs iteration K alone and ends the run, and +race_phase_ps=P waits for
  // that exact phase, as printed by a whole run.
  task automatic reset_race(input int unsigned iterations, input logic [7:0] addr, input real step_ns);
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] expected;
    realtime     request_time;
    realtime     fall_time;
    realtime     release_time;
    real         phase;
    int unsigned done_before;
    int unsigned replayed;
    int unsigned erased;
    int          cycles;
    int unsigned first;
    int unsigned last;
    int          phase_ps;
    bit          alone;
    replayed = 0;
    erased = 0;
    first = 0;
    last = iterations - 1;
    alone = $value$plusargs("race_only=%d", first);
    if (alone) begin
      last = first;
    end
    if (!$value$plusargs("race_phase_ps=%d", phase_ps)) begin
      phase_ps = -1;
    end
    for (int unsigned k = first; k <= last; k++) begin
      value = (32'h9E3779B9 * (k + 1)) | 32'h1;
      do begin
        @(negedge cfg_clk);
        phase = $realtime + CFG_HALF - last_pix_rise;
        while (phase >= pix_period) begin
          phase -= pix_period;
        end
      end while (phase_ps < 0 ? phase < 2.0 || phase >= 2.0 + pix_period / 4.0
                              : phase * 1000.0 < phase_ps - 10.0 || phase * 1000.0 >= phase_ps + 10.0);
      done_before = host_done;
      host_we = 1'b1;
      host_addr = addr;
      host_wdata = value;
      host_start = 1'b1;
      request_time = $realtime + CFG_HALF;
      wait_reset_time(CFG_HALF + 0.25 + k * step_ns, 97.1);
      pix_rst_n = 1'b0;
      ready_closed = 1'b1;
      valid_closed = 1'b1;
      fall_time = $realtime;
      #(97.1);
      pix_rst_n = 1'b1;
      release_time = $realtime;
      cycles = 0;
      while (host_done == done_before) begin
        @(posedge cfg_clk);
        cycles++;
        if (cycles > ACCESS_LIMIT) begin
          fail($sformatf("race %0d: the write was never acknowledged", k));
          finish_run();
        end
      end
      if (host_ack_time > release_time) begin
        expected = value;
        replayed++;
      end else begin
        expected = 32'h0;
        erased++;
      end
      $display("race %0d: request at %0.3f ns, phase %0.3f ns, reset %0.3f ns after it, acknowledged %0.3f ns after it, %0s",
               k, request_time, phase, fall_time - request_time, host_ack_time - request_time,
               expected == value ? "made again" : "cleared");
      read_register(addr, readback);
      if (readback !== expected) begin
        fail($sformatf("race %0d: reset %0.2f ns after the request, acknowledged %0.2f ns after it, read %08h, expected %08h",
                       k, fall_time - request_time, host_ack_time - request_time, readback, expected));
      end
    end
    $display("reset race: %0d writes made again after the reset, %0d acknowledged before it", replayed, erased);
    if (alone) begin
      finish_run();
    end
  endtask

  // SHORT PIXEL RESETS
  // A write, a read or an APPLY, with a pixel reset falling at offsets swept
  // over the whole access in steps of step_ns, from before its request to
  // after its end. The next access is requested on the first cfg_clk edge
  // after both the reset and the access have ended. An acknowledge that rose
  // before the reset or on its first two cfg_clk edges reports an access made
  // before the reset, and any later one an access made after it.
  localparam int unsigned SHORT_WRITE     = 0;
  localparam int unsigned SHORT_READ      = 1;
  localparam int unsigned SHORT_APPLY     = 2;
  localparam real         SHORT_FIRST_NS  = -42.0;
  localparam real         SHORT_LAST_NS   = 260.0;

  int unsigned cfg_edges;
  realtime     ack_rise_time;
  int unsigned ack_rise_edges;
  bit          short_active;
  realtime     short_fall;
  int unsigned short_fall_edges;

  always @(posedge cfg_clk) cfg_edges++;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = cfg_edges;
  end

  task automatic short_pulse(input real delay_ns, input real length_ns);
    wait_reset_time(delay_ns, length_ns);
    pix_rst_n = 1'b0;
    ready_closed = 1'b1;
    valid_closed = 1'b1;
    short_fall = $realtime;
    short_fall_edges = cfg_edges;
    #(length_ns);
    pix_rst_n = 1'b1;
    short_active = 1'b0;
  endtask

  task automatic short_reset(input int unsigned kind, input real length_ns, input real step_ns);
    string       name;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] expected;
    realtime     request_time;
    realtime     rise_time;
    real         offset;
    int unsigned done_before;
    int unsigned rise_edge;
    int unsigned acked_before;
    int unsigned acked_early;
    int unsigned made_after;
    int          cycles;
    bit          made_before;
    name = kind == SHORT_WRITE ? "write" : kind == SHORT_READ ? "read" : "APPLY";
    acked_before = 0;
    acked_early = 0;
    made_after = 0;
    for (int position = 0; SHORT_FIRST_NS + position * step_ns <= SHORT_LAST_NS; position++) begin
      offset = SHORT_FIRST_NS + position * step_ns;
      value = (32'h7F4A7C15 * (position + 1)) ^ $rtoi(length_ns * 1000.0);
      if (kind == SHORT_READ) begin
        write_register(ADDR_ENTRY_0_CMYK, value);
      end else if (kind == SHORT_APPLY) begin
        write_register(ADDR_ENTRY_ENABLE, 32'h1);
      end

      // Reset and request, the reset placed 0.25 ns off the cfg_clk edges
      @(negedge cfg_clk);
      short_active = 1'b1;
      fork
        short_pulse(5.0 * CFG_HALF + offset + 0.25, length_ns);
      join_none
      repeat (2) @(negedge cfg_clk);
      done_before = host_done;
      host_we = kind != SHORT_READ;
      host_addr = kind == SHORT_APPLY ? ADDR_APPLY : ADDR_ENTRY_0_CMYK;
      host_wdata = kind == SHORT_APPLY ? 32'h1 : value;
      host_start = 1'b1;
      request_time = $realtime + CFG_HALF;
      cycles = 0;
      while (host_done == done_before || short_active) begin
        @(host_done or short_active or posedge cfg_clk);
        cycles++;
        if (cycles > ACCESS_LIMIT) begin
          fail($sformatf("short %s reset %0d: the access was never acknowledged", name, position));
          finish_run();
        end
      end
      data = host_rdata;
      rise_time = ack_rise_time;
      rise_edge = ack_rise_edges - short_fall_edges;
      made_before = rise_time < short_fall || rise_edge <= 2;
      if (rise_time < short_fall) begin
        acked_before++;
      end else if (made_before) begin
        acked_early++;
      end else begin
        made_after++;
      end

      // The next access, on the first edge after the reset and the access
      read_register(kind == SHORT_APPLY ? ADDR_STATUS : ADDR_ENTRY_0_CMYK, after);
      case (kind)
        SHORT_WRITE: expected = made_before ? 32'h0 : value;
        SHORT_READ:  expected = 32'h0;
        default:     expected = made_before ? 32'h0 : 32'h2;
      endcase
      if (kind == SHORT_APPLY) begin
        after &= 32'hF;
      end
      if (after !== expected) begin
        fail($sformatf("short %s reset of %0.3f ns at %0.3f ns: acknowledged %0.3f ns after the request (cfg_clk edge %0d of the reset), then read %08h, expected %08h",
                       name, length_ns, offset, rise_time - request_time, rise_edge, after, expected));
      end
      if (kind == SHORT_READ && data !== (made_before ? value : 32'h0)) begin
        fail($sformatf("short read reset of %0.3f ns at %0.3f ns: acknowledged %0.3f ns after the request (cfg_clk edge %0d of the reset) with %08h, expected %08h",
                       length_ns, offset, rise_time - request_time, rise_edge, data, made_before ? value : 32'h0));
      end
    end
    $display("short reset of %0.3f ns over %0s %0s: %0d acknowledged before it, %0d on its first two cfg_clk edges, %0d made after it",
             length_ns, kind == SHORT_APPLY ? "an" : "a", name, acked_before, acked_early, made_after);
  endtask

  // A pixel reset taken with pix_clk stopped. A write that sets ENABLE waits
  // in the bridge until the clock runs again, and must reach pix_in_ready on
  // the rising edge that the interface states, counted from the first edge.
  task automatic stopped_reset(input int unsigned next_output, input real hold_ns,
                               input int unsigned ready_edge);
    int unsigned done_before;
    int unsigned edges;
    int          cycles;
    @(negedge pix_clk);
    pix_clk_stopped = 1'b1;
    wait_reset_time(2.0, hold_ns);
    pix_rst_n = 1'b0;
    ready_closed = 1'b1;
    valid_closed = 1'b1;
    if (output_pointer > next_output) begin
      fail("more drop codes than pixels before the pixel reset");
    end
    output_pointer = next_output;
    output_limit = MAX_PIXELS;
    #(hold_ns);
    pix_rst_n = 1'b1;

    ready_closed = 1'b0;
    valid_closed = 1'b0;
    done_before = host_done;
    host_we = 1'b1;
    host_addr = ADDR_CTRL;
    host_wdata = 32'h1;
    host_start = 1'b1;
    repeat (40) @(posedge cfg_clk);
    if (host_done != done_before) begin
      fail("a write completed while pix_clk was stopped");
    end

    pix_clk_stopped = 1'b0;
    edges = 0;
    do begin
      @(posedge pix_clk);
      #(1.0);
      edges++;
    end while (pix_in_ready !== 1'b1 && edges < 40);
    if (edges != ready_edge) begin
      fail($sformatf("pix_in_ready rose on rising edge %0d of pix_clk after the pixel reset, expected %0d",
                     edges, ready_edge));
    end
    cycles = 0;
    while (host_done == done_before) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail("the write of ENABLE was never acknowledged");
        finish_run();
      end
    end
  endtask

  // APPLY written while a sof pixel arrives, the pixel offered one cycle
  // later in each round. The page takes the new table only if the apply was
  // copied for it, so the new table and a pending apply never go together.
  task automatic wait_free_code(input int unsigned round);
    int cycles;
    cycles = 0;
    while (!free_code_seen) begin
      @(posedge pix_clk);
      cycles++;
      if (cycles > STALL_LIMIT) begin
        fail($sformatf("apply race %0d: no drop code", round));
        finish_run();
      end
    end
    free_code_seen = 1'b0;
  endtask

  task automatic apply_race(input int unsigned rounds, input logic [31:0] codes, input logic [31:0] enables);
    logic [11:0] code_old;
    logic [11:0] code_new;
    logic [31:0] enable_old;
    logic [31:0] enable_new;
    logic [11:0] swap_code;
    logic [31:0] swap_enable;
    logic [31:0] status;
    int unsigned done_before;
    int unsigned took_new;
    int unsigned took_old;
    int          cycles;
    code_old = codes[11:0];
    code_new = codes[27:16];
    enable_old = {16'd0, enables[15:0]};
    enable_new = {16'd0, enables[31:16]};
    took_new = 0;
    took_old = 0;
    free_codes = 1'b1;
    free_code_seen = 1'b0;
    for (int unsigned round = 0; round < rounds; round++) begin
      write_register(ADDR_ENTRY_ENABLE, enable_new);

      done_before = host_done;
      host_we = 1'b1;
      host_addr = ADDR_APPLY;
      host_wdata = 32'h1;
      host_start = 1'b1;
      while (reg_req !== 1'b1) begin
        @(posedge cfg_clk);
      end
      repeat (round) @(posedge pix_clk);
      feed_limit = feed_pointer + 1;
      cycles = 0;
      while (host_done == done_before) begin
        @(posedge cfg_clk);
        cycles++;
        if (cycles > ACCESS_LIMIT) begin
          fail($sformatf("apply race %0d: APPLY never acknowledged", round));
          finish_run();
        end
      end
      wait_free_code(round);
      read_register(ADDR_STATUS, status);
      if (free_code[14:12] !== 3'b111) begin
        fail($sformatf("apply race %0d: flags sof %b eol %b sol %b on a page of one pixel",
                       round, free_code[14], free_code[13], free_code[12]));
      end
      if (free_code[11:0] === code_new && status[0] === 1'b0) begin
        took_new++;
      end else if (free_code[11:0] === code_old && status[0] === 1'b1) begin
        took_old++;
      end else begin
        fail($sformatf("apply race %0d: code %03h with APPLY_PENDING %b, the old table gives %03h, the new %03h",
                       round, free_code[11:0], status[0], code_old, code_new));
      end

      // The next sof takes a pending apply, and no apply may be left after it
      feed_limit = feed_pointer + 1;
      wait_free_code(round);
      read_register(ADDR_STATUS, status);
      if (free_code[11:0] !== code_new || status[0] !== 1'b0) begin
        fail($sformatf("apply race %0d: second page code %03h with APPLY_PENDING %b, expected %03h and 0",
                       round, free_code[11:0], status[0], code_new));
      end

      swap_code = code_old;
      code_old = code_new;
      code_new = swap_code;
      swap_enable = enable_old;
      enable_old = enable_new;
      enable_new = swap_enable;
    end
    free_codes = 1'b0;
    $display("apply race: %0d pages took the new table at once, %0d waited for the next sof", took_new, took_old);
  endtask

  // COMMANDS
  task automatic run_commands();
    int unsigned pc;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    real         cycles_per_pixel;
    pc = 0;
    forever begin
      op = command_mem[pc];
      a = command_mem[pc + 1];
      b = command_mem[pc + 2];
      c = command_mem[pc + 3];
      case (op)
        OP_END: begin
          output_limit = a;
          wait_outputs(a);
          repeat (200) @(posedge pix_clk);
          if (feed_pointer != feed_limit) begin
            fail($sformatf("%0d of %0d pixels taken", feed_pointer, feed_limit));
          end
          $display("%0d pixels taken, %0d drop codes checked", accepted, codes_checked);
          if (cut_landed + cut_lost > 0) begin
            $display("cut writes: %0d made, %0d not made", cut_landed, cut_lost);
          end
          finish_run();
        end
        OP_WRITE: write_register(a[7:0], b);
        OP_READ: begin
          read_register(a[7:0], data);
          if (((data ^ b) & c) !== 32'h0) begin
            fail($sformatf("command %0d: read %02h gave %08h, expected %08h (mask %08h)",
                           pc / 4, a[7:0], data, b, c));
          end
        end
        OP_READ_EITHER: begin
          read_register(a[7:0], data);
          if (data === c) begin
            cut_landed++;
          end else begin
            cut_lost++;
          end
          if (data !== c && (cut_acked || data !== b)) begin
            fail($sformatf("command %0d: read %02h gave %08h after a cut write, expected %08h%s",
                           pc / 4, a[7:0], data, c, cut_acked ? "" : $sformatf(" or %08h", b)));
          end
        end
        OP_FEED: feed_limit = a;
        OP_WAIT_ACCEPTED: wait_accepted(a);
        OP_WAIT_OUTPUTS: wait_outputs(a);
        OP_WAIT_CYCLES: repeat (a) @(posedge pix_clk);
        OP_RATE: begin
          valid_percent = a;
          ready_percent = b;
          burst_mode = c;
        end
        OP_DRAIN: drain(a);
        OP_LIMIT: output_limit = a;
        OP_SKIP_OUTPUTS: begin
          if (output_pointer > a) begin
            fail("more drop codes than pixels before the input stopped");
          end
          output_pointer = a;
          output_limit = MAX_PIXELS;
        end
        OP_PIXEL_RESET: pixel_reset(a / 1000.0, b, c / 1000.0);
        OP_CFG_CUT: cfg_cut(a[7:0], b, c / 1000.0);
        OP_CFG_RESET: cfg_reset(a / 1000.0);
        OP_RACE: reset_race(a, b[7:0], c / 1000.0);
        OP_STOPPED_RESET: stopped_reset(a, b / 1000.0, c);
        OP_APPLY_RACE: apply_race(a, b, c);
        OP_SHORT_RESET: short_reset(a, b / 1000.0, c / 1000.0);
        OP_FIGURE: begin
          cycles_per_pixel = real'(last_accept_cycle - first_accept_cycle) / real'(accepted - 1);
          $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
          if (cycles_per_pixel > 3.0005) begin
            fail($sformatf("%0.3f cycles a pixel, the specification allows 3", cycles_per_pixel));
          end
        end
        default: begin
          fail($sformatf("unknown command %08h at %0d", op, pc / 4));
          finish_run();
        end
      endcase
      pc += 4;
      if (pc >= MAX_WORDS) begin
        fail("command list has no end");
        finish_run();
      end
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] status;
    int unsigned n_comb;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // The half period is rounded here, as the delay itself would be, so that
    // reset placement knows exactly where the generator puts every edge.
    pix_period = 8.695;
    void'($value$plusargs("period_ns=%f", pix_period));
    pix_half = $rtoi(pix_period * 500.0 + 0.5) / 1000.0;
    if (!$value$plusargs("cfg_pulse_ns=%f", cfg_pulse)) begin
      cfg_pulse = 0.0;
    end
    input_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    output_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    host_random = 32'h0BAD_F00D ^ seed;
    errors = 0;
    checks_on = 1'b0;
    feed_pointer = 0;
    feed_limit = 0;
    accepted = 0;
    pix_cycle = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    valid_percent = 100;
    ready_percent = 100;
    burst_mode = 0;
    burst_left = 0;
    output_pointer = 0;
    output_limit = MAX_PIXELS;
    codes_checked = 0;
    quiet_cycles = 0;
    ready_closed = 1'b1;
    valid_closed = 1'b1;
    host_state = HOST_IDLE;
    host_start = 1'b0;
    host_done = 0;
    host_acked = 1'b0;
    host_ack_time = 0.0;
    pix_reset_edges = 0;
    cut_acked = 1'b0;
    cut_landed = 0;
    cut_lost = 0;
    pix_clk_stopped = 1'b0;
    free_codes = 1'b0;
    free_code_seen = 1'b0;
    reset_placements = 0;
    placements_moved = 0;
    most_moved = 0.0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 48'h0;
    pix_in_sol = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_sof = 1'b0;
    drop_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;

    if (test_name == "reset_pix") begin
      // Cold start: a short pixel reset while pix_clk is stopped, and the
      // clock started after it. The checks start once the synchronizer has
      // released, because a simulator clears a flop whose clear powers up low
      // only at its first clock edge.
      pix_clk_stopped = 1'b1;
      pix_rst_n = 1'b1;
      wait_reset_time(2.0, 3.0);
      pix_rst_n = 1'b0;
      #3.0;
      pix_rst_n = 1'b1;
      #25.0;
      pix_clk_stopped = 1'b0;
      repeat (2) @(posedge pix_clk);
      #1.0;
      checks_on = 1'b1;
      wait_reset_time(113.7 - $realtime, 0.0);
      cfg_rst_n = 1'b1;
    end else begin
      wait_reset_time(101.3, 0.0);
      pix_rst_n = 1'b1;
      wait_reset_time(12.4, 0.0);
      cfg_rst_n = 1'b1;
      checks_on = 1'b1;
    end

    read_register(ADDR_STATUS, status);
    n_comb = int'(status[11:8]);
    $display("test %s, seed %0d, pix_clk %0.3f ns, N_COMB %0d", test_name, seed, pix_period, n_comb);
    if (n_comb < 8 || n_comb > 12) begin
      fail($sformatf("STATUS reads %08h, N_COMB outside 8 to 12", status));
      finish_run();
    end
    if (cfg_pulse > 0.0) begin
      cfg_alone(cfg_pulse, 7.0);
    end
    $readmemh($sformatf("tests/cases/%s.n%0d.cmd.hex", test_name, n_comb), command_mem);
    $readmemh($sformatf("tests/cases/%s.n%0d.exp.hex", test_name, n_comb), expected_mem);
    $readmemh($sformatf("tests/cases/%s.pix.hex", test_name), pixel_mem);
    run_commands();
  end

endmodule
