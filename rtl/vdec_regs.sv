// Register file in the core domain. An access is performed once, on the
// synchronized rising edge of the bridge's request level outside a core
// reset, and acknowledged until the request falls.
module vdec_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_level,
  input  logic        held_we,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] rdata_hold,
  output logic        qm_we,
  output logic        qm_we_next,
  output logic [4:0]  qm_addr,
  output logic [31:0] qm_wdata,
  input  logic [31:0] qm_rdata,
  input  logic        slice_start,
  input  logic        slice_done,
  input  logic        dispatch_busy,
  input  logic        init_done
);

  localparam logic [31:0] BLOCK_ID = 32'h7DEC_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SLICES = 8'h03;

  logic        req_seen;
  logic        access;
  logic        matrix_select;
  // ECO splice: revision B ORs LEVEL_RULE's read-back into bit 0 after this
  // select, so the select's output keeps its name through synthesis.
  (* keep *) logic [31:0] read_data;
  logic        slice_done_seen;
  logic [31:0] slices;
  logic [6:0]  in_flight;
  logic        busy;

  // The handshake takes no core reset. An access performed before a core
  // reset then stays acknowledged until the bridge lowers its request, and
  // is not performed a second time after a short reset. The bridge's request
  // level, which its own reset clears, flushes these flops.
  vdec_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_seen)
  );

  assign access = req_seen && !ack_level && rst_n;
  assign matrix_select = held_addr[7:5] == 3'b010;

  always_ff @(posedge clk) begin
    ack_level <= access || (ack_level && req_seen);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qm_we <= 1'b0;
    end else begin
      qm_we <= qm_we_next;
    end
  end

  assign qm_we_next = access && held_we && matrix_select;
  assign qm_addr = held_addr[4:0];
  assign qm_wdata = held_wdata;

  // read data
  always_comb begin
    read_data = 32'd0;
    if (matrix_select) begin
      read_data = qm_rdata;
    end else begin
      case (held_addr)
        ADDR_ID:     read_data = BLOCK_ID;
        ADDR_STATUS: read_data = {30'd0, !init_done, busy};
        ADDR_SLICES: read_data = slices;
        default:     read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= read_data;
    end
  end

  // Slices in flight, from the first beat accepted to the last beat taken.
  // Every packet gives exactly one slice, and at most about 50 fit in the
  // FIFOs when every component is empty, so seven bits cannot wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_done_seen <= 1'b0;
      slices <= 32'd0;
      in_flight <= 7'd0;
    end else begin
      slice_done_seen <= slice_done;
      slices <= slices + 32'(slice_done_seen);
      in_flight <= in_flight + 7'(slice_start) - 7'(slice_done_seen);
    end
  end

  assign busy = (in_flight != 7'd0) || dispatch_busy;

endmodule
