# Doorframe-SINR: model, bench, flow and sign-off from the project's root.

NUM_THREADS ?= 8
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
INV_INTERVAL := $(shell sed -n 's/.*parameter int INV_INTERVAL *= *\([0-9]*\).*/\1/p' rtl/sinr.sv)
CONFIG := signoff/sinr.toml
FLOW := $(MAKE) -C flow NUM_THREADS=$(NUM_THREADS)
PLACED := build/flow/7_place.odb
CHECK_DB ?= $(PLACED)
export TMPDIR ?= /tmp

.PHONY: test model cases cases-check unit bench reset-check scan-check place early floorplan-check exceptions-check cells-check utilization-check gds sources sources-check signoff clock-check own-checks views views-check clean

# CI
test: model cases-check unit bench reset-check place early floorplan-check exceptions-check cells-check utilization-check scan-check

# MODEL AND CASES
model:
	python3 -m unittest discover -s model

cases:
	python3 model/make_cases.py $(INV_INTERVAL)

cases-check:
	rm -rf build/cases_check
	python3 model/make_cases.py $(INV_INTERVAL) --output build/cases_check
	diff -r -x '*.tcl' -x '*.py' tests/cases build/cases_check

# UNIT BENCHES
unit:
	set -e; for bench in tests/unit/*/run.*; do echo "unit $$bench"; $$bench; done

# TOP-LEVEL BENCH AND MUTANTS
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# No control output may be unknown after reset, and the check must fail on a copy of the
# RTL with one output's reset removed.
reset-check:
	tests/reset_x/run
	tests/reset_x/run --bad

# FLOW THROUGH PLACEMENT
place:
	$(FLOW) place

early: place
	signoff run $(CONFIG) --early $(PLACED) -j $(SIGNOFF_CORES) --out build/signoff/early

# The check must pass on the placed design and fail on a copy with one SRAM moved.
floorplan-check: place
	openroad -no_init -no_splash -exit tests/check_floorplan.tcl
	GOOD_DB=$(PLACED) BAD_DB=build/flow/moved_sram.odb openroad -no_init -no_splash -exit tests/cases/moved_sram.tcl
	if CHECK_DB=build/flow/moved_sram.odb openroad -no_init -no_splash -exit tests/check_floorplan.tcl > build/flow/moved_sram.log 2>&1; \
	  then echo "check_floorplan passed a moved SRAM"; exit 1; \
	  else grep -m3 FAIL build/flow/moved_sram.log; fi

# The exception check must pass on both modes' constraints and fail on a multicycle path
# from the Gram register file.
exceptions-check: place
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit tests/check_exceptions.tcl
	if CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/exceptions_multicycle.tcl openroad -no_init -no_splash -exit tests/check_exceptions.tcl > build/flow/exceptions_multicycle.log 2>&1; \
	  then echo "check_exceptions passed a multicycle path from the Gram register file"; exit 1; \
	  else grep -m1 "FAIL exceptions_multicycle.tcl: set_multicycle_path" build/flow/exceptions_multicycle.log; fi

# The SLVT share must pass on the design and fail on a copy with every cell swapped to SLVT.
cells-check: place
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit tests/check_cells.tcl
	GOOD_DB=$(CHECK_DB) BAD_DB=build/flow/cells_slvt.odb openroad -no_init -no_splash -exit tests/cases/cells_slvt.tcl
	if CHECK_DB=build/flow/cells_slvt.odb openroad -no_init -no_splash -exit tests/check_cells.tcl > build/flow/cells_slvt.log 2>&1; \
	  then echo "check_cells passed an SLVT design"; exit 1; else grep -m1 "FAIL SLVT" build/flow/cells_slvt.log; fi

# The frozen outline must pass on the floorplan and fail on a larger core.
utilization-check: place
	openroad -no_init -no_splash -exit tests/check_utilization.tcl
	GOOD_DB=build/flow/3_floorplan.odb BAD_DB=build/flow/cells_outline.odb openroad -no_init -no_splash -exit tests/cases/cells_outline.tcl
	if CHECK_DB=build/flow/cells_outline.odb openroad -no_init -no_splash -exit tests/check_utilization.tcl > build/flow/cells_outline.log 2>&1; \
	  then echo "check_utilization passed a larger core"; exit 1; else grep -m1 "FAIL frozen outline" build/flow/cells_outline.log; fi

# Every chain must shift a pattern through, and the check must fail on a broken chain.
SCAN_NETLIST ?= build/flow/7_place.v
scan-check: place
	SCAN_NETLIST=$(SCAN_NETLIST) tests/scan/run
	SCAN_NETLIST=$(SCAN_NETLIST) tests/scan/run --bad

# FLOW TO GDS
gds:
	$(FLOW) gds

# The IR feed points are written from the power grid and committed, and sign-off reads them.
sources:
	$(FLOW) pdn
	openroad -no_init -no_splash -exit flow/power_sources.tcl

sources-check:
	$(FLOW) pdn
	SOURCES_FILE=build/sinr.sources.toml openroad -no_init -no_splash -exit flow/power_sources.tcl
	diff signoff/sinr.sources.toml build/sinr.sources.toml

# The clock check must pass on the routed block with its extracted parasitics, and fail on
# the placed one, which has no tree.
FINAL := build/flow/11_final.odb
clock-check:
	CHECK_DB=$(FINAL) CHECK_SPEF=build/flow/11_final.spef openroad -no_init -no_splash -exit tests/check_clock.tcl
	if CHECK_DB=$(PLACED) openroad -no_init -no_splash -exit tests/check_clock.tcl > build/flow/clock_placed.log 2>&1; \
	  then echo "check_clock passed a design without a clock tree"; exit 1; \
	  else grep -m1 "FAIL clk drives" build/flow/clock_placed.log; fi

# HAND-OFF VIEWS
views:
	$(FLOW) views

# The views are read back and held to each other and to the routed block. The check must
# fail on a copy with one LEF pin moved and one pin left out of the SS model.
views-check:
	$(FLOW) views-check

# The project's own checks on the final layout, each also run on its bad input.
own-checks: clock-check floorplan-check utilization-check reset-check views-check
	$(MAKE) cells-check exceptions-check CHECK_DB=$(FINAL)
	$(MAKE) scan-check SCAN_NETLIST=build/flow/11_final.v

# SIGN-OFF
# The whole design is rebuilt where its inputs changed, then signed off with every check,
# then held to the targets that sign-off does not measure.
signoff: gds sources-check
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/unit build/cases_check
