module write_read_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real        CFG_PERIOD   = 20.0;
  localparam int         ACK_TIMEOUT  = 100;      // cfg_clk edges
  localparam int         APPLY_POLLS  = 20;
  localparam int         MAX_PRINTED  = 20;
  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_APPLY   = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_LENGTH  = 8'h04;
  localparam logic [7:0] ADDR_ENABLES = 8'h05;
  localparam logic [7:0] ADDR_ENTRY   = 8'h10;
  localparam logic [7:0] ADDR_TOP     = 8'h2f;    // last address of the sweeps, past entry 11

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
  real pix_period = 8.695;
  real pix_first  = 4.0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("pix_first=%f", pix_first));
    #(pix_first);
    forever begin
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_clk = 1'b0;
      #(pix_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // RESULTS
  int unsigned errors;
  int unsigned copy_errors;
  int unsigned cycle_errors;
  int unsigned accesses;
  int unsigned reads_compared;
  int unsigned copy_checks;
  int unsigned cycles_checked;
  string       phase = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("ERROR at %0.1f ns, %s: %s", $realtime, phase, message);
    end
  endfunction

  // REGISTER MAP
  int unsigned n_comb = 10;

  function automatic bit entry_word(input logic [7:0] addr);
    return addr >= ADDR_ENTRY && addr < ADDR_ENTRY + 8'(2 * n_comb);
  endfunction

  // Bits that a write stores and a read returns
  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    if (entry_word(addr)) begin
      return addr[0] ? 32'h0fff_ffff : 32'hffff_ffff;
    end
    case (addr)
      8'h04:   return 32'h0000_0fff;
      8'h05:   return (32'd1 << n_comb) - 32'd1;
      8'h06:   return 32'hffff_ffff;
      8'h07:   return 32'h0000_ffff;
      8'h08:   return 32'hffff_ffff;
      8'h09:   return 32'h0000_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      8'h04:   return 32'h0000_0800;
      8'h08:   return 32'hffff_ffff;
      8'h09:   return 32'h0000_ffff;
      default: return 32'h0;
    endcase
  endfunction

  // The host's view of the staging copy
  logic [31:0] model [256];

  task automatic model_reset();
    for (int addr = 0; addr < 256; addr++) begin
      model[addr] = reset_value(8'(addr));
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    if (addr == ADDR_STATUS) begin
      return 32'(n_comb) << 8;
    end
    return model[addr] & field_mask(addr);
  endfunction

  // Distinct in every word and pass, with every bit of the word used
  function automatic logic [31:0] pattern(input logic [7:0] addr, input int unsigned pass);
    logic [31:0] value;
    value = {addr, 8'(pass), ~addr, 8'(pass) ^ 8'h5a};
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value ^ {8'(pass) ^ 8'hc3, addr, 8'(pass), addr ^ 8'h3c};
  endfunction

  // HOST
  // The host is clocked by cfg_clk. It raises a request on the edge that an
  // access starts at, lowers it on the edge that sees reg_ack and returns
  // on the edge that sees reg_ack low, where the next request can rise, so
  // accesses follow back to back as fast as the handshake allows. The gap
  // adds idle edges before each request.
  int unsigned gap = 0;

  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    repeat (gap) @(posedge cfg_clk);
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
      finish();
    end
    for (int edges = 0; edges < ACK_TIMEOUT && reg_ack !== 1'b0; edges++) begin
      @(posedge cfg_clk);
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high after the access to %02h", addr));
      finish();
    end
    accesses++;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
    if (field_mask(addr) != 0) begin
      model[addr] = data;
    end
  endtask

  task automatic read(input logic [7:0] addr);
    logic [31:0] data;
    access(1'b0, addr, '0, data);
    reads_compared++;
    if (data !== expected_read(addr)) begin
      fail($sformatf("read of %02h returned %08h, expected %08h", addr, data, expected_read(addr)));
    end
  endtask

  // ADDRESS LISTS
  // Every address from 0x03 up to ADDR_TOP and 0xff, the control and status
  // registers left out, so entry words at and above N_COMB and the unused
  // addresses are written too.
  logic [7:0] sweep [$];
  logic [7:0] everything [$];

  task automatic make_lists();
    sweep.delete();
    everything = '{ADDR_CTRL, ADDR_APPLY, ADDR_STATUS};
    for (int addr = 3; addr <= ADDR_TOP; addr++) begin
      sweep.push_back(8'(addr));
      everything.push_back(8'(addr));
    end
    sweep.push_back(8'hff);
    everything.push_back(8'hff);
  endtask

  task automatic read_all(input bit descending);
    for (int i = 0; i < everything.size(); i++) begin
      read(everything[descending ? everything.size() - 1 - i : i]);
    end
  endtask

  // The two words of one entry, the limits' and the line length with the
  // enables
  task automatic word_pairs(output logic [7:0] firsts [$]);
    firsts = '{ADDR_LENGTH, 8'h06, 8'h08};
    for (int k = 0; k < 12; k++) begin
      firsts.push_back(ADDR_ENTRY + 8'(2 * k));
    end
  endtask

  // WORKING COPY
  // Read through the probe, which the RTL's bind or the netlist's ties to
  // the register file
  function automatic logic [31:0] staged_word(input logic [7:0] addr);
    int k;
    k = (addr - ADDR_ENTRY) / 2;
    if (addr >= ADDR_ENTRY && addr < ADDR_ENTRY + 8'd24) begin
      return addr[0] ? {4'd0, dut.u_regs_probe.staged_code[k*12 +: 12], dut.u_regs_probe.staged_color[k*48+32 +: 16]}
                     : dut.u_regs_probe.staged_color[k*48 +: 32];
    end
    case (addr)
      8'h04:   return 32'(dut.u_regs_probe.staged_line_length);
      8'h05:   return 32'(dut.u_regs_probe.staged_entry_enable);
      8'h06:   return dut.u_regs_probe.staged_low[31:0];
      8'h07:   return 32'(dut.u_regs_probe.staged_low[47:32]);
      8'h08:   return dut.u_regs_probe.staged_high[31:0];
      8'h09:   return 32'(dut.u_regs_probe.staged_high[47:32]);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] working_word(input logic [7:0] addr);
    int k;
    k = (addr - ADDR_ENTRY) / 2;
    if (addr >= ADDR_ENTRY && addr < ADDR_ENTRY + 8'd24) begin
      return addr[0] ? {4'd0, dut.u_regs_probe.entry_code[k*12 +: 12], dut.u_regs_probe.entry_color[k*48+32 +: 16]}
                     : dut.u_regs_probe.entry_color[k*48 +: 32];
    end
    case (addr)
      8'h04:   return 32'(dut.u_regs_probe.line_length);
      8'h05:   return 32'(dut.u_regs_probe.entry_enable);
      8'h06:   return dut.u_regs_probe.low_limit[31:0];
      8'h07:   return 32'(dut.u_regs_probe.low_limit[47:32]);
      8'h08:   return dut.u_regs_probe.high_limit[31:0];
      8'h09:   return 32'(dut.u_regs_probe.high_limit[47:32]);
      default: return 32'h0;
    endcase
  endfunction

  // The working copy holds what the host staged before the last apply
  logic [31:0] applied [256];

  task automatic check_working(input string when);
    logic [7:0] firsts [$];
    word_pairs(firsts);
    @(negedge pix_clk);
    foreach (firsts[i]) begin
      for (int word = 0; word < 2; word++) begin
        logic [7:0] addr;
        addr = firsts[i] + 8'(word);
        copy_checks++;
        if (working_word(addr) !== (applied[addr] & field_mask(addr))) begin
          copy_errors++;
          fail($sformatf("%s, the working copy of %02h is %08h, expected %08h", when, addr, working_word(addr),
                         applied[addr] & field_mask(addr)));
        end
      end
    end
  endtask

  task automatic apply();
    logic [31:0] status;
    bit          done;
    write(ADDR_APPLY, 32'h1);
    done = 1'b0;
    for (int polls = 0; polls < APPLY_POLLS && !done; polls++) begin
      access(1'b0, ADDR_STATUS, '0, status);
      done = !status[0];
    end
    if (!done) begin
      fail("APPLY_PENDING still set with no page running");
    end else if (status[1]) begin
      fail($sformatf("the apply was refused, STATUS %08h", status));
      write(ADDR_STATUS, 32'h2);
    end else begin
      applied = model;
    end
  endtask

  // Values that pass the apply check, in the unused bits too
  function automatic logic [31:0] legal_value(input logic [7:0] addr, input int unsigned pass);
    logic [31:0] value;
    value = pattern(addr, pass);
    case (addr)
      8'h04: value[11:0] = 12'd1 + 12'(value[10:0]);
      8'h05: value[0] = 1'b1;
      8'h06, 8'h07: value = value & 32'h7f7f_7f7f;
      8'h08, 8'h09: value = value | 32'h8080_8080;
      default: ;
    endcase
    return value;
  endfunction

  // CYCLE CHECKS
  // Sampled in the middle of every pix_clk cycle. A staging word changes
  // only in the cycle after a write to its address is made, to the write's
  // data, and the working copy only in the cycle after a copy, to the
  // staging copy. The read-data hold changes only in the cycle after an
  // access, so it holds the value of the access's own cycle. These are the
  // edges that D1's enabled registers load on, and a gate's enable that
  // comes a cycle late or stays open breaks them.
  bit          cycle_checks = 1'b0;
  bit          last_sampled = 1'b0;
  bit          last_rst_n;
  bit          last_write;
  bit          last_copy;
  bit          last_access;
  logic [7:0]  last_addr;
  logic [31:0] last_wdata;
  logic [31:0] last_rdata;
  logic [31:0] last_staged [256];
  logic [31:0] last_working [256];
  logic [7:0]  checked [$];

  task automatic sample(output logic [31:0] staged [256], output logic [31:0] working [256]);
    foreach (checked[i]) begin
      staged[checked[i]] = staged_word(checked[i]);
      working[checked[i]] = working_word(checked[i]);
    end
  endtask

  always @(negedge pix_clk) begin
    logic [31:0] staged [256];
    logic [31:0] working [256];
    bit          repeat_access;
    bit          made_write;
    sample(staged, working);
    if (cycle_checks && last_sampled && last_rst_n && dut.u_regs_probe.rst_n === 1'b1) begin
      cycles_checked++;
      foreach (checked[i]) begin
        logic [7:0] addr;
        logic [31:0] want;
        addr = checked[i];
        want = last_write && last_addr == addr && field_mask(addr) != 0 ? last_wdata & field_mask(addr)
                                                                          : last_staged[addr];
        if (staged[addr] !== want) begin
          cycle_errors++;
          fail($sformatf("staging word %02h is %08h, expected %08h", addr, staged[addr], want));
        end
        want = last_copy ? last_staged[addr] : last_working[addr];
        if (working[addr] !== want) begin
          cycle_errors++;
          fail($sformatf("working copy of %02h is %08h, expected %08h", addr, working[addr], want));
        end
      end
      if (!last_access && dut.u_regs_probe.rdata_hold !== last_rdata) begin
        cycle_errors++;
        fail($sformatf("the read-data hold changed to %08h in a cycle after no access", dut.u_regs_probe.rdata_hold));
      end
    end else if (cycle_checks && dut.u_regs_probe.rst_n === 1'b0) begin
      foreach (checked[i]) begin
        logic [7:0] addr;
        addr = checked[i];
        if (staged[addr] !== (reset_value(addr) & field_mask(addr))
            || working[addr] !== (reset_value(addr) & field_mask(addr))) begin
          cycle_errors++;
          fail($sformatf("in reset, word %02h is %08h in the staging copy and %08h in the working copy", addr,
                         staged[addr], working[addr]));
        end
      end
    end
    repeat_access = dut.u_regs_probe.kept_valid && dut.u_regs_probe.command_tag == dut.u_regs_probe.kept_tag;
    made_write = dut.u_regs_probe.access && dut.u_regs_probe.command_we && !repeat_access
                 && !dut.u_regs_probe.apply_pending;
    last_sampled = cycle_checks;
    last_rst_n = dut.u_regs_probe.rst_n === 1'b1;
    last_access = dut.u_regs_probe.access === 1'b1;
    last_write = made_write === 1'b1;
    last_copy = dut.u_regs_probe.copy_now === 1'b1;
    last_addr = dut.u_regs_probe.command_addr;
    last_wdata = dut.u_regs_probe.command_wdata;
    last_rdata = dut.u_regs_probe.rdata_hold;
    last_staged = staged;
    last_working = working;
  end

  // PASSES
  task automatic ascending(input int unsigned pass);
    phase = $sformatf("pass %0d, first word then second", pass);
    foreach (sweep[i]) begin
      write(sweep[i], pattern(sweep[i], pass));
    end
    read_all(1'b0);
  endtask

  task automatic descending(input int unsigned pass);
    phase = $sformatf("pass %0d, second word then first", pass);
    for (int i = sweep.size() - 1; i >= 0; i--) begin
      write(sweep[i], pattern(sweep[i], pass));
    end
    read_all(1'b1);
  endtask

  // Each pair is written and read back before the next, both ways round
  task automatic pairs(input int unsigned pass);
    logic [7:0] firsts [$];
    word_pairs(firsts);
    phase = $sformatf("pass %0d, pairs", pass);
    foreach (firsts[i]) begin
      logic [7:0] first;
      logic [7:0] second;
      first = firsts[i];
      second = first + 8'd1;
      write(first, pattern(first, pass));
      read(second);
      write(second, pattern(second, pass));
      read(first);
      read(second);
      write(second, pattern(second, pass + 1));
      read(first);
      write(first, pattern(first, pass + 1));
      read(second);
      read(first);
    end
  endtask

  task automatic shuffled(input int unsigned pass, input int unsigned seed);
    logic [7:0] order [$];
    int unsigned state;
    state = seed;
    phase = $sformatf("pass %0d, shuffled with gaps", pass);
    order = sweep;
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      logic [7:0] kept;
      state = state * 1103515245 + 12345;
      j = (state >> 8) % (i + 1);
      kept = order[i];
      order[i] = order[j];
      order[j] = kept;
    end
    foreach (order[i]) begin
      state = state * 1103515245 + 12345;
      gap = (state >> 12) % 3;
      write(order[i], pattern(order[i], pass));
    end
    for (int i = order.size() - 1; i >= 0; i--) begin
      state = state * 1103515245 + 12345;
      gap = (state >> 12) % 3;
      read(order[i]);
    end
    gap = 0;
  endtask

  // Legal values staged in the given order, the working copy checked before
  // and after the apply
  task automatic staged_apply(input int unsigned pass, input logic [7:0] order [$]);
    phase = $sformatf("pass %0d, apply", pass);
    foreach (order[i]) begin
      write(order[i], legal_value(order[i], pass));
    end
    read_all(1'b0);
    check_working("before the apply");
    apply();
    check_working("after the apply");
    read_all(1'b1);
  endtask

  function automatic real cfg_clk_distance();
    real phase_ns;
    phase_ns = $realtime - 3.1 - (CFG_PERIOD / 2.0) * $floor(($realtime - 3.1) / (CFG_PERIOD / 2.0));
    return phase_ns < CFG_PERIOD / 4.0 ? phase_ns : CFG_PERIOD / 2.0 - phase_ns;
  endfunction

  // MAIN
  task automatic finish();
    string line;
    line = $sformatf("WRITE-READ %s: N_COMB %0d, pix_clk %0.3f ns from %0.1f ns, %0d accesses, %0d reads compared",
                     errors == 0 ? "PASS" : "FAIL", n_comb, pix_period, pix_first, accesses, reads_compared);
    line = {line, $sformatf(", %0d working-copy words, %0d cycles checked", copy_checks, cycles_checked)};
    line = {line, $sformatf(", %0d errors (%0d at the ports, %0d in the working copy, %0d in cycle checks)", errors,
                            errors - copy_errors - cycle_errors, copy_errors, cycle_errors)};
    $display("%s", line);
    $finish;
  endtask

  initial begin
    logic [31:0] status;
    logic [7:0]  firsts [$];
    logic [7:0]  order [$];

    #(101.3);
    pix_rst_n = 1'b1;
    #(12.4);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);

    access(1'b0, ADDR_STATUS, '0, status);
    n_comb = status[11:8];
    if (n_comb < 8 || n_comb > 12) begin
      fail($sformatf("STATUS reads %08h, N_COMB outside 8 to 12", status));
      finish();
    end
    make_lists();
    model_reset();
    applied = model;
    word_pairs(firsts);
    foreach (firsts[i]) begin
      checked.push_back(firsts[i]);
      checked.push_back(firsts[i] + 8'd1);
    end
    cycle_checks = 1'b1;

    phase = "after reset";
    read_all(1'b0);
    check_working("after reset");

    ascending(1);
    descending(2);
    pairs(3);
    shuffled(5, 32'h2545_f491);
    check_working("before any apply");

    // First words, then second words
    foreach (firsts[i]) order.push_back(firsts[i]);
    foreach (firsts[i]) order.push_back(firsts[i] + 8'd1);
    staged_apply(6, order);

    order.delete();
    for (int i = sweep.size() - 1; i >= 0; i--) order.push_back(sweep[i]);
    staged_apply(7, order);

    // Only the second words change
    order.delete();
    foreach (firsts[i]) order.push_back(firsts[i] + 8'd1);
    staged_apply(8, order);

    // A pixel reset with every gate shut returns both copies to reset. It
    // falls in the high phase of pix_clk, clear of the cfg_clk edges.
    phase = "pixel reset";
    @(posedge pix_clk);
    #(pix_period / 4.0);
    if (cfg_clk_distance() < 0.5) begin
      #(1.0);
    end
    pix_rst_n = 1'b0;
    #(5.0);
    pix_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    model_reset();
    applied = model;
    check_working("after the pixel reset");
    read_all(1'b0);
    finish();
  end

  initial begin
    #(5ms);
    fail("the run did not finish within 5 ms");
    finish();
  end

endmodule
