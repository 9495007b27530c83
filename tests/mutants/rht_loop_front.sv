// Pixel reset synchronizer, input stage and select, with every other unit left to free inputs.
module rht_loop_front #(
  parameter int N_COMB = 10
) (
  input  logic                 pix_clk,
  input  logic                 pix_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // pixel stream
  input  logic                 pix_in_valid,
  output logic                 pix_in_ready,
  input  logic [47:0]          pix_in_data,
  input  logic                 pix_in_sol,
  input  logic                 pix_in_eol,
  input  logic                 pix_in_sof,

  // register file
  input  logic                 enable,
  input  logic                 enable_set,
  input  logic [11:0]          line_length,
  input  logic                 apply_pending,
  input  logic [47:0]          low_limit,
  input  logic [47:0]          high_limit,
  input  logic [N_COMB-1:0]    entry_enable,
  input  logic [N_COMB*12-1:0] entry_code,
  output logic                 copy_now,
  output logic                 flag_error,
  output logic                 dropping,

  // weighting stage and line buffer
  input  logic [59:0]          tail_first,
  input  logic [59:0]          tail_second,
  input  logic [59:0]          tail_third,
  input  logic                 queue_valid,
  input  logic [59:0]          queue_data,
  output logic                 queue_pop,

  // distance units and output stage
  input  logic [1:0]           output_count,
  input  logic [N_COMB*54-1:0] candidates,
  input  logic [N_COMB*54-1:0] differences,
  input  logic [N_COMB*19-1:0] distances,
  output logic                 loop_start,
  output logic                 square_load,
  output logic                 line_last,
  output logic [47:0]          corrected,
  output logic                 loop_busy,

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

  logic        rst_n;
  logic        base_valid;
  logic [65:0] base;
  logic [10:0] base_position;
  logic        base_first;
  logic        base_last;
  logic        base_sof;
  logic        base_odd;

  rht_reset_sync u_pix_reset_sync (
    .clk      (pix_clk),
    .rst_in_n (pix_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  rht_input_stage u_input_stage (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .pix_in_sol   (pix_in_sol),
    .pix_in_eol   (pix_in_eol),
    .pix_in_sof   (pix_in_sof),
    .enable       (enable),
    .enable_set   (enable_set),
    .line_length  (line_length),
    .apply_pending(apply_pending),
    .copy_now     (copy_now),
    .flag_error   (flag_error),
    .dropping     (dropping),
    .tail_first   (tail_first),
    .tail_second  (tail_second),
    .tail_third   (tail_third),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_pop    (queue_pop),
    .loop_start   (loop_start),
    .square_busy  (square_load),
    .loop_busy    (loop_busy),
    .base_valid   (base_valid),
    .base         (base),
    .base_position(base_position),
    .base_first   (base_first),
    .base_last    (base_last),
    .base_sof     (base_sof),
    .base_odd     (base_odd)
  );

  rht_select #(
    .N_COMB(N_COMB)
  ) u_select (
    .clk            (pix_clk),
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
