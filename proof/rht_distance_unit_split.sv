// Distance unit as first split, with a carry-save pair in L2 and the final add in L3.
module rht_distance_unit_split (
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
  logic [18:0] partial_sum [4];
  logic [18:0] partial_carry [4];
  logic [18:0] distance_sum;
  logic [18:0] distance_carry;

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

  // L2 SQUARES AND CANDIDATES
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

  // L2 CARRY-SAVE TREE
  // Six squares reduce to a sum and carry word in three levels of full adders.
  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  assign {partial_carry[0], partial_sum[0]} = compress(19'(squares[0]), 19'(squares[1]), 19'(squares[2]));
  assign {partial_carry[1], partial_sum[1]} = compress(19'(squares[3]), 19'(squares[4]), 19'(squares[5]));
  assign {partial_carry[2], partial_sum[2]} = compress(partial_sum[0], partial_carry[0], partial_sum[1]);
  assign {partial_carry[3], partial_sum[3]} = compress(partial_sum[2], partial_carry[2], partial_carry[1]);

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_sum <= '0;
      distance_carry <= '0;
      candidate <= '0;
    end else begin
      distance_sum <= partial_sum[3];
      distance_carry <= partial_carry[3];
      candidate <= candidate_next;
    end
  end

  // L3 FINAL ADD
  assign distance = distance_sum + distance_carry;

endmodule
