module rht_select_checks #(
  parameter int N_COMB = 10
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 base_valid,
  input logic                 loop_start,
  input logic                 select_phase,
  input logic [N_COMB-1:0]    winner,
  input logic [53:0]          winner_candidate,
  input logic [N_COMB*54-1:0] candidates
);

  logic [53:0] split_pick;

  // The first split picks the candidate at the start of L1 from the units'
  // candidate registers and the registered winner.
  always_comb begin
    split_pick = '0;
    for (int k = 0; k < N_COMB; k++) begin
      split_pick = split_pick | (candidates[k*54 +: 54] & {54{winner[k]}});
    end
  end

  // QUIET PERIOD
  // The moved register differs from the split's pick only in L3, so no unit
  // may load the corrected pixel then, and the input stage never offers a
  // base sum then either.
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) select_phase |-> !loop_start)
    else $error("R2: a pixel started while the one before was in L3");

  assert property (@(posedge clk) disable iff (!rst_n || scan_en) select_phase |-> !base_valid)
    else $error("R2: a base sum was offered while a pixel was in L3");

  // Whenever a pixel starts, its feedback is the pick that the split makes.
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) loop_start |-> winner_candidate == split_pick)
    else $error("R2: the moved candidate register differs from the split's pick as a pixel starts");

endmodule

bind rht_select rht_select_checks #(
  .N_COMB(N_COMB)
) u_select_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .base_valid      (base_valid),
  .loop_start      (loop_start),
  .select_phase    (select_phase),
  .winner          (winner),
  .winner_candidate(winner_candidate),
  .candidates      (candidates)
);
