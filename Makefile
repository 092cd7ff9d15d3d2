SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/epdcch_bd.toml
SIGNOFF_IDLE_CONFIG = signoff/epdcch_bd_idle.toml
PLACED_ODB = build/flow/results/asap7/epdcch_bd/base/3_place.odb

include Makefile.flow
include Makefile.checks
include Makefile.eco

.PHONY: help model cases cases_check bench mutants power_whole early ci signoff

help:
	@echo "model        reference model self-test"
	@echo "cases        regenerate the bench cases in tests/cases"
	@echo "bench        signoff's design and bench checks on the RTL"
	@echo "synth floorplan place   implementation stages"
	@echo "early        signoff's early checks on the placed database"
	@echo "checks       own scan-shift, four-state, SLVT and utilization checks (checks_placed on the placed design)"
	@echo "gating       own clock gating bench on the RTL (gating_netlist NETLIST=path on a netlist, gating_fails)"
	@echo "ci           everything that continuous integration runs"
	@echo "signoff      the whole flow and a full signoff run"
	@echo "handoff      GDS, LEF, Liberty (slow, fast), netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "eco_signoff  a functional ECO (ECO_CHANGE, ECO_CONFIG) on the final layout and its sign-off"
	@echo "handoff_eco  the hand-off views of the ECO layout in build/handoff_eco"

model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py

# the committed cases must be what the generator writes
cases_check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	for case in build/cases_check/*; do diff -r tests/cases/$$(basename $$case) $$case || exit 1; done

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j 4

# the mutants take most of the time in CI, so they get most of the cores while the flow places the design beside them
MUTANT_JOBS ?= 10
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants -j $(MUTANT_JOBS)

# power over the whole workload run, beside the windows of the two sign-off configurations
power_whole:
	signoff run signoff/epdcch_bd_whole.toml --only power --out build/signoff/power_whole -j 4

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j 4

# The mutant runs and the flow use their own cores side by side; the checks of the placed design share the cores after
# that.
ci: model cases_check eco_route_blocked_check
	$(MAKE) -j2 mutants place
	$(MAKE) -j8 early checks_placed checks_fails_placed gating gating_fails flow_check_fails

# Every step runs even when one fails; SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures. The idle variant differs from the block's configuration only in its power window and goal.
SIGNOFF_ARGS ?=
signoff: signoff_flow
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) gating_netlist || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run $(SIGNOFF_IDLE_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
