# Continuous integration and own checks

CI_OUT ?= build/ci
CI_SIGNOFF ?= lock,design,bench,coverage,mutants

.PHONY: ci

# Run sign-off's quick groups, the flow through global placement and the floorplan checks
ci:
	CI_OUT=$(CI_OUT) CI_SIGNOFF=$(CI_SIGNOFF) BUILD=$(BUILD) bash mk/ci_steps.sh
