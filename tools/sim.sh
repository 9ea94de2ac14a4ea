#!/bin/sh
set -e
top=$1
shift

$SIM sim --top "$top" --threads "$SIM_THREADS" -nospecify -DFUNCTIONAL $CELL_MODELS $SRAM_MODELS "$@"
