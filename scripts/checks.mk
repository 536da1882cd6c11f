# ----------------------------------------------------------------------------
# checks.mk    Physical checks that sign-off does not make
# ----------------------------------------------------------------------------

# Included by the top Makefile. CHECKS_ODB names the database to judge, with
# its macro views in a views folder beside it (or CHECKS_VIEWS) and its
# parasitics in CHECKS_SPEF (else estimated from placement). The bad inputs
# in tests/cases/check_* are run with CHECK_EDIT=FILE, or IR_BUMPS=FILE for
# the drop check.
CHECKS_ODB     ?= $(BUILD)/grw/final.odb
CHECKS_VIEWS   ?=
CHECKS_SPEF    ?=
CHECKS_BUILD   ?= $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3600

CHECKS_ENV = CHECK_ODB=$(CHECKS_ODB) CHECK_THREADS=$(CHECKS_THREADS) \
             $(if $(CHECKS_VIEWS),CHECK_VIEWS=$(CHECKS_VIEWS)) \
             $(if $(CHECKS_SPEF),CHECK_SPEF=$(CHECKS_SPEF)) \
             $(if $(CHECK_EDIT),CHECK_EDIT=$(CHECK_EDIT))

# A check passes only when OpenROAD ends cleanly within its time and every
# CHECK line it printed says PASS. The log is named after the script, or
# after the third argument.
CHECKS_LOG  = $(CHECKS_BUILD)/$(or $(3),$(1)).log
CHECKS_TOOL = mkdir -p $(CHECKS_BUILD) && set -o pipefail && \
              $(CHECKS_ENV) $(2) timeout $(CHECKS_TIMEOUT) openroad -no_init -exit scripts/$(1).tcl 2>&1 \
                | tee $(CHECKS_LOG)
CHECKS_RUN  = $(CHECKS_TOOL) && grep -q '^CHECK ' $(CHECKS_LOG) && \
              ! grep -q '^CHECK .* FAIL$$' $(CHECKS_LOG)

.PHONY: checks check-vt check-domains check-clocks check-ir check-gating

checks: check-vt check-domains check-clocks check-ir

check-vt:
	$(call CHECKS_RUN,check_vt)

check-domains:
	$(call CHECKS_RUN,check_domains)

check-clocks:
	$(call CHECKS_RUN,check_clocks)

# Every register's clock gates and their enables against the placement
# repair's database beside CHECKS_ODB; the bad input is
# tests/cases/check_gating/moved_register.tcl
CHECKS_REFERENCE ?= $(dir $(CHECKS_ODB))placed.odb

check-gating:
	$(call CHECKS_RUN,check_gating,CHECK_REFERENCE=$(CHECKS_REFERENCE))

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each corner's model in the hand-off folder beside CHECKS_ODB (make handoff)
# against the routed block at that corner, in a session of its own. The SPEF
# is CHECKS_SPEF, else final.spef beside the database.
LIBERTY_CORNERS ?= slow typical fast

.PHONY: check-liberty
check-liberty: $(foreach corner,$(LIBERTY_CORNERS),check-liberty-$(corner))

check-liberty-%:
	$(call CHECKS_RUN,check_liberty,CHECK_CORNER=$* CHECK_OUT=$(CHECKS_BUILD),check_liberty_$*)

# ----------------------------------------------------------------------------
# Activity for the drop check
# ----------------------------------------------------------------------------

# The testbench's workload and bypass_peak runs on the RTL, traced to VCD
TRACE     := $(CHECKS_BUILD)/trace
TRACE_RTL := $(shell jq -r '.files[]' design.json)
TRACE_SIM := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv $(TRACE_RTL) tb/grw_tb.sv

$(TRACE)/obj/trace: scripts/power_trace.sv $(TRACE_SIM)
	mkdir -p $(TRACE)
	timeout $(CHECKS_TIMEOUT) verilator --binary --timing --trace --trace-max-array 100000 \
	  --trace-max-width 100000 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module power_trace -j $(CHECKS_THREADS) \
	  --Mdir $(TRACE)/obj -o trace -Itb -Irtl scripts/power_trace.sv $(TRACE_SIM) > $(TRACE)/build.log 2>&1

# Each run must pass; the period is the core clock's
TRACE_CASE := meta in pkt alt exp apb

$(TRACE)/%.vcd: $(TRACE)/obj/trace $(foreach file,$(TRACE_CASE),tests/cases/%/$(file).hex)
	rm -f $@
	timeout $(CHECKS_TIMEOUT) $< +test=$* +period_ns=0.853333 +vcd=$@.part > $(TRACE)/$*.log 2>&1
	grep -q '^BENCH PASS$$' $(TRACE)/$*.log && ! grep -q 'BENCH FAIL' $(TRACE)/$*.log
	mv $@.part $@

check-ir: $(TRACE)/workload.vcd $(TRACE)/bypass_peak.vcd
	$(call CHECKS_TOOL,ir_power,IR_TRACE=$(TRACE) IR_OUT=$(CHECKS_BUILD)/ir)
	$(call CHECKS_RUN,check_ir,IR_OUT=$(CHECKS_BUILD)/ir $(if $(IR_BUMPS),IR_BUMPS=$(IR_BUMPS)))

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# The worst drop in each 2 um bin at the peak load, both rails, from the
# voltage files of check-ir; red at the 3% limit. The bad input
# tests/cases/drop_map/bad_line.csv (DROP_MAP_FILES=...) must stop it.
DROP_MAP_PNG   ?= doc/drop_map.png
DROP_MAP_FILES ?= $(CHECKS_BUILD)/ir/peak_VDD.voltage.csv $(CHECKS_BUILD)/ir/peak_VDD_SW.voltage.csv

.PHONY: drop-map
drop-map:
	$(PYTHON) scripts/drop_map.py --supply 0.7 --limit 3 --bin 2 --scale 3 \
	  --out $(DROP_MAP_PNG) $(DROP_MAP_FILES)
