#!/bin/bash
# Equivalence of vdec_engine with its first-written form vdec_engine_ref
#
# Both designs must hold the same registers under the same names. Every
# register's next state, every output and the clock enable are then proved
# equal with the registers as cut points, so the proof covers all states,
# reachable or not. The exit code is 0 only when the register sets match and
# every point is proved.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$(mktemp -d "${TMPDIR:-/tmp}/engine_equiv.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT

fail() {
  echo "FAIL: $*"
  exit 1
}

# The clock gate becomes a plain AND for the proof. Its enable net
# (clock_enable) is matched by name, so it is compared like a register input.
cat > "$work/vdec_clock_gate.sv" <<'EOF'
module vdec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk & (enable | scan_en);
endmodule
EOF

# Flatten one design and list its register outputs, wires and ports. Names
# inside the codeword logic are hidden first, so that no alias from there
# can take the place of a register name.
prepare() {
  local top=$1
  local name=$2
  shift 2
  cat > "$work/$name.ys" <<EOF
read_slang --unroll-limit=20000 $* $work/vdec_clock_gate.sv --top $top
hierarchy -check -top $top
proc
flatten
rename -hide w:u_codeword.*
memory
opt_clean
tee -q -o $work/$name.q select -list t:*dff* %co:+[Q]
tee -q -o $work/$name.wires select -list w:*
tee -q -o $work/$name.ports select -list x:*
async2sync
opt_clean
rename $top $name
write_rtlil $work/$name.il
EOF
  yosys -q -l "$work/$name.log" -s "$work/$name.ys" || fail "could not read $top"
}

prepare vdec_engine_ref gold "$rtl/ref/vdec_engine_ref.sv $rtl/vdec_engine_fifo.sv"
prepare vdec_engine gate "$rtl/vdec_engine.sv $rtl/vdec_engine_codeword.sv $rtl/vdec_engine_fifo.sv"

# Register names
# A register output is named $driver$NAME by the front end and memory words
# $memory\NAME$N by the memory mapper. Only names that survive as public
# wires can be matched.
for name in gold gate; do
  sed 's#^[^/]*/##' "$work/$name.wires" | grep -v '^\$' | sort -u > "$work/$name.public"
  sed 's#^[^/]*/##' "$work/$name.q" \
    | sed -e 's#^\$driver\$##' -e 's#^\$memory\\\(.*\)\$[0-9]*$#\1#' \
    | sort -u > "$work/$name.named"
  if grep '^\$' "$work/$name.named"; then
    fail "$name has registers that cannot be named"
  fi
  comm -12 "$work/$name.named" "$work/$name.public" > "$work/$name.registers"
  if ! cmp -s "$work/$name.named" "$work/$name.registers"; then
    comm -23 "$work/$name.named" "$work/$name.public"
    fail "$name has registers without a public name"
  fi
  sed 's#^[^/]*/##' "$work/$name.ports" | sort -u > "$work/$name.portlist"
done

if ! diff "$work/gold.registers" "$work/gate.registers" > "$work/registers.diff"; then
  cat "$work/registers.diff"
  fail "register sets differ (< reference, > restructured)"
fi
if ! diff "$work/gold.portlist" "$work/gate.portlist" > /dev/null; then
  fail "port lists differ"
fi
count=$(grep -c . "$work/gold.registers" || true)
[ "$count" -gt 0 ] || fail "no registers found"
echo "registers matched by name: $count"

# Everything else public is left unmatched
cat "$work/gold.registers" "$work/gold.portlist" > "$work/matched"
echo clock_enable >> "$work/matched"
cat "$work/gold.public" "$work/gate.public" | sort -u | grep -vxF -f "$work/matched" > "$work/blacklist" || true

cat > "$work/equiv.ys" <<EOF
read_rtlil $work/gold.il
read_rtlil $work/gate.il
equiv_make -blacklist $work/blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
tee -o $work/status.txt equiv_status
equiv_status -assert
EOF

status=0
yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null || status=$?
grep -E "^Found|Of those|successfully" "$work/status.txt" 2>/dev/null || true
if [ "$status" -ne 0 ]; then
  grep -F 'Unproven $equiv' "$work/equiv.log" | sort -u | head -12 || true
  fail "vdec_engine is not proved equal to vdec_engine_ref"
fi
echo "PASS: vdec_engine equals vdec_engine_ref register by register"
