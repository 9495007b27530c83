// Floyd-Steinberg weights of each error and the next line's down errors.
module rht_weighting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // error of the pixel in code lookup
  input  logic        lookup_valid,
  input  logic [53:0] lookup_error,
  input  logic [10:0] lookup_position,
  input  logic        lookup_first,
  input  logic        lookup_last,
  input  logic        lookup_sof,
  input  logic        lookup_odd,

  // tail entries for the first pixels of the next line
  output logic [59:0] tail_first,
  output logic [59:0] tail_second,
  output logic [59:0] tail_third,

  // completed down errors
  output logic        write_valid,
  output logic [10:0] write_position,
  output logic        write_buffer,
  output logic [59:0] write_data,
  output logic        line_done,
  output logic        page_start
);

  logic        error_clk;
  logic        update_clk;
  logic        completed_clk;
  logic        tail_clk;
  logic        error_valid;
  logic [53:0] error;
  logic [10:0] position;
  logic        first;
  logic        last;
  logic        sof;
  logic        odd;
  logic [10:0] previous_position;
  logic [59:0] behind;                 // position just done, waits for its 3/16 term
  logic [59:0] ahead;                  // next position, holds its 1/16 term
  logic [59:0] completed;
  logic [59:0] behind_next;
  logic [59:0] ahead_next;
  logic [59:0] completed_next;

  // CLOCK GATES
  rht_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  rht_clock_gate u_update_gate (
    .clk        (clk),
    .enable     (error_valid),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  rht_clock_gate u_completed_gate (
    .clk        (clk),
    .enable     (error_valid && !first),
    .test_enable(scan_en),
    .gated_clk  (completed_clk)
  );

  rht_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (error_valid && last),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  // ERROR REGISTER
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      position <= '0;
      first <= 1'b0;
      last <= 1'b0;
      sof <= 1'b0;
      odd <= 1'b0;
    end else begin
      error <= lookup_error;
      position <= lookup_position;
      first <= lookup_first;
      last <= lookup_last;
      sof <= lookup_sof;
      odd <= lookup_odd;
    end
  end

  // WEIGHTED TERMS
  // Down errors of the line below, in half units:
  //   position - dir gets t_3 and is complete,
  //   position gets t_5, except at a line end where t_5 is the feedback,
  //   position + dir gets t_1.
  for (genvar ch = 0; ch < 6; ch++) begin : g_channel
    logic signed [8:0]  e;
    logic signed [11:0] three;
    logic signed [11:0] five;
    logic signed [11:0] one;
    logic signed [9:0]  behind_in;
    logic signed [9:0]  ahead_in;
    logic signed [9:0]  five_term;

    assign e = error[ch*9 +: 9];
    assign three = (12'(e) <<< 1) + 12'(e) + 12'sd4;
    assign five = (12'(e) <<< 2) + 12'(e) + 12'sd4;
    assign one = 12'(e) + 12'sd4;
    assign behind_in = behind[ch*10 +: 10];
    assign ahead_in = first ? 10'sd0 : ahead[ch*10 +: 10];
    assign five_term = last ? 10'sd0 : 10'($signed(five[11:3]));
    assign completed_next[ch*10 +: 10] = behind_in + 10'($signed(three[11:3]));
    assign behind_next[ch*10 +: 10] = ahead_in + five_term;
    assign ahead_next[ch*10 +: 10] = last ? ahead_in : 10'($signed(one[11:3]));
  end

  // ACCUMULATORS AND TAIL
  // Pixels 0, 1 and 2 of the next line read ahead, completed and tail_third.
  // At a line end ahead keeps its value, the down error of the last position.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= '0;
      ahead <= '0;
      previous_position <= '0;
    end else begin
      behind <= behind_next;
      ahead <= ahead_next;
      previous_position <= position;
    end
  end

  always_ff @(posedge completed_clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= '0;
      write_position <= '0;
      write_buffer <= 1'b0;
    end else begin
      completed <= completed_next;
      write_position <= previous_position;
      write_buffer <= odd;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_third <= '0;
    end else begin
      tail_third <= completed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      write_valid <= 1'b0;
      line_done <= 1'b0;
      page_start <= 1'b0;
    end else begin
      error_valid <= lookup_valid;
      write_valid <= error_valid && !first;
      line_done <= error_valid && last;
      page_start <= error_valid && sof;
    end
  end

  assign tail_first = ahead;
  assign tail_second = completed;
  assign write_data = completed;

endmodule
