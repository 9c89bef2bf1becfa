#!/bin/bash
# Four-state simulation with poppy, without timing
#
#   simulate.sh TOP LOG [--library FILE]... FILE... [+PLUSARG]...
#
# A --library file holds cell or macro models that are never tops. The exit code is poppy's:
# 1 on $error, $fatal or a failed assertion.
set -uo pipefail

top=$1
log=$2
shift 2
arguments=()
while [ $# -gt 0 ]; do
    case $1 in
        --library) arguments+=(-v "$2"); shift 2 ;;
        *) arguments+=("$1"); shift ;;
    esac
done

command -v poppy > /dev/null || { echo "simulate.sh: poppy not found" | tee "$log" >&2; exit 127; }
{ poppy --version; echo "poppy sim --top $top -nospecify --timescale 1ns/1ps --seed 1 --threads ${SIMULATE_THREADS:-4} ${arguments[*]}"; } > "$log"
poppy sim --top "$top" -nospecify --timescale 1ns/1ps --seed 1 --threads "${SIMULATE_THREADS:-4}" \
    "${arguments[@]}" >> "$log" 2>&1
