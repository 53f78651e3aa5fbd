#!/bin/sh
# Gate-level run of Poppy on file lists: sim_netlist.sh TOP LIST.f...
set -e
top=$1
shift
lists=""
for list in "$@"; do
    lists="$lists -f $list"
done
exec poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" \
    --build-threads "${SIM_THREADS:-4}" $lists --top "$top" --seed "${SIM_SEED:-1}"
