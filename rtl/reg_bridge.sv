// One register request at a time crosses from clk_reg to clk_core as a four-phase level
// handshake: the request level rises, the core executes and raises its acknowledge level,
// and each side drops its level after seeing the other's. Only the levels pass through
// synchronizers, because the request and reply words are held stable while their level is
// up. The core also returns a busy level, and after a clk_reg reset the port takes no
// request until the core has finished the old one.

module reg_bridge (
  input  logic        scan_en,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  // clk_reg side
  logic        request_pending;
  logic        request_level;
  logic        reply_taken;
  logic        core_ack_seen;
  logic        core_busy_seen;
  logic        take_request;
  logic        take_reply;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  // core side
  logic        request_seen;
  logic        core_ack;
  logic        core_busy;
  logic        take_command;
  logic [31:0] reply_word;

  // Acknowledge and busy levels into clk_reg
  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  // Resets to busy, so a reply still owed to a request from before the reset is never
  // taken as the reply to a new one
  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_busy),
    .q     (core_busy_seen)
  );

  // Request and reply on clk_reg. After a reply the port waits for reg_req to fall, so the
  // request that the master still holds in the cycle after reg_ack is not taken again.
  assign take_request = request_pending && !request_level && !reply_taken
                        && !core_ack_seen && !core_busy_seen;
  assign take_reply = request_level && core_ack_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_pending <= 1'b0;
      request_level <= 1'b0;
      reply_taken <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_pending <= reg_req;
      reg_ack <= take_reply;
      if (take_request) begin
        request_level <= 1'b1;
      end else if (take_reply) begin
        request_level <= 1'b0;
      end
      if (take_reply) begin
        reply_taken <= 1'b1;
        reg_rdata <= reply_word;
      end else if (!request_pending) begin
        reply_taken <= 1'b0;
      end
    end
  end

  // Request word
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (clk_reg),
    .enable  (take_request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Request level into clk_core
  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Command and acknowledge on clk_core
  assign take_command = request_seen && !core_busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_valid <= 1'b0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      cmd_valid <= take_command;
      if (cmd_done) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
      if (take_command) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_seen) begin
        core_busy <= 1'b0;
      end
    end
  end

  // Command and reply words
  logic command_clk;
  logic reply_clk;

  clock_gate u_command_gate (
    .clk     (clk_core),
    .enable  (take_command),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  clock_gate u_reply_gate (
    .clk     (clk_core),
    .enable  (cmd_done),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_we <= request_we;
    cmd_addr <= request_addr;
    cmd_wdata <= request_wdata;
  end

  always_ff @(posedge reply_clk) begin
    reply_word <= cmd_rdata;
  end

endmodule
