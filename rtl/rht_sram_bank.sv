// One line-buffer bank: SRAM macro, pin-edge registers and bank clock gates.
module rht_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic        sram_clk;
  logic        capture_clk;
  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [8:0]  address_pin;
  logic [59:0] data_pin;
  logic        read_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_dout;               // bits 63:60 are never read
  /* verilator lint_on UNUSEDSIGNAL */

  // BANK CLOCK
  rht_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // PIN-EDGE INPUT REGISTERS
  // Launched on the falling edge, half a cycle ahead of the SRAM clock,
  // because the macro's input hold times exceed what rising-edge flops give.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
    end else begin
      enable_pin <= request;
    end
  end

  always_ff @(negedge clk) begin
    write_pin   <= write;
    read_pin    <= !write;
    address_pin <= address;
    data_pin    <= write_data;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (enable_pin && !test_mode),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (address_pin),
    .A_DIN       ({4'b0000, data_pin}),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request && !write;
    end
  end

  rht_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Nothing sits between the macro output and this register, because
  // the macro's clock-to-output leaves only a couple of nanoseconds.
  always_ff @(posedge capture_clk) begin
    read_data <= sram_dout[59:0];
  end

endmodule
