// Six-ink vector error-diffusion halftoner for one stripe.
module regulus_ht #(
  parameter int N_COMB = 10
) (
  input  logic        pix_clk,
  input  logic        cfg_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_rst_n,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [47:0] pix_in_data,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_sof,

  output logic        drop_out_valid,
  input  logic        drop_out_ready,
  output logic [11:0] drop_out_code,
  output logic        drop_out_sol,
  output logic        drop_out_eol,
  output logic        drop_out_sof,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                 rst_n;
  logic                 cfg_sync_rst_n;

  logic                 xfer_req;
  logic                 xfer_we;
  logic [7:0]           xfer_addr;
  logic [31:0]          xfer_wdata;
  logic                 xfer_ack;
  logic [31:0]          xfer_rdata;

  logic                 enable;
  logic                 enable_set;
  logic [11:0]          line_length;
  logic [N_COMB-1:0]    entry_enable;
  logic [47:0]          low_limit;
  logic [47:0]          high_limit;
  logic [N_COMB*48-1:0] entry_color;
  logic [N_COMB*12-1:0] entry_code;
  logic                 apply_pending;
  logic                 copy_now;
  logic                 flag_error;
  logic                 dropping;

  logic [59:0]          tail_first;
  logic [59:0]          tail_second;
  logic [59:0]          tail_third;
  logic                 queue_valid;
  logic [59:0]          queue_data;
  logic                 queue_pop;

  logic                 base_valid;
  logic [65:0]          base;
  logic [10:0]          base_position;
  logic                 base_first;
  logic                 base_last;
  logic                 base_sof;
  logic                 base_odd;

  logic                 loop_start;
  logic                 square_load;
  logic                 line_last;
  logic                 loop_busy;
  logic [47:0]          corrected;
  logic [N_COMB*54-1:0] candidates;
  logic [N_COMB*54-1:0] differences;
  logic [N_COMB*19-1:0] distances;

  logic                 lookup_valid;
  logic [11:0]          lookup_code;
  logic [53:0]          lookup_error;
  logic [10:0]          lookup_position;
  logic                 lookup_first;
  logic                 lookup_last;
  logic                 lookup_sof;
  logic                 lookup_odd;
  logic [1:0]           output_count;

  logic                 write_valid;
  logic [10:0]          write_position;
  logic                 write_buffer;
  logic [59:0]          write_data;
  logic                 line_done;
  logic                 page_start;

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0000;

  // RESETS
  rht_reset_sync u_pix_reset_sync (
    .clk      (pix_clk),
    .rst_in_n (pix_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  rht_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_sync_rst_n)
  );

  // REGISTER PORT
  rht_reg_bridge u_reg_bridge (
    .clk       (cfg_clk),
    .rst_n     (cfg_sync_rst_n),
    .pix_rst_n (pix_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xfer_req  (xfer_req),
    .xfer_we   (xfer_we),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack  (xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  rht_regs #(
    .N_COMB(N_COMB)
  ) u_regs (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .enable       (enable),
    .enable_set   (enable_set),
    .line_length  (line_length),
    .entry_enable (entry_enable),
    .low_limit    (low_limit),
    .high_limit   (high_limit),
    .entry_color  (entry_color),
    .entry_code   (entry_code),
    .apply_pending(apply_pending),
    .copy_now     (copy_now),
    .flag_error   (flag_error),
    .dropping     (dropping)
  );

  // INPUT STAGE
  rht_input_stage u_input_stage (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sol     (pix_in_sol),
    .pix_in_eol     (pix_in_eol),
    .pix_in_sof     (pix_in_sof),
    .enable         (enable),
    .enable_set     (enable_set),
    .line_length    (line_length),
    .apply_pending  (apply_pending),
    .copy_now       (copy_now),
    .flag_error     (flag_error),
    .dropping       (dropping),
    .tail_first     (tail_first),
    .tail_second    (tail_second),
    .tail_third     (tail_third),
    .queue_valid    (queue_valid),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop),
    .loop_start     (loop_start),
    .square_busy    (square_load),
    .loop_busy      (loop_busy),
    .base_valid     (base_valid),
    .base           (base),
    .base_position  (base_position),
    .base_first     (base_first),
    .base_last      (base_last),
    .base_sof       (base_sof),
    .base_odd       (base_odd)
  );

  // LOOP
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

  for (genvar k = 0; k < N_COMB; k++) begin : g_unit
    rht_distance_unit u_distance_unit (
      .clk            (pix_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .difference_load(loop_start),
      .square_load    (square_load),
      .line_last      (line_last),
      .corrected      (corrected),
      .color          (entry_color[k*48 +: 48]),
      .difference     (differences[k*54 +: 54]),
      .distance       (distances[k*19 +: 19]),
      .candidate      (candidates[k*54 +: 54])
    );
  end

  // WEIGHTING AND LINE BUFFER
  rht_weighting u_weighting (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_error   (lookup_error),
    .lookup_position(lookup_position),
    .lookup_first   (lookup_first),
    .lookup_last    (lookup_last),
    .lookup_sof     (lookup_sof),
    .lookup_odd     (lookup_odd),
    .tail_first     (tail_first),
    .tail_second    (tail_second),
    .tail_third     (tail_third),
    .write_valid    (write_valid),
    .write_position (write_position),
    .write_buffer   (write_buffer),
    .write_data     (write_data),
    .line_done      (line_done),
    .page_start     (page_start)
  );

  rht_line_buffer u_line_buffer (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .line_length   (line_length),
    .write_valid   (write_valid),
    .write_position(write_position),
    .write_buffer  (write_buffer),
    .write_data    (write_data),
    .line_done     (line_done),
    .page_start    (page_start),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop)
  );

  // OUTPUT STAGE
  rht_output_stage u_output_stage (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .push          (lookup_valid),
    .code          (lookup_code),
    .sol           (lookup_first),
    .eol           (lookup_last),
    .sof           (lookup_sof),
    .count         (output_count),
    .drop_out_valid(drop_out_valid),
    .drop_out_ready(drop_out_ready),
    .drop_out_code (drop_out_code),
    .drop_out_sol  (drop_out_sol),
    .drop_out_eol  (drop_out_eol),
    .drop_out_sof  (drop_out_sof)
  );

endmodule
