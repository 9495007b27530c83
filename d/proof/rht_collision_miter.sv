// Miter of D's line buffer against its copy with the collision check on the buffer bit alone.
module rht_collision_miter #(
  parameter int N_COMB = 10,
  parameter int LEMMA  = 0,
  parameter int PART   = -1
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
  // A step of step_clk is half a clock period. The reset is held over the
  // first two periods and is free after them. The reader does not take the
  // gclk attribute, so step_clk is a free clock and clk can also stand still
  // for some solver steps, which only adds behaviours.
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

  // LEMMAS
  // LEMMA -1 checks the ports alone. LEMMA 0 proves the control lemmas by
  // k-induction. LEMMA 1 to 15 assumes them and proves that lemma (its part
  // PART, or all of it with -1), assuming the other lemmas as they held
  // before the last clock edge. No lemma can then fail first, so the runs
  // together prove every lemma. A LEMMA above 15 assumes them all.
  logic [15:1] failing;

  `define CONTROL(EXPR) \
    begin \
      if (LEMMA == 0) assert (EXPR); \
      else if (LEMMA > 0) assume (EXPR); \
    end

  `define LEMMA(N, EXPR) \
    begin \
      if (LEMMA == (N)) assert (EXPR); \
      else if (!(EXPR)) failing[N] = 1'b1; \
    end

  `define PART_LEMMA(N, P, EXPR) \
    begin \
      if (LEMMA == (N) && (PART < 0 || PART == (P))) assert (EXPR); \
      else if (!(EXPR)) failing[N] = 1'b1; \
    end

  logic failed_rise = 1'b0;
  logic failed_fall = 1'b0;

  always_ff @(posedge clk) begin
    failed_rise <= failing != '0;
  end

  always_ff @(negedge clk) begin
    failed_fall <= failing != '0;
  end

  always_comb begin
    if (LEMMA > 0) begin
      assume (!failed_rise && !failed_fall);
    end
  end

  // PROOF GHOSTS
  logic        fresh;
  logic        base_cur;
  logic        meta_cur;
  logic        error_cur;
  logic        input_fresh;
  logic        page_seen;
  logic        sof_flight;
  logic        line_change;

  assign line_change = copy_now && staged_line_length != line_length;
  assign sof_flight = (base_valid && base_sof)
                      || ((u_select.square_phase || u_select.select_phase || u_select.lookup_phase) && u_select.meta_sof)
                      || (u_weighting.error_valid && u_weighting.sof) || page_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      input_fresh <= 1'b1;
      page_seen <= 1'b0;
    end else begin
      if (line_change) begin
        fresh <= 1'b0;
      end else if (page_start) begin
        fresh <= error_cur;
      end
      if (u_input_stage.base_load && u_input_stage.head_sof) begin
        page_seen <= 1'b1;
      end
      if (line_change) begin
        input_fresh <= 1'b0;
      end else if (u_input_stage.base_load && u_input_stage.head_sof) begin
        input_fresh <= 1'b1;
      end
    end
  end

  // PIXEL INDEX ALONG THE PIPELINE
  logic [11:0] base_j;
  logic        base_zero;
  logic [11:0] meta_j;
  logic        meta_zero;
  logic [11:0] error_j;
  logic        error_zero;
  logic        loop_full;
  logic        write_odd;
  logic        write_odd_mutant;

  assign loop_full = u_select.square_phase || u_select.select_phase || u_select.lookup_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_j <= 12'd4095;
      base_cur <= 1'b0;
      meta_cur <= 1'b0;
      error_cur <= 1'b0;
      base_zero <= 1'b1;
      meta_j <= 12'd4095;
      meta_zero <= 1'b1;
      error_j <= 12'd4095;
      error_zero <= 1'b1;
    end else begin
      base_cur <= u_input_stage.base_load ? (input_fresh || u_input_stage.head_sof) && !line_change : base_cur && !line_change;
      meta_cur <= loop_start ? base_cur && !line_change : meta_cur && !line_change;
      error_cur <= lookup_valid ? meta_cur && !line_change : error_cur && !line_change;
      if (u_input_stage.base_load) begin
        base_j <= u_input_stage.pixel_j;
        base_zero <= u_input_stage.pixel_line_zero;
      end
      if (loop_start) begin
        meta_j <= base_j;
        meta_zero <= base_zero;
      end
      if (lookup_valid) begin
        error_j <= meta_j;
        error_zero <= meta_zero;
      end
    end
  end

  `define PIX_OK(J, FIRST, LAST, ODD, ZERO, SOF, POS, CUR) \
    `CONTROL(FIRST == (J == 12'd0)) \
    `CONTROL(!SOF || (J == 12'd0 && ZERO && !ODD && POS == 11'd0)) \
    `CONTROL(!ZERO || !ODD) \
    if (CUR) begin \
      `CONTROL(J < line_length) \
      `CONTROL(LAST == (J == line_length - 12'd1)) \
      `CONTROL(POS == (ODD ? 11'(line_length - 12'd1 - J) : 11'(J))) \
    end

  `define PIX_NEXT(J, ODD, ZERO, SOF, PJ, PLAST, PODD, PZERO) \
    if (!SOF) begin \
      `CONTROL(J == (PLAST ? 12'd0 : PJ + 12'd1)) \
      `CONTROL(ODD == (PLAST ? !PODD : PODD)) \
      `CONTROL(ZERO == (PLAST ? 1'b0 : PZERO)) \
    end

  `define BANK_INV(B, N) \
    `CONTROL(!u_golden.bank_write[N] || u_golden.bank_request[N]) \
    `CONTROL(!u_mutant.bank_write[N] || u_mutant.bank_request[N]) \
    `CONTROL((u_golden.B.enable_pin && u_golden.B.write_pin) == (u_mutant.B.enable_pin && u_mutant.B.write_pin)) \
    `CONTROL(!(u_golden.B.enable_pin && u_golden.B.write_pin) || (u_golden.B.address_pin == u_mutant.B.address_pin && u_golden.B.data_pin == u_mutant.B.data_pin)) \
    if (!clk) begin \
      `CONTROL(u_golden.B.enable_pin == u_golden.bank_request[N]) \
      `CONTROL(u_mutant.B.enable_pin == u_mutant.bank_request[N]) \
      `CONTROL(!u_golden.B.enable_pin || (u_golden.B.write_pin == u_golden.bank_write[N] && u_golden.B.address_pin == (u_golden.bank_write[N] ? u_golden.write_address : u_golden.read_address))) \
      `LEMMA(15, !u_golden.B.enable_pin || (u_golden.B.write_pin == u_golden.bank_write[N] && u_golden.B.read_pin == !u_golden.bank_write[N] && u_golden.B.address_pin == (u_golden.bank_write[N] ? u_golden.write_address : u_golden.read_address))) \
      `CONTROL(!u_mutant.B.enable_pin || (u_mutant.B.write_pin == u_mutant.bank_write[N] && u_mutant.B.address_pin == (u_mutant.bank_write[N] ? u_mutant.write_address : u_mutant.read_address))) \
      `LEMMA(15, !u_mutant.B.enable_pin || (u_mutant.B.write_pin == u_mutant.bank_write[N] && u_mutant.B.read_pin == !u_mutant.bank_write[N] && u_mutant.B.address_pin == (u_mutant.bank_write[N] ? u_mutant.write_address : u_mutant.read_address))) \
    end

  // Supply of the queue against the input stage: the i-th oldest read lands
  // no later than the earliest time of the i-th next pop.
  `define SUPPLY(X) \
    if (fresh && X.armed && long_lines && !sof_flight && !u_input_stage.count_line_zero) begin \
      if (X.read_odd == u_input_stage.count_odd && X.line_lead == 2'd0 && u_input_stage.count_j >= 12'd3) begin \
        `CONTROL(X.credits == 2'd3 || (X.credits == 2'd2 && X.read_issue)) \
      end \
      `CONTROL(landed(X.queue_count, X.stage4_valid, X.stage3_valid, X.stage2_valid, X.stage1_valid, first_pop) >= 3'd1 || (X.credits == 2'd0 && first_pop >= 5'd5)) \
      `CONTROL(landed(X.queue_count, X.stage4_valid, X.stage3_valid, X.stage2_valid, X.stage1_valid, second_pop) >= 3'd2 || (X.credits < 2'd2 && second_pop >= 5'd5 + {3'd0, 2'd1 - X.credits})) \
    end

  function automatic logic [2:0] landed(input logic [1:0] count, input logic s4, input logic s3, input logic s2, input logic s1, input logic [4:0] horizon);
    landed = {1'b0, count} + ((horizon >= 5'd1) ? {2'd0, s4} : 3'd0) + ((horizon >= 5'd2) ? {2'd0, s3} : 3'd0)
             + ((horizon >= 5'd3) ? {2'd0, s2} : 3'd0) + ((horizon >= 5'd4) ? {2'd0, s1} : 3'd0);
  endfunction

  logic [4:0] load_wait;
  logic [4:0] first_pop;
  logic [4:0] second_pop;
  logic [12:0] pops_left;
  logic [11:0] input_j3;

  assign load_wait = base_valid ? 5'd2 : square_load ? 5'd1 : 5'd0;
  assign pops_left = {1'b0, line_length} - {1'b0, input_j3};
  assign second_pop = first_pop + ((pops_left >= 13'd2) ? 5'd3 : 5'd12);
  assign first_pop = (u_input_stage.count_j >= 12'd3) ? load_wait : load_wait + 5'd3 * (5'd3 - 5'(u_input_stage.count_j));

  `define READ_INV(X, B, N) \
    `LEMMA(13, (X.bank_request[N] && !X.bank_write[N]) == (X.stage1_valid && X.stage1_bank == 2'(N))) \
    `LEMMA(13, !(X.stage2_valid && X.stage2_bank == 2'(N)) || X.B.read_pending)

  `define TAG_INV(C, X) \
    if (X.stage1_valid) `LEMMA(3 + C, X.stage1_bank == tag[C][1][11:10] && X.read_address == tag[C][1][9:0]) \
    if (X.stage2_valid) `LEMMA(3 + C, X.stage2_bank == tag[C][2][11:10]) \
    if (X.stage3_valid) `LEMMA(3 + C, X.stage3_bank == tag[C][3][11:10]) \
    if (X.stage4_valid) `LEMMA(3 + C, X.stage4_column == tag[C][4][10]) \
    for (int r = 0; r < 3; r++) begin \
      if (r < X.credits && u_golden.armed && long_lines) begin \
        `PART_LEMMA(5 + C, r, slot_tag[C][r] == seq_tag(X.read_odd, X.read_j, 2'(X.credits - 2'(r) - 2'd1), line_length)) \
      end \
      if (slot_kind[C][r] == 2'd2) begin \
        `PART_LEMMA(7 + C, 4 * r + int'(slot_tag[C][r][11:10]), slot_data[C][r] == word_at(slot_tag[C][r][11:10], slot_tag[C][r][9:0], content[0], content[1], content[2], content[3], u_golden.u_bank_p0_b0.u_sram.tracked_address, u_golden.u_bank_p0_b1.u_sram.tracked_address, u_golden.u_bank_p1_b0.u_sram.tracked_address, u_golden.u_bank_p1_b1.u_sram.tracked_address)) \
        if (write_valid) `LEMMA(9 + C, slot_tag[C][r] != {write_buffer, write_position}) \
        for (int b = 0; b < 4; b++) begin \
          if (X.bank_write[b]) `LEMMA(9 + C, slot_tag[C][r] != {2'(b), X.write_address}) \
        end \
      end \
      if (slot_kind[C][r] != 2'd0 && slot_tag[C][r][11] == write_odd && u_golden.armed && long_lines) begin \
        `PART_LEMMA(11 + C, r, pixel_index(slot_tag[C][r][10:0], write_odd, line_length) < u_golden.line_writes) \
      end \
    end

  `define TAG_REL(Z) \
        for (int r = 0; r < 3; r++) begin \
          if (slot_kind[1][r] != 2'd0) begin \
            `LEMMA(14, slot_kind[0][r] != 2'd0 && slot_tag[0][r] == slot_tag[1][r]) \
          end else if (slot_kind[0][r] != 2'd0) begin \
            `LEMMA(14, r >= u_mutant.credits && slot_tag[0][r] == {!u_mutant.read_odd, lag_x[r - u_mutant.credits]}) \
          end \
        end

  // PER-COPY INVARIANTS
  `define LB_INV(X) \
    `CONTROL(X.credits == {1'b0, X.queue_count} + X.stage1_valid + X.stage2_valid + X.stage3_valid + X.stage4_valid) \
    `CONTROL(X.queue_count <= 2'd3 && X.queue_head <= 2'd2 && X.queue_tail <= 2'd2) \
    `CONTROL(X.queue_tail == (({1'b0, X.queue_head} + {1'b0, X.queue_count}) % 3'd3)) \
    `CONTROL(X.armed || X.credits == 2'd0) \
    `LEMMA(2, !fresh || long_lines || X.credits == 2'd0) \
    if (fresh && X.armed && long_lines) begin \
      `CONTROL(X.read_j >= 12'd3 && X.read_j < line_length) \
      `CONTROL(X.read_x == (X.read_odd ? 11'(line_length - 12'd1 - X.read_j) : 11'(X.read_j))) \
      if (!sof_flight) begin \
        `CONTROL(X.line_lead != 2'd1 || X.read_j == 12'd3 || X.line_writes + 12'd3 >= line_length) \
        `CONTROL(X.line_lead != 2'd2 || X.read_j == 12'd3) \
        `CONTROL(X.line_lead != 2'd1 || X.read_j <= 12'd6) \
        `LEMMA(2, X.line_lead != 2'd1 || X.line_writes + 12'd2 < line_length || X.read_j >= 12'd4) \
        `LEMMA(2, X.line_lead != 2'd1 || X.line_writes + 12'd3 < line_length || !write_valid || X.read_j >= 12'd4) \
        `CONTROL(X.line_lead != 2'd2 || X.read_j == 12'd3) \
        if (X.line_lead == 2'd2 && X.read_odd == u_input_stage.count_odd) begin \
          `CONTROL({12'd0, X.credits} == (u_input_stage.count_line_zero ? 13'd0 : pops_left) + {1'b0, line_length} - 13'd3) \
        end else if (u_input_stage.count_line_zero) begin \
          `CONTROL(X.read_odd && {11'd0, X.credits} == X.read_j - 12'd3) \
        end else if (X.read_odd == u_input_stage.count_odd) begin \
          `CONTROL(X.read_j >= input_j3 && {11'd0, X.credits} == X.read_j - input_j3) \
        end else begin \
          `CONTROL({12'd0, X.credits} == {1'b0, line_length} - {1'b0, input_j3} + {1'b0, X.read_j} - 13'd3) \
        end \
      end \
    end

  logic        long_lines;
  logic [2:0]  cum_golden [5];
  logic [2:0]  cum_mutant [5];
  logic [2:0]  lag;

  assign long_lines = line_length >= 12'd4;
  assign input_j3 = (u_input_stage.count_j > 12'd3) ? u_input_stage.count_j : 12'd3;
  assign cum_golden[4] = {1'b0, u_golden.queue_count};
  assign cum_golden[3] = cum_golden[4] + u_golden.stage4_valid;
  assign cum_golden[2] = cum_golden[3] + u_golden.stage3_valid;
  assign cum_golden[1] = cum_golden[2] + u_golden.stage2_valid;
  assign cum_golden[0] = cum_golden[1] + u_golden.stage1_valid;
  assign cum_mutant[4] = {1'b0, u_mutant.queue_count};
  assign cum_mutant[3] = cum_mutant[4] + u_mutant.stage4_valid;
  assign cum_mutant[2] = cum_mutant[3] + u_mutant.stage3_valid;
  assign cum_mutant[1] = cum_mutant[2] + u_mutant.stage2_valid;
  assign cum_mutant[0] = cum_mutant[1] + u_mutant.stage1_valid;

  // ADDRESS OF EVERY READ IN FLIGHT
  logic [11:0] tag [2][5];
  logic [11:0] entry_tag [2][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= '{default: '0};
      entry_tag[0] <= '{default: '0};
    end else begin
      if (u_golden.read_issue) begin
        tag[0][1] <= {u_golden.read_bank, u_golden.read_x[9:0]};
      end
      tag[0][2] <= tag[0][1];
      tag[0][3] <= tag[0][2];
      tag[0][4] <= tag[0][3];
      if (u_golden.queue_push) begin
        entry_tag[0][u_golden.queue_tail] <= tag[0][4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[1] <= '{default: '0};
      entry_tag[1] <= '{default: '0};
    end else begin
      if (u_mutant.read_issue) begin
        tag[1][1] <= {u_mutant.read_bank, u_mutant.read_x[9:0]};
      end
      tag[1][2] <= tag[1][1];
      tag[1][3] <= tag[1][2];
      tag[1][4] <= tag[1][3];
      if (u_mutant.queue_push) begin
        entry_tag[1][u_mutant.queue_tail] <= tag[1][4];
      end
    end
  end

  function automatic logic [11:0] pixel_index(input logic [10:0] x, input logic odd, input logic [11:0] length);
    pixel_index = odd ? length - 12'd1 - {1'b0, x} : {1'b0, x};
  endfunction

  function automatic logic [11:0] seq_tag(input logic odd, input logic [11:0] j, input logic [1:0] back, input logic [11:0] length);
    logic [12:0] jj;
    logic        line_odd;
    logic [10:0] x;
    jj = {1'b0, j} - 13'd1 - {11'd0, back};
    line_odd = odd;
    for (int k = 0; k < 3; k++) begin
      if (jj < 13'd3 || jj[12]) begin
        jj = jj + {1'b0, length} - 13'd3;
        line_odd = !line_odd;
      end
    end
    x = line_odd ? 11'({1'b0, length} - 13'd1 - jj) : 11'(jj);
    seq_tag = {!line_odd, x};
  endfunction

  // READS BY AGE
  // Slot r of a copy is its r-th oldest read not yet popped: kind 2 holds
  // data, kind 1 is requested, kind 0 is not issued.
  logic [1:0]  slot_kind [2][3];
  logic [59:0] slot_data [2][3];
  logic [11:0] slot_tag [2][3];
  logic [59:0] content [4];
  logic [10:0] lag_x [3];

  always_comb begin
    lag_x[0] = u_mutant.read_x;
    lag_x[1] = u_mutant.read_odd ? u_mutant.read_x - 11'd1 : u_mutant.read_x + 11'd1;
    lag_x[2] = u_mutant.read_odd ? u_mutant.read_x - 11'd2 : u_mutant.read_x + 11'd2;
  end

  always_comb begin
    content[0] = (u_golden.u_bank_p0_b0.u_sram.written ? u_golden.u_bank_p0_b0.u_sram.word[59:0] : u_golden.u_bank_p0_b0.u_sram.first_word[59:0]);
    content[1] = (u_golden.u_bank_p0_b1.u_sram.written ? u_golden.u_bank_p0_b1.u_sram.word[59:0] : u_golden.u_bank_p0_b1.u_sram.first_word[59:0]);
    content[2] = (u_golden.u_bank_p1_b0.u_sram.written ? u_golden.u_bank_p1_b0.u_sram.word[59:0] : u_golden.u_bank_p1_b0.u_sram.first_word[59:0]);
    content[3] = (u_golden.u_bank_p1_b1.u_sram.written ? u_golden.u_bank_p1_b1.u_sram.word[59:0] : u_golden.u_bank_p1_b1.u_sram.first_word[59:0]);
  end

  `define SLOTS(C, X) \
    always_comb begin \
      automatic int n; \
      automatic logic [1:0] head; \
      logic [59:0] words [4]; \
      words[0] = X.u_bank_p0_b0.u_sram.read_word[59:0]; \
      words[1] = X.u_bank_p0_b1.u_sram.read_word[59:0]; \
      words[2] = X.u_bank_p1_b0.u_sram.read_word[59:0]; \
      words[3] = X.u_bank_p1_b1.u_sram.read_word[59:0]; \
      head = X.queue_head; \
      for (int r = 0; r < 3; r++) begin \
        slot_kind[C][r] = 2'd0; \
        slot_data[C][r] = '0; \
        slot_tag[C][r] = '0; \
        if (r < X.queue_count) begin \
          slot_kind[C][r] = 2'd2; \
          slot_tag[C][r] = entry_tag[C][({1'b0, head} + 3'(r)) >= 3'd3 ? 2'({1'b0, head} + 3'(r) - 3'd3) : 2'({1'b0, head} + 3'(r))]; \
          slot_data[C][r] = X.queue_entry[({1'b0, head} + 3'(r)) >= 3'd3 ? 2'({1'b0, head} + 3'(r) - 3'd3) : 2'({1'b0, head} + 3'(r))]; \
        end else begin \
          n = r - X.queue_count; \
          if (X.stage4_valid) begin \
            if (n == 0) slot_tag[C][r] = tag[C][4]; \
            if (n == 0) begin slot_kind[C][r] = 2'd2; slot_data[C][r] = X.transport[X.stage4_column]; end \
            n = n - 1; \
          end \
          if (X.stage3_valid) begin \
            if (n == 0) slot_tag[C][r] = tag[C][3]; \
            if (n == 0) begin slot_kind[C][r] = 2'd2; slot_data[C][r] = X.bank_data[X.stage3_bank]; end \
            n = n - 1; \
          end \
          if (X.stage2_valid) begin \
            if (n == 0) slot_tag[C][r] = tag[C][2]; \
            if (n == 0) begin slot_kind[C][r] = 2'd2; slot_data[C][r] = words[X.stage2_bank]; end \
            n = n - 1; \
          end \
          if (X.stage1_valid) begin \
            if (n == 0) slot_tag[C][r] = tag[C][1]; \
            if (n == 0) slot_kind[C][r] = 2'd1; \
            n = n - 1; \
          end \
        end \
      end \
    end

  `SLOTS(0, u_golden)
  `SLOTS(1, u_mutant)

  function automatic logic [59:0] word_at(input logic [1:0] bank, input logic [9:0] address, input logic [59:0] c0, input logic [59:0] c1, input logic [59:0] c2, input logic [59:0] c3,
                                          input logic [9:0] t0, input logic [9:0] t1, input logic [9:0] t2, input logic [9:0] t3);
    logic [59:0] c;
    logic [9:0]  t;
    c = (bank == 2'd0) ? c0 : (bank == 2'd1) ? c1 : (bank == 2'd2) ? c2 : c3;
    t = (bank == 2'd0) ? t0 : (bank == 2'd1) ? t1 : (bank == 2'd2) ? t2 : t3;
    word_at = (address == t) ? c : 60'd0;
  endfunction

  assign write_odd = u_golden.read_odd ^ u_golden.line_lead[0];
  assign write_odd_mutant = u_mutant.read_odd ^ u_mutant.line_lead[0];
  assign lag = {1'b0, u_golden.credits} - {1'b0, u_mutant.credits};

  // CHECKS
  always_comb begin
    failing = '0;
    if (step_count < 4'd4) begin
      `CONTROL(!u_golden.u_bank_p0_b0.u_sram.written && !u_golden.u_bank_p0_b1.u_sram.written)
      `CONTROL(!u_golden.u_bank_p1_b0.u_sram.written && !u_golden.u_bank_p1_b1.u_sram.written)
      `CONTROL(!u_mutant.u_bank_p0_b0.u_sram.written && !u_mutant.u_bank_p0_b1.u_sram.written)
      `CONTROL(!u_mutant.u_bank_p1_b0.u_sram.written && !u_mutant.u_bank_p1_b1.u_sram.written)
    end
    if (step_count >= 4'd4) begin
      if (LEMMA < 0) begin
        assert (!looking || golden_valid == mutant_valid);
        assert (!queue_pop || golden_data == mutant_data);
      end
      `CONTROL(!looking || golden_valid == mutant_valid)
      `LEMMA(1, !queue_pop || golden_data == mutant_data)

      `CONTROL(!looking || (golden_valid && mutant_valid))
      `CONTROL(!looking || fresh)

      // input stage between pages
      `CONTROL(u_input_stage.skid_count <= 2'd2 && {1'b0, output_count} + {2'd0, loop_full} <= 3'd2)
      `CONTROL(drop_out_valid == (output_count != 2'd0))
      `CONTROL(!enable_set || enable)
      `CONTROL(!pix_in_ready || u_input_stage.skid_count != 2'd2)
      `CONTROL(page_seen || (!u_input_stage.page_running && u_input_stage.count_line_zero && u_input_stage.count_j == 12'd0))
      `CONTROL(page_seen || !u_input_stage.head_valid || u_input_stage.head_sof)
      `CONTROL(input_fresh || !u_input_stage.head_valid || u_input_stage.head_sof)
      `CONTROL(!input_fresh || !page_seen || sof_flight || fresh)
      if (input_fresh && page_seen) begin
        `CONTROL(base_cur)
        `CONTROL(meta_cur || (base_valid && base_sof))
        `CONTROL(error_cur || (base_valid && base_sof) || (loop_full && u_select.meta_sof))
      end
      `CONTROL(!sof_flight || !input_fresh || !long_lines || u_input_stage.count_line_zero)
      if (!u_input_stage.page_running && !dropping && !(u_input_stage.head_valid && u_input_stage.head_sof)) begin
        `CONTROL(!pix_in_ready && (!enable || enable_set))
      end
      if (!u_input_stage.page_running && u_input_stage.head_valid && !u_input_stage.head_sof) begin
        `CONTROL(u_input_stage.skid_count == 2'd1 && !pix_in_ready && !base_valid && !loop_busy && !dropping)
      end
      if (!input_fresh || !page_seen) begin
        `CONTROL((u_input_stage.head_valid && u_input_stage.head_sof) || !u_input_stage.page_running)
      end
      `LB_INV(u_golden)
      `LB_INV(u_mutant)
      `SUPPLY(u_golden)
      `SUPPLY(u_mutant)
      if (fresh && !sof_flight) begin
        `TAG_INV(0, u_golden)
        `TAG_INV(1, u_mutant)
      end
      `READ_INV(u_golden, u_bank_p0_b0, 0)
      `READ_INV(u_golden, u_bank_p0_b1, 1)
      `READ_INV(u_golden, u_bank_p1_b0, 2)
      `READ_INV(u_golden, u_bank_p1_b1, 3)
      `READ_INV(u_mutant, u_bank_p0_b0, 0)
      `READ_INV(u_mutant, u_bank_p0_b1, 1)
      `READ_INV(u_mutant, u_bank_p1_b0, 2)
      `READ_INV(u_mutant, u_bank_p1_b1, 3)

      // register file
      `CONTROL(line_length != 12'd0 && line_length <= 12'd2048)
      `CONTROL(!apply_pending || (staged_line_length != 12'd0 && staged_line_length <= 12'd2048))

      // pipeline spacing
      begin
        logic [5:1] st;
        st = {write_valid || line_done || page_start, u_weighting.error_valid, u_select.lookup_phase, u_select.select_phase, u_select.square_phase};
        for (int a = 1; a <= 5; a++) begin
          for (int b = a + 1; b <= 5 && b < a + 3; b++) begin
            `CONTROL(!(st[a] && st[b]))
          end
        end
        if (st[5]) begin
          `CONTROL(write_valid == !u_weighting.first && line_done == u_weighting.last && page_start == u_weighting.sof)
        end
        if (!st[5]) begin
          `CONTROL(!write_valid && !line_done && !page_start)
        end
      end

      // input stage
      if (input_fresh) begin
        `CONTROL(u_input_stage.count_j < line_length)
        `CONTROL(u_input_stage.count_x == (u_input_stage.count_odd ? 11'(line_length - 12'd1 - u_input_stage.count_j) : 11'(u_input_stage.count_j)))
      end

      // positions inside the line
      if (fresh && sof_flight && long_lines) begin
        `CONTROL(u_input_stage.count_line_zero)
      end
      if (fresh) begin
        `CONTROL(input_fresh)
        `CONTROL(u_golden.armed)
        `CONTROL(error_cur)
        `CONTROL(base_position < line_length[10:0] || line_length == 12'd2048)
        `CONTROL(u_select.meta_position < line_length[10:0] || line_length == 12'd2048)
        `CONTROL(u_weighting.position < line_length[10:0] || line_length == 12'd2048)
        `CONTROL(u_weighting.previous_position < line_length[10:0] || line_length == 12'd2048)
        `CONTROL(!write_valid || write_position < line_length[10:0] || line_length == 12'd2048)
      end

      // pixels in flight
      begin
        `CONTROL(!error_cur || meta_cur)
        `CONTROL(!meta_cur || base_cur)
        `CONTROL(!base_cur || input_fresh)
        `CONTROL(u_weighting.error_valid || u_weighting.previous_position == u_weighting.position)
        `PIX_OK(base_j, base_first, base_last, base_odd, base_zero, base_sof, base_position, base_cur)
        `PIX_OK(meta_j, u_select.meta_first, u_select.meta_last, u_select.meta_odd, meta_zero, u_select.meta_sof, u_select.meta_position, meta_cur)
        `PIX_OK(error_j, u_weighting.first, u_weighting.last, u_weighting.odd, error_zero, u_weighting.sof, u_weighting.position, error_cur)
        `PIX_NEXT(u_input_stage.count_j, u_input_stage.count_odd, u_input_stage.count_line_zero, 1'b0, base_j, base_last, base_odd, base_zero)
        if (base_valid) begin
          `PIX_NEXT(base_j, base_odd, base_zero, base_sof, meta_j, u_select.meta_last, u_select.meta_odd, meta_zero)
        end else begin
          `CONTROL(base_j == meta_j && base_odd == u_select.meta_odd && base_zero == meta_zero && base_sof == u_select.meta_sof && base_last == u_select.meta_last && base_first == u_select.meta_first && base_position == u_select.meta_position && base_cur == meta_cur)
        end
        if (loop_full) begin
          `PIX_NEXT(meta_j, u_select.meta_odd, meta_zero, u_select.meta_sof, error_j, u_weighting.last, u_weighting.odd, error_zero)
        end else begin
          `CONTROL(meta_j == error_j && u_select.meta_odd == u_weighting.odd && meta_zero == error_zero && u_select.meta_sof == u_weighting.sof && u_select.meta_last == u_weighting.last && u_select.meta_first == u_weighting.first && u_select.meta_position == u_weighting.position && meta_cur == error_cur)
        end
      end
      if (fresh) begin
        if (u_weighting.error_valid && !u_weighting.sof) begin
          `CONTROL(u_weighting.previous_position == (u_weighting.first ? u_weighting.position : u_weighting.odd ? u_weighting.position + 11'd1 : u_weighting.position - 11'd1))
        end
        if (u_golden.armed && long_lines && !sof_flight) begin
          if (u_weighting.error_valid) begin
            `CONTROL(u_weighting.odd == write_odd)
            `CONTROL(u_golden.line_writes == (error_j == 12'd0 ? 12'd0 : error_j - 12'd1))
          end else if (write_valid || line_done) begin
            `CONTROL(write_valid && u_weighting.odd == write_odd && u_golden.line_writes == error_j - 12'd1)
            `CONTROL(write_buffer == u_weighting.odd && write_position == (u_weighting.odd ? u_weighting.position + 11'd1 : u_weighting.position - 11'd1))
            `CONTROL(line_done == u_weighting.last)
          end else if (u_weighting.last) begin
            `CONTROL(u_weighting.odd != write_odd && u_golden.line_writes == 12'd0)
          end else begin
            `CONTROL(u_weighting.odd == write_odd && u_golden.line_writes == error_j)
          end
          `CONTROL(u_golden.line_lead <= 2'd2)
          `CONTROL(u_mutant.line_lead <= 2'd2)
          `CONTROL(write_odd == write_odd_mutant)
          `CONTROL((u_golden.line_lead == 2'd2 && write_odd == u_input_stage.count_odd) || {1'b0, u_golden.line_lead} == {2'd0, u_golden.read_odd != u_input_stage.count_odd} + {2'd0, u_input_stage.count_odd != write_odd})
          `CONTROL((u_mutant.line_lead == 2'd2 && write_odd_mutant == u_input_stage.count_odd) || {1'b0, u_mutant.line_lead} == {2'd0, u_mutant.read_odd != u_input_stage.count_odd} + {2'd0, u_input_stage.count_odd != write_odd_mutant})
        end
      end

      // the mutant lags, and its entries equal D's
      `LEMMA(14, u_golden.queue_head == u_mutant.queue_head)
      if (fresh && !sof_flight) begin
        for (int k = 0; k < 5; k++) begin
          `LEMMA(14, cum_mutant[k] <= cum_golden[k])
        end
        `TAG_REL(0)
        if (u_golden.armed && long_lines) begin
          `LEMMA(14, u_golden.read_odd == u_mutant.read_odd)
          `LEMMA(14, u_golden.line_lead == u_mutant.line_lead)
          `LEMMA(14, {1'b0, u_golden.read_j} - {1'b0, u_mutant.read_j} == {10'd0, lag})
          `LEMMA(14, lag <= 3'd2)
          `LEMMA(14, lag == 3'd0 || u_mutant.read_j >= 12'd4)
          `LEMMA(14, lag == 3'd0 || (u_golden.read_j <= 12'd6 && line_length > 12'd1024))
        end
      end

      // write side equal
      `BANK_INV(u_bank_p0_b0, 0)
      `BANK_INV(u_bank_p0_b1, 1)
      `BANK_INV(u_bank_p1_b0, 2)
      `BANK_INV(u_bank_p1_b1, 3)
      `CONTROL(u_golden.armed == u_mutant.armed)
      `CONTROL(u_golden.line_writes == u_mutant.line_writes)
      `CONTROL(u_golden.bank_write == u_mutant.bank_write)
      `CONTROL(u_golden.write_address == u_mutant.write_address)
      `CONTROL(u_golden.u_bank_p0_b0.u_sram.written == u_mutant.u_bank_p0_b0.u_sram.written)
      `CONTROL(u_golden.u_bank_p0_b1.u_sram.written == u_mutant.u_bank_p0_b1.u_sram.written)
      `CONTROL(u_golden.u_bank_p1_b0.u_sram.written == u_mutant.u_bank_p1_b0.u_sram.written)
      `CONTROL(u_golden.u_bank_p1_b1.u_sram.written == u_mutant.u_bank_p1_b1.u_sram.written)
      `CONTROL(!u_golden.u_bank_p0_b0.u_sram.written || u_golden.u_bank_p0_b0.u_sram.word == u_mutant.u_bank_p0_b0.u_sram.word)
      `CONTROL(!u_golden.u_bank_p0_b1.u_sram.written || u_golden.u_bank_p0_b1.u_sram.word == u_mutant.u_bank_p0_b1.u_sram.word)
      `CONTROL(!u_golden.u_bank_p1_b0.u_sram.written || u_golden.u_bank_p1_b0.u_sram.word == u_mutant.u_bank_p1_b0.u_sram.word)
      `CONTROL(!u_golden.u_bank_p1_b1.u_sram.written || u_golden.u_bank_p1_b1.u_sram.word == u_mutant.u_bank_p1_b1.u_sram.word)

    end
  end

  // REACH
  always_comb begin
    cover (step_count >= 4'd4 && u_golden.read_issue && !u_mutant.read_issue);
  end

endmodule
