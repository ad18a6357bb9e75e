# Continuous integration and own checks

CI_OUT ?= build/ci
CI_SIGNOFF ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-place mutant-equivalence bench-lanes3

# Run sign-off's quick groups, the flow through global placement and the floorplan checks
ci:
	CI_OUT=$(CI_OUT) CI_SIGNOFF=$(CI_SIGNOFF) BUILD=$(BUILD) bash mk/ci_steps.sh

# Place for wirelength alone and legalize, with the place stage's checks
ci-place: floorplan
	$(STAGE) 3_place_ci $(BUILD)/3_place_ci.odb flow/place_ci.tcl flow/place_start.tcl flow/slices.tcl flow/stitch.tcl \
	  flow/checks.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/scan.tcl \
	  $(KIT) $(SDC) $(BUILD)/2_floorplan.odb -- \
	  $(OPENROAD) flow/place_ci.tcl

# Prove the two surviving mutants equivalent to the RTL
mutant-equivalence:
	python3 scripts/check_mutant_equivalence.py

# Run the testbench on the 3-lane build
bench-lanes3:
	env LANES=3 python3 scripts/check_bench_lanes.py
