// Ping-pong line buffers of down errors, read prefetch and bank control.
module rht_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] line_length,

  // completed down errors from the weighting stage
  input  logic        write_valid,
  input  logic [10:0] write_position,
  input  logic        write_buffer,
  input  logic [59:0] write_data,
  input  logic        line_done,
  input  logic        page_start,

  // read queue to the input stage
  output logic        queue_valid,
  output logic [59:0] queue_data,
  input  logic        queue_pop
);

  localparam logic [1:0] QUEUE_DEPTH = 2'd3;

  logic        armed;
  logic        read_odd;               // parity of the line being read for
  logic [11:0] read_j;
  logic [10:0] read_x;
  logic [1:0]  line_lead;              // lines the reads run ahead of the writes
  logic [11:0] line_writes;
  logic [1:0]  credits;                // reads issued and not yet taken
  logic        reads_enabled;
  logic        written;
  logic [2:0]  read_bank;
  logic [2:0]  write_bank;
  logic        collision;
  logic        read_issue;
  logic        read_line_end;
  logic [11:0] first_x_odd;

  logic [7:0]  bank_request;
  logic [7:0]  bank_write;
  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic [59:0] bank_data [8];

  logic        stage1_valid;
  logic [2:0]  stage1_bank;
  logic        stage2_valid;
  logic [2:0]  stage2_bank;
  logic        stage3_valid;
  logic [2:0]  stage3_bank;
  logic        stage4_valid;
  logic [1:0]  stage4_column;
  logic [59:0] transport [4];

  logic        queue_push;
  logic [1:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [59:0] queue_entry [3];

  // READ PREFETCH
  // Line n reads what line n - 1 wrote, in the opposite order, from pixel 3
  // on. While the writes are still on line n - 1, a read waits until the
  // write of its position has gone to the bank.
  assign reads_enabled = armed && line_length > 12'd3;
  assign written = (line_lead == 2'd0) || (line_lead == 2'd1 && line_writes + read_j >= line_length);
  assign read_bank = {!read_odd, read_x[10:9]};
  assign write_bank = {write_buffer, write_position[10:9]};
  assign collision = write_valid && write_bank == read_bank;
  assign read_issue = reads_enabled && written && credits != QUEUE_DEPTH && !collision && !page_start;
  assign read_line_end = read_j == line_length - 12'd1;
  assign first_x_odd = line_length - 12'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      read_odd <= 1'b0;
      read_j <= '0;
      read_x <= '0;
      line_lead <= '0;
      line_writes <= '0;
    end else if (page_start) begin
      // Reads restart at line 1 of the new page, which runs right to left.
      armed <= 1'b1;
      read_odd <= 1'b1;
      read_j <= 12'd3;
      read_x <= first_x_odd[10:0];
      line_lead <= 2'd1;
      line_writes <= '0;
    end else begin
      if (read_issue && read_line_end) begin
        read_odd <= !read_odd;
        read_j <= 12'd3;
        read_x <= read_odd ? 11'd3 : first_x_odd[10:0];
      end else if (read_issue) begin
        read_j <= read_j + 12'd1;
        read_x <= read_odd ? read_x - 11'd1 : read_x + 11'd1;
      end
      if (reads_enabled) begin
        line_lead <= line_lead + {1'b0, read_issue && read_line_end} - {1'b0, line_done};
      end
      if (line_done) begin
        line_writes <= '0;
      end else if (write_valid) begin
        line_writes <= line_writes + 12'd1;
      end
    end
  end

  // BANK REQUESTS
  // A write and a read never meet on one bank, because the read waits a
  // cycle. Writes go out one cycle after write_valid, while the weighting
  // stage still holds their data for two more cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= '0;
      bank_write <= '0;
      read_address <= '0;
      write_address <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_request[b] <= (write_valid && write_bank == 3'(b)) || (read_issue && read_bank == 3'(b));
        bank_write[b] <= write_valid && write_bank == 3'(b);
      end
      if (read_issue) begin
        read_address <= read_x[8:0];
      end
      if (write_valid) begin
        write_address <= write_position[8:0];
      end
    end
  end

  // BANKS
  rht_sram_bank u_bank_p0_b0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[0]),
    .write     (bank_write[0]),
    .address   (bank_write[0] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[0])
  );

  rht_sram_bank u_bank_p0_b1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[1]),
    .write     (bank_write[1]),
    .address   (bank_write[1] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[1])
  );

  rht_sram_bank u_bank_p0_b2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[2]),
    .write     (bank_write[2]),
    .address   (bank_write[2] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[2])
  );

  rht_sram_bank u_bank_p0_b3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[3]),
    .write     (bank_write[3]),
    .address   (bank_write[3] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[3])
  );

  rht_sram_bank u_bank_p1_b0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[4]),
    .write     (bank_write[4]),
    .address   (bank_write[4] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[4])
  );

  rht_sram_bank u_bank_p1_b1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[5]),
    .write     (bank_write[5]),
    .address   (bank_write[5] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[5])
  );

  rht_sram_bank u_bank_p1_b2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[6]),
    .write     (bank_write[6]),
    .address   (bank_write[6] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[6])
  );

  rht_sram_bank u_bank_p1_b3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (bank_request[7]),
    .write     (bank_write[7]),
    .address   (bank_write[7] ? write_address : read_address),
    .write_data(write_data),
    .read_data (bank_data[7])
  );

  // READS IN FLIGHT
  // A read requested in cycle t is in the bank's capture register from
  // t + 2, in its column's transport register from t + 3 and queued at t + 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bank <= '0;
      stage2_valid <= 1'b0;
      stage2_bank <= '0;
      stage3_valid <= 1'b0;
      stage3_bank <= '0;
      stage4_valid <= 1'b0;
      stage4_column <= '0;
    end else begin
      stage1_valid <= read_issue;
      stage1_bank <= read_bank;
      stage2_valid <= stage1_valid && !page_start;
      stage2_bank <= stage1_bank;
      stage3_valid <= stage2_valid && !page_start;
      stage3_bank <= stage2_bank;
      stage4_valid <= stage3_valid && !page_start;
      stage4_column <= stage3_bank[1:0];
    end
  end

  // TRANSPORT
  for (genvar column = 0; column < 4; column++) begin : g_transport
    logic        transport_clk;
    logic [59:0] value;

    rht_clock_gate u_transport_gate (
      .clk        (clk),
      .enable     (stage3_valid && stage3_bank[1:0] == 2'(column)),
      .test_enable(scan_en),
      .gated_clk  (transport_clk)
    );

    always_ff @(posedge transport_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= stage3_bank[2] ? bank_data[column+4] : bank_data[column];
      end
    end

    assign transport[column] = value;
  end

  // READ QUEUE
  assign queue_push = stage4_valid && !page_start;
  assign queue_valid = queue_count != 2'd0;
  assign queue_data = (queue_head == 2'd2) ? queue_entry[2] : (queue_head == 2'd1) ? queue_entry[1] : queue_entry[0];

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic        entry_clk;
    logic [59:0] value;

    rht_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (queue_push && queue_tail == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= transport[stage4_column];
      end
    end

    assign queue_entry[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      credits <= '0;
    end else if (page_start) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      credits <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      credits <= credits + {1'b0, read_issue} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

endmodule
