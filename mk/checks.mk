# Project checks beside signoff: scan shift, four-state reset, flat timing, stage margins,
# RC correlation and floorplan figures. Each one always runs; build/checks holds its files.
SHELL := /bin/bash
CHECKS := build/checks
CHECK_FLOW := build/flow
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_TIMED := env time -f "elapsed %e s"
LEVEL ?= dcmp_lane

.PHONY: checks checks-selftest check-scan check-scan-selftest check-reset check-reset-rtl \
	check-reset-netlist check-reset-selftest

# newest database of a level among the given stages
newest_db = $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/$(1)/,$(addsuffix .odb,$(2)))))

# cell models from the kit's Liberty, read in place
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(CHECK_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
$(CHECK_CELLS): mk/checks.mk
	@test $(words $(CHECK_CELL_LIBS)) -eq 15 || { echo "cells: FAIL, $(words $(CHECK_CELL_LIBS)) of 15 Liberty files in $(CHECK_KIT_LIB)"; exit 1; }
	mkdir -p $(dir $@)
	yosys -q -l $(CHECKS)/cells/yosys.log -p '$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# scan shift through every chain

SCAN_STAGES := 6_final 5_route 4_cts 3_place 3_2_scan
SCAN_DB = $(call newest_db,$(LEVEL),$(SCAN_STAGES))
SCAN_LANE_DB = $(call newest_db,dcmp_lane,$(SCAN_STAGES))
SCAN_OUT = $(CHECKS)/$(LEVEL)/scan
SCAN_MODELS := scripts/checks/fakeram_256x128_stub.v tb/models/ICGx1_ASAP7_75t_R.sv $(CHECK_CELLS)

# Netlists of the newest stitched stage: the level's own and, for the top, the lane's.
define scan_netlists
	@test -n "$(SCAN_DB)" || { echo "check-scan: FAIL, no stitched database ($(SCAN_STAGES)) in $(CHECK_FLOW)/$(LEVEL)"; exit 1; }
	mkdir -p $(SCAN_OUT)
	CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$(SCAN_OUT)/$(LEVEL).v $(CHECK_OPENROAD) scripts/checks/write_netlist.tcl
	if [ $(LEVEL) = dcmp_top ]; then \
		test -n "$(SCAN_LANE_DB)" || { echo "check-scan: FAIL, no stitched lane database"; exit 1; }; \
		CHECK_DB=$(SCAN_LANE_DB) CHECK_NETLIST=$(SCAN_OUT)/dcmp_lane.v $(CHECK_OPENROAD) scripts/checks/write_netlist.tcl; \
	fi
endef
SCAN_ARGS = --level $(LEVEL) --chains $(CHECK_FLOW)/$(LEVEL)/scan_chains.txt \
	$(if $(filter dcmp_top,$(LEVEL)),--lane-chains $(CHECK_FLOW)/dcmp_lane/scan_chains.txt) \
	--netlist $(SCAN_OUT)/$(LEVEL).v $(if $(filter dcmp_top,$(LEVEL)),$(SCAN_OUT)/dcmp_lane.v) \
	--models $(SCAN_MODELS) --threads $(CHECK_THREADS)

check-scan: $(CHECK_CELLS)
	$(scan_netlists)
	$(CHECK_TIMED) python3 scripts/checks/scan_shift.py $(SCAN_ARGS) --out $(SCAN_OUT)

# The check must fail on a copy of the netlist with chain 1 cut in the middle.
check-scan-selftest: $(CHECK_CELLS)
	$(scan_netlists)
	! python3 scripts/checks/scan_shift.py $(SCAN_ARGS) --out $(SCAN_OUT)_cut --cut 1 >$(SCAN_OUT)_cut.log 2>&1
	grep -q "MISS $(LEVEL) chain 1: the pattern does not come out" $(SCAN_OUT)_cut.log
	grep -q "^ *0 .* pass$$" $(SCAN_OUT)_cut.log
	@echo "check-scan-selftest: $(LEVEL) fails on the cut chain 1 alone, as it must"

# four-state reset in Icarus, on the RTL and on the synthesized netlists

RESET_OUT := $(CHECKS)/reset
RESET_NETLISTS := $(CHECK_FLOW)/dcmp_top/1_synth.v $(CHECK_FLOW)/dcmp_lane/1_synth.v

check-reset:
	status=0; \
	$(MAKE) --no-print-directory check-reset-rtl || status=1; \
	$(MAKE) --no-print-directory check-reset-netlist || status=1; \
	exit $$status

check-reset-rtl:
	$(CHECK_TIMED) python3 scripts/checks/reset_check.py --source rtl --out $(RESET_OUT)/rtl

check-reset-netlist: $(CHECK_CELLS)
	$(CHECK_TIMED) python3 scripts/checks/reset_check.py --source netlist --netlist $(RESET_NETLISTS) \
		--cells $(CHECK_CELLS) --out $(RESET_OUT)/netlist

# The check must fail on a copy of the RTL whose merger output valid has lost its reset.
RESET_MUTANT := rtl/dcmp_merge.sv:sf_tvalid <= 1'b0;
check-reset-selftest:
	mkdir -p $(RESET_OUT)
	! python3 scripts/checks/reset_check.py --source rtl --mutant "$(RESET_MUTANT)" --out $(RESET_OUT)/mutant \
		>$(RESET_OUT)/mutant.log 2>&1
	grep -q "MISS rtl together: sf_tvalid is X" $(RESET_OUT)/mutant.log
	@echo "check-reset-selftest: the RTL without the reset of sf_tvalid fails, as it must"
