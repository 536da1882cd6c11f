# ----------------------------------------------------------------------------
# Makefile    Test, flow and sign-off targets of grw
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   := build
CONFIG  := signoff/grw.toml
CORES   ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: ci cases check-cases check-function check-lanes check-mutants check-flow check-early check-floorplan picture \
        unit-picture signoff

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/grw_model.py --selftest
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

check-function:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out $(BUILD)/signoff/function

# The bench at LANES = 8. The bench may not override parameters, so this build
# takes a copy of rtl/grw.sv whose default reads 8, and the kit cells of the RTL
# from scripts/power_trace.sv. The last line of every run of design.json, after
# Verilator's own lines that start with "- ", must be BENCH PASS.
LANES_BUILD := $(BUILD)/lanes8
LANES_FILES  = $(patsubst rtl/grw.sv,$(LANES_BUILD)/grw.sv,$(shell jq -r '.files[]' design.json))
LANES_CELLS := scripts/power_trace.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv

check-lanes:
	mkdir -p $(LANES_BUILD)/runs
	test "$$(grep -cE '^\s*parameter int LANES = 6$$' rtl/grw.sv)" = 1
	sed -E 's/^(\s*parameter int LANES = )6$$/\18/' rtl/grw.sv > $(LANES_BUILD)/grw.sv
	test "$$(grep -cE '^\s*parameter int LANES = 8$$' $(LANES_BUILD)/grw.sv)" = 1
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module grw_tb -j $(CORES) --Mdir $(LANES_BUILD)/obj -o bench -Itb -Irtl \
	  $(LANES_CELLS) $(LANES_FILES) tb/grw_tb.sv > $(LANES_BUILD)/build.log 2>&1
	period=$$(jq -r '.clocks[0].period_ns' design.json); failed=0; \
	while read -r plusargs; do \
	  log=$(LANES_BUILD)/runs/$$(echo $$plusargs | tr -c 'A-Za-z0-9=_\n' '_').log; \
	  $(LANES_BUILD)/obj/bench +verilator+seed+1 +verilator+quiet $$plusargs +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs: $$(grep -m 1 'BENCH FAIL' $$log || echo $$last)"; failed=1; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	test $$failed = 0

# One compiler at a time: each C++ file of the mutated bench takes about 23 GB
check-mutants:
	signoff run $(CONFIG) --only mutants -j 1 --out $(BUILD)/signoff/mutants

# CI stops the flow after global placement, ahead of timing repair
PLACED := $(BUILD)/grw/6_place.odb

check-early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED) -j $(CORES) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED)
	CHECK_ODB=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

# The mutants and the flow run side by side, as they share no files: the
# mutants take one core and up to 23 GB, the flow eight cores and about 8 GB.
ci:
	$(MAKE) check-cases check-function check-coverage
	$(MAKE) -j 2 --output-sync=target check-mutants check-flow

check-flow:
	$(MAKE) check-early
	$(MAKE) check-floorplan

# ----------------------------------------------------------------------------
# Layout picture of a placed or routed design
# ----------------------------------------------------------------------------

PICTURE_ODB ?= $(BUILD)/grw/final.odb
PICTURE_PNG ?= doc/layout_routed.png

picture: $(PICTURE_ODB)
	mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(BUILD)/picture/boxes.txt openroad -no_init -exit flow/picture.tcl
	klayout -zz -rd boxes=$(BUILD)/picture/boxes.txt -rd image=$(PICTURE_PNG) -rd width=1200 -r flow/picture.py

# The same picture with the cells of five units coloured by unit
unit-picture: $(PICTURE_ODB)
	mkdir -p $(BUILD)/picture
	PICTURE_UNITS=1 PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(BUILD)/picture/units.txt \
	  openroad -no_init -exit flow/picture.tcl
	klayout -zz -rd boxes=$(BUILD)/picture/units.txt -rd image=$(PICTURE_PNG) -rd width=1200 -r flow/picture.py

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

signoff: check-sims checks
	signoff run $(CONFIG) -j $(CORES)

-include flow/flow.mk
include tb/sims.mk
include scripts/checks.mk
