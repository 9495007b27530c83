// Two-entry skid for drop codes and their flags.
module rht_output_stage (
  input  logic        clk,
  input  logic        rst_n,

  // code lookup
  input  logic        push,
  input  logic [11:0] code,
  input  logic        sol,
  input  logic        eol,
  input  logic        sof,
  output logic [1:0]  count,

  // drop stream
  output logic        drop_out_valid,
  input  logic        drop_out_ready,
  output logic [11:0] drop_out_code,
  output logic        drop_out_sol,
  output logic        drop_out_eol,
  output logic        drop_out_sof
);

  logic [14:0] entry_in;
  logic [14:0] head;
  logic [14:0] second;
  logic        pop;
  logic [1:0]  count_next;

  assign entry_in = {sof, eol, sol, code};
  assign pop = drop_out_valid && drop_out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // The head register drives the ports, so valid never waits on ready. The
  // loop starts a pixel only when it will find room here, so a push never
  // meets a full skid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      drop_out_valid <= 1'b0;
      head <= '0;
      second <= '0;
    end else begin
      count <= count_next;
      drop_out_valid <= count_next != 2'd0;
      if (pop) begin
        head <= (count == 2'd2) ? second : entry_in;
      end else if (push && count == 2'd0) begin
        head <= entry_in;
      end
      if (push && !pop && count == 2'd1) begin
        second <= entry_in;
      end
    end
  end

  assign drop_out_code = head[11:0];
  assign drop_out_sol = head[12];
  assign drop_out_eol = head[13];
  assign drop_out_sof = head[14];

endmodule
