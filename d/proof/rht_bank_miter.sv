// Miter of a bank of D's line buffer against its changed twin, from reset.
module rht_bank_miter (
  input logic        clk,
  input logic        pix_rst_n,
  input logic        request_next,
  input logic        write_next,
  input logic [9:0]  address,
  input logic [59:0] write_data
);

  (* gclk *) logic step_clk;
  logic       clk_last = 1'b0;
  logic [3:0] step_count = 4'd0;
  logic       rst_n;
  logic       request;
  logic       write;
  logic [59:0] golden_read;
  logic [59:0] mutant_read;

  // ENVIRONMENT
  // Every solver step is a quarter of a clock period, so the reset can also
  // change between clock edges. The reset is held over the first two clock
  // periods and is free after them. The bank's request and write come from
  // registers of the line buffer, which reset to zero.
  always_ff @(posedge step_clk) begin
    clk_last <= clk;
    if (step_count != 4'd15) begin
      step_count <= step_count + 4'd1;
    end
  end

  always_comb begin
    if (step_count[0]) begin
      assume (clk != clk_last);
    end else if (step_count != 4'd0) begin
      assume (clk == clk_last);
    end
    if (step_count < 4'd8) begin
      assume (!pix_rst_n);
    end
  end

  rht_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (pix_rst_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
    end else begin
      request <= request_next;
      write <= write_next;
    end
  end

  // BANKS
  rht_sram_bank u_golden (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .request   (request),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (golden_read)
  );

  rht_sram_bank_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .request   (request),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (mutant_read)
  );

  // ACCESSES AND READ CAPTURE
  // Checked once the reset has loaded every pin register of both banks.
  always_comb begin
    if (step_count >= 4'd8) begin
      assert (u_golden.u_sram.accesses == u_mutant.u_sram.accesses);
      assert (u_golden.u_sram.writing == u_mutant.u_sram.writing);
      assert (u_golden.u_sram.reading == u_mutant.u_sram.reading);
      assert (u_golden.u_sram.address == u_mutant.u_sram.address);
      assert (u_golden.u_sram.data == u_mutant.u_sram.data);
      assert (u_golden.u_sram.mask == u_mutant.u_sram.mask);
      assert (u_golden.sram_clk == u_mutant.sram_clk);
      assert (u_golden.capture_clk == u_mutant.capture_clk);
    end
  end

  // REACH
  // A reset that falls while the bank is enabled, which is where the two differ.
  always_comb begin
    cover (step_count >= 4'd8 && !rst_n && u_mutant.enable_pin && !u_golden.enable_pin);
  end

endmodule
