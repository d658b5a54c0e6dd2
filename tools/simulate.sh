#!/bin/bash
# Runs one simulation in Poppy: simulate.sh FILE_LIST TOP INCLUDE_DIR [PLUSARGS...]
# An empty INCLUDE_DIR adds no include folder. Four states, seed 1, ns units.
list=$1
top=$2
include=$3
shift 3
exec poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps --seed 1 \
    -f "$list" ${include:+"+incdir+$include"} --top "$top" "$@"
