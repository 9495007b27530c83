module bank_boundary_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  MAX_PIXELS   = 1 << 20;
  localparam int  MAX_COMMANDS = 1 << 14;
  localparam int  STALL_LIMIT  = 20000;     // pixel cycles without progress
  localparam int  ACCESS_LIMIT = 2000;      // cfg cycles for one register access
  localparam int  QUIET_CYCLES = 200;       // after the last code of a case
  localparam int  SHOWN        = 3;         // errors printed a case
  localparam int  CUT_BEFORE   = 8;         // bank-1 reads counted around a cutting sof, in cycles
  localparam int  CUT_AFTER    = 16;
  localparam real CFG_HALF     = 10.0;
  localparam real PIX_START    = 1.0;
  localparam real CFG_START    = 3.1;
  localparam real RESET_NS     = 61.3;
  localparam real CLEARANCE    = 0.25;      // least distance of a reset change from a clock edge
  localparam real WATCHDOG_NS  = 100.0e6;

  localparam logic [7:0] ADDR_STATUS = 8'h02;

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

  // VECTORS
  logic [50:0] pixel_mem    [0:MAX_PIXELS-1];    // sof, eol, sol, data
  logic [58:0] expected_mem [0:MAX_PIXELS-1];    // page, line, j, x, sof, eol, sol, code
  string       command_op   [0:MAX_COMMANDS-1];
  logic [31:0] command_a    [0:MAX_COMMANDS-1];
  logic [31:0] command_b    [0:MAX_COMMANDS-1];
  logic [31:0] command_c    [0:MAX_COMMANDS-1];
  string       command_note [0:MAX_COMMANDS-1];
  int          command_count;

  // RUN STATE
  real         pix_period;
  real         pix_half;
  bit          checks_on;
  bit          verbose;               // +verbose: one line for every sof cut
  longint      pix_cycle;

  // CASE STATE
  string       case_name;
  bit          case_open;
  bit          case_stuck;
  int unsigned case_code_start;
  int unsigned case_code_end;
  int unsigned case_errors;
  int unsigned case_checked;
  string       case_first_error;
  string       require_name [$];
  int unsigned require_count [$];
  int unsigned cases_run;
  int unsigned cases_failed;
  string       failed_names;
  longint      codes_total;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic case_error(input string message);
    case_errors++;
    if (case_errors == 1) begin
      case_first_error = message;
    end
    if (case_errors <= SHOWN) begin
      $display("ERROR %s at %0.1f ns: %s", case_name, $realtime, message);
    end
  endtask

  function automatic string position_text(input logic [58:0] word);
    int unsigned x;
    x = int'(word[26:15]);
    return $sformatf("page %0d line %0d j %0d x %0d, bank %0d", word[58:51], word[50:39], word[38:27], x, x / 1024);
  endfunction

  // CLOCKS
  initial begin
    pix_clk = 1'b0;
    #(PIX_START);
    forever begin
      #(pix_half);
      pix_clk = 1'b1;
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
    $display("ERROR watchdog: the run did not finish in %0.0f ns", WATCHDOG_NS);
    if (case_open) begin
      case_error("watchdog");
      finish_case();
    end
    verdict("watchdog");
  end

  always @(posedge pix_clk) pix_cycle++;

  // PIXEL SOURCE
  // An input gap holds pix_in_valid low for its length once the pixel that
  // it names is the next to offer.
  int unsigned feed_pointer;
  int unsigned feed_limit;
  int unsigned pixel_start;
  int unsigned valid_percent;
  int unsigned ready_percent;
  logic [31:0] input_random;
  logic [31:0] output_random;
  int unsigned gap_pixel [$];
  int unsigned gap_length [$];
  int unsigned gap_left;
  bit          last_taken_eol;
  bit          cut_seen;
  longint      cut_cycle;

  always @(posedge pix_clk) begin
    if (pix_in_valid && pix_in_ready === 1'b1 && pix_rst_n) begin
      if (pix_in_sof && !last_taken_eol && feed_pointer != pixel_start) begin
        cut_seen = 1'b1;
        cut_cycle = pix_cycle;
      end
      last_taken_eol = pix_in_eol;
      feed_pointer++;
    end
    input_random = xorshift(input_random);
    if (gap_left == 0 && gap_pixel.size() > 0 && feed_pointer >= gap_pixel[0]) begin
      gap_left = gap_length.pop_front();
      void'(gap_pixel.pop_front());
    end
    if (gap_left > 0) begin
      gap_left--;
      pix_in_valid <= 1'b0;
    end else if (feed_pointer < feed_limit && (input_random % 100) < valid_percent) begin
      pix_in_valid <= 1'b1;
      {pix_in_sof, pix_in_eol, pix_in_sol, pix_in_data} <= pixel_mem[feed_pointer];
    end else begin
      pix_in_valid <= 1'b0;
      {pix_in_sof, pix_in_eol, pix_in_sol} <= input_random[2:0];
      pix_in_data <= {input_random[15:0], xorshift(input_random)};
    end
  end

  // DROP CODE CHECKER
  // A stall holds drop_out_ready low for its length, from its delay after
  // the code that it names is the next to be taken.
  int unsigned output_pointer;
  int unsigned stall_code [$];
  int unsigned stall_delay [$];
  int unsigned stall_length [$];
  bit          stall_armed;
  int unsigned stall_wait;
  int unsigned stall_left;
  logic        held_valid;
  logic [14:0] held_code;

  always @(posedge pix_clk) begin
    logic [58:0] expected;
    logic [14:0] received;
    received = {drop_out_sof, drop_out_eol, drop_out_sol, drop_out_code};
    if (checks_on && pix_rst_n && case_open) begin
      if ($isunknown(drop_out_valid)) begin
        case_error("drop_out_valid unknown");
      end else if (held_valid && drop_out_valid !== 1'b1) begin
        case_error($sformatf("code %0d withdrawn before it was taken", output_pointer));
      end else if (held_valid && received !== held_code) begin
        case_error($sformatf("code %0d changed from %04h to %04h before it was taken", output_pointer,
                             held_code, received));
      end
      if (drop_out_valid === 1'b1 && drop_out_ready) begin
        if (output_pointer >= case_code_end) begin
          case_error($sformatf("unexpected drop code %03h (sof %b eol %b sol %b) after the case's %0d codes",
                               drop_out_code, drop_out_sof, drop_out_eol, drop_out_sol,
                               case_code_end - case_code_start));
        end else begin
          expected = expected_mem[output_pointer];
          if (received !== expected[14:0]) begin
            case_error($sformatf("code %0d (%s): got %03h sof %b eol %b sol %b, expected %03h sof %b eol %b sol %b",
                                 output_pointer - case_code_start, position_text(expected), drop_out_code,
                                 drop_out_sof, drop_out_eol, drop_out_sol, expected[11:0], expected[14],
                                 expected[13], expected[12]));
          end
          case_checked++;
        end
        output_pointer++;
      end
    end
    held_valid = pix_rst_n && drop_out_valid === 1'b1 && !drop_out_ready;
    held_code = received;

    output_random = xorshift(output_random);
    if (!stall_armed && stall_code.size() > 0 && output_pointer >= stall_code[0]) begin
      void'(stall_code.pop_front());
      stall_wait = stall_delay.pop_front();
      stall_left = stall_length.pop_front();
      stall_armed = stall_left > 0;
    end
    if (stall_armed && stall_wait == 0) begin
      drop_out_ready <= 1'b0;
      stall_left--;
      stall_armed = stall_left > 0;
    end else begin
      if (stall_armed) begin
        stall_wait--;
      end
      drop_out_ready <= (output_random % 100) < ready_percent;
    end
  end

  // BANK PROBES
  // Coverage only: reads and writes at the four bank wrappers of the RTL,
  // which tell whether a case reached the bank events that it was written
  // for. The codes alone decide whether the design is right.
  int unsigned bank_reads [4];
  int unsigned bank_writes [4];
  int unsigned write_then_read [4];   // same bank in consecutive cycles
  int unsigned read_then_write [4];
  int unsigned read_held [4];         // a read kept back by a write to its bank
  int unsigned cuts;
  int unsigned cuts_bank1;

`ifdef BANK_PROBES
  localparam bit PROBES = 1'b1;
  logic [3:0] bank_request;
  logic [3:0] bank_write;
  logic [3:0] last_read;
  logic [3:0] last_write;
  longint     last_bank1_read;
  bit         cut_hit;
  bit         cut_pending;
  longint     cut_start;

  // Order p0_b0, p0_b1, p1_b0, p1_b1, so index bit 0 is the bank. A held
  // read is the one probe inside the line-buffer controller: a read that
  // was due in a cycle in which the write took its bank.
  logic       read_due;
  logic [1:0] read_bank;
  assign read_due = dut.u_line_buffer.reads_enabled && dut.u_line_buffer.written
                 && dut.u_line_buffer.credits != 2'd3 && !dut.u_line_buffer.page_start;
  assign read_bank = dut.u_line_buffer.read_bank;

  assign bank_request = {dut.u_line_buffer.u_bank_p1_b1.request, dut.u_line_buffer.u_bank_p1_b0.request,
                         dut.u_line_buffer.u_bank_p0_b1.request, dut.u_line_buffer.u_bank_p0_b0.request};
  assign bank_write = {dut.u_line_buffer.u_bank_p1_b1.write, dut.u_line_buffer.u_bank_p1_b0.write,
                       dut.u_line_buffer.u_bank_p0_b1.write, dut.u_line_buffer.u_bank_p0_b0.write};

  always @(posedge pix_clk) begin
    logic [3:0] read_now;
    logic [3:0] write_now;
    read_now = (pix_rst_n && case_open) ? bank_request & ~bank_write : 4'b0000;
    write_now = (pix_rst_n && case_open) ? bank_request & bank_write : 4'b0000;
    for (int k = 0; k < 4; k++) begin
      bank_reads[k] += read_now[k];
      bank_writes[k] += write_now[k];
      write_then_read[k] += last_write[k] && read_now[k];
      read_then_write[k] += last_read[k] && write_now[k];
    end
    if (pix_rst_n && case_open && read_due && dut.u_line_buffer.collision) begin
      read_held[read_bank]++;
    end
    if (read_now[1] || read_now[3]) begin
      last_bank1_read = pix_cycle;
    end
    if (cut_seen) begin
      cut_seen = 1'b0;
      cut_pending = 1'b1;
      cut_start = cut_cycle;
      cut_hit = last_bank1_read >= cut_cycle - CUT_BEFORE;
    end
    if (cut_pending && pix_cycle - cut_start > CUT_AFTER) begin
      if (verbose) begin
        $display("probe %s: sof cut %0d cycles ago, %s from %0d cycles before it to %0d after", case_name,
                 pix_cycle - cut_start, cut_hit ? "bank-1 reads" : "no bank-1 read", CUT_BEFORE, CUT_AFTER);
      end
      cut_pending = 1'b0;
      cuts++;
      cuts_bank1 += cut_hit;
    end else if (cut_pending && (read_now[1] || read_now[3])) begin
      cut_hit = 1'b1;
    end
    last_read = read_now;
    last_write = write_now;
  end
`else
  localparam bit PROBES = 1'b0;
`endif

  // REGISTER HOST
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int cycles;
    done = 1'b0;
    rdata = 32'h0;
    @(posedge cfg_clk);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      case_error($sformatf("register access to %02h never acknowledged", addr));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      case_error($sformatf("reg_ack for %02h never fell", addr));
      return;
    end
    done = 1'b1;
  endtask

  // RESET PLACEMENT
  function automatic real grid_distance(input realtime t, input real origin, input real half);
    real steps;
    steps = (t - origin) / half;
    steps -= $floor(steps + 0.5);
    return (steps < 0.0 ? -steps : steps) * half;
  endfunction

  function automatic bit near_clock_edge(input realtime t);
    return grid_distance(t, PIX_START, pix_half) < CLEARANCE || grid_distance(t, CFG_START, CFG_HALF) < CLEARANCE;
  endfunction

  // A pixel reset between cases, placed clear of both clocks' edges
  task automatic pixel_reset();
    realtime placed;
    @(negedge pix_clk);
    placed = $realtime + 1.0;
    while (near_clock_edge(placed) || near_clock_edge(placed + RESET_NS)) begin
      placed += 0.05;
    end
    #(placed - $realtime);
    pix_rst_n = 1'b0;
    #(RESET_NS);
    pix_rst_n = 1'b1;
    repeat (4) @(posedge pix_clk);
  endtask

  // WAITS
  // A wait that sees no progress for STALL_LIMIT cycles marks the case stuck.
  task automatic wait_accepted(input int unsigned pixel);
    int idle;
    int unsigned seen;
    idle = 0;
    seen = feed_pointer;
    while (feed_pointer < pixel && !case_stuck) begin
      @(posedge pix_clk);
      idle = (feed_pointer == seen) ? idle + 1 : 0;
      seen = feed_pointer;
      if (idle > STALL_LIMIT) begin
        case_error($sformatf("input stalled at pixel %0d of the case, waiting for %0d",
                             feed_pointer - pixel_start, pixel - pixel_start));
        case_stuck = 1'b1;
      end
    end
  endtask

  task automatic wait_outputs(input int unsigned code);
    int idle;
    int unsigned seen;
    idle = 0;
    seen = output_pointer;
    while (output_pointer < code && !case_stuck) begin
      @(posedge pix_clk);
      idle = (output_pointer == seen) ? idle + 1 : 0;
      seen = output_pointer;
      if (idle > STALL_LIMIT) begin
        case_error($sformatf("output stalled at code %0d of the case, waiting for %0d",
                             output_pointer - case_code_start, code - case_code_start));
        case_stuck = 1'b1;
      end
    end
  endtask

  // CASES
  task automatic start_case(input int unsigned first_pixel, input int unsigned first_code,
                            input int unsigned end_code, input string name);
    case_name = name;
    case_errors = 0;
    case_checked = 0;
    case_first_error = "";
    case_stuck = 1'b0;
    case_code_start = first_code;
    case_code_end = end_code;
    require_name.delete();
    require_count.delete();
    stall_code.delete();
    stall_delay.delete();
    stall_length.delete();
    stall_armed = 1'b0;
    gap_pixel.delete();
    gap_length.delete();
    gap_left = 0;
    valid_percent = 100;
    ready_percent = 100;
    feed_pointer = first_pixel;
    feed_limit = first_pixel;
    pixel_start = first_pixel;
    last_taken_eol = 1'b1;
    cut_seen = 1'b0;
    case_open = 1'b0;
    pixel_reset();
    output_pointer = first_code;
    for (int k = 0; k < 4; k++) begin
      bank_reads[k] = 0;
      bank_writes[k] = 0;
      write_then_read[k] = 0;
      read_then_write[k] = 0;
      read_held[k] = 0;
    end
    cuts = 0;
    cuts_bank1 = 0;
    case_open = 1'b1;
  endtask

  function automatic int unsigned probe_count(input string name);
    if (name == "meet_bank1") begin
      return write_then_read[1] + write_then_read[3] + read_then_write[1] + read_then_write[3];
    end else if (name == "read_write_bank1") begin
      return read_then_write[1] + read_then_write[3];
    end else if (name == "held_bank1") begin
      return read_held[1] + read_held[3];
    end else if (name == "cut_bank1") begin
      return cuts_bank1;
    end else if (name == "bank1_accesses") begin
      return bank_reads[1] + bank_reads[3] + bank_writes[1] + bank_writes[3];
    end
    return 0;
  endfunction

  // A requirement named bank1_accesses is a ceiling, every other one a floor.
  task automatic check_requirements(output string summary);
    summary = "";
    for (int k = 0; k < require_name.size(); k++) begin
      int unsigned count;
      bit          met;
      count = probe_count(require_name[k]);
      met = require_name[k] == "bank1_accesses" ? count <= require_count[k] : count >= require_count[k];
      summary = {summary, $sformatf(", %s %0d (%s %0d)", require_name[k], count,
                                    require_name[k] == "bank1_accesses" ? "at most" : "at least", require_count[k])};
      if (PROBES && !met) begin
        case_error($sformatf("coverage: %s is %0d, the case asks %s %0d", require_name[k], count,
                             require_name[k] == "bank1_accesses" ? "at most" : "at least", require_count[k]));
      end
    end
    if (!PROBES && require_name.size() > 0) begin
      summary = {summary, " (probes off, not checked)"};
    end
  endtask

  task automatic finish_case();
    string requirements;
    int unsigned expected_codes;
    if (!case_stuck) begin
      repeat (QUIET_CYCLES) @(posedge pix_clk);
      if (feed_pointer != feed_limit) begin
        case_error($sformatf("%0d of %0d pixels taken", feed_pointer - pixel_start, feed_limit - pixel_start));
      end
    end
    expected_codes = case_code_end - case_code_start;
    if (case_checked != expected_codes && case_errors == 0) begin
      case_error($sformatf("%0d of %0d codes received", case_checked, expected_codes));
    end
    check_requirements(requirements);
    case_open = 1'b0;
    cases_run++;
    codes_total += case_checked;
    if (PROBES) begin
      $display("CASE %s banks: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d (p0_b0 p0_b1 p1_b0 p1_b1), write then read %0d %0d %0d %0d, read then write %0d %0d %0d %0d, reads held %0d %0d %0d %0d, sof cuts %0d with bank-1 reads %0d",
               case_name, bank_reads[0], bank_reads[1], bank_reads[2], bank_reads[3],
               bank_writes[0], bank_writes[1], bank_writes[2], bank_writes[3],
               write_then_read[0], write_then_read[1], write_then_read[2], write_then_read[3],
               read_then_write[0], read_then_write[1], read_then_write[2], read_then_write[3],
               read_held[0], read_held[1], read_held[2], read_held[3], cuts, cuts_bank1);
    end
    if (case_errors == 0) begin
      $display("CASE %s PASS: %0d codes checked%s", case_name, case_checked, requirements);
    end else begin
      cases_failed++;
      failed_names = {failed_names, failed_names == "" ? "" : " ", case_name};
      $display("CASE %s FAIL: %0d errors, %0d of %0d codes checked%s, first: %s", case_name, case_errors,
               case_checked, expected_codes, requirements, case_first_error);
    end
  endtask

  task automatic verdict(input string reason);
    if (cases_failed == 0 && reason == "") begin
      $display("BANK-BOUNDARY PASS: %0d of %0d cases passed, %0d codes checked", cases_run, cases_run, codes_total);
    end else begin
      $display("BANK-BOUNDARY FAIL: %0d of %0d cases failed%s%s, %0d codes checked%s", cases_failed, cases_run,
               failed_names == "" ? "" : " (", failed_names == "" ? "" : {failed_names, ")"}, codes_total,
               reason == "" ? "" : {", ", reason});
    end
    $finish;
    forever @(posedge pix_clk);
  endtask

  // COMMANDS
  task automatic load_commands(input string path, output bit loaded);
    int    handle;
    int    fields;
    string op;
    string note;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    loaded = 1'b0;
    command_count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    while (!$feof(handle) && command_count < MAX_COMMANDS) begin
      fields = $fscanf(handle, "%s %h %h %h %s\n", op, a, b, c, note);
      if (fields == 5) begin
        command_op[command_count] = op;
        command_a[command_count] = a;
        command_b[command_count] = b;
        command_c[command_count] = c;
        command_note[command_count] = note;
        command_count++;
      end else if (fields > 0) begin
        break;
      end
    end
    $fclose(handle);
    loaded = command_count > 0 && command_op[command_count - 1] == "end";
  endtask

  task automatic run_commands();
    int unsigned pc;
    logic [31:0] data;
    bit          done;
    pc = 0;
    while (pc < command_count) begin
      string       op;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      op = command_op[pc];
      a = command_a[pc];
      b = command_b[pc];
      c = command_c[pc];
      if (case_stuck && op != "case" && op != "end") begin
        // A stuck case is closed at once and its remaining commands skipped.
        if (case_open) begin
          finish_case();
        end
        pc++;
        continue;
      end
      case (op)
        "case": begin
          if (case_open) begin
            finish_case();
          end
          start_case(a, b, c, command_note[pc]);
        end
        "write": access(1'b1, a[7:0], b, data, done);
        "read": begin
          access(1'b0, a[7:0], 32'h0, data, done);
          if (done && ((data ^ b) & c) !== 32'h0) begin
            case_error($sformatf("read %s (%02h) gave %08h, expected %08h (mask %08h)", command_note[pc], a[7:0],
                                 data, b, c));
          end
        end
        "wait_cycles": repeat (a) @(posedge pix_clk);
        "wait_accepted": wait_accepted(a);
        "wait_outputs": wait_outputs(a);
        "rate": begin
          valid_percent = a;
          ready_percent = b;
        end
        "stall": begin
          stall_code.push_back(a);
          stall_delay.push_back(b);
          stall_length.push_back(c);
        end
        "gap": begin
          gap_pixel.push_back(a);
          gap_length.push_back(b);
        end
        "feed": feed_limit = a;
        "require": begin
          require_name.push_back(command_note[pc]);
          require_count.push_back(a);
        end
        "done": begin
          wait_outputs(a);
          finish_case();
        end
        "end": begin
          if (case_open) begin
            finish_case();
          end
          if (cases_run != b) begin
            verdict($sformatf("%0d of %0d cases run", cases_run, b));
          end
          verdict("");
        end
        default: begin
          $display("ERROR unknown command '%s' at line %0d", op, pc + 1);
          verdict("bad command file");
        end
      endcase
      pc++;
    end
    verdict("command file has no end");
  endtask

  // MAIN
  initial begin
    string       folder;
    logic [31:0] status;
    int unsigned n_comb;
    bit          loaded;
    bit          done;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/d_tests/vectors";
    end
    pix_period = 8.695;
    void'($value$plusargs("period_ns=%f", pix_period));
    verbose = $test$plusargs("verbose");
    pix_half = $rtoi(pix_period * 500.0 + 0.5) / 1000.0;
    input_random = 32'h2468_ACE1;
    output_random = 32'h1357_9BDF;
    checks_on = 1'b0;
    case_open = 1'b0;
    case_name = "start";
    pix_cycle = 0;
    feed_pointer = 0;
    feed_limit = 0;
    pixel_start = 0;
    output_pointer = 0;
    valid_percent = 100;
    ready_percent = 100;
    gap_left = 0;
    stall_armed = 1'b0;
    cases_run = 0;
    cases_failed = 0;
    failed_names = "";
    codes_total = 0;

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

    #(101.3);
    pix_rst_n = 1'b1;
    #(12.4);
    cfg_rst_n = 1'b1;
    checks_on = 1'b1;

    access(1'b0, ADDR_STATUS, 32'h0, status, done);
    n_comb = int'(status[11:8]);
    $display("bank boundary: vectors %s, pix_clk %0.3f ns, N_COMB %0d, probes %s", folder, pix_period, n_comb,
             PROBES ? "on" : "off");
    if (!done || n_comb < 8 || n_comb > 12) begin
      $display("ERROR STATUS reads %08h, N_COMB outside 8 to 12", status);
      verdict("no N_COMB");
    end
    load_commands($sformatf("%s/bank_boundary.n%0d.cmd", folder, n_comb), loaded);
    if (!loaded) begin
      $display("ERROR no complete command file %s/bank_boundary.n%0d.cmd", folder, n_comb);
      verdict("no vectors");
    end
    $readmemh($sformatf("%s/bank_boundary.n%0d.exp.hex", folder, n_comb), expected_mem);
    $readmemh($sformatf("%s/bank_boundary.pix.hex", folder), pixel_mem);
    run_commands();
  end

endmodule
