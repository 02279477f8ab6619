# Release 1.5: the bus side sees the core reset through a synchronizer, by a metal-only change on both
# routed 1.4 databases
#
# Each revision gets a copy of its 1.4 sources with the mend, and that copy's synthesis is the reference
# netlist. The bench is the 1.4 bench. One stage per revision makes the change on the revision's 1.4
# layout with its spare cells, routes the nets whose pins changed with every other net held, splices that
# wiring into the layout and checks it.

R1P5_REVISIONS := base eco85
R1P5_PATCHES_base := $(R1P4_PATCHES_base) eco/core_reset_sync/rtl.patch
R1P5_PATCHES_eco85 := $(R1P4_PATCHES_eco85) eco/core_reset_sync/rtl.patch
R1P5_START_base := build/r1p4/base/change
R1P5_START_eco85 := build/r1p4/eco85/change
R1P5_SIGNOFF_base := signoff/sbas_uplink_r1p5.toml
R1P5_SIGNOFF_eco85 := signoff/sbas_uplink_eco85_r1p5.toml
R1P5_SCRIPTS := $(ECO85_SCRIPTS) flow/r1p5/settings.tcl flow/r1p5/change.tcl flow/spare_change.tcl flow/common.tcl \
                flow/spare_change_end.tcl flow/r1p3/finish.tcl flow/held_route.tcl scripts/def_nets.py scripts/held_cells.py \
                flow/r1p5/clock_slew.tcl scripts/eco_timing.tcl
R1P5_STARTS := eco/r1p4_finals.sha256
R1P5_LAYERS := met1-met4
# A round whose route breaks a design rule, or needs a diode, is followed by one that passes over the spares
# there, and a clean round whose clock slew at the typical corner breaks 150 ps on a pin by one that passes
# over that pin's clock net.
R1P5_ROUNDS := 1 2 3 4 5 6 7 8

# reset edge check
# No hclk register may take the core reset's edge on a data pin other than through a synchronizer. The
# check reads the kit's slow Liberty for the cells and the SRAM Liberty for the macros.
RESET_EDGE_LIBS := $(SLOW_LIB) $(SRAM_LIBS)
define reset_edge_check
	@mkdir -p $(dir $(2))
	@python3 scripts/reset_edge_check.py --netlist $(1) $(RESET_EDGE_LIBS:%=--liberty %) --clock hclk \
	  --reset core_rst_n > $(2) 2>&1; echo "exit $$?" >> $(2)
endef
# netlist, report, outcome (PASS or FAIL)
define reset_edge_expect
	$(call reset_edge_check,$(1),$(2))
	@tail -2 $(2)
	@if [ "$(3)" = PASS ]; then grep -qx 'exit 0' $(2) && grep -q '^RESET EDGE PASS: ' $(2); \
	  else grep -qx 'exit 1' $(2) && grep -qE '^RESET EDGE FAIL: [0-9]+ hclk registers take the core_rst_n edge on a data pin' $(2); fi \
	  || { echo "$(1): the reset edge check must end in $(3)"; exit 1; }
endef

.PHONY: r1p5 r1p5-sources r1p5-starts-check $(R1P5_REVISIONS:%=r1p5-%) $(R1P5_REVISIONS:%=r1p5-synth-%) \
        $(R1P5_REVISIONS:%=r1p5-sim-%) $(R1P5_REVISIONS:%=r1p5-runs-%) $(R1P5_REVISIONS:%=r1p5-equivalence-%) \
        $(R1P5_REVISIONS:%=r1p5-reset-edge-%) $(R1P5_REVISIONS:%=r1p5-reset-edge-layout-%) reset-edge-check

r1p5: $(R1P5_REVISIONS:%=r1p5-%)
r1p5-sources: $(R1P5_REVISIONS:%=build/r1p5/%/src/design.json)

# A netlist of one's own: RESET_EDGE_NETLIST, report in build/reset_edge/report.txt.
RESET_EDGE_NETLIST ?= build/r1p5/base/synth/sbas_uplink.v
reset-edge-check:
	$(call reset_edge_check,$(RESET_EDGE_NETLIST),build/reset_edge/report.txt)
	@cat build/reset_edge/report.txt; grep -qx 'exit 0' build/reset_edge/report.txt

# recorded starts
# Two builds of the 1.4 stages from clean agreed on these hashes (runs 36 and 37).
r1p5-starts-check: $(R1P5_START_base)/sbas_uplink.def $(R1P5_START_eco85)/sbas_uplink.def
	sha256sum --check $(R1P5_STARTS)

# revision, its folder
define r1p5_revision
build/r1p5/$(1)/sources.sha256: FORCE
	$$(call write_stamp,$(R1P5_PATCHES_$(1)) $(R1P1_SOURCES),$(R1P1_PERIOD_$(1)) $(R1P4_RUN_OPTIONS))

build/r1p5/$(1)/src/design.json: build/r1p5/$(1)/sources.sha256
	python3 scripts/eco_sources.py --out build/r1p5/$(1)/src $(R1P1_PERIOD_$(1)) $(R1P4_RUN_OPTIONS) \
	  $(R1P5_PATCHES_$(1)) > build/r1p5/$(1)/sources.log 2>&1 || { cat build/r1p5/$(1)/sources.log; exit 1; }

# The three tests that 1.4 added, on the 1.5 sources.
r1p5-runs-$(1): build/r1p5/$(1)/src/design.json
	$$(call r1p4_runs,build/r1p5/$(1)/src,$(R1P4_PERIOD_$(1)),pass)

r1p5-synth-$(1): build/r1p5/$(1)/src/design.json
	@$$(MAKE) --no-print-directory synth DESIGN_JSON=$$< SYNTH_OUT=build/r1p5/$(1)/synth

# The check fails on the 1.4 synthesis and passes on the 1.5 one.
r1p5-reset-edge-$(1): build/r1p4/$(1)/src/design.json build/r1p5/$(1)/src/design.json
	@$$(MAKE) --no-print-directory r1p4-synth-$(1) r1p5-synth-$(1)
	$$(call reset_edge_expect,build/r1p4/$(1)/synth/sbas_uplink.v,build/r1p5/$(1)/reset_edge/r1p4_synth.txt,FAIL)
	$$(call reset_edge_expect,build/r1p5/$(1)/synth/sbas_uplink.v,build/r1p5/$(1)/reset_edge/r1p5_synth.txt,PASS)

# The same on the routed netlists. They are no prerequisites, so that the check never starts a layout run.
r1p5-reset-edge-layout-$(1):
	$$(call reset_edge_expect,$(R1P5_START_$(1))/sbas_uplink.v,build/r1p5/$(1)/reset_edge/r1p4_layout.txt,FAIL)
	$$(call reset_edge_expect,build/r1p5/$(1)/change/sbas_uplink.v,build/r1p5/$(1)/reset_edge/r1p5_layout.txt,PASS)

r1p5-sim-$(1): build/r1p5/$(1)/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $$< > build/r1p5/$(1)/files.f
	@$$(MAKE) --no-print-directory sim SIM_FILES=build/r1p5/$(1)/files.f SIM_OUT=build/r1p5/$(1)/sim \
	  SIM_PERIOD=$(R1P4_PERIOD_$(1)) \
	  BENCH_RUNS="$$$$(python3 -c 'import json, sys; print(" ".join(a.replace("+test=", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$<)"

r1p5-equivalence-$(1): build/r1p5/$(1)/change/sbas_uplink.v
	@$$(MAKE) --no-print-directory equivalence DESIGN_JSON=build/r1p5/$(1)/src/design.json \
	  SYNTH_OUT=build/r1p5/$(1)/synth EQUIV_OUT=build/r1p5/$(1)/equivalence EQUIV_NETLIST=$$<

# The change reads the clock slews of the start from its typical extraction, which the 1.4 timing step
# writes.
build/r1p5/$(1)/change/inputs.sha256: $(R1P5_START_$(1))/sbas_uplink.def $(R1P5_START_$(1))/spares.tsv \
                                       $(R1P5_START_$(1))/timing.tsv $(ECO85_VIEWS) FORCE | r1p5-starts-check
	$$(call write_stamp,$(R1P5_START_$(1))/sbas_uplink.def $(R1P5_START_$(1))/sbas_uplink_typical.spef \
	  $(R1P5_START_$(1))/spares.tsv \
	  $(R1P5_START_$(1))/used_spares.tsv $(R1P5_START_$(1))/scan_chains.tsv $(ECO85_VIEWS) $(R1P5_SCRIPTS),$$(PNR_RUN) $(R1P5_LAYERS))

build/r1p5/$(1)/change/sbas_uplink.def: build/r1p5/$(1)/change/inputs.sha256
	@rm -rf build/r1p5/$(1)/rounds && mkdir -p build/r1p5/$(1)/rounds
	@start=$$$$(date +%s); avoid=; status=1; \
	for round in $(R1P5_ROUNDS); do \
	  out=build/r1p5/$(1)/rounds/$$$$round; mkdir -p $$$$out; \
	  ECO_START_DEF=$(R1P5_START_$(1))/sbas_uplink.def ECO_SPARES=$(R1P5_START_$(1))/spares.tsv \
	    ECO_START_SPEF=$(R1P5_START_$(1))/sbas_uplink_typical.spef FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc \
	    ECO_USED=$(R1P5_START_$(1))/used_spares.tsv ECO_CHAINS=$(R1P5_START_$(1))/scan_chains.tsv ECO_OUT=$$$$out ECO_AVOID=$$$$avoid \
	    $$(PNR_RUN) flow/r1p5/change.tcl > $$$$out/log.txt 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/log.txt | tail -5; break; }; \
	  HELD_DEF=$$$$out/placed.def HELD_NETS=$$$$out/change_nets.txt HELD_OUT=$$$$out/held HELD_LAYERS=$(R1P5_LAYERS) \
	    HELD_BRIDGES=1 $$(PNR_RUN) flow/held_route.tcl > $$$$out/held.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/held.log | tail -5; break; }; \
	  python3 scripts/held_cells.py --placed $$$$out/placed.def --routed $$$$out/held/routed.def --avoid "$$$$avoid" \
	    --out $$$$out/avoid.tsv > $$$$out/held_cells.log 2>&1; cells=$$$$?; \
	  sed 's/^/round '$$$$round': /' $$$$out/held_cells.log; \
	  if [ $$$$cells -eq 3 ]; then avoid=$$$$out/avoid.tsv; continue; elif [ $$$$cells -ne 0 ]; then break; fi; \
	  python3 scripts/def_nets.py splice --into $$$$out/placed.def --source $$$$out/held/routed.def \
	    --nets $$$$out/change_nets.txt --out $$$$out/spliced.def || break; \
	  ECO_SPLICED_DEF=$$$$out/spliced.def ECO_NEW_NETS=$$$$out/change_nets.txt ECO_OUT=$$$$out ECO_AVOID=$$$$avoid \
	    $$(PNR_RUN) flow/r1p3/finish.tcl > $$$$out/finish.log 2>&1; \
	  grep -hE '^(change|scan|core reset|request|spares passed|held route|spare finish)' $$$$out/log.txt \
	    $$$$out/held.log $$$$out/finish.log | sed 's/^/round '$$$$round': /'; \
	  if grep -q '^spare finish: .* 0 design rule violations around them, 0 antenna violations, 0 unrouted nets' \
	    $$$$out/finish.log; then \
	    mkdir -p $$$$out/slew; ECO_TIMING_DEF=$$$$out/sbas_uplink.def ECO_TIMING_CORNER=typical ECO_OUT=$$$$out/slew \
	      FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc $(TIMING_RUN) scripts/eco_timing.tcl > $$$$out/slew_timing.log 2>&1; \
	    test -s $$$$out/slew/sbas_uplink_typical.spef || { echo "round $$$$round: no typical extraction"; break; }; \
	    SLEW_DEF=$$$$out/sbas_uplink.def SLEW_SPEF=$$$$out/slew/sbas_uplink_typical.spef SLEW_OUT=$$$$out/clock_slew.tsv \
	      FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc $(TIMING_RUN) flow/r1p5/clock_slew.tcl > $$$$out/clock_slew.log 2>&1; \
	    slew=$$$$?; grep -q '^clock slew' $$$$out/clock_slew.log \
	      || { echo "round $$$$round: the clock slew check gave no result"; tail -3 $$$$out/clock_slew.log; break; }; \
	    grep '^clock slew' $$$$out/clock_slew.log | sed 's/^/round '$$$$round': /'; \
	    if [ $$$$slew -eq 0 ]; then status=0; break; fi; \
	    test $$$$(tail -n +2 $$$$out/clock_slew.tsv | wc -l) -gt 0 || break; \
	    { cat $$$$out/avoid.tsv; tail -n +2 $$$$out/clock_slew.tsv | cut -f2 | sort -u | sed 's/$$$$/\t0\t0\t0/'; } \
	      > $$$$out/avoid_slew.tsv; avoid=$$$$out/avoid_slew.tsv; continue; \
	  fi; \
	  avoid=$$$$out/avoid.tsv; test -s $$$$avoid || break; \
	done; \
	if [ $$$$status -eq 0 ]; then \
	  cp $$$$out/sbas_uplink.def $$$$out/sbas_uplink.v $$$$out/spares.tsv $$$$out/used_spares.tsv $$$$out/scan_chains.tsv \
	    $$$$out/gds_inputs.txt build/r1p5/$(1)/change/ \
	  && python3 scripts/def_nets.py compare --start $(R1P5_START_$(1))/sbas_uplink.def \
	    --final build/r1p5/$(1)/change/sbas_uplink.def --new $$$$out/new_nets.txt --changed $$$$out/changed_nets.txt \
	    --removed $$$$out/removed_nets.txt --report build/r1p5/$(1)/change/nets_compare.tsv || status=1; fi; \
	echo "r1p5 $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee build/r1p5/$(1)/change/time.txt; \
	if [ $$$$status -ne 0 ]; then rm -f build/r1p5/$(1)/change/sbas_uplink.def; exit 1; fi

build/r1p5/$(1)/change/sbas_uplink.v: build/r1p5/$(1)/change/sbas_uplink.def
build/r1p5/$(1)/change/spares.tsv: build/r1p5/$(1)/change/sbas_uplink.def
build/r1p5/$(1)/change/scan_chains.tsv: build/r1p5/$(1)/change/sbas_uplink.def
build/r1p5/$(1)/change/used_spares.tsv: build/r1p5/$(1)/change/sbas_uplink.def

build/r1p5/$(1)/change/sbas_uplink.gds: build/r1p5/$(1)/change/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/r1p5/$(1)/change/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/r1p5/$(1)/change/merge_gds.log 2>&1 || { tail -20 build/r1p5/$(1)/change/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/r1p5/$(1)/change/merge_gds.log

build/r1p5/$(1)/change/timing.tsv: build/r1p5/$(1)/change/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call r1p1_timing,build/r1p5/$(1)/change,$$<,$(R1P1_SDC_$(1))/func.sdc)

# Sign-off holds clock pins to 150 ps at the typical corner; the stage checks that on its own extraction.
build/r1p5/$(1)/change/clock_slew.tsv: build/r1p5/$(1)/change/timing.tsv flow/r1p5/clock_slew.tcl
	SLEW_DEF=build/r1p5/$(1)/change/sbas_uplink.def SLEW_SPEF=build/r1p5/$(1)/change/sbas_uplink_typical.spef \
	  SLEW_OUT=$$@.new FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc $(TIMING_RUN) flow/r1p5/clock_slew.tcl \
	  > build/r1p5/$(1)/change/clock_slew.log 2>&1; status=$$$$?; grep '^clock slew' build/r1p5/$(1)/change/clock_slew.log \
	  || tail -5 build/r1p5/$(1)/change/clock_slew.log; test $$$$status -eq 0 && mv $$@.new $$@

build/r1p5/$(1)/change/macros.tsv: build/r1p5/$(1)/change/timing.tsv scripts/macro_timing.tcl
	$$(call r1p2_macro_timing,build/r1p5/$(1)/change,build/r1p5/$(1)/change/sbas_uplink.def,$(R1P1_SDC_$(1))/func.sdc,build/r1p5/$(1)/change)

r1p5-$(1): build/r1p5/$(1)/change/sbas_uplink.gds build/r1p5/$(1)/change/timing.tsv build/r1p5/$(1)/change/macros.tsv \
           build/r1p5/$(1)/change/clock_slew.tsv \
           r1p5-synth-$(1)
endef
$(foreach revision,$(R1P5_REVISIONS),$(eval $(call r1p5_revision,$(revision))))

# own checks of a 1.5 revision
# The chains are those of 1.4 with the five new flops, and the spares that the change left stay outside
# them, tied, as the 1.5 spare table lists them. The reset edge check fails on the routed 1.4 netlist and
# passes on the 1.5 one, and the three tests that 1.4 added pass on the 1.5 sources.
define r1p5_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/r1p5/$(1)/change/sbas_uplink.v \
	  SCAN_CHAINS=build/r1p5/$(1)/change/scan_chains.tsv SCAN_SPARES=build/r1p5/$(1)/change/spares.tsv \
	  > build/signoff_steps/r1p5_$(1)_scan.log 2>&1 || { echo "1.5 $(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory macro-shift-check MACRO_SHIFT_NETLIST=build/r1p5/$(1)/change/sbas_uplink.v \
	  MACRO_SHIFT_CHAINS=build/r1p5/$(1)/change/scan_chains.tsv MACRO_SHIFT_NAME=r1p5_$(1) \
	  > build/signoff_steps/r1p5_$(1)_macro_shift.log 2>&1 || { echo "1.5 $(1) macro clock check in shift: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=build/r1p5/$(1)/change/sbas_uplink.v \
	  > build/signoff_steps/r1p5_$(1)_reset.log 2>&1 || { echo "1.5 $(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=build/r1p5/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p5_$(1)_clock.log 2>&1 || { echo "1.5 $(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/r1p5/$(1)/change/sbas_uplink.def \
	  CHECK_SPARES=build/r1p5/$(1)/change/spares.tsv CHECK_USED=build/r1p5/$(1)/change/used_spares.tsv \
	  > build/signoff_steps/r1p5_$(1)_floorplan.log 2>&1 || { echo "1.5 $(1) floorplan check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco85-frozen-check ECO85_CHECK_DEF=build/r1p5/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p5_$(1)_frozen.log 2>&1 || { echo "1.5 $(1) macro and grid check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory r1p5-equivalence-$(1) \
	  > build/signoff_steps/r1p5_$(1)_equivalence.log 2>&1 || { echo "1.5 $(1) equivalence: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory r1p5-reset-edge-$(1) r1p5-reset-edge-layout-$(1) \
	  > build/signoff_steps/r1p5_$(1)_reset_edge.log 2>&1 || { echo "1.5 $(1) reset edge check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory r1p5-runs-$(1) \
	  > build/signoff_steps/r1p5_$(1)_runs.log 2>&1 || { echo "1.5 $(1) 1.4 bench runs: FAIL"; status=1; };
endef
