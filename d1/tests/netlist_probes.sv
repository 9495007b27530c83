module held_bridge_probe (
  input logic       rst_n,
  input logic [2:0] state,
  input logic       request,
  input logic       request_next,        // data input of the request flop
  input logic       request_fresh,
  input logic       pixel_running,
  input logic       ack_wait
);

  logic issue;
  logic abort;

  // The request flop loads 1 only on an issue.
  assign issue = !request && request_next;
  assign abort = !pixel_running;

endmodule

module held_regs_probe #(
  parameter int N_COMB = 10
) (
  input logic                 rst_n,
  input logic                 access,
  input logic                 command_we,
  input logic                 command_tag,
  input logic [7:0]           command_addr,
  input logic [31:0]          command_wdata,
  input logic                 kept_tag,
  input logic                 kept_valid,
  input logic                 apply_pending,
  input logic                 apply_pending_next,
  input logic                 apply_refused,
  input logic [N_COMB*48-1:0] staged_color
);

  logic repeat_access;
  logic write_access;
  logic copy_now;

  assign repeat_access = kept_valid && command_tag == kept_tag;
  assign write_access  = access && command_we && !repeat_access;
  assign copy_now      = apply_pending && !apply_pending_next;

endmodule
