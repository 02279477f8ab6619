# Release 1.3: spare-cell groups on both routed 1.2 databases
#
# No source changes, so each revision keeps its 1.2 sources, reference netlist and chains. One stage per
# revision places the groups, routes their tie nets with every other net held, splices that wiring into
# the layout and checks it. A round whose tie wiring breaks a design rule is followed by another that
# avoids the spares nearest to each violation.

R1P3_REVISIONS := base eco85
R1P3_START_base := build/r1p2/base/change
R1P3_START_eco85 := build/r1p2/eco85/change
R1P3_SIGNOFF_base := signoff/sbas_uplink_r1p3.toml
R1P3_SIGNOFF_eco85 := signoff/sbas_uplink_eco85_r1p3.toml
R1P3_SCRIPTS := $(ECO85_SCRIPTS) flow/r1p3/settings.tcl flow/r1p3/spares.tcl flow/r1p3/finish.tcl flow/held_route.tcl \
                scripts/spare_plan.py scripts/spare_sites.py scripts/def_nets.py
R1P3_STARTS := eco/r1p2_finals.sha256
R1P3_ROUNDS := 1 2 3
# The tie nets are short and stay below met3, so that met3 to met5 can be held in sign-off.
R1P3_LAYERS := met1-met2

.PHONY: r1p3 r1p3-starts-check $(R1P3_REVISIONS:%=r1p3-%) $(R1P3_REVISIONS:%=r1p3-equivalence-%)

r1p3: $(R1P3_REVISIONS:%=r1p3-%)

# recorded starts
# Two builds of the 1.2 stages from clean agreed on these hashes (runs 28 and 29).
r1p3-starts-check: $(R1P3_START_base)/sbas_uplink.def $(R1P3_START_eco85)/sbas_uplink.def
	sha256sum --check $(R1P3_STARTS)

# revision, its folder
define r1p3_revision
build/r1p3/$(1)/change/inputs.sha256: $(R1P3_START_$(1))/sbas_uplink.def $(R1P3_START_$(1))/timing.tsv $(ECO85_VIEWS) FORCE \
                                       | r1p3-starts-check
	$$(call write_stamp,$(R1P3_START_$(1))/sbas_uplink.def $(R1P3_START_$(1))/*.spef $(ECO85_VIEWS) \
	  $(ECO85_CONSTRAINTS) $(R1P3_SCRIPTS),$$(PNR_RUN))

build/r1p3/$(1)/change/sbas_uplink.def: build/r1p3/$(1)/change/inputs.sha256
	@rm -rf build/r1p3/$(1)/rounds && mkdir -p build/r1p3/$(1)/rounds
	@start=$$$$(date +%s); avoid=; status=1; \
	for round in $(R1P3_ROUNDS); do \
	  out=build/r1p3/$(1)/rounds/$$$$round; mkdir -p $$$$out; \
	  ECO_START_DEF=$(R1P3_START_$(1))/sbas_uplink.def ECO_PARASITICS=$(R1P3_START_$(1)) ECO_OUT=$$$$out \
	    ECO_AVOID=$$$$avoid FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc $$(PNR_RUN) flow/r1p3/spares.tcl > $$$$out/log.txt 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/log.txt | tail -5; break; }; \
	  HELD_DEF=$$$$out/placed.def HELD_NETS=$$$$out/tie_nets.txt HELD_OUT=$$$$out/held HELD_LAYERS=$(R1P3_LAYERS) \
	    $$(PNR_RUN) flow/held_route.tcl > $$$$out/held.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/held.log | tail -5; break; }; \
	  python3 scripts/def_nets.py splice --into $$$$out/placed.def --source $$$$out/held/routed.def \
	    --nets $$$$out/tie_nets.txt --out $$$$out/spliced.def || break; \
	  ECO_SPLICED_DEF=$$$$out/spliced.def ECO_NEW_NETS=$$$$out/tie_nets.txt ECO_OUT=$$$$out ECO_AVOID=$$$$avoid \
	    $$(PNR_RUN) flow/r1p3/finish.tcl > $$$$out/finish.log 2>&1; \
	  grep -E '^spares? (sites|finish|placed)' $$$$out/log.txt $$$$out/finish.log | sed 's/^[^:]*://; s/^/round '$$$$round': /'; \
	  if grep -q '^spare finish: .* 0 design rule violations around them, 0 antenna violations, 0 unrouted nets' $$$$out/finish.log; then \
	    status=0; break; fi; \
	  avoid=$$$$out/avoid.tsv; test -s $$$$avoid || break; \
	done; \
	if [ $$$$status -eq 0 ]; then \
	  cp $$$$out/sbas_uplink.def $$$$out/sbas_uplink.v $$$$out/spares.tsv $$$$out/gds_inputs.txt $$$$out/report.tsv build/r1p3/$(1)/change/ \
	  && python3 scripts/def_nets.py compare --start $(R1P3_START_$(1))/sbas_uplink.def --final build/r1p3/$(1)/change/sbas_uplink.def \
	    --new $$$$out/tie_nets.txt --report build/r1p3/$(1)/change/nets_compare.tsv || status=1; fi; \
	echo "r1p3 $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee build/r1p3/$(1)/change/time.txt; \
	if [ $$$$status -ne 0 ]; then rm -f build/r1p3/$(1)/change/sbas_uplink.def; exit 1; fi

build/r1p3/$(1)/change/sbas_uplink.v: build/r1p3/$(1)/change/sbas_uplink.def
build/r1p3/$(1)/change/spares.tsv: build/r1p3/$(1)/change/sbas_uplink.def

build/r1p3/$(1)/change/sbas_uplink.gds: build/r1p3/$(1)/change/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/r1p3/$(1)/change/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/r1p3/$(1)/change/merge_gds.log 2>&1 || { tail -20 build/r1p3/$(1)/change/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/r1p3/$(1)/change/merge_gds.log

build/r1p3/$(1)/change/timing.tsv: build/r1p3/$(1)/change/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call r1p1_timing,build/r1p3/$(1)/change,$$<,$(R1P1_SDC_$(1))/func.sdc)

build/r1p3/$(1)/change/macros.tsv: build/r1p3/$(1)/change/timing.tsv scripts/macro_timing.tcl
	$$(call r1p2_macro_timing,build/r1p3/$(1)/change,build/r1p3/$(1)/change/sbas_uplink.def,$(R1P1_SDC_$(1))/func.sdc,build/r1p3/$(1)/change)

r1p3-$(1): build/r1p3/$(1)/change/sbas_uplink.gds build/r1p3/$(1)/change/timing.tsv build/r1p3/$(1)/change/macros.tsv

# The flow's equivalence proof of the 1.3 netlist against the revision's 1.2 sources, whose synthesis the
# 1.2 stage made. The spares are not in the RTL.
r1p3-equivalence-$(1): build/r1p3/$(1)/change/sbas_uplink.v
	@$$(MAKE) --no-print-directory equivalence DESIGN_JSON=build/r1p2/$(1)/src/design.json \
	  SYNTH_OUT=build/r1p2/$(1)/synth EQUIV_OUT=build/r1p3/$(1)/eqcheck EQUIV_NETLIST=$$<
endef
$(foreach revision,$(R1P3_REVISIONS),$(eval $(call r1p3_revision,$(revision))))

# own checks of a 1.3 revision
# The chains are those of 1.1; the spare flops stay outside them, tied, as the spare table lists them.
define r1p3_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/r1p3/$(1)/change/sbas_uplink.v \
	  SCAN_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv SCAN_SPARES=build/r1p3/$(1)/change/spares.tsv \
	  > build/signoff_steps/r1p3_$(1)_scan.log 2>&1 || { echo "1.3 $(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory macro-shift-check MACRO_SHIFT_NETLIST=build/r1p3/$(1)/change/sbas_uplink.v \
	  MACRO_SHIFT_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv MACRO_SHIFT_NAME=r1p3_$(1) \
	  > build/signoff_steps/r1p3_$(1)_macro_shift.log 2>&1 || { echo "1.3 $(1) macro clock check in shift: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=build/r1p3/$(1)/change/sbas_uplink.v \
	  > build/signoff_steps/r1p3_$(1)_reset.log 2>&1 || { echo "1.3 $(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=build/r1p3/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p3_$(1)_clock.log 2>&1 || { echo "1.3 $(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/r1p3/$(1)/change/sbas_uplink.def \
	  CHECK_SPARES=build/r1p3/$(1)/change/spares.tsv \
	  > build/signoff_steps/r1p3_$(1)_floorplan.log 2>&1 || { echo "1.3 $(1) floorplan and spare check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco85-frozen-check ECO85_CHECK_DEF=build/r1p3/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p3_$(1)_frozen.log 2>&1 || { echo "1.3 $(1) macro and grid check: FAIL"; status=1; };
endef
