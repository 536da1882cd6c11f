# ----------------------------------------------------------------------------
# sims.mk    Gate-level simulations and coverage of grw
# ----------------------------------------------------------------------------

# Included by the top Makefile. SIMS_ODB is the database to simulate, the
# final one for sign-off; the netlist is written from it unless SIMS_NETLIST
# names another netlist written from the same database. SIMS_EDIT lists Tcl
# edits of the database, such as the bad inputs under tests/cases/, and then
# wants a SIMS_BUILD of its own.
SIMS_BUILD   ?= $(BUILD)/sims
SIMS_ODB     ?= $(BUILD)/grw/final.odb
SIMS_CHAINS  ?= $(dir $(SIMS_ODB))scan_chains.txt
SIMS_EDIT    ?=
SIMS_NETLIST ?= $(SIMS_BUILD)/grw.v
SIMS_TIMEOUT ?= 1800

SIMS_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_CELLS   := $(addprefix $(SIMS_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(SIMS_BUILD)/seq_cells.v
SIMS_MACROS  := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
SIMS_COMPILE := iverilog -g2012 -I $(SIMS_BUILD)
SIMS_RUN      = /usr/bin/time -f "$(1) %e s, %M kB" timeout $(SIMS_TIMEOUT) vvp -n
SIMS_VERDICT  = grep -q '^$(1) PASS' $(SIMS_BUILD)/$(2).log && ! grep -q 'BENCH FAIL' $(SIMS_BUILD)/$(2).log

.PHONY: sims-netlist check-resetsim check-powersim check-scansim check-sims check-coverage

# ----------------------------------------------------------------------------
# Netlist, domains and chains
# ----------------------------------------------------------------------------

SIMS_WRITTEN := $(SIMS_BUILD)/grw.v $(SIMS_BUILD)/power_domain.svh $(SIMS_BUILD)/scan_chains.hex

sims-netlist: $(SIMS_WRITTEN)

$(SIMS_WRITTEN) &: $(SIMS_ODB) $(SIMS_CHAINS) scripts/sims_netlist.tcl $(SIMS_EDIT)
	mkdir -p $(SIMS_BUILD)
	SIMS_ODB=$(SIMS_ODB) SIMS_OUT=$(SIMS_BUILD) SIMS_CHAINS=$(SIMS_CHAINS) SIMS_EDIT="$(SIMS_EDIT)" \
	  openroad -no_init -exit -threads 1 scripts/sims_netlist.tcl 2>&1 | tee $(SIMS_BUILD)/netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0 && ! grep -q '^FAIL' $(SIMS_BUILD)/netlist.log

# The kit ships models of its RVT cells only. LVT and SLVT cells have the same
# function, so the simulation copy of the netlist names the RVT models.
$(SIMS_BUILD)/grw_cells.v: $(SIMS_NETLIST)
	sed -E 's/_ASAP7_75t_S?L([^A-Za-z0-9_])/_ASAP7_75t_R\1/g' $< > $@

# The kit's models switch in zero time, so a register or clock gate whose
# clock passes more tree cells than the clock of a register that feeds it
# samples the new value. Every flop and latch output switches 10 ps (the
# model file's time precision) after its clock, so each clock edge settles
# ahead of the data that it launches.
$(SIMS_BUILD)/seq_cells.v: $(SIMS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(SIMS_BUILD)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $< > $@
	test $$(grep -c 'buf #(0.01)' $@) -eq 23

# The netlist and the testbench carry no timescale of their own
$(SIMS_BUILD)/timescale.v:
	mkdir -p $(SIMS_BUILD)
	echo '`timescale 1ns/1ps' > $@

SIMS_NETLIST_FILES := $(SIMS_CELLS) $(SIMS_BUILD)/timescale.v $(SIMS_BUILD)/grw_cells.v $(SIMS_MACROS)

# ----------------------------------------------------------------------------
# Reset: no output unknown after reset
# ----------------------------------------------------------------------------

$(SIMS_BUILD)/resetsim.vvp: $(SIMS_NETLIST_FILES) tb/grw_reset_sim.sv
	$(SIMS_COMPILE) -s grw_reset_sim -o $@ $^ 2>&1 | grep -v 'sorry: ifnone'; test $${PIPESTATUS[0]} -eq 0

check-resetsim: $(SIMS_BUILD)/resetsim.vvp
	$(call SIMS_RUN,resetsim) $< 2>&1 | tee $(SIMS_BUILD)/resetsim.log
	$(call SIMS_VERDICT,RESETSIM,resetsim)

# ----------------------------------------------------------------------------
# Power-down and power-up: the bench's power run with VDD_SW switched
# ----------------------------------------------------------------------------

$(SIMS_BUILD)/grw_tb.sv: tb/grw_tb.sv scripts/icarus_bench.py
	mkdir -p $(SIMS_BUILD)
	$(PYTHON) scripts/icarus_bench.py $< $@

$(SIMS_BUILD)/powersim.vvp: $(SIMS_NETLIST_FILES) $(SIMS_BUILD)/grw_tb.sv tb/grw_power_sim.sv \
                            $(SIMS_BUILD)/power_domain.svh
	$(SIMS_COMPILE) -s grw_tb -s grw_power_sim -o $@ $(filter-out %.svh,$^) 2>&1 | grep -v 'sorry: ifnone'; \
	  test $${PIPESTATUS[0]} -eq 0

check-powersim: $(SIMS_BUILD)/powersim.vvp
	$(call SIMS_RUN,powersim) $< +test=power +period_ns=0.853333 +skip_scan_off 2>&1 | tee $(SIMS_BUILD)/powersim.log
	grep -q '^BENCH PASS' $(SIMS_BUILD)/powersim.log
	$(call SIMS_VERDICT,POWERSIM,powersim)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

$(SIMS_BUILD)/scansim.vvp: $(SIMS_NETLIST_FILES) tb/grw_scan_sim.sv
	$(SIMS_COMPILE) -s grw_scan_sim -o $@ $^ 2>&1 | grep -v 'sorry: ifnone'; test $${PIPESTATUS[0]} -eq 0

check-scansim: $(SIMS_BUILD)/scansim.vvp $(SIMS_BUILD)/scan_chains.hex
	$(call SIMS_RUN,scansim) $< +chains=$(SIMS_BUILD)/scan_chains.hex 2>&1 | tee $(SIMS_BUILD)/scansim.log
	$(call SIMS_VERDICT,SCANSIM,scansim)

check-sims: check-resetsim check-powersim check-scansim

# ----------------------------------------------------------------------------
# Coverage of the RTL by the bench
# ----------------------------------------------------------------------------

check-coverage:
	signoff run $(CONFIG) --only coverage -j $(CORES) --out $(BUILD)/signoff/coverage
