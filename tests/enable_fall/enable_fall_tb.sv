module enable_fall_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real        CFG_PERIOD   = 20.0;
  localparam int         ACK_TIMEOUT  = 100;      // cfg_clk edges
  localparam int         STATUS_POLLS = 40;
  localparam int         DRAIN_EDGES  = 200;      // pix_clk edges
  localparam int         MAX_PRINTED  = 40;
  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_APPLY   = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_LENGTH  = 8'h04;
  localparam logic [7:0] ADDR_ENABLES = 8'h05;
  localparam logic [7:0] ADDR_ENTRY   = 8'h10;

  // TABLES
  // Each table enables one entry, so its code is sent for every pixel
  // whatever the colors and errors are. The tables differ in entry, code and
  // line length, so a pixel run on the wrong table shows in its code and in
  // its line flags.
  localparam int          ENTRY_A  = 0;
  localparam logic [11:0] CODE_A   = 12'h10d;
  localparam int          LENGTH_A = 4;
  localparam int          ENTRY_B  = 3;
  localparam logic [11:0] CODE_B   = 12'h80d;
  localparam int          LENGTH_B = 3;

  // SCHEDULE
  // Every case starts both clocks at the same phase from reset, and the
  // write that clears ENABLE rises on a fixed cfg_clk edge, so ENABLE falls
  // on the same pix_clk edge in every case. A calibration run with no pixel
  // near it finds that edge.
  localparam int CLEAR_CFG_EDGE = 260;
  localparam int PREFIX_PIXELS  = 7;      // page A's pixels before P, all sent out first
  localparam int BUSY_LEAD      = 40;     // pix_clk edges of back-to-back offers before ENABLE falls
  localparam int STALL_BEFORE   = 8;
  localparam int STALL_AFTER    = 30;
  localparam int HOLD_AFTER     = 40;     // edges that P stays offered after the fall
  localparam int PAGE_B_PIXELS  = 6;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [47:0] pix_in_data = '0;
  logic        pix_in_sol = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        drop_out_valid;
  logic        drop_out_ready = 1'b1;
  logic [11:0] drop_out_code;
  logic        drop_out_sol;
  logic        drop_out_eol;
  logic        drop_out_sof;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  regulus_ht dut (
    .pix_clk, .cfg_clk, .pix_rst_n, .cfg_rst_n,
    .pix_in_valid, .pix_in_ready, .pix_in_data, .pix_in_sol, .pix_in_eol, .pix_in_sof,
    .drop_out_valid, .drop_out_ready, .drop_out_code, .drop_out_sol, .drop_out_eol, .drop_out_sof,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0000), .scan_out
  );

  // CLOCKS
  // Both clocks stop between cases and restart at the same offsets from the
  // case start.
  real pix_period = 8.695;
  bit  clocks_on = 1'b0;
  int  pix_edges;
  int  cfg_edges;

  task automatic start_clocks();
    clocks_on = 1'b1;
    fork
      begin
        #4.0;
        while (clocks_on) begin
          pix_clk = 1'b1;
          #(pix_period / 2.0);
          pix_clk = 1'b0;
          #(pix_period / 2.0);
        end
      end
      begin
        #3.1;
        while (clocks_on) begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD / 2.0);
          cfg_clk = 1'b0;
          #(CFG_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // Edge counts read as the number of earlier edges in the active region of an edge
  always @(posedge pix_clk) pix_edges <= pix_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // RESULTS
  string       case_name;
  int unsigned errors;
  int unsigned case_errors;
  int unsigned cases_run;
  int unsigned cases_failed;
  string       failed_names [$];
  realtime     case_start;

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    if (errors <= MAX_PRINTED) begin
      $display("ERROR at %0.1f ns, %s: %s", $realtime, case_name, message);
    end
  endfunction

  // HOST
  // Clocked by cfg_clk. The request rises on an edge, falls on the edge that
  // sees reg_ack, and the task returns on the edge that sees reg_ack low.
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    acked = 1'b0;
    rdata = 'x;
    for (int edges = 0; edges < ACK_TIMEOUT && !acked; edges++) begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        reg_req <= 1'b0;
      end
    end
    if (!acked) begin
      fail($sformatf("%s of %02h never acknowledged", we ? "write" : "read", addr));
      reg_req <= 1'b0;
    end
    for (int edges = 0; edges < ACK_TIMEOUT && reg_ack !== 1'b0; edges++) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic stage_table(input int entry, input logic [11:0] code, input int length);
    write(ADDR_LENGTH, 32'(length));
    write(ADDR_ENABLES, 32'd1 << entry);
    write(ADDR_ENTRY + 8'(2 * entry), 32'h3c_78_a0_50);
    write(ADDR_ENTRY + 8'(2 * entry) + 8'd1, {4'h0, code, 16'h64_28});
    write(ADDR_APPLY, 32'd1);
  endtask

  // Returns with the last STATUS read
  task automatic wait_copied(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    read(ADDR_STATUS, status);
    while (status[0] === 1'b1 && polls < STATUS_POLLS) begin
      read(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: APPLY_PENDING still set after %0d reads of STATUS", what, polls + 1));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s: APPLY_REFUSED set, STATUS %08h", what, status));
    end
  endtask

  // Returns in the active region of the edge, where the count reads its index
  task automatic wait_cfg_edge(input int edge_index, input string what);
    do begin
      @(posedge cfg_clk);
    end while (cfg_edges < edge_index);
    if (cfg_edges != edge_index) begin
      fail($sformatf("%s scheduled at cfg_clk edge %0d, host already at %0d", what, edge_index, cfg_edges));
    end
  endtask

  // PIXEL SENDER
  // Pixels are numbered within their page, and their flags follow the page's
  // line length. An offer is held until it is taken or until the sender's
  // last edge, where it is withdrawn.
  int page_length;
  int page_index;
  int pix_in_index;                     // page index of the pixel on the port

  task automatic offer(input int index);
    pix_in_valid <= 1'b1;
    pix_in_index <= index;
    pix_in_data  <= {8'(index * 37 + 11), 8'(index * 23 + 90), 8'(index * 61 + 7),
                     8'(index * 13 + 200), 8'(index * 97 + 31), 8'(index * 5 + 128)};
    pix_in_sof   <= index == 0;
    pix_in_sol   <= index % page_length == 0;
    pix_in_eol   <= index % page_length == page_length - 1;
  endtask

  task automatic withdraw();
    pix_in_valid <= 1'b0;
    pix_in_sof   <= 1'b0;
    pix_in_sol   <= 1'b0;
    pix_in_eol   <= 1'b0;
  endtask

  // Offers pixels back to back from the next edge on, until count are taken
  // or until the offer at last_edge (inclusive) is done.
  task automatic send(input int count, input int last_edge);
    int taken;
    taken = 0;
    while (taken < count) begin
      offer(page_index);
      @(posedge pix_clk);
      if (pix_in_valid && pix_in_ready) begin
        taken++;
        page_index++;
      end
      if (pix_edges >= last_edge) begin
        break;
      end
    end
    withdraw();
  endtask

  task automatic wait_pix_edge(input int edge_index, input string what);
    do begin
      @(posedge pix_clk);
    end while (pix_edges < edge_index);
    if (pix_edges != edge_index) begin
      fail($sformatf("%s scheduled at pix_clk edge %0d, sender already at %0d", what, edge_index, pix_edges));
    end
  endtask

  // STREAM MONITORS
  // Every taken pixel queues the code and flags that it must leave with. The
  // expected table is the one that ran when the pixel was taken.
  typedef struct {
    int          index;
    int          edge_taken;
    logic [11:0] code;
    logic        sol;
    logic        eol;
    logic        sof;
  } drop_t;

  drop_t       expected [$];
  logic [11:0] table_code;
  int          table_length;
  int          count_j;
  int          taken_total;
  int          sent_total;
  int          ready_edges_after_fall;
  int          watch_from;              // first edge at which pix_in_ready must be low, 0 when unwatched
  int          watch_to;
  int          p_index;                 // page index of P, -1 when no P
  int          p_edge;                  // edge that P was taken on, -1 when not taken
  logic [11:0] p_code;
  bit          p_sent;
  logic        ready_seen [int];

  always @(posedge pix_clk) begin
    if (clocks_on) begin
      ready_seen[pix_edges] = pix_in_ready;
      if (watch_from > 0 && pix_edges >= watch_from && pix_edges <= watch_to && pix_in_ready !== 1'b0) begin
        ready_edges_after_fall++;
        fail($sformatf("pix_in_ready high at edge %0d, after ENABLE fell", pix_edges));
      end
      if (pix_in_valid && pix_in_ready) begin
        drop_t drop;
        if (pix_in_sof) begin
          count_j = 0;
        end
        drop.index = pix_in_index;
        drop.edge_taken = pix_edges;
        drop.code = table_code;
        drop.sol = count_j == 0;
        drop.eol = count_j == table_length - 1;
        drop.sof = pix_in_sof;
        count_j = (count_j == table_length - 1) ? 0 : count_j + 1;
        expected.push_back(drop);
        taken_total++;
        if (pix_in_index == p_index && table_code == CODE_A) begin
          p_edge = pix_edges;
        end
      end
      if (drop_out_valid && drop_out_ready) begin
        sent_total++;
        if (expected.size() == 0) begin
          fail($sformatf("code %03h sent with no pixel taken for it", drop_out_code));
        end else begin
          drop_t drop;
          drop = expected.pop_front();
          if (drop.index == p_index && drop.code == CODE_A) begin
            p_code = drop_out_code;
            p_sent = 1'b1;
          end
          if (drop_out_code !== drop.code) begin
            fail($sformatf("pixel %0d taken at edge %0d sent code %03h, expected %03h",
                           drop.index, drop.edge_taken, drop_out_code, drop.code));
          end
          if ({drop_out_sof, drop_out_sol, drop_out_eol} !== {drop.sof, drop.sol, drop.eol}) begin
            fail($sformatf("pixel %0d taken at edge %0d sent sof/sol/eol %b%b%b, expected %b%b%b",
                           drop.index, drop.edge_taken, drop_out_sof, drop_out_sol, drop_out_eol,
                           drop.sof, drop.sol, drop.eol));
          end
        end
      end
    end
  end

  task automatic wait_drained(input string what);
    int edges;
    edges = 0;
    while (expected.size() != 0 && edges < DRAIN_EDGES) begin
      @(posedge pix_clk);
      edges++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d codes not sent within %0d edges", what, expected.size(), DRAIN_EDGES));
      expected.delete();
    end
  endtask

  // CASES
  // A variant is quiet (page A's earlier codes all sent, P alone), busy
  // (pixels offered back to back up to P) or stalled (quiet, with
  // drop_out_ready low across the fall). P is offered so that it can be
  // taken on edge n + offset, where ENABLE falls on edge n.
  int enable_fall_edge;                 // n, from the calibration run
  int clear_start_edge;

  task automatic reset_case();
    clocks_on = 1'b0;
    #30;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data = '0;
    drop_out_ready = 1'b1;
    pix_edges = 0;
    cfg_edges = 0;
    expected.delete();
    ready_seen.delete();
    table_code = CODE_A;
    table_length = LENGTH_A;
    count_j = 0;
    taken_total = 0;
    sent_total = 0;
    ready_edges_after_fall = 0;
    watch_from = 0;
    watch_to = 0;
    p_index = -1;
    p_edge = -1;
    p_code = 'x;
    p_sent = 1'b0;
    page_index = 0;
    page_length = LENGTH_A;
    case_errors = 0;
    #20;
    start_clocks();
    #50;
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Page A up to the write that clears ENABLE, host side
  task automatic host_before_clear();
    logic [31:0] status;
    repeat (4) @(posedge cfg_clk);
    stage_table(ENTRY_A, CODE_A, LENGTH_A);
    wait_copied("apply of table A with no page running", status);
    write(ADDR_CTRL, 32'd1);
  endtask

  task automatic host_stage_b();
    logic [31:0] status;
    stage_table(ENTRY_B, CODE_B, LENGTH_B);
    read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("apply of table B during page A not pending, STATUS %08h", status));
    end
  endtask

  task automatic wait_ready(input int limit, input string what);
    int edges;
    edges = 0;
    do begin
      @(posedge pix_clk);
      edges++;
    end while (pix_in_ready !== 1'b1 && edges < limit);
    if (pix_in_ready !== 1'b1) begin
      fail($sformatf("pix_in_ready not high within %0d edges %s", limit, what));
    end
  endtask

  task automatic sender_prefix();
    wait_ready(4 * CLEAR_CFG_EDGE, "while table A is written and ENABLE set");
    send(PREFIX_PIXELS, 1 << 30);
    wait_drained("page A's first pixels");
  endtask

  task automatic run_case(input string variant, input int offset, input bit calibrate);
    logic [31:0] status;
    int          p_offer_edge;
    int          release_edge;

    case_name = calibrate ? "calibration" : {variant, " ", signed_text(offset)};
    case_start = $realtime;
    reset_case();

    // Page A runs, table B waits for a sof
    fork
      host_before_clear();
      sender_prefix();
    join
    host_stage_b();

    // ENABLE falls with P near it
    p_offer_edge = enable_fall_edge + offset;
    release_edge = enable_fall_edge + HOLD_AFTER;
    if (!calibrate) begin
      watch_from = enable_fall_edge + 2;
      watch_to   = release_edge;
    end
    fork
      begin
        wait_cfg_edge(CLEAR_CFG_EDGE, "write of CTRL = 0");
        clear_start_edge = pix_edges;
        write(ADDR_CTRL, 32'd0);
        wait_copied("apply of table B after ENABLE fell", status);
      end
      if (!calibrate) begin
        if (variant == "stalled") begin
          fork
            begin
              wait_pix_edge(enable_fall_edge - STALL_BEFORE, "stall");
              drop_out_ready <= 1'b0;
              wait_pix_edge(enable_fall_edge + STALL_AFTER, "end of stall");
              drop_out_ready <= 1'b1;
            end
          join_none
        end
        if (variant == "busy") begin
          wait_pix_edge(enable_fall_edge - BUSY_LEAD - 1, "busy stream");
          send(1 << 30, p_offer_edge - 1);
          p_index = page_index;
          send(1, release_edge);
        end else begin
          p_index = page_index;
          wait_pix_edge(p_offer_edge - 1, "offer of P");
          send(1, release_edge);
        end
        if (pix_edges < release_edge) begin
          wait_pix_edge(release_edge, "release of P");
        end
      end
    join
    wait_drained("page A after ENABLE fell");
    watch_from = 0;

    // Calibration finds n from the fall of pix_in_ready
    if (calibrate) begin
      enable_fall_edge = -1;
      for (int edge_index = clear_start_edge; edge_index < pix_edges; edge_index++) begin
        if (ready_seen.exists(edge_index) && ready_seen[edge_index] === 1'b0) begin
          enable_fall_edge = edge_index - 2;
          break;
        end
      end
      if (enable_fall_edge < 0) begin
        fail("pix_in_ready never fell after the write of CTRL = 0");
      end
    end else begin
      if (variant != "busy") begin
        if (ready_seen[enable_fall_edge + 1] !== 1'b1 || ready_seen[enable_fall_edge + 2] !== 1'b0) begin
          fail($sformatf("pix_in_ready %b%b at edges n + 1 and n + 2, expected 10, so ENABLE no longer falls on edge %0d",
                         ready_seen[enable_fall_edge + 1], ready_seen[enable_fall_edge + 2], enable_fall_edge));
        end
        if (offset <= 1 && p_edge != p_offer_edge) begin
          fail($sformatf("P offered for edge n %s was taken at edge %0d", signed_text(offset), p_edge));
        end
      end
      if (offset >= 2 && p_edge >= 0) begin
        fail($sformatf("P taken at edge %0d, after pix_in_ready fell", p_edge));
      end
      if (p_edge >= 0 && !p_sent) begin
        fail("P was taken and never sent");
      end
    end

    // ENABLE set again, page B on the applied table
    write(ADDR_CTRL, 32'd1);
    table_code = CODE_B;
    table_length = LENGTH_B;
    page_length = LENGTH_B;
    page_index = 0;
    wait_ready(DRAIN_EDGES, "after ENABLE was set again");
    send(PAGE_B_PIXELS, 1 << 30);
    wait_drained("page B");
    if (taken_total != sent_total) begin
      fail($sformatf("%0d pixels taken, %0d codes sent", taken_total, sent_total));
    end
    read(ADDR_STATUS, status);
    if (status[4:0] !== 5'b00000) begin
      fail($sformatf("STATUS %08h at the end, expected no pending, refused, flag error, locked or dropping", status));
    end

    if (calibrate) begin
      $display("%s calibration: ENABLE falls on pix_clk edge n = %0d, pix_in_ready low from n + 2, %0d errors",
               case_errors == 0 ? "PASS" : "FAIL", enable_fall_edge, case_errors);
    end else begin
      cases_run++;
      if (case_errors != 0) begin
        cases_failed++;
        failed_names.push_back(case_name);
      end
      $display("%s %s: P %s, %0d pixels taken, %0d codes sent, %0d errors",
               case_errors == 0 ? "PASS" : "FAIL", case_name,
               p_edge < 0 ? "not taken" : $sformatf("taken at n %s, code %03h", signed_text(p_edge - enable_fall_edge), p_code),
               taken_total, sent_total, case_errors);
    end
  endtask

  // WATCHDOG
  // A case takes about 7 us, so a case still running after 100 us has hung.

  initial begin
    forever begin
      #1000;
      if ($realtime - case_start > 100000.0) begin
        $display("ERROR at %0.1f ns, %s: case still running after 100 us", $realtime, case_name);
        $display("ENABLE-FALL FAIL: %0d of %0d cases passed at %0.3f ns, hung in %s",
                 cases_run - cases_failed, cases_run, pix_period, case_name);
        $fatal(1, "enable-fall test hung");
      end
    end
  end

  // MAIN
  string variants [3] = '{"quiet", "stalled", "busy"};
  int    first_offset = -3;
  int    last_offset = 3;

  initial begin
    string names;
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));

    run_case("quiet", 0, 1'b1);
    if (errors == 0) begin
      foreach (variants[v]) begin
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          run_case(variants[v], offset, 1'b0);
        end
      end
    end

    clocks_on = 1'b0;
    names = "";
    foreach (failed_names[i]) begin
      names = {names, i == 0 ? "" : ", ", failed_names[i]};
    end
    if (errors == 0 && cases_run > 0) begin
      $display("ENABLE-FALL PASS: %0d of %0d cases passed at %0.3f ns", cases_run, cases_run, pix_period);
    end else begin
      $display("ENABLE-FALL FAIL: %0d of %0d cases passed at %0.3f ns, %0d errors, failed: %s",
               cases_run - cases_failed, cases_run, pix_period, errors, errors != 0 && cases_run == 0 ? "calibration" : names);
      $error("enable-fall test failed");
    end
    $finish;
  end

endmodule
