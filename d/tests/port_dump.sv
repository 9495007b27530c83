// Writes the block's ports and the line buffer's at every clock edge, for comparing two copies.
module rht_port_dump (
  input logic        pix_clk,
  input logic        cfg_clk,
  input logic        pix_rst_n,
  input logic        cfg_rst_n,
  input logic        pix_in_valid,
  input logic        pix_in_ready,
  input logic [47:0] pix_in_data,
  input logic        pix_in_sol,
  input logic        pix_in_eol,
  input logic        pix_in_sof,
  input logic        drop_out_valid,
  input logic        drop_out_ready,
  input logic [11:0] drop_out_code,
  input logic        drop_out_sol,
  input logic        drop_out_eol,
  input logic        drop_out_sof,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out,
  input logic [11:0] line_length,
  input logic        write_valid,
  input logic [10:0] write_position,
  input logic        write_buffer,
  input logic [59:0] write_data,
  input logic        line_done,
  input logic        page_start,
  input logic        queue_valid,
  input logic [59:0] queue_data,
  input logic        queue_pop
);

  int          ports_file;
  int          buffer_file;
  string       ports_name;
  string       buffer_name;
  longint      pix_cycle = 0;
  longint      cfg_cycle = 0;

  initial begin
    if (!$value$plusargs("port_dump=%s", ports_name)) begin
      $fatal(1, "no +port_dump file named");
    end
    buffer_name = {ports_name, ".buffer"};
    ports_file = $fopen(ports_name, "w");
    buffer_file = $fopen(buffer_name, "w");
    if (ports_file == 0 || buffer_file == 0) begin
      $fatal(1, "cannot write %s", ports_name);
    end
  end

  // BLOCK PORTS
  always @(posedge pix_clk) begin
    pix_cycle++;
    $fwrite(ports_file, "p %0d %b%b%b %h %b%b%b %b%b %h %b%b%b %b%b %h %h\n", pix_cycle,
            pix_rst_n, cfg_rst_n, test_mode, pix_in_data, pix_in_valid, pix_in_ready, {pix_in_sol, pix_in_eol, pix_in_sof},
            drop_out_valid, drop_out_ready, drop_out_code, drop_out_sol, drop_out_eol, drop_out_sof,
            scan_en, reg_ack, scan_in, scan_out);
  end

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    $fwrite(ports_file, "c %0d %b%b %b%b %h %h %b %h\n", cfg_cycle, pix_rst_n, cfg_rst_n,
            reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);
  end

  // LINE BUFFER PORTS
  // Queue data is written only while the queue is valid, since the input
  // stage reads it only then.
  always @(posedge pix_clk) begin
    $fwrite(buffer_file, "%0d %h %b %h %b %h %b%b %b%b %h\n", pix_cycle, line_length,
            write_valid, write_position, write_buffer, write_data, line_done, page_start,
            queue_pop, queue_valid, queue_valid ? queue_data : 60'd0);
  end

  final begin
    $fclose(ports_file);
    $fclose(buffer_file);
  end

endmodule

bind regulus_ht rht_port_dump u_port_dump (.*);
