# sbas_uplink build

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL := /bin/bash

include tools/tools.mk

FLOW_NETLIST ?= build/synth/sbas_uplink.v
export FLOW_NETLIST FLOW_SDC FLOW_HOME PDK_ROOT

# run-time SRAM views
# The kit's SRAM Liberty sets a 0.04 ns slew limit on the address, data and mask pins that no cell can
# meet, and the repair steps stop on it. The layout reads copies without that limit, and the flow SDC
# sets a design-wide limit in its place.
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
MACRO_LIBS := build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

build/lib/%.lib: $(SRAM_VIEWS)/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@test $$(grep -c 'max_transition *: *0\.04' $<) -gt 0
	@! grep -q 'max_transition *: *0\.04' $@

# layout stages
# Each stage reads the previous stage's DEF and writes its own. A stage is redone only when the content
# of its inputs changes, which its stamp records.
LAYOUT_SCRIPTS := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(FLOW_SDC) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

define run_stage
	@mkdir -p build/$(1)
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$(1).tcl > build/$(1)/log.txt 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee build/$(1)/time.txt; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' build/$(1)/log.txt | tail -5; exit 1; fi
endef

.PHONY: floorplan pdn taps global_place place check-floorplan test-check-floorplan clean-layout

floorplan: build/floorplan/sbas_uplink.def
pdn: build/pdn/sbas_uplink.def
taps: build/taps/sbas_uplink.def
global_place: build/global_place/sbas_uplink.def
place: build/place/sbas_uplink_placed.def

build/floorplan/inputs.sha256: $(FLOW_NETLIST) $(MACRO_LIBS) FORCE
	$(call write_stamp,$(FLOW_NETLIST) $(MACRO_LIBS) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/floorplan.tcl,$(PNR_RUN))

build/floorplan/sbas_uplink.def: build/floorplan/inputs.sha256
	$(call run_stage,floorplan)

build/pdn/inputs.sha256: build/floorplan/sbas_uplink.def FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/pdn.tcl,$(PNR_RUN))

build/pdn/sbas_uplink.def: build/pdn/inputs.sha256
	$(call run_stage,pdn)

build/taps/inputs.sha256: build/pdn/sbas_uplink.def FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/taps.tcl,$(PNR_RUN))

build/taps/sbas_uplink.def: build/taps/inputs.sha256
	$(call run_stage,taps)

build/global_place/inputs.sha256: build/taps/sbas_uplink.def FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/global_place.tcl,$(PNR_RUN))

build/global_place/sbas_uplink.def: build/global_place/inputs.sha256
	$(call run_stage,global_place)

build/place/inputs.sha256: build/global_place/sbas_uplink.def FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/place.tcl,$(PNR_RUN))

build/place/sbas_uplink_placed.def: build/place/inputs.sha256
	$(call run_stage,place)

build/place/sbas_uplink_placed.v: build/place/sbas_uplink_placed.def

# floorplan and scan targets
CHECK_DEF ?= build/place/sbas_uplink_placed.def
CHECK_START_DEF ?= build/taps/sbas_uplink.def
# A layout with spare cells (release 1.3 on) is checked against its spare table, and one whose spares a
# metal-only change used (release 1.4) against its table of used spares too.
CHECK_SPARES ?=
CHECK_USED ?=

check-floorplan: $(CHECK_DEF) $(CHECK_START_DEF) $(MACRO_LIBS) $(CHECK_SPARES) $(CHECK_USED)
	@mkdir -p build/check_floorplan
	CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$(CHECK_SPARES) CHECK_USED=$(CHECK_USED) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee build/check_floorplan/report.txt; \
	  test $${PIPESTATUS[0]} -eq 0

test-check-floorplan: $(CHECK_DEF) $(CHECK_START_DEF) $(MACRO_LIBS)
	CHECK_RUN="$(CHECK_RUN)" tests/cases/floorplan_check.sh $(CHECK_DEF) $(CHECK_START_DEF) build/tests/floorplan_check

# spare cell trials
# Each trial edits copies of a 1.3 revision's outputs under build/tests and passes only if the check then
# fails for the planted reason. The outputs are no prerequisites, so that a trial never starts a layout run.
SPARE_TRIAL_FOLDER ?= build/r1p3/base/change
SPARE_TRIAL_CHAINS ?= build/r1p1/base/change/scan_chains.tsv
SPARE_TRIALS := build/tests/spares

.PHONY: test-spare-exclusion test-spare-rules

# One spare flop's row is taken out of the table. The scan check must fail on that flop alone, and every
# floorplan check failure that the whole table does not give must name the flop or its group.
test-spare-exclusion: $(MACRO_LIBS)
	@mkdir -p $(SPARE_TRIALS)/exclusion
	@table=$(SPARE_TRIAL_FOLDER)/spares.tsv; trial=$(SPARE_TRIALS)/exclusion; \
	flop=$$(awk -F'\t' '$$2 ~ /__sdf/ {print $$1; exit}' $$table); group=$${flop%_sdf*}; \
	test -n "$$flop" || { echo "no spare flop in $$table"; exit 1; }; \
	awk -F'\t' -v flop=$$flop '$$1 != flop' $$table > $$trial/spares.tsv; \
	test $$(wc -l < $$trial/spares.tsv) -eq $$(( $$(wc -l < $$table) - 1 )) || { echo "$$flop is not listed once"; exit 1; }; \
	python3 scripts/scan_shift_check.py check --netlist $(SPARE_TRIAL_FOLDER)/sbas_uplink.v --chains $(SPARE_TRIAL_CHAINS) \
	  --spares $$trial/spares.tsv --simulator "$(SCAN_SIM)" --out $$trial/scan > $$trial/scan.txt 2>&1 \
	  && { echo "the scan check passed without the row of $$flop"; exit 1; }; \
	grep -qE "^scan shift check: the chains hold .* tied but not in the table: 1 $$flop$$" $$trial/scan.txt \
	  && test $$(wc -l < $$trial/scan.txt) -eq 1 \
	  || { echo "the scan check failed for another reason"; cat $$trial/scan.txt; exit 1; }; \
	echo "scan check: $$(cat $$trial/scan.txt)"; \
	CHECK_DEF=$(SPARE_TRIAL_FOLDER)/sbas_uplink.def CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$$table \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $$trial/whole.txt 2>&1; \
	CHECK_DEF=$(SPARE_TRIAL_FOLDER)/sbas_uplink.def CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$$trial/spares.tsv \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $$trial/floorplan.txt 2>&1 \
	  && { echo "the floorplan check passed without the row of $$flop"; exit 1; }; \
	grep -qE "^FAIL  flops in no chain: 1 $$flop \([0-9]+ spare flops set aside\)$$" $$trial/floorplan.txt \
	  || { echo "the floorplan check did not find $$flop outside the chains"; grep '^FAIL' $$trial/floorplan.txt; exit 1; }; \
	other=$$(comm -13 <(grep '^FAIL' $$trial/whole.txt | sort) <(grep '^FAIL' $$trial/floorplan.txt | sort) \
	  | grep -vw -e "$$flop" -e "$$group"); \
	test -z "$$other" || { echo "the floorplan check failed for another reason:"; echo "$$other"; exit 1; }; \
	echo "floorplan check: $$(grep '^FAIL  flops in no chain' $$trial/floorplan.txt)"

# One inv_2 spare is moved onto a channel's sample register, in the DEF and the table alike, and its
# output is put on a net of its own in another copy. The floorplan check must fail on each for that reason.
# The 1.4 layout with one used tie cell left out of the table of used spares: its HI then drives a net
# that the check must not allow.
USED_TRIAL_FOLDER ?= build/r1p4/base/change

.PHONY: test-used-spares
test-used-spares: $(MACRO_LIBS)
	@mkdir -p $(SPARE_TRIALS)/used
	@folder=$(USED_TRIAL_FOLDER); trial=$(SPARE_TRIALS)/used; \
	tie=$$(awk -F'\t' '$$2 ~ /__conb_1$$/ {print $$1; exit}' $$folder/used_spares.tsv); \
	test -n "$$tie" || { echo "no used tie cell in $$folder/used_spares.tsv"; exit 1; }; \
	awk -F'\t' -v tie=$$tie '$$1 != tie' $$folder/used_spares.tsv > $$trial/used_spares.tsv; \
	test $$(diff $$folder/used_spares.tsv $$trial/used_spares.tsv | grep -c '^<') -eq 1 || { echo "$$tie was not left out once"; exit 1; }; \
	CHECK_DEF=$$folder/sbas_uplink.def CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$$folder/spares.tsv \
	  CHECK_USED=$$trial/used_spares.tsv $(CHECK_RUN) scripts/check_floorplan.tcl > $$trial/report.txt 2>&1 \
	  && { echo "the check passed $$tie driving a net with no row in the table of used spares"; exit 1; }; \
	grep -qE "^FAIL  $${tie%_conb_1}: $$tie HI drives $${tie%_conb_1}_high$$" $$trial/report.txt \
	  || { echo "the check did not find the HI of $$tie"; grep '^FAIL' $$trial/report.txt; exit 1; }; \
	echo "used: $$(grep "^FAIL  $${tie%_conb_1}: $$tie HI" $$trial/report.txt)"

test-spare-rules: $(MACRO_LIBS)
	@mkdir -p $(SPARE_TRIALS)/rules
	@folder=$(SPARE_TRIAL_FOLDER); trial=$(SPARE_TRIALS)/rules; \
	cell=$$(awk -F'\t' '$$2 ~ /__inv_2$$/ {print $$1; exit}' $$folder/spares.tsv); group=$${cell%_inv_2}; \
	units=$$(awk '/^UNITS DISTANCE MICRONS/ {print $$4; exit}' $$folder/sbas_uplink.def); \
	place=$$(awk '$$1 == "-" && $$2 ~ /\.dl_i_pin_q/ && /PLACED/ \
	  {for (i = 1; i < NF; i++) if ($$i == "(") {print $$(i + 1), $$(i + 2); exit}}' $$folder/sbas_uplink.def); \
	set -- $$place; \
	test -n "$$cell" -a -n "$$units" -a -n "$$2" || { echo "no inv_2 spare, DEF units or channel sample register"; exit 1; }; \
	awk -v cell=$$cell -v x=$$1 -v y=$$2 '$$1 == "-" && $$2 == cell {sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )")} {print}' \
	  $$folder/sbas_uplink.def > $$trial/moved.def; \
	awk -F'\t' -v OFS='\t' -v cell=$$cell -v x=$$1 -v y=$$2 -v units=$$units \
	  '$$1 == cell {$$5 = sprintf("%.3f", x / units); $$6 = sprintf("%.3f", y / units)} {print}' $$folder/spares.tsv > $$trial/moved.tsv; \
	test $$(diff $$folder/sbas_uplink.def $$trial/moved.def | grep -c '^>') -eq 1 \
	  -a $$(diff $$folder/spares.tsv $$trial/moved.tsv | grep -c '^>') -eq 1 || { echo "$$cell was not moved once"; exit 1; }; \
	CHECK_DEF=$$trial/moved.def CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$$trial/moved.tsv \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $$trial/moved.txt 2>&1 && { echo "the check passed $$cell in a channel"; exit 1; }; \
	grep -qE "^FAIL  $$cell at \(.*\) lies outside the .*, overlaps the (upper|lower) (west|east) channel" $$trial/moved.txt \
	  || { echo "the check did not find $$cell in a channel"; grep '^FAIL' $$trial/moved.txt; exit 1; }; \
	echo "moved: $$(grep "^FAIL  $$cell at" $$trial/moved.txt)"; \
	awk -v cell=$$cell '/^NETS [0-9]+ ;$$/ {print "NETS " $$2 + 1 " ;"; print "    - spare_output_trial ( " cell " Y ) ;"; next} {print}' \
	  $$folder/sbas_uplink.def > $$trial/output.def; \
	CHECK_DEF=$$trial/output.def CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES=$$folder/spares.tsv \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $$trial/output.txt 2>&1 && { echo "the check passed $$cell driving a net"; exit 1; }; \
	grep -qx "FAIL  $$group: $$cell Y drives spare_output_trial" $$trial/output.txt \
	  || { echo "the check did not find the output of $$cell on a net"; grep '^FAIL' $$trial/output.txt; exit 1; }; \
	echo "output: $$(grep "^FAIL  $$group: $$cell Y" $$trial/output.txt)"

clean-layout:
	rm -rf build/floorplan build/pdn build/taps build/global_place build/place build/check_floorplan build/tests/floorplan_check

# continuous integration
# The function checks and the layout run side by side. The layout ends with equivalence, the early
# sign-off on the placed DEF and the floorplan check, and the committed power feed points must match the
# outline just built. The 1.0 sources are frozen, so their coverage and mutants can no longer change: the
# bench runs on the 1.0 design and on both 1.5 copies, and coverage and mutants run on the 85 MHz 1.5 copy,
# which holds every patch. Each revision also runs the three tests of 1.4 on the 1.3, 1.4 and 1.5 sources,
# and the reset edge check on the 1.4 and 1.5 synthesis.
SIGNOFF_CI_CHECKS ?= lock,design,bench
SIGNOFF_CI_ECO85_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_THREADS := 6

.PHONY: ci ci-function ci-layout signoff-early power-sources-check picture

ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-function > build/ci/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	tail -25 build/ci/function.log; \
	echo "function checks: exit $$function_status, layout checks: exit $$layout_status"; \
	test $$function_status -eq 0 -a $$layout_status -eq 0

ci-function: model-selftest r1p4-sources r1p5-sources
	@status=0; \
	for revision in $(R1P5_REVISIONS); do \
	  $(MAKE) --no-print-directory model-selftest SELFTEST_SOURCES=build/r1p5/$$revision/src \
	    SELFTEST_OUT=build/r1p5/$$revision/model_selftest || status=1; \
	  $(MAKE) --no-print-directory r1p4-runs-$$revision || status=1; \
	  $(MAKE) --no-print-directory r1p5-runs-$$revision || status=1; \
	  $(MAKE) --no-print-directory r1p5-reset-edge-$$revision || status=1; \
	done; \
	signoff run signoff/sbas_uplink.toml -j $(SIGNOFF_THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci \
	  || status=1; \
	signoff run signoff/sbas_uplink_r1p5.toml -j $(SIGNOFF_THREADS) --only $(SIGNOFF_CI_CHECKS) \
	  --out build/signoff_ci_r1p5 || status=1; \
	signoff run signoff/sbas_uplink_eco85_r1p5.toml -j $(SIGNOFF_THREADS) --only $(SIGNOFF_CI_ECO85_CHECKS) \
	  --out build/signoff_ci_eco85_r1p5 || status=1; \
	exit $$status

ci-layout: place check-floorplan equivalence signoff-early power-sources-check

signoff-early: build/place/sbas_uplink_placed.def
	signoff run signoff/sbas_uplink.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early

power-sources-check: build/pdn/sbas_uplink.def
	@mkdir -p build/ci
	python3 scripts/power_sources.py build/pdn/feed_points.tsv build/ci/sbas_uplink.power.toml
	@diff -q build/ci/sbas_uplink.power.toml signoff/sbas_uplink.power.toml || \
	  { echo "signoff/sbas_uplink.power.toml is stale: rerun scripts/power_sources.py"; exit 1; }

# layout picture
PICTURE_DEF ?= build/place/sbas_uplink_placed.def
PICTURE_PNG ?= doc/images/placed.png

PICTURE_SPARES ?=
PICTURE_USED ?=

picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_SPARES=$(PICTURE_SPARES) PICTURE_USED=$(PICTURE_USED) \
	  klayout -zz -r scripts/layout_picture.py

# reference model self-test
# Hand-worked cases for the bit-exact model that the testbench compares against, run in Verilator. A
# patched copy of the sources runs with SELFTEST_SOURCES set to its folder.
SELFTEST_SOURCES ?= .
SELFTEST_OUT ?= build/model_selftest

.PHONY: model-selftest
model-selftest:
	@mkdir -p $(SELFTEST_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(SELFTEST_OUT)/obj \
	  --top-module model_selftest $(addprefix $(SELFTEST_SOURCES)/,rtl/sbas_pkg.sv model/sbas_model_pkg.sv tb/model_selftest.sv) \
	  > $(SELFTEST_OUT)/build.log 2>&1 || { tail -20 $(SELFTEST_OUT)/build.log; exit 1; }
	$(SELFTEST_OUT)/obj/Vmodel_selftest > $(SELFTEST_OUT)/run.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|model_selftest:)' $(SELFTEST_OUT)/run.log | tail -20; \
	  test $$status -eq 0 && grep -qE '^model_selftest: [0-9]+ passed, 0 failed' $(SELFTEST_OUT)/run.log

# testbench in the simulator
# A patched copy runs with its own file list, core period and folder (SIM_FILES, SIM_PERIOD, SIM_OUT).
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD ?= 12.218
SIM_OUT ?= build/sim

.PHONY: sim
sim:
	@mkdir -p $(SIM_OUT)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(SIM_BENCH) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_OUT)/$$run.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 20 $(SIM_OUT)/$$run.log | grep -c '^BENCH PASS')" -eq 1 ]; then echo "$$run: pass"; \
	  else echo "$$run: FAIL (exit $$code)"; status=1; fi; \
	done; exit $$status

# clock tree, routing and finish
.PHONY: cts route finish clock-report clean-route

cts: build/cts/sbas_uplink.def
route: build/route/sbas_uplink.def
finish: build/final/sbas_uplink.gds

build/cts/inputs.sha256: build/place/sbas_uplink_placed.def FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/cts.tcl,$(PNR_RUN))

build/cts/sbas_uplink.def: build/cts/inputs.sha256
	$(call run_stage,cts)

# run-time SRAM LEFs with antenna gate areas
# The kit's SRAM LEFs state no antenna values, so antenna repair would never protect a net into a macro.
# The routing and finish stages read copies that give every input pin a gate area.
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
ANTENNA_LEFS := build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# signoff reads the same copies for the macros
signoff-early: $(ANTENNA_LEFS)

build/lef/%.lef: $(SRAM_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.new
	@inputs=$$(grep -c '^ *DIRECTION INPUT *;' $<); areas=$$(grep -c 'ANTENNAGATEAREA 0.06 ;' $@.new); \
	  if [ $$inputs -eq 0 ] || [ $$inputs -ne $$areas ]; then \
	    echo "$@: $$inputs input pins but $$areas gate areas"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# run-time cell LEF for routing
# In the platform's cell LEF, SET_B of the set flops has a port on li1 alone, without the contact that
# joins it to the pin's met1 strap in the layout. The router reached SET_B there with a contact of its
# own, which overlapped the cell's and broke ct.1_b 34 times in run 15. The routing and later stages read
# a copy without such li1-only ports, so those pins are reached on met1.
ROUTING_CELL_LEF := build/lef/sky130_fd_sc_hd_merged.lef

$(ROUTING_CELL_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef scripts/cell_lef_ports.py
	@mkdir -p $(@D)
	python3 scripts/cell_lef_ports.py $< $@.new > build/lef/cell_lef_ports.log
	@cat build/lef/cell_lef_ports.log
	mv $@.new $@

build/route/inputs.sha256: build/cts/sbas_uplink.def $(ANTENNA_LEFS) $(ROUTING_CELL_LEF) FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(ANTENNA_LEFS) $(ROUTING_CELL_LEF) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/route.tcl,$(PNR_RUN))

build/route/sbas_uplink.def: build/route/inputs.sha256
	$(call run_stage,route)

build/finish/inputs.sha256: build/route/sbas_uplink.def $(ANTENNA_LEFS) $(ROUTING_CELL_LEF) FORCE
	$(call write_stamp,$< $(MACRO_LIBS) $(ANTENNA_LEFS) $(ROUTING_CELL_LEF) $(LAYOUT_SCRIPTS) flow/finish.tcl,$(PNR_RUN))

build/final/sbas_uplink.def: build/finish/inputs.sha256
	$(call run_stage,finish)

build/final/sbas_uplink.v: build/final/sbas_uplink.def

build/final/sbas_uplink.gds: build/final/sbas_uplink.def flow/merge_gds.py flow/settings.tcl $(ANTENNA_LEFS) $(ROUTING_CELL_LEF)
	MERGE_DEF=$< MERGE_GDS=$@ python3 flow/merge_gds.py > build/finish/merge_gds.log 2>&1 \
	  || { tail -20 build/finish/merge_gds.log; rm -f $@; exit 1; }
	@tail -3 build/finish/merge_gds.log

# hand-off views
# Each revision gets its own folder. make handoff writes the views of release 1.5 with the spare tables,
# handoff-r1p4 to handoff-r1p1 those of releases 1.4 to 1.1 and handoff-r1p0 those of release 1.0. Each
# corner's timing view and extraction come from a session of their own, and each mode's SDC is written
# out flat with the clocks propagated. The Liberty views are written from the functional mode.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_REVISIONS := base eco85 r1p1-base r1p1-eco85 r1p2-base r1p2-eco85 r1p3-base r1p3-eco85 r1p4-base r1p4-eco85 \
                     r1p5-base r1p5-eco85
HANDOFF_FOLDER_base := build/final
HANDOFF_SDC_base := constraints
HANDOFF_FOLDER_eco85 = build/eco85/$(ECO85_LAST)
HANDOFF_SDC_eco85 := constraints/eco85
HANDOFF_FOLDER_r1p1-base := build/r1p1/base/change
HANDOFF_SDC_r1p1-base := constraints
HANDOFF_FOLDER_r1p1-eco85 := build/r1p1/eco85/change
HANDOFF_SDC_r1p1-eco85 := constraints/eco85
HANDOFF_FOLDER_r1p2-base := build/r1p2/base/change
HANDOFF_SDC_r1p2-base := constraints
HANDOFF_FOLDER_r1p2-eco85 := build/r1p2/eco85/change
HANDOFF_SDC_r1p2-eco85 := constraints/eco85
HANDOFF_FOLDER_r1p3-base := build/r1p3/base/change
HANDOFF_SDC_r1p3-base := constraints
HANDOFF_FOLDER_r1p3-eco85 := build/r1p3/eco85/change
HANDOFF_SDC_r1p3-eco85 := constraints/eco85
HANDOFF_FOLDER_r1p4-base := build/r1p4/base/change
HANDOFF_SDC_r1p4-base := constraints
HANDOFF_FOLDER_r1p4-eco85 := build/r1p4/eco85/change
HANDOFF_SDC_r1p4-eco85 := constraints/eco85
HANDOFF_FOLDER_r1p5-base := build/r1p5/base/change
HANDOFF_SDC_r1p5-base := constraints
HANDOFF_FOLDER_r1p5-eco85 := build/r1p5/eco85/change
HANDOFF_SDC_r1p5-eco85 := constraints/eco85

.PHONY: handoff handoff-r1p4 handoff-r1p3 handoff-r1p2 handoff-r1p1 handoff-r1p0 $(HANDOFF_REVISIONS:%=handoff-%)
handoff: handoff-r1p5-base handoff-r1p5-eco85
handoff-r1p4: handoff-r1p4-base handoff-r1p4-eco85
handoff-r1p3: handoff-r1p3-base handoff-r1p3-eco85
handoff-r1p2: handoff-r1p2-base handoff-r1p2-eco85
handoff-r1p1: handoff-r1p1-base handoff-r1p1-eco85
handoff-r1p0: handoff-base handoff-eco85

handoff-base: build/final/sbas_uplink.gds
handoff-eco85: eco85
handoff-r1p1-base: r1p1-base
handoff-r1p1-eco85: r1p1-eco85
handoff-r1p2-base: r1p2-base
handoff-r1p2-eco85: r1p2-eco85
handoff-r1p3-base: r1p3-base
handoff-r1p3-eco85: r1p3-eco85
handoff-r1p4-base: r1p4-base
handoff-r1p4-eco85: r1p4-eco85
handoff-r1p5-base: r1p5-base
handoff-r1p5-eco85: r1p5-eco85

$(HANDOFF_REVISIONS:%=handoff-%): handoff-%: $(MACRO_LIBS) $(ANTENNA_LEFS) $(ROUTING_CELL_LEF)
	@rm -rf build/handoff/$* && mkdir -p build/handoff/$*
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DEF=$(HANDOFF_FOLDER_$*)/sbas_uplink.def HANDOFF_OUT=build/handoff/$* HANDOFF_CORNER=$$corner \
	    FLOW_SDC=$(HANDOFF_SDC_$*)/func.sdc $(PNR_RUN) flow/handoff.tcl > build/handoff/$*/$$corner.log 2>&1 \
	    || { echo "$* views at $$corner: FAIL"; tail -5 build/handoff/$*/$$corner.log; exit 1; }; \
	  test -s build/handoff/$*/sbas_uplink_$$corner.lib -a -s build/handoff/$*/sbas_uplink_$$corner.spef || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DEF=$(HANDOFF_FOLDER_$*)/sbas_uplink.def HANDOFF_OUT=build/handoff/$* HANDOFF_CORNER=slow HANDOFF_MODE=$$mode \
	    FLOW_SDC=$(HANDOFF_SDC_$*)/$$mode.sdc $(PNR_RUN) flow/handoff.tcl > build/handoff/$*/$$mode.log 2>&1 \
	    || { echo "$* constraints of $$mode: FAIL"; tail -5 build/handoff/$*/$$mode.log; exit 1; }; \
	  test -s build/handoff/$*/sbas_uplink_$$mode.sdc || exit 1; \
	done
	cp $(HANDOFF_FOLDER_$*)/sbas_uplink.def $(HANDOFF_FOLDER_$*)/sbas_uplink.gds $(HANDOFF_FOLDER_$*)/sbas_uplink.v build/handoff/$*/
	@for table in spares.tsv used_spares.tsv; do \
	  if [ -f $(HANDOFF_FOLDER_$*)/$$table ]; then cp $(HANDOFF_FOLDER_$*)/$$table build/handoff/$*/; fi; done
	@test -s build/handoff/$*/sbas_uplink.lef
	@ls build/handoff/$*

# clock report
CLOCK_REPORT_DEF ?= build/cts/sbas_uplink.def

CLOCK_REPORT_CORNERS := slow typical fast

clock-report: $(CLOCK_REPORT_DEF) $(MACRO_LIBS)
	@mkdir -p build/clock_report
	@status=0; for corner in $(CLOCK_REPORT_CORNERS); do \
	  CLOCK_REPORT_DEF=$(CLOCK_REPORT_DEF) CLOCK_REPORT_CORNER=$$corner FLOW_SDC=$(FLOW_SDC) \
	    $(CHECK_RUN) scripts/clock_report.tcl > build/clock_report/$$corner.log 2>&1 || status=1; \
	  grep -E '^(layout|core_clk|hclk|utilization|clock report|FAIL)' build/clock_report/$$corner.log \
	    || tail -5 build/clock_report/$$corner.log; \
	done; exit $$status

# congestion report
# The route stage's last global route as the router counted it, against the adjusted capacity, and the
# same routes counted again on the real tracks.
CONGESTION_LOG ?= build/route/log.txt
CONGESTION_DEF ?= build/route/global_route.def
CONGESTION_SEGMENTS ?= build/route/global_route.segments
CONGESTION_DIR ?= build/congestion

.PHONY: congestion
congestion: $(CONGESTION_DEF) $(ANTENNA_LEFS) $(ROUTING_CELL_LEF)
	@mkdir -p $(CONGESTION_DIR)
	@awk '/GRT-0096/ {table = ""; keep = 1} keep {table = table $$0 "\n"} /^Total / {keep = 0} END {printf "%s", table}' \
	  $(CONGESTION_LOG) > $(CONGESTION_DIR)/route_stage.txt
	@grep -q '^Total ' $(CONGESTION_DIR)/route_stage.txt || { echo "no congestion table in $(CONGESTION_LOG)"; exit 1; }
	@echo "route stage, last global route, adjusted capacity ($(CONGESTION_LOG)):"; cat $(CONGESTION_DIR)/route_stage.txt
	@CONGESTION_DIR=$(CONGESTION_DIR) CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_SEGMENTS=$(CONGESTION_SEGMENTS) \
	  $(PNR_RUN) scripts/route_congestion.tcl > $(CONGESTION_DIR)/tracks.log 2>&1 \
	  || { echo "congestion report: FAIL"; grep -E '^(FAIL|Error|\[ERROR)' $(CONGESTION_DIR)/tracks.log; exit 1; }
	@sed -n '/^layout /,$$p' $(CONGESTION_DIR)/tracks.log
	@grep -q '^total ' $(CONGESTION_DIR)/tracks.log || { echo "congestion report: no total in $(CONGESTION_DIR)/tracks.log"; exit 1; }

# Overflow maps of the route stage's count and of the real tracks, from the two congestion reports
CONGESTION_ROUTE_REPORT ?= build/route/congestion_repaired.rpt
CONGESTION_PNG ?= doc/images/congestion.png

.PHONY: congestion-picture
congestion-picture: congestion
	CONGESTION_DEF=$(CONGESTION_DEF) PICTURE_PNG=$(CONGESTION_PNG) \
	  CONGESTION_MAPS="as the route stage counts it=$(CONGESTION_ROUTE_REPORT);on the real tracks=$(CONGESTION_DIR)/tracks.rpt" \
	  klayout -zz -r scripts/congestion_picture.py

build/route/global_route.def: build/route/sbas_uplink.def

clean-route:
	rm -rf build/cts build/route build/finish build/final build/lef build/clock_report build/congestion

# scan shift and reset checks
# The scan check shifts a random pattern through every chain of the stitched netlist. The reset check
# runs four-state from unknown registers, the RTL by default or a netlist given as RESET_DESIGN. Each
# test- target breaks its input on purpose and passes only if the check then fails as it should.
SCAN_NETLIST ?= build/place/sbas_uplink_placed.v
SCAN_CHAINS ?= build/global_place/scan_chains.tsv
RESET_DESIGN ?= $(shell tclsh tools/design_json.tcl $(DESIGN_JSON) sources)
RESET_BROKEN := build/reset_check/broken

.PHONY: scan-check test-scan-check reset-check test-reset-check

# The flops of a spare table stay outside the chains if they are tied.
SCAN_SPARES ?=

scan-check: $(SCAN_NETLIST) $(SCAN_SPARES)
	python3 scripts/scan_shift_check.py check --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) --simulator "$(SCAN_SIM)" --out build/scan_check/run

test-scan-check: $(SCAN_NETLIST)
	@for mode in cut skip ungate; do \
	  python3 scripts/scan_shift_check.py break --netlist $(SCAN_NETLIST) --mode $$mode \
	    --output build/scan_check/$$mode/netlist.v || exit 1; \
	  python3 scripts/scan_shift_check.py check --netlist build/scan_check/$$mode/netlist.v \
	    --chains $(SCAN_CHAINS) --simulator "$(SCAN_SIM)" --out build/scan_check/$$mode \
	    > build/scan_check/$$mode/report.txt 2>&1 && { echo "$$mode: the check passed a broken chain"; exit 1; }; \
	  grep -qE '^SCAN SHIFT FAIL: (1 of 32 chains, scan_out held|0 of 32 chains, scan_out not held)' \
	    build/scan_check/$$mode/report.txt \
	    || { echo "$$mode: the check failed for another reason"; cat build/scan_check/$$mode/report.txt; exit 1; }; \
	  echo "$$mode: $$(grep -m1 'ERROR' build/scan_check/$$mode/report.txt)"; \
	done

define run_reset_check
	@mkdir -p $(1)
	@$(RESET_SIM) $(2) tb/reset_xcheck_tb.sv > $(1)/log.txt 2>&1; echo "exit $$?" > $(1)/status.txt
	@grep -E '^(ERROR|FATAL|RESET XCHECK|[0-9. ]+ ns:)' $(1)/log.txt | head -40 > $(1)/report.txt; \
	  cat $(1)/status.txt >> $(1)/report.txt; cat $(1)/report.txt
endef

reset-check:
	$(call run_reset_check,build/reset_check/run,$(RESET_DESIGN))
	@grep -qx 'exit 0' build/reset_check/run/status.txt && \
	  test "$$(grep -c '^RESET XCHECK PASS' build/reset_check/run/log.txt)" -eq 1

# The broken copy loses the reset of the L1 and L5 valid pin registers.
test-reset-check:
	rm -rf $(RESET_BROKEN) && mkdir -p $(RESET_BROKEN) && cp -r rtl $(RESET_BROKEN)/
	sed -i '/^ *ul_valid_pin_q <= 1.b0;$$/d' $(RESET_BROKEN)/rtl/uplink_modulator.sv
	@test $$(diff rtl/uplink_modulator.sv $(RESET_BROKEN)/rtl/uplink_modulator.sv | grep -c '^<') -eq 1 \
	  || { echo "the reset line to remove was not found exactly once"; exit 1; }
	$(call run_reset_check,$(RESET_BROKEN),$(patsubst rtl/%,$(RESET_BROKEN)/rtl/%,$(RESET_DESIGN)))
	@grep -qx 'exit 0' $(RESET_BROKEN)/status.txt && { echo "the check passed a broken reset"; exit 1; }; \
	  grep -q '^ERROR.*ul_l[15]_valid is x' $(RESET_BROKEN)/log.txt && grep -q '^RESET XCHECK FAIL' $(RESET_BROKEN)/log.txt

# macro clocks in scan shift
# The check loads each SRAM wrapper's chip select flop through the chains and fails on any macro clock
# edge while scan_en is high, or on a macro clock that does not rise on the first cycle after it. The
# netlist is no prerequisite, so that the check never starts a layout run. The test runs the check on the
# 1.1 netlist, whose macros have no clock gate, and passes only if it fails there on clock edges in shift.
MACRO_SHIFT_NETLIST ?= build/r1p2/base/change/sbas_uplink.v
MACRO_SHIFT_CHAINS ?= build/r1p1/base/change/scan_chains.tsv
MACRO_SHIFT_NAME ?= run
MACRO_SHIFT_UNGATED := build/r1p1/base/change
MACRO_SHIFT_TRIAL := build/macro_shift_check/r1p1_base

.PHONY: macro-shift-check test-macro-shift-check

macro-shift-check:
	python3 scripts/macro_shift_check.py --netlist $(MACRO_SHIFT_NETLIST) --chains $(MACRO_SHIFT_CHAINS) \
	  --simulator "$(MACRO_SHIFT_SIM)" --out build/macro_shift_check/$(MACRO_SHIFT_NAME)

test-macro-shift-check:
	@mkdir -p $(MACRO_SHIFT_TRIAL)
	@python3 scripts/macro_shift_check.py --netlist $(MACRO_SHIFT_UNGATED)/sbas_uplink.v \
	  --chains $(MACRO_SHIFT_UNGATED)/scan_chains.tsv --simulator "$(MACRO_SHIFT_SIM)" --out $(MACRO_SHIFT_TRIAL) \
	  > $(MACRO_SHIFT_TRIAL)/report.txt 2>&1 && { echo "the check passed the 1.1 netlist"; exit 1; }; \
	  grep -qE '^MACRO CLOCK SHIFT FAIL: 6 of 6 macros with clk0 edges in shift \([1-9][0-9]* edges in [0-9]+ shift cycles\), 0 without the clock on the first selected cycle, 0 with chip select not loaded$$' \
	    $(MACRO_SHIFT_TRIAL)/report.txt \
	    || { echo "the check failed on the 1.1 netlist for another reason"; cat $(MACRO_SHIFT_TRIAL)/report.txt; exit 1; }; \
	  echo "1.1 netlist: $$(tail -1 $(MACRO_SHIFT_TRIAL)/report.txt)"

# timing classes
# The worst paths of a sign-off run by class, with estimates at the 85 MHz period. The test breaks copies
# of the run's timing folder and passes only if the script then stops with the expected message.
SIGNOFF_OUT ?= build/signoff/sbas_uplink
TIMING_CLASSES_FLAGS ?=

.PHONY: timing-classes test-timing-classes

timing-classes:
	python3 scripts/timing_classes.py $(SIGNOFF_OUT) $(TIMING_CLASSES_FLAGS)

test-timing-classes:
	tests/cases/timing_classes_check.sh $(SIGNOFF_OUT) build/tests/timing_classes

# sign-off
# make signoff builds both revisions of release 1.5 (and with them the 1.0 to 1.4 databases, which must
# come out as recorded), runs the project's own checks on each final netlist and layout, then the whole
# sign-off of each 1.5 configuration. signoff-r1p4 to signoff-r1p0 do the same for releases 1.4 to 1.0.
# Every step runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_FULL_THREADS := 8
SIGNOFF_FLAGS ?=

define own_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(2)/sbas_uplink.v > build/signoff_steps/$(1)_scan.log 2>&1 \
	  || { echo "$(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=$(2)/sbas_uplink.v > build/signoff_steps/$(1)_reset.log 2>&1 \
	  || { echo "$(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(2)/sbas_uplink.def > build/signoff_steps/$(1)_clock.log 2>&1 \
	  || { echo "$(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(2)/sbas_uplink.def > build/signoff_steps/$(1)_floorplan.log 2>&1 \
	  || { echo "$(1) floorplan check: FAIL"; status=1; };
endef

.PHONY: signoff signoff-r1p4 signoff-r1p3 signoff-r1p2 signoff-r1p1 signoff-r1p0
# The two sign-offs of a release run side by side, each with half the threads, and print their logs in turn.
SIGNOFF_SIDE_THREADS := 7

# release, its revisions' own checks, its configurations
define release_signoff
	@mkdir -p build/signoff_steps
	@status=0; \
	$(call $(1)_checks,base) \
	$(call $(1)_checks,eco85) \
	signoff run $(2) -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > build/signoff_steps/$(1)_base.log 2>&1 & \
	base_pid=$$!; \
	signoff run $(3) -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > build/signoff_steps/$(1)_eco85.log 2>&1 || status=1; \
	wait $$base_pid || status=1; \
	cat build/signoff_steps/$(1)_base.log build/signoff_steps/$(1)_eco85.log; \
	exit $$status
endef

signoff: r1p5
	$(call release_signoff,r1p5,$(R1P5_SIGNOFF_base),$(R1P5_SIGNOFF_eco85))

signoff-r1p4: r1p4
	$(call release_signoff,r1p4,$(R1P4_SIGNOFF_base),$(R1P4_SIGNOFF_eco85))

signoff-r1p3: r1p3
	$(call release_signoff,r1p3,$(R1P3_SIGNOFF_base),$(R1P3_SIGNOFF_eco85))

signoff-r1p2: r1p2
	$(call release_signoff,r1p2,$(R1P2_SIGNOFF_base),$(R1P2_SIGNOFF_eco85))

signoff-r1p1: r1p1
	$(call release_signoff,r1p1,$(R1P1_SIGNOFF_base),$(R1P1_SIGNOFF_eco85))

signoff-r1p0: finish eco85
	@mkdir -p build/signoff_steps
	@status=0; \
	$(call own_checks,base,build/final) \
	signoff run signoff/sbas_uplink.toml -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call own_checks,eco85,build/eco85/$(ECO85_LAST)) \
	$(MAKE) --no-print-directory eco85-frozen-check > build/signoff_steps/eco85_frozen.log 2>&1 \
	  || { echo "eco85 macro and grid check: FAIL"; status=1; }; \
	signoff run signoff/sbas_uplink_eco85.toml -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

include flow/eco85.mk
include flow/r1p1.mk
include flow/r1p2.mk
include flow/r1p3.mk
include flow/r1p4.mk
include flow/r1p5.mk
