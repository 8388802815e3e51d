// Register port bridge on reg_clk. A request is forwarded to the core domain
// as a level, and the held fields are taken only while both the request and
// the synchronized acknowledge are low. The held fields have no reset, so a
// register-domain reset in mid-crossing cannot change what the core samples.
// The acknowledge is passed on only while the core is out of reset.
module vdec_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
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
  logic core_ready;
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

  // An acknowledge still crossing when the core reset comes would otherwise
  // reach the port during the reset.
  vdec_reset_sync u_core_ready (
    .clk       (reg_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  assign start = reg_req && !reg_ack && !req_level && !ack_seen;
  assign finish = req_level && ack_seen && core_ready && !reg_ack;
  assign release_req = reg_ack && !reg_req;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (release_req) begin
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
