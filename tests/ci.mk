SIGNOFF_CONFIG = signoff/porpoise_fec.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test model-test bench-signoff xcheck early

# the test command of the README; every step must pass
ci: model-test xcheck bench-signoff global_place check_unconstrained check_floorplan early

test: ci

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

xcheck:
	tests/xcheck/run build/xcheck

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# the root counter proof in tests/formal, outside ci; sby fails on a failed, undecided or timed-out task
PROOF_OUT ?= build/proof
PROOF_JOBS ?= 4

.PHONY: proof
proof:
	mkdir -p $(PROOF_OUT)
	cd tests/formal && sby -f -j $(PROOF_JOBS) --prefix $(abspath $(PROOF_OUT))/root_counter_step root_counter_step.sby
