#!/bin/bash
# Power run simulation

set -euo pipefail

usage="usage: power_sim.sh build DIR FILELIST TOP | run DIR TOP PLUSARGS..."
command=${1:?$usage}
folder=${2:?$usage}

case "$command" in
  build)
    files=${3:?$usage}
    top=${4:?$usage}
    poppy verilate --binary --timing --trace-saif --trace-underscore \
      -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top "$top" -Mdir "$folder" -j "${THREADS:-4}" -f "$files"
    ;;
  run)
    top=${3:?$usage}
    shift 3
    exec "$folder/V$top" "$@"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
