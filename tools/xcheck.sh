#!/bin/sh
# four-state simulation hook for the netlist checks: tools/xcheck.sh FILELIST TOP SEED [more options or plusargs]
# netlists start from X, so every register must be set by its reset; cell
# timing is off and the kit's cell models act at zero delay
set -e
if [ $# -lt 3 ]; then
  echo "usage: $0 FILELIST TOP SEED [options or plusargs]" >&2
  exit 2
fi
filelist=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify \
  --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-2}" "$@"
