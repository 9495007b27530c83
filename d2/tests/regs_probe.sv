module regs_probe (
  input logic          rst_n,
  input logic          access,
  input logic          command_we,
  input logic          command_tag,
  input logic [7:0]    command_addr,
  input logic [31:0]   command_wdata,
  input logic          kept_tag,
  input logic          kept_valid,
  input logic          apply_pending,
  input logic          copy_now,
  input logic [31:0]   rdata_hold,

  input logic [11:0]   staged_line_length,
  input logic [11:0]   staged_entry_enable,
  input logic [47:0]   staged_low,
  input logic [47:0]   staged_high,
  input logic [575:0]  staged_color,        // twelve entries, zero above N_COMB
  input logic [143:0]  staged_code,

  input logic [11:0]   line_length,
  input logic [11:0]   entry_enable,
  input logic [47:0]   low_limit,
  input logic [47:0]   high_limit,
  input logic [575:0]  entry_color,
  input logic [143:0]  entry_code
);

endmodule
