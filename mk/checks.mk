# Project checks beside signoff: scan shift, four-state reset, flat timing, stage margins,
# RC correlation and floorplan figures. Each one always runs; build/checks holds its files.
SHELL := /bin/bash
CHECKS := build/checks
CHECK_FLOW ?= build/flow
CHECK_PLATFORM := build/flow/platform/asap7
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_TIMED := env time -f "elapsed %e s"
LEVEL ?= dcmp_lane
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks checks-selftest check-scan check-scan-selftest check-reset check-reset-rtl \
	check-reset-netlist check-reset-selftest

# A level's results count only when its netlist came from the design's own files.
sources_ok = python3 scripts/checks/netlist_sources.py $(CHECK_FLOW)/$(1)/1_synth.v designs/$(1).json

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
	status=0; \
	$(call sources_ok,$(LEVEL)) || status=1; \
	$(CHECK_TIMED) python3 scripts/checks/scan_shift.py $(SCAN_ARGS) --out $(SCAN_OUT) || status=1; \
	exit $$status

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
	$(CHECK_MAKE) check-reset-rtl || status=1; \
	$(CHECK_MAKE) check-reset-netlist || status=1; \
	exit $$status

check-reset-rtl:
	$(CHECK_TIMED) python3 scripts/checks/reset_check.py --source rtl --out $(RESET_OUT)/rtl

check-reset-netlist: $(CHECK_CELLS)
	$(CHECK_TIMED) python3 scripts/checks/reset_check.py --source netlist --netlist $(RESET_NETLISTS) \
		--cells $(CHECK_CELLS) --out $(RESET_OUT)/netlist

# The check must fail on a copy of the RTL whose merger output slice has lost its reset.
RESET_MUTANT := rtl/dcmp_merge.sv:out_full <= '0;
check-reset-selftest:
	mkdir -p $(RESET_OUT)
	! python3 scripts/checks/reset_check.py --source rtl --mutant "$(RESET_MUTANT)" --out $(RESET_OUT)/mutant \
		>$(RESET_OUT)/mutant.log 2>&1
	grep -q "MISS rtl together: sf_tvalid is X" $(RESET_OUT)/mutant.log
	@echo "check-reset-selftest: the RTL without the reset of sf_tvalid fails, as it must"

# flat timing across the hierarchy, beside the top's own timing

.PHONY: check-flat check-flat-selftest flat-parasitics
FLAT_STAGES := 6_final 5_route 4_cts 3_place
FLAT_LANE_DB = $(call newest_db,dcmp_lane,$(FLAT_STAGES))
FLAT_TOP_DB = $(call newest_db,dcmp_top,$(FLAT_STAGES))
FLAT_OUT := $(CHECKS)/flat
FLAT_SETUP := $(CHECK_PLATFORM)/dcmp.tcl
FLAT_VIEWS := $(CHECK_FLOW)/dcmp_lane/views
# Clocks are propagated once both levels have their trees.
FLAT_CLOCK_TREE = $(if $(filter %3_place.odb,$(FLAT_LANE_DB) $(FLAT_TOP_DB)),0,1)
flat_sta = FLOW_SETUP=$(FLAT_SETUP) CHECK_DIR=$(1) CHECK_LANE_VIEWS=$(FLAT_VIEWS) \
	CHECK_CLOCK_TREE=$(FLAT_CLOCK_TREE) $(CHECK_TIMED) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/flat_timing.tcl

flat-parasitics:
	@test -n "$(FLAT_LANE_DB)" || { echo "check-flat: FAIL, no placed lane database ($(FLAT_STAGES))"; exit 1; }
	@test -n "$(FLAT_TOP_DB)" || { echo "check-flat: FAIL, no placed top database ($(FLAT_STAGES))"; exit 1; }
	mkdir -p $(FLAT_OUT)
	FLOW_SETUP=$(FLAT_SETUP) CHECK_DB=$(FLAT_LANE_DB) CHECK_OUT=$(FLAT_OUT)/dcmp_lane CHECK_LEVEL=dcmp_lane \
		CHECK_MACRO_LIBS=$(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
		$(CHECK_OPENROAD) scripts/checks/level_parasitics.tcl >$(FLAT_OUT)/dcmp_lane.log 2>&1 \
		|| { tail -n 5 $(FLAT_OUT)/dcmp_lane.log; exit 1; }
	FLOW_SETUP=$(FLAT_SETUP) CHECK_DB=$(FLAT_TOP_DB) CHECK_OUT=$(FLAT_OUT)/dcmp_top CHECK_LEVEL=dcmp_top \
		CHECK_MACRO_LIBS=$(FLAT_VIEWS)/dcmp_lane_slow.lib \
		$(CHECK_OPENROAD) scripts/checks/level_parasitics.tcl >$(FLAT_OUT)/dcmp_top.log 2>&1 \
		|| { tail -n 5 $(FLAT_OUT)/dcmp_top.log; exit 1; }
	@grep -h "^parasitics:" $(FLAT_OUT)/dcmp_lane.log $(FLAT_OUT)/dcmp_top.log

check-flat: flat-parasitics
	@echo "check-flat: clocks $(if $(filter 1,$(FLAT_CLOCK_TREE)),propagated,ideal, since a level has no clock tree yet)"
	for mode in func shift; do \
		for view in top flat; do \
			CHECK_VIEW=$$view CHECK_MODE=$$mode $(call flat_sta,$(FLAT_OUT)) >$(FLAT_OUT)/$${view}_$$mode.log 2>&1 \
				|| { tail -n 5 $(FLAT_OUT)/$${view}_$$mode.log; exit 1; }; \
			tail -n 1 $(FLAT_OUT)/$${view}_$$mode.log; \
		done; \
	done
	if [ $(FLAT_CLOCK_TREE) = 1 ]; then \
		for corner in slow fast; do \
			CHECK_VIEW=flat CHECK_MODE=func CHECK_PART=clock CHECK_CORNERS=$$corner $(call flat_sta,$(FLAT_OUT)) \
				>$(FLAT_OUT)/clock_$$corner.log 2>&1 || { tail -n 5 $(FLAT_OUT)/clock_$$corner.log; exit 1; }; \
		done; \
	fi
	status=0; \
	$(call sources_ok,dcmp_lane) || status=1; \
	$(call sources_ok,dcmp_top) || status=1; \
	python3 scripts/checks/flat_summary.py $(FLAT_OUT) $(foreach mode,func shift,$(foreach view,top flat,$(FLAT_OUT)/$(view)_$(mode).log)) \
		$(if $(filter 1,$(FLAT_CLOCK_TREE)),$(FLAT_OUT)/clock_slow.log $(FLAT_OUT)/clock_fast.log) || status=1; \
	exit $$status

# The flat session must stop on a missing or bare SPEF rather than time a level without wires.
check-flat-selftest: flat-parasitics
	rm -rf $(FLAT_OUT)_missing
	mkdir -p $(FLAT_OUT)_missing/dcmp_lane $(FLAT_OUT)_missing/dcmp_top
	ln -s $(abspath $(FLAT_OUT))/dcmp_top/* $(FLAT_OUT)_missing/dcmp_top/
	ln -s $(abspath $(FLAT_OUT))/dcmp_lane/dcmp_lane.v $(FLAT_OUT)_missing/dcmp_lane/
	! CHECK_VIEW=flat CHECK_MODE=func $(call flat_sta,$(FLAT_OUT)_missing) \
		>$(FLAT_OUT)_missing.log 2>&1
	grep -q "^FLAT MISSING $(FLAT_OUT)_missing/dcmp_lane/dcmp_lane.spef" $(FLAT_OUT)_missing.log
	@echo "check-flat-selftest: the flat session stops on the missing lane SPEF, as it must"
	rm -rf $(FLAT_OUT)_bare
	mkdir -p $(FLAT_OUT)_bare/dcmp_lane $(FLAT_OUT)_bare/dcmp_top
	ln -s $(abspath $(FLAT_OUT))/dcmp_lane/* $(FLAT_OUT)_bare/dcmp_lane/
	ln -s $(abspath $(FLAT_OUT))/dcmp_top/dcmp_top.v $(FLAT_OUT)_bare/dcmp_top/
	awk '/^\*D_NET/ {nets++} !nets || nets == 1 {print} nets == 1 && /^\*END/ {exit}' \
		$(FLAT_OUT)/dcmp_top/dcmp_top.spef >$(FLAT_OUT)_bare/dcmp_top/dcmp_top.spef
	! CHECK_VIEW=flat CHECK_MODE=func $(call flat_sta,$(FLAT_OUT)_bare) >$(FLAT_OUT)_bare.log 2>&1
	grep -q "^FLAT MISSING parasitics of the top" $(FLAT_OUT)_bare.log
	@echo "check-flat-selftest: the flat session stops on a top SPEF with one net, as it must"
	rm -rf $(FLAT_OUT)_bare_lane
	mkdir -p $(FLAT_OUT)_bare_lane/dcmp_lane $(FLAT_OUT)_bare_lane/dcmp_top
	ln -s $(abspath $(FLAT_OUT))/dcmp_top/* $(FLAT_OUT)_bare_lane/dcmp_top/
	ln -s $(abspath $(FLAT_OUT))/dcmp_lane/dcmp_lane.v $(FLAT_OUT)_bare_lane/dcmp_lane/
	awk '/^\*D_NET/ {nets++} !nets || nets == 1 {print} nets == 1 && /^\*END/ {exit}' \
		$(FLAT_OUT)/dcmp_lane/dcmp_lane.spef >$(FLAT_OUT)_bare_lane/dcmp_lane/dcmp_lane.spef
	! CHECK_VIEW=flat CHECK_MODE=func $(call flat_sta,$(FLAT_OUT)_bare_lane) >$(FLAT_OUT)_bare_lane.log 2>&1
	grep -q "^FLAT MISSING parasitics of .*lane.* at " $(FLAT_OUT)_bare_lane.log
	@echo "check-flat-selftest: the flat session stops on a lane SPEF with one net, as it must"

# stage-margin table and the endpoints that lose setup between the clock tree and routing

.PHONY: stage-margins stage-margins-selftest
MARGIN_LEVELS ?= dcmp_lane dcmp_top

stage-margins:
	status=0; \
	for level in $(MARGIN_LEVELS); do \
		python3 scripts/checks/stage_margins.py --level $$level --reports $(CHECK_FLOW)/$$level/reports || status=1; \
		$(call sources_ok,$$level) || status=1; \
	done; \
	exit $$status

# Of the five endpoints, only the one that passes after the tree and loses 36 ps must be named.
stage-margins-selftest:
	mkdir -p $(CHECKS)
	! python3 scripts/checks/stage_margins.py --level dcmp_lane --reports tests/checks/stage_margins \
		>$(CHECKS)/stage_margins_selftest.log 2>&1
	grep -q "MISS dcmp_lane: u_parse.token_reg/D passes after 4_cts (+5.0 ps) and fails by 31.0 ps after 6_final" \
		$(CHECKS)/stage_margins_selftest.log
	test $$(grep -c "^MISS" $(CHECKS)/stage_margins_selftest.log) -eq 1
	@echo "stage-margins-selftest: the endpoint that loses 36 ps fails, the others pass, as they must"

# RC correlation of the routed lane: the flow's layer RC against OpenRCX

.PHONY: check-rc check-rc-selftest
RC_STAGES := 6_final 5_route
RC_DB = $(call newest_db,dcmp_lane,$(RC_STAGES))
RC_ESTIMATE ?= placement
RC_OUT := $(CHECKS)/rc
rc_run = @test -n "$(RC_DB)" || { echo "check-rc: FAIL, no routed lane database ($(RC_STAGES)) in $(CHECK_FLOW)/dcmp_lane"; exit 1; }; \
	mkdir -p $(1); \
	FLOW_SETUP=$(FLAT_SETUP) CHECK_DB=$(RC_DB) CHECK_OUT=$(1) CHECK_RC_ESTIMATE=$(RC_ESTIMATE) $(2) \
		$(CHECK_TIMED) $(CHECK_OPENROAD) scripts/checks/rc_parasitics.tcl >$(1).log 2>&1 \
		|| { tail -n 5 $(1).log; exit 1; }; \
	grep -h "^rc:" $(1).log

check-rc:
	$(call rc_run,$(RC_OUT))
	status=0; \
	$(call sources_ok,dcmp_lane) || status=1; \
	python3 scripts/checks/rc_correlation.py --dir $(RC_OUT) --setup $(FLAT_SETUP) || status=1; \
	exit $$status

# With every layer's capacitance 25% high, the totals must fall apart. With the extracted SPEF
# read as both sides, the totals agree, and a missing or broken length table alone must fail.
RC_LENGTHS_OUT := $(RC_OUT)_lengths
check-rc-selftest:
	$(call rc_run,$(RC_OUT)_scaled,CHECK_RC_SCALE=1.25)
	! python3 scripts/checks/rc_correlation.py --dir $(RC_OUT)_scaled --setup $(FLAT_SETUP) >$(RC_OUT)_scaled_check.log 2>&1
	grep -q "^all .* MISS$$" $(RC_OUT)_scaled_check.log
	@echo "check-rc-selftest: the lane with every layer capacitance 25% high fails, as it must"
	rm -rf $(RC_LENGTHS_OUT)
	mkdir -p $(RC_LENGTHS_OUT)
	ln -s $(abspath $(RC_OUT)_scaled)/extracted.spef $(RC_LENGTHS_OUT)/extracted.spef
	ln -s $(abspath $(RC_OUT)_scaled)/extracted.spef $(RC_LENGTHS_OUT)/estimated.spef
	ln -s $(abspath $(RC_OUT)_scaled)/clock_nets.txt $(RC_LENGTHS_OUT)/clock_nets.txt
	! python3 scripts/checks/rc_correlation.py --dir $(RC_LENGTHS_OUT) --setup $(FLAT_SETUP) >$(RC_LENGTHS_OUT)_missing.log 2>&1
	grep -q "^all .* pass$$" $(RC_LENGTHS_OUT)_missing.log
	grep -q "^check-rc: FAIL, no layer lengths" $(RC_LENGTHS_OUT)_missing.log
	@echo "check-rc-selftest: matching totals without the layer lengths fail, as they must"
	awk -F '\t' -v OFS='\t' 'NR == 1000 {$$NF = "-"} {print}' $(RC_OUT)_scaled/layer_lengths.tsv >$(RC_LENGTHS_OUT)/layer_lengths.tsv
	! python3 scripts/checks/rc_correlation.py --dir $(RC_LENGTHS_OUT) --setup $(FLAT_SETUP) >$(RC_LENGTHS_OUT)_broken.log 2>&1
	grep -q "^check-rc: FAIL, .*layer_lengths.tsv: unread line" $(RC_LENGTHS_OUT)_broken.log
	@echo "check-rc-selftest: matching totals with an unread length line fail, as they must"

# utilization, channels, SLVT share, insertion delay and skew against the specification
# (the top reads the routed lane's views, or before the lane is routed those of its layout)

.PHONY: check-figures check-figures-selftest
FIGURE_STAGES := 6_final 5_route 4_cts 3_place
FIGURE_DB = $(call newest_db,$(LEVEL),$(FIGURE_STAGES))
FIGURE_LANE_DB = $(call newest_db,dcmp_lane,$(FIGURE_STAGES))
FIGURE_OUT = $(CHECKS)/$(LEVEL)/figures
FIGURE_CLOCK_TREE = $(if $(filter %3_place.odb,$(FIGURE_DB)),0,1)
figure_macro_libs = $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
	$(if $(filter dcmp_top,$(LEVEL)),$(firstword $(wildcard $(CHECK_FLOW)/dcmp_lane/views/dcmp_lane_$(1).lib \
	$(CHECK_FLOW)/dcmp_lane/views_*/dcmp_lane_$(1).lib)))
# level, log: the session's verdict is its exit status, and the log keeps its figures
figure_run = FLOW_SETUP=$(FLAT_SETUP) CHECK_LEVEL=$(1) CHECK_LANE_DB=$(FIGURE_LANE_DB) CHECK_OUT=$(dir $(2)) \
	CHECK_SDC=constraints/$(1)/func.sdc CHECK_CLOCK_TREE=$(FIGURE_CLOCK_TREE) \
	$(CHECK_OPENROAD) scripts/checks/figures.tcl >$(2) 2>&1; \
	grep -E "^(FIGURE|check-figures)|ERROR|Error" $(2)

check-figures:
	@test -n "$(FIGURE_DB)" || { echo "check-figures: FAIL, no placed database of $(LEVEL) ($(FIGURE_STAGES))"; exit 1; }
	mkdir -p $(FIGURE_OUT)
	status=0; \
	$(call sources_ok,$(LEVEL)) || status=1; \
	CHECK_DB=$(FIGURE_DB) CHECK_PART=layout $(call figure_run,$(LEVEL),$(FIGURE_OUT)/layout.log); \
	grep -q "^check-figures: PASS" $(FIGURE_OUT)/layout.log || status=1; \
	for corner in slow fast; do \
		CHECK_DB=$(FIGURE_DB) CHECK_PART=clock CHECK_CORNER=$$corner CHECK_MACRO_LIBS="$(call figure_macro_libs,$$corner)" \
			$(call figure_run,$(LEVEL),$(FIGURE_OUT)/clock_$$corner.log); \
		grep -q "^check-figures: PASS" $(FIGURE_OUT)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# The layout figures must fail on a copy of the lane with 40% of its cells in SLVT.
check-figures-selftest:
	@test -n "$(FIGURE_LANE_DB)" || { echo "check-figures: FAIL, no placed lane database"; exit 1; }
	mkdir -p $(CHECKS)/dcmp_lane
	GOOD_DB=$(FIGURE_LANE_DB) BAD_DB=$(CHECKS)/dcmp_lane/figures_slvt.odb $(CHECK_OPENROAD) tests/checks/figures_slvt.tcl \
		>$(CHECKS)/dcmp_lane/figures_slvt.log 2>&1 || { tail -n 5 $(CHECKS)/dcmp_lane/figures_slvt.log; exit 1; }
	grep "^figures_slvt:" $(CHECKS)/dcmp_lane/figures_slvt.log
	CHECK_DB=$(CHECKS)/dcmp_lane/figures_slvt.odb CHECK_PART=layout \
		$(call figure_run,dcmp_lane,$(CHECKS)/dcmp_lane/figures_slvt_check.log)
	grep -q "^FIGURE SLVT share, dcmp_lane cells .* MISS$$" $(CHECKS)/dcmp_lane/figures_slvt_check.log
	grep -q "^check-figures: FAIL" $(CHECKS)/dcmp_lane/figures_slvt_check.log
	@echo "check-figures-selftest: the lane with 40% SLVT cells fails, as it must"

# every check, and every check's own test; each goes on after a failure and the list is printed
CHECK_RUNS := "check-scan LEVEL=dcmp_lane" "check-scan LEVEL=dcmp_top" check-reset check-flat stage-margins \
	check-rc "check-figures LEVEL=dcmp_lane" "check-figures LEVEL=dcmp_top" \
	"check-handoff HANDOFF_LEVEL=dcmp_lane" "check-handoff HANDOFF_LEVEL=dcmp_top"
CHECK_SELFTESTS := check-scan-selftest check-reset-selftest check-flat-selftest stage-margins-selftest \
	check-rc-selftest check-figures-selftest check-handoff-selftest
define run_all
	failed=""; \
	for run in $(1); do \
		echo "== $$run"; \
		$(CHECK_MAKE) $$run || failed="$$failed [$$run]"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL:$$failed"; exit 1; fi; \
	echo "$(2): PASS"
endef

checks:
	$(call run_all,$(CHECK_RUNS),checks)

checks-selftest:
	$(call run_all,$(CHECK_SELFTESTS),checks-selftest)

# hand-off views against the routed database, one session for each side, mode and corner
# (the top reads the lane's hand-off views; the lane alone can be checked with HANDOFF_LEVEL)

.PHONY: check-handoff check-handoff-selftest
HANDOFF_LEVEL ?= dcmp_top
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_OUT = $(CHECKS)/handoff/$(HANDOFF_LEVEL)
# output folder, hand-off folder, modes, corners
define handoff_timing
	@test -f $(CHECK_FLOW)/$(HANDOFF_LEVEL)/6_final.odb || { echo "check-handoff: FAIL, no $(CHECK_FLOW)/$(HANDOFF_LEVEL)/6_final.odb"; exit 1; }
	mkdir -p $(1)
	for part in reference handoff; do \
		for mode in $(3); do \
			for corner in $(4); do \
				FLOW_SETUP=$(FLAT_SETUP) CHECK_PART=$$part CHECK_LEVEL=$(HANDOFF_LEVEL) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				CHECK_OUT=$(1) CHECK_HANDOFF=$(2) CHECK_LANE_HANDOFF=$(CHECK_FLOW)/dcmp_lane/handoff \
				CHECK_DB=$(CHECK_FLOW)/$(HANDOFF_LEVEL)/6_final.odb CHECK_SPEF=$(CHECK_FLOW)/$(HANDOFF_LEVEL)/6_final.spef \
				CHECK_LANE_VIEWS=$(CHECK_FLOW)/dcmp_lane/views \
				$(CHECK_TIMED) $(CHECK_OPENROAD) scripts/checks/handoff_timing.tcl >$(1)/$${part}_$${mode}_$$corner.log 2>&1 \
				|| { grep -h "HANDOFF FAIL" $(1)/$${part}_$${mode}_$$corner.log || tail -n 5 $(1)/$${part}_$${mode}_$$corner.log; exit 1; }; \
				grep -h "^HANDOFF $$part" $(1)/$${part}_$${mode}_$$corner.log; \
			done; \
		done; \
	done
	CHECK_PART=compare CHECK_LEVEL=$(HANDOFF_LEVEL) CHECK_OUT=$(1) CHECK_MODES="$(3)" CHECK_CORNERS="$(4)" \
		tclsh scripts/checks/handoff_timing.tcl
endef

check-handoff:
	$(call handoff_timing,$(HANDOFF_OUT),$(CHECK_FLOW)/$(HANDOFF_LEVEL)/handoff,$(HANDOFF_MODES),$(HANDOFF_CORNERS))

# The check must stop on a hand-off without its slow Liberty, and fail on one whose SPEF has
# every capacitance 25% high, with its manifest written to match.
HANDOFF_BAD = $(CHECKS)/handoff/bad_$(HANDOFF_LEVEL)
check-handoff-selftest:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(CHECK_FLOW)/$(HANDOFF_LEVEL)/handoff) $(HANDOFF_BAD)/no_slow_lib
	rm $(HANDOFF_BAD)/no_slow_lib/$(HANDOFF_LEVEL)_slow.lib
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
		handoff-selftest-run HANDOFF_RUN_OUT=$(HANDOFF_BAD)/no_slow_lib_out HANDOFF_RUN_FROM=$(HANDOFF_BAD)/no_slow_lib \
		>$(HANDOFF_BAD)/no_slow_lib.log 2>&1
	grep -q "HANDOFF FAIL missing .*/no_slow_lib/$(HANDOFF_LEVEL)_slow.lib" $(HANDOFF_BAD)/no_slow_lib.log
	@echo "check-handoff-selftest: the hand-off without its slow Liberty stops, as it must"
	cp -rs $(abspath $(CHECK_FLOW)/$(HANDOFF_LEVEL)/handoff) $(HANDOFF_BAD)/spef_high
	rm $(HANDOFF_BAD)/spef_high/$(HANDOFF_LEVEL).spef $(HANDOFF_BAD)/spef_high/manifest.txt
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} cap && NF >= 3 && $$1 ~ /^[0-9]+$$/ {$$NF = $$NF * 1.25} {print}' \
		$(CHECK_FLOW)/$(HANDOFF_LEVEL)/handoff/$(HANDOFF_LEVEL).spef >$(HANDOFF_BAD)/spef_high/$(HANDOFF_LEVEL).spef
	cd $(HANDOFF_BAD)/spef_high && sha256sum $$(ls | grep -v manifest.txt) >manifest.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
		handoff-selftest-run HANDOFF_RUN_OUT=$(HANDOFF_BAD)/spef_high_out HANDOFF_RUN_FROM=$(HANDOFF_BAD)/spef_high \
		>$(HANDOFF_BAD)/spef_high.log 2>&1
	grep -q "^func .*slow .*setup .* MISS$$" $(HANDOFF_BAD)/spef_high.log
	grep -q "HANDOFF FAIL $(HANDOFF_LEVEL): .* differences over" $(HANDOFF_BAD)/spef_high.log
	@echo "check-handoff-selftest: the hand-off with its SPEF 25% high fails, as it must"

.PHONY: handoff-selftest-run
handoff-selftest-run:
	$(call handoff_timing,$(HANDOFF_RUN_OUT),$(HANDOFF_RUN_FROM),func,slow)
