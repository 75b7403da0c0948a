SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: test unit model bench xcheck signoff-function signoff signoff-first signoff-production ci-flow check-floorplan

test:
	bash scripts/ci.sh

# FUNCTION
unit:
	$(PYTHON) -m pytest -q tests
	bash tests/unit/run_fp_unit.sh
	bash tests/unit/run_fp_unit.sh --self-test

bench:
	bash tb/run_bench.sh

xcheck:
	bash tests/xcheck/run_xcheck.sh
	bash tests/xcheck/run_xcheck.sh --self-test

model:
	bash model/murphi/run.sh
	bash model/murphi/run.sh --self-test

signoff-function:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,mutants,coverage

# Both revisions, each judged whole even where the other fails. Hours long.
signoff:
	bash scripts/signoff.sh ; first=$$? ; bash scripts/signoff_production.sh && exit $$first

# Every level to GDS, the sign-off command on each and the project's own checks.
signoff-first:
	bash scripts/signoff.sh

# The production revision on the first revision's routed layouts, the sign-off command on
# each level's production configuration and the project's own checks.
signoff-production:
	bash scripts/signoff_production.sh

include flow/flow.mk
include eco/eco.mk
