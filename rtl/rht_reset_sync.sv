// Reset synchronizer with asynchronous assert and synchronous release.
module rht_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The test bypass is a library multiplexer because synthesis would build
  // it from gates, which can glitch on the reset path
  sg13g2_mux2_1 u_bypass (
    .X  (rst_out_n),
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode)
  );

endmodule
