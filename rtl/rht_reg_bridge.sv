// Register port on cfg_clk, handing each access to the pixel domain by a four-phase handshake.
module rht_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  // xfer_req stays low this many cycles before the next request. That covers
  // a late pixel-side response to a request withdrawn by a reset or an abort,
  // so the holding registers never change while the pixel side may capture them.
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CONFIRM_FIRST,
    CONFIRM_SECOND,
    DONE
  } state_t;

  // PIXEL RESET ABORT
  logic pixel_reset_released;
  logic pixel_running;
  logic abort;

  rht_reset_sync u_abort_reset_sync (
    .clk       (clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pixel_reset_released)
  );

  rht_sync u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pixel_reset_released),
    .q     (pixel_running)
  );

  assign abort = !pixel_running;

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_synced;

  rht_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_synced)
  );

  // HANDSHAKE CONTROL
  state_t     state;
  logic [2:0] quiet_count;
  logic       request;
  logic       ack_out;
  logic       issue;
  logic       ack_seen;

  logic       ack_wait;

  assign issue    = !abort && state == IDLE && reg_req && quiet_count == QUIET_CYCLES && !ack_synced && !ack_wait;
  assign ack_seen = !abort && state == REQUEST && ack_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      ack_out <= 1'b0;
    end else if (abort) begin
      state   <= IDLE;
      request <= 1'b0;
      ack_out <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (issue) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state   <= CONFIRM_FIRST;
            request <= 1'b0;
          end
        end
        CONFIRM_FIRST: begin
          state <= CONFIRM_SECOND;
        end
        CONFIRM_SECOND: begin
          state   <= DONE;
          ack_out <= 1'b1;
        end
        DONE: begin
          if (!reg_req) begin
            state   <= IDLE;
            ack_out <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (abort || request) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // WAIT FOR THE HOST AFTER AN ACKNOWLEDGE
  // An acknowledged access is not issued again until an edge sees reg_req
  // low, so a pixel reset that aborts DONE cannot take a held request for a
  // new one.  The wait starts only at an edge that sees reg_ack, because a
  // cfg reset can clear reg_ack before the host has seen it, and the held
  // request must then be answered again.  Either reset alone leaves the wait
  // as it is, since a cfg reset during it returns the state to IDLE.  Only
  // both resets at once, as at power-up, clear it.
  logic wait_rst_n;

  assign wait_rst_n = rst_n || pixel_reset_released;

  always_ff @(posedge clk or negedge wait_rst_n) begin
    if (!wait_rst_n) begin
      ack_wait <= 1'b0;
    end else if (!reg_req) begin
      ack_wait <= 1'b0;
    end else if (ack_out) begin
      ack_wait <= 1'b1;
    end
  end

  // HOLDING REGISTERS
  logic [31:0] rdata_hold;

  always_ff @(posedge clk) begin
    if (issue) begin
      xfer_we    <= reg_we;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_seen) begin
      rdata_hold <= xfer_rdata;
    end
  end

  assign xfer_req  = request;
  assign reg_ack   = ack_out;
  assign reg_rdata = ack_out ? rdata_hold : 32'd0;

endmodule
