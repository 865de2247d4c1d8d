#!/bin/sh
# BIST reset sweeps over every core cycle: reset_sweep.sh WORK [SED_EDIT_OF_tvp_tb_tests.svh]
# Exit 0 when both runs pass, 1 on BENCH FAIL, 2 where it can't build, times out or gives no verdict.
work=$1
edit=$2
[ -n "$work" ] || { echo "usage: reset_sweep.sh WORK [EDIT]"; exit 2; }
limit=${RESET_SWEEP_LIMIT_S:-600}
rm -rf "$work/tb" "$work/obj"
mkdir -p "$work/tb" || exit 2

# The bench is built from a copy of tb/, so that an edit reaches the included runs.
cp tb/tahoma_tvp_tb.sv tb/tvp_tb_tests.svh "$work/tb/" || exit 2
if [ -n "$edit" ]; then
  sed -f "$edit" tb/tvp_tb_tests.svh > "$work/tb/tvp_tb_tests.svh" || exit 2
  if cmp -s tb/tvp_tb_tests.svh "$work/tb/tvp_tb_tests.svh"; then
    echo "ERROR the edit $edit changes nothing in tb/tvp_tb_tests.svh"
    exit 2
  fi
fi

# The C++ is compiled without optimization. On one core the build then takes about 70 s in
# place of 300 s, and the two runs about 150 s in place of 23 s.
begun=$(date +%s)
verilator --binary --timing -Wno-fatal -j 3 --top-module tahoma_tvp_tb -I"$work/tb" -Itb \
    $(python3 flow/scripts/design_files.py design.json) \
    tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    tb/tvp_tb_ahb_master.sv tb/tvp_tb_jtag_driver.sv "$work/tb/tahoma_tvp_tb.sv" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" -o bench > "$work/build.log" 2>&1 || {
  echo "ERROR the bench did not build, see $work/build.log"
  echo "CHECK reset_sweep FAIL"
  exit 2
}
echo "FIGURE reset_sweep_build_s $(( $(date +%s) - begun ))"

# each run must pass and show that both of its BIST sweeps met every core cycle
status=0
for test in reset_core reset_tap; do
  log=$work/$test.log
  begun=$(date +%s.%N)
  timeout "$limit" "$work/obj/bench" +test=$test +period_ns=0.680 +bist_sweep=full > "$log" 2>&1
  code=$?
  ended=$(date +%s.%N)
  awk -v test=$test -v begun=$begun -v ended=$ended 'BEGIN { printf "FIGURE %s_wall_s %.1f\n", test, ended - begun }'
  simulated=$(sed -n 's/.*\$finish at \([0-9.]*[munp]*s\).*/\1/p' "$log" | tail -1)
  echo "FIGURE ${test}_simulated ${simulated:-unknown}"
  grep -E '^sweep BIST|^BIST run (after|through)' "$log"
  grep '^ERROR' "$log" | head -5
  verdict=$(grep '^BENCH ' "$log" | tail -1)
  full=$(grep -c '^sweep BIST .*: every core cycle' "$log")
  if [ "$code" -eq 124 ]; then
    echo "ERROR $test: no verdict within $limit s"
    status=2
  elif [ "$verdict" = "BENCH PASS" ] && [ "$full" -ne 2 ]; then
    echo "ERROR $test: $full of its two BIST sweeps reported every core cycle met"
    status=2
  elif [ "$verdict" = "BENCH PASS" ]; then
    :
  elif [ "${verdict#BENCH FAIL}" != "$verdict" ]; then
    [ "$status" -eq 2 ] || status=1
  else
    echo "ERROR $test: no verdict (exit $code), see $log"
    status=2
  fi
  echo "$test: ${verdict:-no verdict}"
done

if [ "$status" -eq 0 ]; then
  echo "CHECK reset_sweep PASS"
else
  echo "CHECK reset_sweep FAIL"
fi
exit $status
