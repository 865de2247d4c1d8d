#!/usr/bin/env bash
# Four-state simulation of a netlist with the kit's cell models:
# tools/sim_netlist.sh FILE_LIST TOP SEED [more options and plusargs]
set -euo pipefail
file_list=$1
top=$2
seed=$3
shift 3
exec "${SIM_EXE:-poppy}" sim -nospecify --top "$top" --seed "$seed" -f "$file_list" "+seed=$seed" "$@"
