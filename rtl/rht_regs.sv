// Register file in the pixel domain: staging and working copies, apply and status.
module rht_regs #(
  parameter int N_COMB = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 xfer_req,
  input  logic                 xfer_we,
  input  logic [7:0]           xfer_addr,
  input  logic [31:0]          xfer_wdata,
  output logic                 xfer_ack,
  output logic [31:0]          xfer_rdata,

  output logic                 enable,
  output logic                 enable_set,
  output logic [11:0]          line_length,
  output logic [N_COMB-1:0]    entry_enable,
  output logic [47:0]          low_limit,
  output logic [47:0]          high_limit,
  output logic [N_COMB*48-1:0] entry_color,
  output logic [N_COMB*12-1:0] entry_code,
  output logic                 apply_pending,
  input  logic                 copy_now,
  input  logic                 flag_error,
  input  logic                 dropping
);

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_APPLY        = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_LINE_LENGTH  = 8'h04;
  localparam logic [7:0] ADDR_ENTRY_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_LOW_CMYK     = 8'h06;
  localparam logic [7:0] ADDR_LOW_LIGHT    = 8'h07;
  localparam logic [7:0] ADDR_HIGH_CMYK    = 8'h08;
  localparam logic [7:0] ADDR_HIGH_LIGHT   = 8'h09;
  localparam logic [7:0] ADDR_ENTRY_BASE   = 8'h10;

  localparam logic [11:0] LINE_LENGTH_MAX = 12'd2048;

  // REQUEST HANDSHAKE
  logic        request_synced;
  logic        access;
  logic        ack;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [31:0] read_value;
  logic [31:0] rdata_hold;

  rht_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request_synced)
  );

  logic start;
  assign start = request_synced && !access && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= start;
      ack    <= access || (ack && request_synced);
    end
  end

  // The command is captured once per request, so that the crossing ends in
  // registers enabled by the synchronized request alone.
  always_ff @(posedge clk) begin
    if (start) begin
      command_we    <= xfer_we;
      command_addr  <= xfer_addr;
      command_wdata <= xfer_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= read_value;
    end
  end

  assign xfer_ack   = ack;
  assign xfer_rdata = rdata_hold;

  // ADDRESS DECODE
  logic              write_access;
  logic [N_COMB-1:0] entry_cmyk_hit;
  logic [N_COMB-1:0] entry_light_hit;
  logic              staging_hit;
  logic              staging_open;

  assign write_access = access && command_we;

  for (genvar k = 0; k < N_COMB; k++) begin : g_entry_decode
    assign entry_cmyk_hit[k]  = command_addr == ADDR_ENTRY_BASE + 8'(2 * k);
    assign entry_light_hit[k] = command_addr == ADDR_ENTRY_BASE + 8'(2 * k + 1);
  end

  assign staging_hit = (command_addr >= ADDR_LINE_LENGTH && command_addr <= ADDR_HIGH_LIGHT)
                       || (|entry_cmyk_hit)
                       || (|entry_light_hit);

  // Staging writes are dropped while an accepted apply waits for its copy.
  assign staging_open = write_access && !apply_pending;

  // STAGING COPY
  logic [11:0]          staged_line_length;
  logic [N_COMB-1:0]    staged_entry_enable;
  logic [47:0]          staged_low;
  logic [47:0]          staged_high;
  logic [N_COMB*48-1:0] staged_color;
  logic [N_COMB*12-1:0] staged_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_line_length  <= LINE_LENGTH_MAX;
      staged_entry_enable <= '0;
      staged_low          <= '0;
      staged_high         <= '1;
    end else if (staging_open) begin
      case (command_addr)
        ADDR_LINE_LENGTH:  staged_line_length   <= command_wdata[11:0];
        ADDR_ENTRY_ENABLE: staged_entry_enable  <= command_wdata[N_COMB-1:0];
        ADDR_LOW_CMYK:     staged_low[31:0]     <= command_wdata;
        ADDR_LOW_LIGHT:    staged_low[47:32]    <= command_wdata[15:0];
        ADDR_HIGH_CMYK:    staged_high[31:0]    <= command_wdata;
        ADDR_HIGH_LIGHT:   staged_high[47:32]   <= command_wdata[15:0];
        default:           ;
      endcase
    end
  end

  for (genvar k = 0; k < N_COMB; k++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_color[k*48 +: 48] <= '0;
        staged_code[k*12 +: 12]  <= '0;
      end else if (staging_open && entry_cmyk_hit[k]) begin
        staged_color[k*48 +: 32] <= command_wdata;
      end else if (staging_open && entry_light_hit[k]) begin
        staged_color[k*48+32 +: 16] <= command_wdata[15:0];
        staged_code[k*12 +: 12]     <= command_wdata[27:16];
      end
    end
  end

  // APPLY CHECK
  logic [5:0] limit_ordered;
  logic       line_length_legal;
  logic       apply_legal;
  logic       apply_write;

  for (genvar i = 0; i < 6; i++) begin : g_limit_check
    assign limit_ordered[i] = staged_low[i*8 +: 8] <= staged_high[i*8 +: 8];
  end

  assign line_length_legal = staged_line_length != 12'd0 && staged_line_length <= LINE_LENGTH_MAX;
  assign apply_legal       = (|staged_entry_enable) && line_length_legal && (&limit_ordered);
  assign apply_write       = write_access && command_addr == ADDR_APPLY && command_wdata[0];

  // CONTROL AND STATUS
  logic ctrl_write;
  logic status_write;
  logic apply_refused;
  logic flag_error_seen;
  logic staging_locked;

  assign ctrl_write   = write_access && command_addr == ADDR_CTRL;
  assign status_write = write_access && command_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      enable_set <= 1'b0;
    end else begin
      enable_set <= ctrl_write && command_wdata[0] && !enable;
      if (ctrl_write) begin
        enable <= command_wdata[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      apply_refused <= 1'b0;
    end else if (apply_write && !apply_pending) begin
      apply_pending <= apply_legal;
      apply_refused <= !apply_legal;
    end else begin
      if (copy_now) begin
        apply_pending <= 1'b0;
      end
      if (status_write && command_wdata[1]) begin
        apply_refused <= 1'b0;
      end
    end
  end

  // A flag error in the cycle of its write-one-to-clear keeps the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_error_seen <= 1'b0;
      staging_locked  <= 1'b0;
    end else begin
      flag_error_seen <= flag_error || (flag_error_seen && !(status_write && command_wdata[2]));
      staging_locked  <= (write_access && staging_hit && apply_pending)
                         || (staging_locked && !(status_write && command_wdata[3]));
    end
  end

  // WORKING COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length  <= LINE_LENGTH_MAX;
      entry_enable <= '0;
      low_limit    <= '0;
      high_limit   <= '1;
      entry_color  <= '0;
      entry_code   <= '0;
    end else if (copy_now) begin
      line_length  <= staged_line_length;
      entry_enable <= staged_entry_enable;
      low_limit    <= staged_low;
      high_limit   <= staged_high;
      entry_color  <= staged_color;
      entry_code   <= staged_code;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    case (command_addr)
      ADDR_CTRL:         read_value[0]      = enable;
      ADDR_STATUS:       read_value[11:0]   = {4'(N_COMB), 3'd0, dropping, staging_locked,
                                               flag_error_seen, apply_refused, apply_pending};
      ADDR_LINE_LENGTH:  read_value[11:0]   = staged_line_length;
      ADDR_ENTRY_ENABLE: read_value[N_COMB-1:0] = staged_entry_enable;
      ADDR_LOW_CMYK:     read_value         = staged_low[31:0];
      ADDR_LOW_LIGHT:    read_value[15:0]   = staged_low[47:32];
      ADDR_HIGH_CMYK:    read_value         = staged_high[31:0];
      ADDR_HIGH_LIGHT:   read_value[15:0]   = staged_high[47:32];
      default:           ;
    endcase
    for (int k = 0; k < N_COMB; k++) begin
      if (entry_cmyk_hit[k]) begin
        read_value = staged_color[k*48 +: 32];
      end
      if (entry_light_hit[k]) begin
        read_value = {4'd0, staged_code[k*12 +: 12], staged_color[k*48+32 +: 16]};
      end
    end
  end

endmodule
