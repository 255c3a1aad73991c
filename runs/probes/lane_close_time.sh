#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/probes/lane_close_time}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -j 4 \
  --top-module lane_close_time --Mdir "$work/obj" -o ../lane_close_time \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$root"/rtl/*.sv "$root/runs/probes/lane_close_time.sv" > "$work/build.log" 2>&1

# SWEEP
: > "$work/sweep.txt"
for phase in 37 437 837 1237 1637 2037 2437; do
  for delay in 86000 87000 88000 89000 90000 91000 92000 94000 96000 98000 100000 104000 110000 150000; do
    for word in 0 1 2 3 4 5 6 7 8; do
      "$work/lane_close_time" +phase_ps=$phase +delay_ps=$delay +bad_word=$word | grep '^phase_ps' >> "$work/sweep.txt"
    done
  done
done

# SUMMARY
# req_ready[N] at the top follows lane_open through three registers of the
# intake (relay, input register, ready register), so it falls 3 ns after
# the lane's close.
python3 - "$work/sweep.txt" <<'PY'
import sys

rows = []
for line in open(sys.argv[1]):
    words = line.split()
    rows.append({words[i]: float(words[i + 1]) for i in range(0, len(words), 2)})
if len(rows) != 7 * 14 * 9:
    sys.exit(f"expected {7 * 14 * 9} runs, read {len(rows)}")

for row in rows:
    row["ready_fall"] = row["close"] + 3.0
waiting = [row for row in rows if row["first_beat"] < row["ready"]]
free = [row for row in rows if row["first_beat"] >= row["ready"]]

print(f"runs {len(rows)}, with the line waiting for its keystream {len(waiting)}")
print(f"no line waiting: req_ready falls {min(r['ready_fall'] - r['bad_beat'] for r in free):.1f} "
      f"to {max(r['ready_fall'] - r['bad_beat'] for r in free):.1f} ns after the faulty beat")
print(f"line waiting: req_ready falls at most {max(r['ready_fall'] - r['ready'] for r in waiting):.1f} ns "
      f"after the keystream is ready and at most "
      f"{max(r['ready_fall'] - max(r['bad_beat'], r['ready']) for r in waiting):.1f} ns after the later of it and the faulty beat")
print(f"least margin to the later of faulty beat + 12 ns and keystream ready + 24 ns: "
      f"{min(max(r['bad_beat'] + 12.0, r['ready'] + 24.0) - r['ready_fall'] for r in waiting):.1f} ns")
print(f"first open after the reset's release: {min(r['first_open'] for r in rows):.1f} to {max(r['first_open'] for r in rows):.1f} ns")
print(f"reopen after the close: {min(r['reopen_after_close'] for r in rows):.1f} to {max(r['reopen_after_close'] for r in rows):.1f} ns, "
      f"after the last word read: {min(r['reopen_after_read'] for r in rows):.1f} to {max(r['reopen_after_read'] for r in rows):.1f} ns")
PY
