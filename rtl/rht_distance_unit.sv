// Squared colorant distance from the corrected pixel to one drop combination.
module rht_distance_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        difference_load,  // L1 ends in this cycle
  input  logic        square_load,      // L2 ends in this cycle
  input  logic        line_last,        // pixel in L2 ends its line
  input  logic [47:0] corrected,
  input  logic [47:0] color,
  output logic [53:0] difference,       // six signed 9-bit d, C lowest
  output logic [18:0] distance,
  output logic [53:0] candidate         // t_5 or t_7 of each d
);

  logic        difference_clk;
  logic        square_clk;
  logic [53:0] difference_next;
  logic [53:0] candidate_next;
  logic [17:0] squares [6];
  logic [18:0] distance_next;

  // CLOCK GATES
  rht_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (difference_load),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  rht_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (square_load),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  // L1 DIFFERENCES
  for (genvar ch = 0; ch < 6; ch++) begin : g_difference
    assign difference_next[ch*9 +: 9] = {1'b0, corrected[ch*8 +: 8]} - {1'b0, color[ch*8 +: 8]};
  end

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= difference_next;
    end
  end

  // L2 DISTANCE AND CANDIDATES
  // The register that would hold the carry-save pair sits after the final
  // add, so L3 starts from D_k. Both forms reset to a distance of 0.
  for (genvar ch = 0; ch < 6; ch++) begin : g_channel
    logic signed [8:0]  d;
    logic signed [11:0] seven;
    logic signed [11:0] five;

    assign d = difference[ch*9 +: 9];
    assign squares[ch] = d * d;
    assign seven = (12'(d) <<< 3) - 12'(d) + 12'sd4;
    assign five = (12'(d) <<< 2) + 12'(d) + 12'sd4;
    assign candidate_next[ch*9 +: 9] = line_last ? five[11:3] : seven[11:3];
  end

  always_comb begin
    distance_next = '0;
    for (int ch = 0; ch < 6; ch++) begin
      distance_next = distance_next + 19'(squares[ch]);
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      candidate <= '0;
    end else begin
      distance <= distance_next;
      candidate <= candidate_next;
    end
  end

endmodule
