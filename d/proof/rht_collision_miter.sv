// Miter of D's line buffer against its copy with the collision check on the buffer bit alone.
module rht_collision_miter #(
  parameter int N_COMB = 10
) (
  input logic                 clk,
  input logic                 pix_rst_n,
  input logic                 pix_in_valid,
  input logic [47:0]          pix_in_data,
  input logic                 pix_in_sol,
  input logic                 pix_in_eol,
  input logic                 pix_in_sof,
  input logic                 drop_out_ready,
  input logic                 control_write,
  input logic                 enable_bit,
  input logic                 length_write,
  input logic [11:0]          length_value,
  input logic                 apply_write,
  input logic [47:0]          low_limit,
  input logic [47:0]          high_limit,
  input logic [N_COMB-1:0]    entry_enable,
  input logic [N_COMB*12-1:0] entry_code,
  input logic [N_COMB*54-1:0] candidates,
  input logic [N_COMB*54-1:0] differences,
  input logic [N_COMB*19-1:0] distances,
  input logic [59:0]          write_data
);

  (* gclk *) logic step_clk;
  logic        clk_last = 1'b0;
  logic [3:0]  step_count = 4'd0;
  logic        rst_n;
  logic        enable;
  logic        enable_set;
  logic        apply_pending;
  logic [11:0] staged_line_length;
  logic [11:0] line_length;

  logic        pix_in_ready;
  logic        copy_now;
  logic        flag_error;
  logic        dropping;
  logic [59:0] tail_first;
  logic [59:0] tail_second;
  logic [59:0] tail_third;
  logic        queue_pop;
  logic        base_valid;
  logic [65:0] base;
  logic [10:0] base_position;
  logic        base_first;
  logic        base_last;
  logic        base_sof;
  logic        base_odd;
  logic        loop_start;
  logic        square_load;
  logic        line_last;
  logic        loop_busy;
  logic [47:0] corrected;
  logic        lookup_valid;
  logic [11:0] lookup_code;
  logic [53:0] lookup_error;
  logic [10:0] lookup_position;
  logic        lookup_first;
  logic        lookup_last;
  logic        lookup_sof;
  logic        lookup_odd;
  logic [1:0]  output_count;
  logic        drop_out_valid;
  logic [11:0] drop_out_code;
  logic        drop_out_sol;
  logic        drop_out_eol;
  logic        drop_out_sof;
  logic        write_valid;
  logic [10:0] write_position;
  logic        write_buffer;
  logic [59:0] weighting_data;
  logic        line_done;
  logic        page_start;

  logic        golden_valid;
  logic [59:0] golden_data;
  logic        mutant_valid;
  logic [59:0] mutant_data;

  // CLOCK AND RESET
  // Every solver step is half a clock period. The reset is held over the
  // first two periods and is free after them.
  always_ff @(posedge step_clk) begin
    clk_last <= clk;
    if (step_count != 4'd15) begin
      step_count <= step_count + 4'd1;
    end
  end

  always_comb begin
    if (step_count != 4'd0) begin
      assume (clk != clk_last);
    end
    if (step_count < 4'd4) begin
      assume (!pix_rst_n);
    end
  end

  rht_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (pix_rst_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  // REGISTER FILE
  // What the register file gives the pixel side, as it gives it: ENABLE and
  // its set pulse, a staged length that APPLY locks and copies, and the
  // working length. Accesses are free, one a cycle at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      enable_set <= 1'b0;
      staged_line_length <= 12'd2048;
      apply_pending <= 1'b0;
      line_length <= 12'd2048;
    end else begin
      enable_set <= control_write && enable_bit && !enable;
      if (control_write) begin
        enable <= enable_bit;
      end
      if (length_write && !apply_pending) begin
        staged_line_length <= length_value;
      end
      if (apply_write && !apply_pending) begin
        apply_pending <= staged_line_length != 12'd0 && staged_line_length <= 12'd2048;
      end else if (copy_now) begin
        apply_pending <= 1'b0;
      end
      if (copy_now) begin
        line_length <= staged_line_length;
      end
    end
  end

  always_comb begin
    assume (!(control_write && length_write) && !(control_write && apply_write) && !(length_write && apply_write));
  end

  // PIXEL PIPELINE
  rht_input_stage u_input_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .queue_valid  (golden_valid),
    .queue_data   (golden_data),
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
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  rht_output_stage u_output_stage (
    .clk           (clk),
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

  rht_weighting u_weighting (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .write_data     (weighting_data),
    .line_done      (line_done),
    .page_start     (page_start)
  );

  // LINE BUFFERS
  // Both get the same free write data in place of the weighting stage's,
  // which no control signal reads.
  rht_line_buffer u_golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .line_length   (line_length),
    .write_valid   (write_valid),
    .write_position(write_position),
    .write_buffer  (write_buffer),
    .write_data    (write_data),
    .line_done     (line_done),
    .page_start    (page_start),
    .queue_valid   (golden_valid),
    .queue_data    (golden_data),
    .queue_pop     (queue_pop)
  );

  rht_line_buffer_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .line_length   (line_length),
    .write_valid   (write_valid),
    .write_position(write_position),
    .write_buffer  (write_buffer),
    .write_data    (write_data),
    .line_done     (line_done),
    .page_start    (page_start),
    .queue_valid   (mutant_valid),
    .queue_data    (mutant_data),
    .queue_pop     (queue_pop)
  );

  // SAME MACRO STATE IN BOTH COPIES
  always_comb begin
    assume (u_golden.u_bank_p0_b0.u_sram.tracked_address == u_mutant.u_bank_p0_b0.u_sram.tracked_address);
    assume (u_golden.u_bank_p0_b1.u_sram.tracked_address == u_mutant.u_bank_p0_b1.u_sram.tracked_address);
    assume (u_golden.u_bank_p1_b0.u_sram.tracked_address == u_mutant.u_bank_p1_b0.u_sram.tracked_address);
    assume (u_golden.u_bank_p1_b1.u_sram.tracked_address == u_mutant.u_bank_p1_b1.u_sram.tracked_address);
    assume (u_golden.u_bank_p0_b0.u_sram.first_word == u_mutant.u_bank_p0_b0.u_sram.first_word);
    assume (u_golden.u_bank_p0_b1.u_sram.first_word == u_mutant.u_bank_p0_b1.u_sram.first_word);
    assume (u_golden.u_bank_p1_b0.u_sram.first_word == u_mutant.u_bank_p1_b0.u_sram.first_word);
    assume (u_golden.u_bank_p1_b1.u_sram.first_word == u_mutant.u_bank_p1_b1.u_sram.first_word);
  end

  // PORTS AS THE INPUT STAGE READS THEM
  // The line buffer's outputs go to the input stage alone, which reads
  // queue_valid only through base_load, where the pixel takes its down
  // error from the queue, and queue_data only in a pop. Where both agree in
  // every cycle from reset, every other register of the block, and so every
  // port, is the same with either line buffer.
  logic looking;

  assign looking = u_input_stage.use_queue && u_input_stage.head_valid && !base_valid && !square_load
                   && !u_input_stage.hold_sof;

  always_comb begin
    if (step_count >= 4'd4) begin
      assert (!looking || golden_valid == mutant_valid);
      assert (!queue_pop || golden_data == mutant_data);
    end
  end

  // REACH
  always_comb begin
    cover (step_count >= 4'd4 && u_golden.read_issue && !u_mutant.read_issue);
  end

endmodule
