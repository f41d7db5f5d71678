#!/usr/bin/env bash
# ============================================================================
# route_picture_bad.sh : the routed picture's script on a GDS with all its
# layers and on one without M7
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Two small layouts: one box on each of M2 to M7, and the same without M7.
cat >"$work/make.py" <<'PY'
import pya
for name, layers in (("full", [20, 30, 40, 50, 60, 70]), ("no_m7", [20, 30, 40, 50, 60])):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for number in layers:
        top.shapes(layout.layer(number, 0)).insert(pya.DBox(0, 0, 10, 16))
    layout.write(folder + "/" + name + ".gds")
PY
klayout -zz -r "$work/make.py" -rd folder="$work"

failed=0
if klayout -zz -r "$root/scripts/route_picture.py" -rd gds="$work/full.gds" -rd image="$work/full.png" \
     -rd width=100 >"$work/full.log" 2>&1 && test -s "$work/full.png"; then
  echo "pass  full"
else
  echo "FAIL  full"; cat "$work/full.log"; failed=1
fi
if ! klayout -zz -r "$root/scripts/route_picture.py" -rd gds="$work/no_m7.gds" -rd image="$work/no_m7.png" \
     >"$work/no_m7.log" 2>&1 && grep -q "lacks GDS layers \[70\]" "$work/no_m7.log"; then
  echo "pass  no_m7"
else
  echo "FAIL  no_m7"; cat "$work/no_m7.log"; failed=1
fi
exit $failed
