// Register port bridge on reg_clk. A request is forwarded to the core domain
// as a level from the start of an access until the bridge raises reg_ack, and
// reg_ack then stays high until reg_req falls. The held fields are taken only
// while the request level, reg_ack and the synchronized acknowledge are all
// low. They have no reset, so a register-domain reset in mid-crossing cannot
// change what the core samples. The core reset does not reach this domain.
module vdec_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic ack_seen;
  logic start;
  logic finish;
  logic release_req;

  // Reset to 1 so that after a reset here we wait to see the core's
  // acknowledge low before a new request can take the held fields.
  vdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  assign start = reg_req && !reg_ack && !req_level && !ack_seen;
  assign finish = req_level && ack_seen;
  assign release_req = reg_ack && !reg_req;

  // The request level falls with the acknowledge, so that a core reset
  // after it cannot make the core perform the access a second time.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (release_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held fields and read data
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (finish) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
