#!/usr/bin/env bash
# CI steps

out=${CI_OUT:-build/ci}
build=${BUILD:-build/zeq}
placed=$build/3_place.odb
openroad="openroad -no_init -no_splash -exit"
runner=ci
source mk/steps.sh
rm -rf "$out"
mkdir -p "$out"

step validate signoff validate signoff/zeq.toml
step signoff signoff run signoff/zeq.toml -j 8 --only "${CI_SIGNOFF:-lock,design,bench,coverage,mutants}" --out "$out/signoff"
step schedule python3 model/schedule.py
step model bash -c 'python3 model/zeq_model.py tests/cases/*/'
step evm python3 model/evm.py
step check_reset_x python3 scripts/check_reset_x.py
step flow make ci-flow
step early signoff run signoff/zeq.toml --early "$placed" --out "$out/early"
step check_floorplan env DATABASE="$placed" $openroad scripts/check_floorplan.tcl
step check_cells env DATABASE="$placed" $openroad scripts/check_cells.tcl

finish
