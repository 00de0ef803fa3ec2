# samburu_rpe build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/samburu_rpe.toml
THREADS ?= 6

export TMPDIR := /tmp

include $(wildcard mk/*.mk)

.PHONY: help ci lock-check signoff-ci sim unit script-tests signoff own-checks

help:
	@echo "make ci        checks run on every landing"
	@echo "make sim       top-level testbench, every run"
	@echo "make unit      unit testbenches"
	@echo "make model     Murphi models (outside CI)"
	@echo "make xcheck    four-state reset simulation"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make route     clock tree, repair, routing and GDS"
	@echo "make handoff   hand-off views of the final database (handoff-check reads them back)"
	@echo "make signoff   everything from the sources to GDS, the whole sign-off run, the own checks,"
	@echo "               the trunk report and the hand-off views read back"

# sign-off groups that need only the sources
# Three cores. At six, the command's mutant check stopped once with FileNotFoundError on
# its own proofs/proof.json (CI of e76a0e5), which parallel proofs sharing that file
# would explain. At one core these groups took 1,411 s of CI's 1,413 (CI of 9969679), so
# they bounded CI; at three they took 516 s and 416 s in two runs in a clean clone of
# 5f604e8, both passing, with the flow running beside them.
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 3 --only lock,design,bench,mutants,coverage --out build/signoff_ci

sim:
	bash tb/run.sh

unit:
	bash tests/unit/run.sh

# the project's own checks, each on a bad input that it must fail
script-tests:
	bash tests/check_scripts.sh build/tests

# The source checks and the flow run side by side; each fails the target on its own.
# The sign-off command's mutant check runs at three cores (see signoff-ci) in a branch of
# its own, and the unit benches, the reset check and the script tests run beside it
# rather than after it (CI of 8a8cc67: 24 minutes with them after it).
ci:
	$(MAKE) --no-print-directory signoff-ci > build/ci_signoff.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory unit xcheck script-tests > build/ci_sources.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory ci-flow early check-floorplan FLOW_THREADS=6; flow=$$?; \
	wait $$sources; status=$$?; \
	wait $$checks; checks_status=$$?; \
	cat build/ci_signoff.log build/ci_sources.log; \
	echo "sign-off checks: exit $$checks_status, sources: exit $$status, flow: exit $$flow"; \
	test $$checks_status -eq 0 -a $$status -eq 0 -a $$flow -eq 0

# The whole sign-off: every result rebuilt from the sources to GDS and the hand-off views,
# the sign-off command with every check, and the project's own checks. Both run to the
# end; the target fails if either does.
own-checks: handoff
	bash scripts/own_checks.sh $(abspath $(FLOW_BUILD)) build/own_checks $(THREADS) $(scan_chains)

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run, after a change that
# moves the main figures ('signoff help project', record).
SIGNOFF_RECORD ?=
signoff: handoff bumps-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff || status=1; \
	bash scripts/own_checks.sh $(abspath $(FLOW_BUILD)) build/own_checks $(THREADS) $(scan_chains) || status=1; \
	$(MAKE) --no-print-directory trunk-report FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory handoff-check FLOW_THREADS=$(THREADS) || status=1; \
	exit $$status
