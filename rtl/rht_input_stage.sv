// Pixel input skid, position count, flag check and base sum.
module rht_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixel stream
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [47:0] pix_in_data,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_sof,

  // control and status
  input  logic        enable,
  input  logic        enable_set,
  input  logic [11:0] line_length,
  input  logic        apply_pending,
  output logic        copy_now,
  output logic        flag_error,
  output logic        dropping,

  // down errors
  input  logic [59:0] tail_first,
  input  logic [59:0] tail_second,
  input  logic [59:0] tail_third,
  input  logic        queue_valid,
  input  logic [59:0] queue_data,
  output logic        queue_pop,

  // loop
  input  logic        loop_start,
  input  logic        square_busy,
  input  logic        loop_busy,
  output logic        base_valid,
  output logic [65:0] base,
  output logic [10:0] base_position,
  output logic        base_first,
  output logic        base_last,
  output logic        base_sof,
  output logic        base_odd
);

  logic [1:0]  skid_count;
  logic [50:0] skid_head;              // sof, eol, sol, data
  logic [50:0] skid_tail;
  logic [50:0] skid_in;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        accept;
  logic        head_valid;
  logic        head_sof;
  logic        head_sol;
  logic        head_eol;
  logic        page_running;
  logic [11:0] count_j;
  logic [10:0] count_x;
  logic        count_odd;
  logic        count_line_zero;
  logic [11:0] pixel_j;
  logic [10:0] pixel_x;
  logic        pixel_odd;
  logic        pixel_line_zero;
  logic        pixel_first;
  logic        pixel_last;
  logic [11:0] last_j;
  logic        single_pixel_line;
  logic        use_queue;
  logic        down_ready;
  logic [59:0] down;
  logic        hold_sof;
  logic        base_load;
  logic        drained;
  logic        base_clk;

  // INPUT SKID
  assign accept = pix_in_valid && pix_in_ready;
  assign skid_in = {pix_in_sof, pix_in_eol, pix_in_sol, pix_in_data};
  assign skid_push = accept && (!dropping || pix_in_sof);
  assign skid_pop = base_load;
  assign head_valid = skid_count != 2'd0;
  assign head_sof = skid_head[50];
  assign head_eol = skid_head[49];
  assign head_sol = skid_head[48];

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
      pix_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      pix_in_ready <= enable && skid_count_next != 2'd2;
      if (skid_pop) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : skid_in;
      end else if (skid_push && skid_count == 2'd0) begin
        skid_head <= skid_in;
      end
      if (skid_push && !skid_pop && skid_count == 2'd1) begin
        skid_tail <= skid_in;
      end
    end
  end

  // DROPPING AND PAGE STATE
  // ENABLE is clear after reset, and the write that sets it starts dropping,
  // so dropping can reset to 0 and STATUS reads its reset value.
  // pix_in_ready follows ENABLE a cycle late, so the port can still take a
  // pixel on the edge after ENABLE falls. That pixel belongs to the page, which
  // runs on until it has left the code lookup.
  assign drained = !head_valid && !skid_push && !base_valid && !loop_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      page_running <= 1'b0;
    end else begin
      if (enable_set) begin
        dropping <= 1'b1;
      end else if (accept && pix_in_sof) begin
        dropping <= 1'b0;
      end
      if (base_load && head_sof) begin
        page_running <= 1'b1;
      end else if (!enable && drained) begin
        page_running <= 1'b0;
      end
    end
  end

  // APPLY
  // A sof pixel waits at the skid head while an apply is pending, and the
  // copy is made once the base stage, the loop and the code lookup are empty.
  assign hold_sof = apply_pending && head_sof;
  assign copy_now = apply_pending && !base_valid && !loop_busy && (!page_running || (head_valid && head_sof));

  // POSITION COUNT
  assign pixel_j = head_sof ? 12'd0 : count_j;
  assign pixel_x = head_sof ? 11'd0 : count_x;
  assign pixel_odd = head_sof ? 1'b0 : count_odd;
  assign pixel_line_zero = head_sof ? 1'b1 : count_line_zero;
  assign last_j = line_length - 12'd1;
  assign single_pixel_line = line_length == 12'd1;
  assign pixel_first = pixel_j == 12'd0;
  assign pixel_last = pixel_j == last_j;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_j <= '0;
      count_x <= '0;
      count_odd <= 1'b0;
      count_line_zero <= 1'b1;
    end else if (base_load) begin
      if (pixel_last) begin
        count_j <= '0;
        count_x <= pixel_odd ? 11'd0 : last_j[10:0];
        count_odd <= !pixel_odd;
        count_line_zero <= 1'b0;
      end else begin
        count_j <= pixel_j + 12'd1;
        count_x <= pixel_odd ? pixel_x - 11'd1 : pixel_x + 11'd1;
        count_odd <= pixel_odd;
        count_line_zero <= pixel_line_zero;
      end
    end
  end

  // DOWN ERROR SOURCE
  // The first three pixels of a line take the tail of the line before, the
  // rest take the read queue. Line 0 of a page and lines of one pixel take none.
  assign use_queue = !pixel_line_zero && !single_pixel_line && pixel_j > 12'd2;
  assign down_ready = !use_queue || queue_valid;
  assign queue_pop = base_load && use_queue;

  always_comb begin
    if (pixel_line_zero || single_pixel_line) begin
      down = '0;
    end else if (pixel_j == 12'd0) begin
      down = tail_first;
    end else if (pixel_j == 12'd1) begin
      down = tail_second;
    end else if (pixel_j == 12'd2) begin
      down = tail_third;
    end else begin
      down = queue_data;
    end
  end

  // BASE SUM
  // The sum is 2 * in + down + 1, taking the +1 of the rounding. A pixel is
  // loaded no earlier than two cycles after the one before entered L1, which
  // is when its tail entries are complete.
  assign base_load = head_valid && !base_valid && !square_busy && down_ready && !hold_sof;

  rht_clock_gate u_base_gate (
    .clk        (clk),
    .enable     (base_load),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      base_position <= '0;
      base_first <= 1'b0;
      base_last <= 1'b0;
      base_sof <= 1'b0;
      base_odd <= 1'b0;
    end else begin
      for (int ch = 0; ch < 6; ch++) begin
        base[ch*11 +: 11] <= {2'b00, skid_head[ch*8 +: 8], 1'b1} + {{1{down[ch*10+9]}}, down[ch*10 +: 10]};
      end
      base_position <= pixel_x;
      base_first <= pixel_first;
      base_last <= pixel_last;
      base_sof <= head_sof;
      base_odd <= pixel_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else if (base_load) begin
      base_valid <= 1'b1;
    end else if (loop_start) begin
      base_valid <= 1'b0;
    end
  end

  // FLAG CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_error <= 1'b0;
    end else begin
      flag_error <= base_load && (head_sol != pixel_first || head_eol != pixel_last);
    end
  end

endmodule
