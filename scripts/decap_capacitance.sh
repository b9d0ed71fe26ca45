#!/bin/bash
# Capacitance of the decap cells from the kit's netlists and models, at
# typical (1.2 V, 25 C), by an AC run at 106 MHz.
set -euo pipefail
work=${1:-build/decap}
mkdir -p $work
cp $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit $work/
cp tests/cases/decap/decap.spice $work/
cd $work
if ! PDK=ihp-sg13g2 ngspice -b decap.spice > decap.log 2>&1 || [ "$(grep -cE '^c(8|4) = [0-9]' decap.log)" -ne 2 ]; then
  echo "decap capacitance: no result in $work/decap.log"
  exit 1
fi
grep -E "^c(8|4) = " decap.log
