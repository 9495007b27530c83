// Miter of the line buffer against the line buffer whose line_writes has no
// reset (sign-off's mutant 14), from reset, with every input free.
module rht_line_miter (
  input logic        clk,
  input logic        pix_rst_n,
  input logic [11:0] line_length,
  input logic        write_valid,
  input logic [10:0] write_position,
  input logic        write_buffer,
  input logic [59:0] write_data,
  input logic        line_done,
  input logic        page_start,
  input logic        queue_pop
);

  (* gclk *) logic step_clk;
  logic        clk_last = 1'b0;
  logic [3:0]  step_count = 4'd0;
  logic        rst_n;
  logic        golden_valid;
  logic        mutant_valid;
  logic [59:0] golden_data;
  logic [59:0] mutant_data;

  // ENVIRONMENT
  // Every solver step is a quarter of a clock period, so the pixel reset can
  // also change between clock edges. It is held over the first two clock
  // periods and is free after them, so it may fall again at any step. The
  // line buffer sees it through the pixel reset synchronizer, as in the
  // block.
  always_ff @(posedge step_clk) begin
    clk_last <= clk;
    if (step_count != 4'd15) begin
      step_count <= step_count + 4'd1;
    end
  end

  always_comb begin
    if (step_count[0]) begin
      assume (clk != clk_last);
    end else if (step_count != 4'd0) begin
      assume (clk == clk_last);
    end
    if (step_count < 4'd8) begin
      assume (!pix_rst_n);
    end
  end

  rht_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (pix_rst_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  // LINE BUFFERS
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

  rht_line_buffer_unreset u_mutant (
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

  // READS, BANK REQUESTS AND THE QUEUE
  // Checked once the reset has loaded both copies. line_writes feeds only
  // written, which feeds only read_issue, so the assertions hold the two
  // copies' reads and every control that the data path follows equal. The
  // data path is the same RTL in both and follows these controls and the
  // shared inputs, so its registers, which the solver's cone leaves out,
  // are not compared.
  always_comb begin
    if (step_count >= 4'd8) begin
      assert (u_golden.read_issue == u_mutant.read_issue);
      assert (u_golden.read_bank == u_mutant.read_bank);
      assert (u_golden.read_address == u_mutant.read_address);
      assert (u_golden.write_address == u_mutant.write_address);
      assert (u_golden.bank_request == u_mutant.bank_request);
      assert (u_golden.bank_write == u_mutant.bank_write);
      assert (u_golden.stage4_valid == u_mutant.stage4_valid);
      assert (u_golden.stage4_column == u_mutant.stage4_column);
      assert (u_golden.queue_count == u_mutant.queue_count);
      assert (u_golden.queue_head == u_mutant.queue_head);
      assert (u_golden.queue_tail == u_mutant.queue_tail);
      assert (golden_valid == mutant_valid);
    end
  end

  // REACH
  // The two counts differ out of reset, and reads are issued while the
  // writes are still on the line before, where written reads line_writes.
  always_comb begin
    cover (step_count >= 4'd8 && u_mutant.line_writes != u_golden.line_writes && rst_n);
    cover (step_count >= 4'd8 && u_golden.read_issue && u_golden.line_lead == 2'd1);
  end

endmodule
