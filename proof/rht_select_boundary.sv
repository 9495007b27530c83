// Select as built, with the distance units cut down to what it can observe of them.
module rht_select_boundary #(
  parameter int N_COMB = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // base sum and skid state
  input  logic                 base_valid,
  input  logic [65:0]          base,
  input  logic [10:0]          base_position,
  input  logic                 base_first,
  input  logic                 base_last,
  input  logic                 base_sof,
  input  logic                 base_odd,
  input  logic [1:0]           output_count,

  // working configuration
  input  logic [47:0]          low_limit,
  input  logic [47:0]          high_limit,
  input  logic [N_COMB-1:0]    entry_enable,
  input  logic [N_COMB*12-1:0] entry_code,

  // distance unit stand-in
  input  logic [N_COMB*54-1:0] candidates_next,
  input  logic [N_COMB*54-1:0] differences,
  input  logic [N_COMB*19-1:0] distances,

  // loop sequence
  output logic                 loop_start,
  output logic                 square_load,
  output logic                 line_last,
  output logic                 loop_busy,
  output logic [47:0]          corrected_loaded,

  // code lookup
  output logic                 lookup_valid,
  output logic [11:0]          lookup_code,
  output logic [53:0]          lookup_error,
  output logic [10:0]          lookup_position,
  output logic                 lookup_first,
  output logic                 lookup_last,
  output logic                 lookup_sof,
  output logic                 lookup_odd
);

  logic [47:0]          corrected;
  logic [N_COMB*54-1:0] candidates;

  // DISTANCE UNIT STAND-IN
  // A distance unit reads the corrected pixel only when it loads its
  // differences, and changes its candidate only when it loads its squares.
  // These two registers keep exactly that, and the rest of each unit is
  // left to the free inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_loaded <= '0;
    end else if (loop_start) begin
      corrected_loaded <= corrected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (square_load) begin
      candidates <= candidates_next;
    end
  end

  // SELECT
  rht_select #(
    .N_COMB(N_COMB)
  ) u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .base_valid     (base_valid),
    .base           (base),
    .base_position  (base_position),
    .base_first     (base_first),
    .base_last      (base_last),
    .base_sof       (base_sof),
    .base_odd       (base_odd),
    .output_count   (output_count),
    .low_limit      (low_limit),
    .high_limit     (high_limit),
    .entry_enable   (entry_enable),
    .entry_code     (entry_code),
    .loop_start     (loop_start),
    .square_load    (square_load),
    .line_last      (line_last),
    .corrected      (corrected),
    .candidates     (candidates),
    .differences    (differences),
    .distances      (distances),
    .loop_busy      (loop_busy),
    .lookup_valid   (lookup_valid),
    .lookup_code    (lookup_code),
    .lookup_error   (lookup_error),
    .lookup_position(lookup_position),
    .lookup_first   (lookup_first),
    .lookup_last    (lookup_last),
    .lookup_sof     (lookup_sof),
    .lookup_odd     (lookup_odd)
  );

endmodule
