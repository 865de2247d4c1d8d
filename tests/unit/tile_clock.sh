#!/bin/sh
# Fill tile clock-gate bench on the RTL: tile_clock.sh WORK [SED_EDIT_OF_tvp_lane.sv]
# Exit 0 on BENCH PASS, 1 on BENCH FAIL, 2 where it can't build or gives no verdict.
work=$1
edit=$2
[ -n "$work" ] || { echo "usage: tile_clock.sh WORK [EDIT]"; exit 2; }
mkdir -p "$work" || exit 2

lane=rtl/tvp_lane.sv
if [ -n "$edit" ]; then
  sed -f "$edit" rtl/tvp_lane.sv > "$work/tvp_lane.sv" || exit 2
  if cmp -s rtl/tvp_lane.sv "$work/tvp_lane.sv"; then
    echo "ERROR the edit $edit changes nothing in rtl/tvp_lane.sv"
    exit 2
  fi
  lane=$work/tvp_lane.sv
fi

verilator --binary --timing -Wno-fatal --top-module tvp_tile_clock_tb -Itb \
    rtl/tvp_pkg.sv rtl/tvp_clock_gate.sv "$lane" rtl/tvp_fill_tile.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/tvp_tile_clock_watch.sv tb/tvp_tile_clock_tb.sv \
    -Mdir "$work/obj" -o bench > "$work/build.log" 2>&1 || { echo "ERROR the bench did not build"; exit 2; }

"$work/obj/bench" +seed=1 +period_ns=0.680 > "$work/run.log" 2>&1
grep '^ERROR' "$work/run.log" | head -3
verdict=$(grep '^BENCH ' "$work/run.log" | tail -1)
echo "CHECK tile_clock ${verdict:-no verdict}"
case "$verdict" in
  "BENCH PASS") exit 0 ;;
  "BENCH FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
