#!/usr/bin/env bash
# CI steps

out=${CI_OUT:-build/ci}
build=${BUILD:-build/zeq}
placed=$build/3_place_ci.odb
openroad="openroad -no_init -no_splash -exit"
runner=ci
source mk/steps.sh
rm -rf "$out"
mkdir -p "$out"

# Run the testbench on the 3-lane build beside everything else, because its build takes
# about five minutes on two jobs
step bench_lanes3 env LANES=3 JOBS=2 CHECK_OUT="$out/bench_lanes3" python3 scripts/check_bench_lanes.py &
lanes3=$!

# Run sign-off's function groups and the own checks of the RTL in the background, beside
# the flow, which reads nothing that they write
(
  step validate signoff validate signoff/zeq.toml
  step signoff signoff run signoff/zeq.toml -j "${CI_JOBS:-8}" --only "${CI_SIGNOFF:-lock,design,bench,coverage,mutants}" --out "$out/signoff"
  step schedule python3 model/schedule.py
  step model bash -c 'python3 model/zeq_model.py tests/cases/*/'
  step evm python3 model/evm.py
  step check_reset_x python3 scripts/check_reset_x.py
  step check_mutant_equivalence env CHECK_OUT="$out/mutant_equivalence" python3 scripts/check_mutant_equivalence.py
) &
rtl_checks=$!

# Place without timing, then check the constraints, floorplan and cells on that database
step flow make ci-place
step early signoff run signoff/zeq.toml --early "$placed" --out "$out/early"
step check_floorplan env DATABASE="$placed" $openroad scripts/check_floorplan.tcl
step check_cells env DATABASE="$placed" $openroad scripts/check_cells.tcl

wait "$rtl_checks"
wait "$lanes3"
finish
