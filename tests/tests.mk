# ==============================================================================
# tests.mk : functional tests and models
# ==============================================================================

.PHONY: test bench unit reset-sim model-test model depths access-retry-test listed-misses-test

# Sign-off's function checks on the sources
bench:
	signoff run signoff/xce.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

unit:
	scripts/unit_tests.sh

reset-sim:
	scripts/reset_sim.sh

model-test:
	python3 model/xce_model.py --self-test

# The ECO route's retry after DRT-1231 on the router's messages and a
# stand-in route, and a planted wrong case that it must fail
access-retry-test:
	@mkdir -p build/tests
	openroad -no_init -no_splash -exit scripts/access_retry_test.tcl > build/tests/access_retry.log 2>&1 \
	  || { grep -v '^\[ERROR' build/tests/access_retry.log; false; }
	@grep '^PASS access retry' build/tests/access_retry.log
	! CHECK_CASE=tests/cases/access_retry_fault.tcl openroad -no_init -no_splash -exit scripts/access_retry_test.tcl \
	  > build/tests/access_retry_fault.log 2>&1
	@grep -q 'FAIL pin_of: {u_a SE}, expected {u_a SI}' build/tests/access_retry_fault.log
	@echo "access-retry-test refused the planted wrong case"

# Listed misses of the own checks (scripts/listed_misses.py) on the logs of
# tests/cases/listed_misses
listed-misses-test:
	scripts/listed_misses_test.sh

test: bench unit reset-sim model-test access-retry-test listed-misses-test

# Outside CI: Murphi protocol models, and the workload at other tracker depths
model:
	bash model/murphi/run.sh

depths:
	scripts/run_depths.sh
