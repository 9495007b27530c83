// Miter of the select as built against the select as first split, from reset.
module rht_select_boundary_check #(
  parameter int N_COMB = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 base_valid,
  input  logic [65:0]          base,
  input  logic [10:0]          base_position,
  input  logic                 base_first,
  input  logic                 base_last,
  input  logic                 base_sof,
  input  logic                 base_odd,
  input  logic [1:0]           output_count,
  input  logic [47:0]          low_limit,
  input  logic [47:0]          high_limit,
  input  logic [N_COMB-1:0]    entry_enable,
  input  logic [N_COMB*12-1:0] entry_code,
  input  logic [N_COMB*54-1:0] candidates_next,
  input  logic [N_COMB*54-1:0] differences,
  input  logic [N_COMB*19-1:0] distances
);

  localparam int OUT_WIDTH = 4 + 48 + 1 + 12 + 54 + 11 + 4;

  (* gclk *) logic step_clk;
  logic                 clk_last = 1'b0;
  logic [1:0]           step_count = 2'd0;
  logic [OUT_WIDTH-1:0] built;
  logic [OUT_WIDTH-1:0] split;

  // DESIGNS
  rht_select_boundary #(
    .N_COMB(N_COMB)
  ) u_built (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .base_valid      (base_valid),
    .base            (base),
    .base_position   (base_position),
    .base_first      (base_first),
    .base_last       (base_last),
    .base_sof        (base_sof),
    .base_odd        (base_odd),
    .output_count    (output_count),
    .low_limit       (low_limit),
    .high_limit      (high_limit),
    .entry_enable    (entry_enable),
    .entry_code      (entry_code),
    .candidates_next (candidates_next),
    .differences     (differences),
    .distances       (distances),
    .loop_start      (built[0]),
    .square_load     (built[1]),
    .line_last       (built[2]),
    .loop_busy       (built[3]),
    .corrected_loaded(built[4 +: 48]),
    .lookup_valid    (built[52]),
    .lookup_code     (built[53 +: 12]),
    .lookup_error    (built[65 +: 54]),
    .lookup_position (built[119 +: 11]),
    .lookup_first    (built[130]),
    .lookup_last     (built[131]),
    .lookup_sof      (built[132]),
    .lookup_odd      (built[133])
  );

  rht_select_boundary_split #(
    .N_COMB(N_COMB)
  ) u_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .base_valid      (base_valid),
    .base            (base),
    .base_position   (base_position),
    .base_first      (base_first),
    .base_last       (base_last),
    .base_sof        (base_sof),
    .base_odd        (base_odd),
    .output_count    (output_count),
    .low_limit       (low_limit),
    .high_limit      (high_limit),
    .entry_enable    (entry_enable),
    .entry_code      (entry_code),
    .candidates_next (candidates_next),
    .differences     (differences),
    .distances       (distances),
    .loop_start      (split[0]),
    .square_load     (split[1]),
    .line_last       (split[2]),
    .loop_busy       (split[3]),
    .corrected_loaded(split[4 +: 48]),
    .lookup_valid    (split[52]),
    .lookup_code     (split[53 +: 12]),
    .lookup_error    (split[65 +: 54]),
    .lookup_position (split[119 +: 11]),
    .lookup_first    (split[130]),
    .lookup_last     (split[131]),
    .lookup_sof      (split[132]),
    .lookup_odd      (split[133])
  );

  // ENVIRONMENT
  // Every solver step is half a clock period. Reset is asserted over the
  // first clock cycle and is free after it, and scan shift is out of scope.
  always_ff @(posedge step_clk) begin
    clk_last <= clk;
    if (step_count != 2'd3) begin
      step_count <= step_count + 2'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (step_count < 2'd2) begin
      assume (!rst_n);
    end
    if (step_count != 2'd0) begin
      assume (clk != clk_last);
    end
  end

  // OUTPUTS
  always_comb begin
    if (step_count != 2'd0) begin
      assert (built == split);
    end
  end

  // REACH
  // A pixel starts with feedback that the moved register took from the
  // pixel before it.
  always_comb begin
    cover (rst_n && u_built.loop_start && !base_sof && u_built.u_select.winner_candidate != '0);
  end

endmodule
