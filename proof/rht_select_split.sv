// Loop center as first split, with the winner's candidate picked at the start of L1.
module rht_select_split #(
  parameter int N_COMB = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // base sum from the input stage
  input  logic                 base_valid,
  input  logic [65:0]          base,             // six signed 11-bit sums, C lowest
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

  // distance units
  output logic                 loop_start,
  output logic                 square_load,
  output logic                 line_last,
  output logic [47:0]          corrected,
  input  logic [N_COMB*54-1:0] candidates,
  input  logic [N_COMB*54-1:0] differences,
  input  logic [N_COMB*19-1:0] distances,

  // loop state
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

  logic                meta_clk;
  logic                select_clk;
  logic                square_phase;     // pixel in L2
  logic                select_phase;     // pixel in L3
  logic                lookup_phase;     // pixel in code lookup
  logic                output_room;
  logic [53:0]         winner_candidate;
  logic [53:0]         feedback;
  logic [N_COMB-1:0]   winner;
  logic [N_COMB-1:0]   winner_next;
  logic [N_COMB-1:0]   less [N_COMB];     // less[k][j]: D_k < D_j, for j < k
  logic [10:0]         meta_position;
  logic                meta_first;
  logic                meta_last;
  logic                meta_sof;
  logic                meta_odd;

  // LOOP SEQUENCE
  // A pixel starts only when the output skid will still have room for it,
  // so the loop never holds a pixel back once it is in.
  assign output_room = (output_count == 2'd0) || (output_count == 2'd1 && !lookup_phase);
  assign loop_start = base_valid && !square_phase && !select_phase && output_room;
  assign square_load = square_phase;
  assign loop_busy = square_phase || select_phase || lookup_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_phase <= 1'b0;
      select_phase <= 1'b0;
      lookup_phase <= 1'b0;
    end else begin
      square_phase <= loop_start;
      select_phase <= square_phase;
      lookup_phase <= select_phase;
    end
  end

  rht_clock_gate u_meta_gate (
    .clk        (clk),
    .enable     (loop_start),
    .test_enable(scan_en),
    .gated_clk  (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_position <= '0;
      meta_first <= 1'b0;
      meta_last <= 1'b0;
      meta_sof <= 1'b0;
      meta_odd <= 1'b0;
    end else begin
      meta_position <= base_position;
      meta_first <= base_first;
      meta_last <= base_last;
      meta_sof <= base_sof;
      meta_odd <= base_odd;
    end
  end

  assign line_last = meta_last;

  // L1 PICK AND FEEDBACK
  // A page starts with no feedback.
  always_comb begin
    winner_candidate = '0;
    for (int k = 0; k < N_COMB; k++) begin
      winner_candidate = winner_candidate | (candidates[k*54 +: 54] & {54{winner[k]}});
    end
  end

  assign feedback = winner_candidate & {54{!base_sof}};

  // L1 ROUND AND CLAMP
  // The base sum already holds the +1 of the rounding.
  for (genvar ch = 0; ch < 6; ch++) begin : g_clamp
    logic signed [10:0] sum;
    logic signed [9:0]  half;
    logic signed [9:0]  low;
    logic signed [9:0]  high;

    assign sum = $signed(base[ch*11 +: 11]) + 11'($signed(feedback[ch*9 +: 9]));
    assign half = sum[10:1];
    assign low = $signed({2'b00, low_limit[ch*8 +: 8]});
    assign high = $signed({2'b00, high_limit[ch*8 +: 8]});
    assign corrected[ch*8 +: 8] = (half < low) ? low_limit[ch*8 +: 8]
                                : (half > high) ? high_limit[ch*8 +: 8]
                                : half[7:0];
  end

  // L3 NEAREST ENTRY
  for (genvar k = 0; k < N_COMB; k++) begin : g_less
    for (genvar j = 0; j < N_COMB; j++) begin : g_pair
      if (j < k) begin : g_lower
        assign less[k][j] = distances[k*19 +: 19] < distances[j*19 +: 19];
      end else begin : g_none
        assign less[k][j] = 1'b0;
      end
    end
  end

  // Ties go to the lower index, and a disabled entry never wins.
  always_comb begin
    for (int k = 0; k < N_COMB; k++) begin
      winner_next[k] = entry_enable[k];
      for (int j = 0; j < N_COMB; j++) begin
        if (j < k) begin
          winner_next[k] = winner_next[k] & (!entry_enable[j] | less[k][j]);
        end else if (j > k) begin
          winner_next[k] = winner_next[k] & (!entry_enable[j] | !less[j][k]);
        end
      end
    end
  end

  rht_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select_phase),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
    end else begin
      winner <= winner_next;
    end
  end

  // CODE LOOKUP
  always_comb begin
    lookup_code = '0;
    lookup_error = '0;
    for (int k = 0; k < N_COMB; k++) begin
      lookup_code = lookup_code | (entry_code[k*12 +: 12] & {12{winner[k]}});
      lookup_error = lookup_error | (differences[k*54 +: 54] & {54{winner[k]}});
    end
  end

  assign lookup_valid = lookup_phase;
  assign lookup_position = meta_position;
  assign lookup_first = meta_first;
  assign lookup_last = meta_last;
  assign lookup_sof = meta_sof;
  assign lookup_odd = meta_odd;

endmodule
