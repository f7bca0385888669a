#!/bin/bash
# Scan shift simulation of a folder written by tests/scan/scan_check.py; passes only on SCAN PASS.
# Usage: tools/scan_sim.sh FOLDER THREADS
set -uo pipefail
folder=$1
threads=${2:-4}
cd "$folder" || exit 1

# Timing is off: the cell models are zero-delay and the flop models carry their own delay.
poppy sim -f files.f --top scan_tb --timescale 1ns/1ps -nospecify --threads "$threads" \
  --build-threads "$threads" --seed 1 > sim.log 2>&1
status=$?
[ $status -eq 0 ] && [ "$(tail -n 1 sim.log)" = "SCAN PASS" ]
