#!/usr/bin/env bash
# Simulation models of the kit's cells without delays, from their Liberty
#   tools/cell_models.sh LIBERTY OUT.v
# Clock gates get none and are modelled by hand (tests/scan/clock_gates.v).
set -euo pipefail
gatesyn models --lib "$1" -o "$2" > "$2.log" 2>&1 || { cat "$2.log"; exit 1; }
