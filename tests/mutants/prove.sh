#!/usr/bin/env bash
# Usage: tests/mutants/prove.sh [NAME [PATCH]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
export TMPDIR=/tmp

# PROOFS
# Each proof NAME has NAME.patch, the mutation of one RTL file, and NAME.sv,
# the module NAME_proof that runs the unit as built against the mutant and
# asserts that their ports agree. The files below are read with them.
declare -A reads=(
  [abort_sync_reset]="rtl/acq_pkg.sv rtl/sync_bit.sv rtl/acq_sequencer.sv"
  [gold_phase_bit4]="rtl/gold_code_gen.sv"
  [fft_forward_reset]="rtl/acq_pkg.sv rtl/twiddle_rom.sv rtl/fft_butterfly.sv rtl/fft_engine.sv tests/mutants/dot_product_free.sv"
  [fft_exponent_inverse]="rtl/acq_pkg.sv rtl/acq_sequencer.sv rtl/clock_gate.sv tests/scan/sg13g2_slgcp_1.v rtl/twiddle_rom.sv rtl/fft_butterfly.sv rtl/fft_engine.sv tests/mutants/dot_product_free.sv rtl/doppler_bins.sv rtl/grid_accumulator.sv"
  [fft_done_stage]="rtl/acq_pkg.sv rtl/twiddle_rom.sv rtl/fft_butterfly.sv rtl/fft_engine.sv tests/mutants/dot_product_free.sv"
)
names=(abort_sync_reset gold_phase_bit4 fft_forward_reset fft_exponent_inverse fft_done_stage)

# Induction length limit and time limit per proof
max_steps=4
limit_seconds=900

if [ $# -ge 1 ]; then
  names=("$1")
fi
if [ -z "${reads[${names[0]}]+set}" ]; then
  echo "prove.sh: no proof named ${names[0]}" >&2
  exit 2
fi

failed=0
for name in "${names[@]}"; do
  patch_file=${2:-$here/$name.patch}
  work=$(mktemp -d /tmp/mutant_proof.XXXXXX)

  # MUTANT
  # The patched file is renamed so that both versions of the unit are read together.
  target=$(sed -n 's|^+++ b/\(rtl/[a-z0-9_]*\.sv\).*|\1|p' "$patch_file" | head -n 1)
  unit=$(basename "$target" .sv)
  mkdir -p "$work/rtl"
  cp "$root/$target" "$work/$target"
  if ! patch -s -d "$work" -p1 < "$patch_file" || cmp -s "$root/$target" "$work/$target"; then
    echo "FAILED $name: $patch_file does not apply to $target"
    failed=1
    continue
  fi
  sed "s/^module $unit\b/module ${unit}_mutant/" "$work/$target" > "$work/mutant.sv"

  files=""
  for file in ${reads[$name]}; do
    files="$files $root/$file"
  done

  # INDUCTION
  # Every flip-flop starts at zero, the clock is a free input sampled at
  # every step (clk2fflogic), and resets act between edges as well as on them.
  # An undriven or unknown value becomes a free input at every step, because
  # sat would otherwise take it as 0.
  start=$(date +%s)
  timeout "$limit_seconds" yosys -q -l "$work/proof.log" -p "
    read_slang --top ${name}_proof $files $work/mutant.sv $here/$name.sv
    proc
    flatten
    memory_map
    setundef -anyseq
    chformal -lower
    clk2fflogic
    opt_clean
    sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps $max_steps -verify
  " > "$work/proof.out" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  length=$(sed -n 's/^\*\* Trying induction with length \([0-9]*\) \*\*/\1/p' "$work/proof.log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q "^Induction step proven: SUCCESS" "$work/proof.log"; then
    echo "PROVED $name: $unit, induction length $length, $seconds s"
    rm -rf "$work"
  else
    if [ $status -eq 124 ]; then
      reason="undecided after $limit_seconds s"
    elif grep -q "model found for base case" "$work/proof.log"; then
      reason="counterexample in the base case"
    elif grep -q "^Reached maximum number of time steps" "$work/proof.log"; then
      reason="undecided at induction length $max_steps"
    else
      reason="yosys exit $status"
    fi
    echo "FAILED $name: $unit, $reason, $seconds s (log in $work/proof.log)"
    failed=1
  fi
done

exit $failed
