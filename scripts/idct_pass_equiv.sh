#!/bin/bash
# Equivalence of vdec_idct_pass with its frozen form vdec_idct_pass_ref, column and row pass
#
# A miter holds both passes on the same inputs and SymbiYosys proves by
# k-induction that their ports agree in every cycle after a reset. Both start
# with their common registers equal and in reset; the new input registers and
# the products start free. The multiplier is cut out and stands as a function
# that gives equal products for equal inputs, which vdec_idct_multiply does
# since both passes use it unchanged. The exit code is 0 only when both
# passes are proved.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$(mktemp -d "${TMPDIR:-/tmp}/idct_pass_equiv.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The induction needs more than the ports: every register both passes have
# is asserted equal, the products whenever they are taken, and the new
# weights and operands equal to the old selection except in the first cycle
# and during reset. An asynchronous reset clears phase at once, while the
# weight register still holds the phase that was next, so we do not compare
# them in reset.
cat > "$work/vdec_idct_pass_miter.sv" <<'EOF'
module vdec_idct_pass_miter #(
  parameter int ROW = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [15:0] in_lane0,
  input logic [15:0] in_lane1
);

  localparam int OUT_WIDTH = ROW != 0 ? 10 : 16;

  logic                 ref_valid;
  logic [2:0]           ref_index;
  logic [OUT_WIDTH-1:0] ref_lane0;
  logic [OUT_WIDTH-1:0] ref_lane1;
  logic                 ref_busy;
  logic                 new_valid;
  logic [2:0]           new_index;
  logic [OUT_WIDTH-1:0] new_lane0;
  logic [OUT_WIDTH-1:0] new_lane1;
  logic                 new_busy;
  logic                 first = 1'b1;
  logic                 control_equal;
  logic [1:0]           lane_equal;
  logic [1:0]           product_equal;
  logic [1:0]           operand_equal;
  logic                 weight_equal;

  vdec_idct_pass_ref #(
    .ROW       (ROW),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_lane0  (in_lane0),
    .in_lane1  (in_lane1),
    .out_valid (ref_valid),
    .out_index (ref_index),
    .out_lane0 (ref_lane0),
    .out_lane1 (ref_lane1),
    .busy      (ref_busy)
  );

  vdec_idct_pass #(
    .ROW       (ROW),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_lane0  (in_lane0),
    .in_lane1  (in_lane1),
    .out_valid (new_valid),
    .out_index (new_index),
    .out_lane0 (new_lane0),
    .out_lane1 (new_lane1),
    .busy      (new_busy)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // registers of both passes
  assign control_equal = u_ref.in_count == u_new.in_count
                      && u_ref.phase_active == u_new.phase_active
                      && u_ref.phase == u_new.phase
                      && u_ref.product_valid == u_new.product_valid
                      && u_ref.product_phase == u_new.product_phase
                      && u_ref.sum_valid == u_new.sum_valid
                      && u_ref.sum_index == u_new.sum_index
                      && u_ref.low_pending == u_new.low_pending
                      && u_ref.out_valid == u_new.out_valid
                      && u_ref.out_index == u_new.out_index;

  assign weight_equal = u_ref.constant[0] == u_new.weight[0] && u_ref.constant[1] == u_new.weight[1]
                     && u_ref.constant[2] == u_new.weight[2] && u_ref.constant[3] == u_new.weight[3];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_equal[lane] = u_ref.g_lane[lane].collect[0] == u_new.g_lane[lane].collect[0]
                           && u_ref.g_lane[lane].collect[1] == u_new.g_lane[lane].collect[1]
                           && u_ref.g_lane[lane].collect[2] == u_new.g_lane[lane].collect[2]
                           && u_ref.g_lane[lane].collect[3] == u_new.g_lane[lane].collect[3]
                           && u_ref.g_lane[lane].collect[4] == u_new.g_lane[lane].collect[4]
                           && u_ref.g_lane[lane].collect[5] == u_new.g_lane[lane].collect[5]
                           && u_ref.g_lane[lane].collect[6] == u_new.g_lane[lane].collect[6]
                           && u_ref.g_lane[lane].working == u_new.g_lane[lane].working
                           && u_ref.g_lane[lane].even_sum == u_new.g_lane[lane].even_sum
                           && u_ref.g_lane[lane].odd_sum == u_new.g_lane[lane].odd_sum
                           && u_ref.g_lane[lane].out_word == u_new.g_lane[lane].out_word
                           && u_ref.g_lane[lane].low_hold == u_new.g_lane[lane].low_hold;

    assign product_equal[lane] = u_ref.g_lane[lane].product[0] == u_new.g_lane[lane].product[0]
                              && u_ref.g_lane[lane].product[1] == u_new.g_lane[lane].product[1]
                              && u_ref.g_lane[lane].product[2] == u_new.g_lane[lane].product[2]
                              && u_ref.g_lane[lane].product[3] == u_new.g_lane[lane].product[3];

    assign operand_equal[lane] = u_ref.g_lane[lane].g_multiply[0].operand == u_new.g_lane[lane].g_multiply[0].operand
                              && u_ref.g_lane[lane].g_multiply[1].operand == u_new.g_lane[lane].g_multiply[1].operand
                              && u_ref.g_lane[lane].g_multiply[2].operand == u_new.g_lane[lane].g_multiply[2].operand
                              && u_ref.g_lane[lane].g_multiply[3].operand == u_new.g_lane[lane].g_multiply[3].operand;

    // multiplier as a function
    for (genvar j = 0; j < 4; j++) begin : g_multiply
      always_comb begin
        if (u_ref.g_lane[lane].g_multiply[j].operand == u_new.g_lane[lane].g_multiply[j].operand
            && u_ref.constant[j] == u_new.weight[j]) begin
          assume (u_ref.g_lane[lane].g_multiply[j].result == u_new.g_lane[lane].g_multiply[j].result);
        end
      end
    end
  end

  // start and properties
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (control_equal && &lane_equal);
    end
    assert (ref_valid == new_valid && ref_index == new_index && ref_busy == new_busy
            && ref_lane0 == new_lane0 && ref_lane1 == new_lane1);
    assert (control_equal && &lane_equal);
    assert (!u_ref.product_valid || &product_equal);
    if (!first && rst_n) begin
      assert (weight_equal && &operand_equal);
    end
  end

endmodule
EOF

# The multiplier instances are read as black boxes and deleted, so that
# their products become free inputs of the model.
cat > "$work/idct_pass.sby" <<EOF
[tasks]
column
row

[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
column: read_slang vdec_idct_multiply.sv vdec_idct_pass_ref.sv vdec_idct_pass.sv vdec_idct_pass_miter.sv --top vdec_idct_pass_miter -G ROW=0 --blackboxed-module vdec_idct_multiply
row: read_slang vdec_idct_multiply.sv vdec_idct_pass_ref.sv vdec_idct_pass.sv vdec_idct_pass_miter.sv --top vdec_idct_pass_miter -G ROW=1 --blackboxed-module vdec_idct_multiply
delete t:vdec_idct_multiply
prep -top vdec_idct_pass_miter

[files]
$rtl/vdec_idct_multiply.sv
$rtl/ref/vdec_idct_pass_ref.sv
$rtl/vdec_idct_pass.sv
$work/vdec_idct_pass_miter.sv
EOF

# Both passes
failed=0
for task in column row; do
  status=0
  sby -f -d "$work/$task" "$work/idct_pass.sby" "$task" > "$work/$task.log" 2>&1 || status=$?
  result=$(grep -E 'DONE \(' "$work/$task.log" | tail -n 1 | sed 's/.*DONE/DONE/' || true)
  if [ "$status" -eq 0 ] && grep -q 'successful proof by k-induction' "$work/$task.log"; then
    echo "$task pass: proved ($result)"
  else
    failed=1
    echo "$task pass: not proved (exit $status, ${result:-no result line})"
    grep -E 'failed assertion|returned|ERROR' "$work/$task.log" | sed 's/^SBY [0-9:]* //' | head -6 || true
  fi
done

[ "$failed" -eq 0 ] || fail "vdec_idct_pass is not proved equal to vdec_idct_pass_ref"
echo "PASS: vdec_idct_pass equals vdec_idct_pass_ref at its ports, column and row pass"
