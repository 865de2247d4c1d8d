#!/bin/sh
# Core reset copies bench on the RTL: reset_copies.sh WORK "SIMULATOR COMMAND" [SED_EDIT_OF_tahoma_tvp.sv]
# The command runs the bench from WORK/files.f (see UNIT_BENCH in the Makefile's tool include).
# Exit 0 on BENCH PASS, 1 on BENCH FAIL, 2 where it can't build or gives no verdict.
work=$1
command=$2
edit=$3
[ -n "$work" ] && [ -n "$command" ] || { echo "usage: reset_copies.sh WORK COMMAND [EDIT]"; exit 2; }
mkdir -p "$work" || exit 2

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/files.f" || exit 2
if [ -n "$edit" ]; then
  sed -f "$edit" rtl/tahoma_tvp.sv > "$work/tahoma_tvp.sv" || exit 2
  if cmp -s rtl/tahoma_tvp.sv "$work/tahoma_tvp.sv"; then
    echo "ERROR the edit $edit changes nothing in rtl/tahoma_tvp.sv"
    exit 2
  fi
  sed -i "s#^rtl/tahoma_tvp.sv\$#$work/tahoma_tvp.sv#" "$work/files.f"
fi
printf '%s\n' tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/unit/tvp_core_reset_copies_tb.sv \
    >> "$work/files.f"

$command > "$work/run.log" 2>&1
grep '^ERROR' "$work/run.log" | head -3
verdict=$(grep '^BENCH ' "$work/run.log" | tail -1)
echo "CHECK reset_copies ${verdict:-no verdict}"
case "$verdict" in
  "BENCH PASS") exit 0 ;;
  "BENCH FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
