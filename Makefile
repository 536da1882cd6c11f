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

.PHONY: ci cases check-cases check-function check-mutants check-flow check-early check-floorplan picture signoff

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

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

signoff: check-sims checks
	signoff run $(CONFIG) -j $(CORES)

-include flow/flow.mk
include tb/sims.mk
include scripts/checks.mk
