#!/usr/bin/env bash
# Hand-off views of one revision
set -euo pipefail

layout=${RESULTS_DIR:?RESULTS_DIR is not set}
views=${VIEW_DIR:?VIEW_DIR is not set}
threads=${NUM_CORES:-4}
openroad=(openroad -no_splash -exit)
export RESULTS_DIR VIEW_DIR

if [[ ! -f $layout/6_final.odb ]]; then
  echo "views: $layout/6_final.odb not found" >&2
  exit 1
fi
mkdir -p "$views"

# Extract once. The kit has one rule set, so the three corners share it.
echo "views: extracting $layout/6_final.odb"
"${openroad[@]}" -threads 1 flow/views_parasitics.tcl
cp "$views/lltx_SS.spef" "$views/lltx_TT.spef"
cp "$views/lltx_SS.spef" "$views/lltx_FF.spef"

# Write each timing model in a session of its own
for corner in SS TT FF; do
  echo "views: timing model at $corner"
  VIEW_CORNER=$corner "${openroad[@]}" -threads "$threads" flow/views.tcl
done

echo "views: abstract and netlist"
"${openroad[@]}" -threads "$threads" flow/views_abstract.tcl

for mode in func shift; do
  echo "views: constraints of $mode"
  VIEW_MODE=$mode "${openroad[@]}" -threads "$threads" flow/views_sdc.tcl
done

if [[ ! -f $layout/6_final.gds ]]; then
  echo "views: $layout/6_final.gds not found" >&2
  exit 1
fi
cp "$layout/6_final.gds" "$views/lltx.gds"
echo "views: wrote $views/lltx.gds"
