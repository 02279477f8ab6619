# Release 1.4: three port faults mended by a metal-only change on both routed 1.3 databases
#
# Each revision gets a copy of its 1.2 sources with the mend and the bench's three new runs, and that
# copy's synthesis is the reference netlist. One stage per revision makes the change on the revision's
# 1.3 layout with its spare cells, routes the nets whose pins changed with every other net held, splices
# that wiring into the layout and checks it.

R1P4_REVISIONS := base eco85
# The bench's three new tests. Sign-off takes twelve runs at most, so in the copy's design.json the first
# two run at the end of message_slots and core_reset, apply_reset runs at the end of apply_race, and
# test_mode_reset, which clocks both domains at 40 ns from the start, takes apply_reset's place.
R1P4_TESTS := message_deadline reset_read test_mode_reset
R1P4_RUN_OPTIONS := --run test_mode_reset --drop-run apply_reset
R1P4_BENCH_base := eco/port_faults/bench.patch
R1P4_BENCH_eco85 := eco/port_faults/bench_eco85.patch
R1P4_PATCHES_base := $(R1P2_PATCHES_base) eco/port_faults/rtl.patch $(R1P4_BENCH_base)
R1P4_PATCHES_eco85 := $(R1P2_PATCHES_eco85) eco/port_faults/rtl.patch $(R1P4_BENCH_eco85)
R1P4_START_base := build/r1p3/base/change
R1P4_START_eco85 := build/r1p3/eco85/change
R1P4_SIGNOFF_base := signoff/sbas_uplink_r1p4.toml
R1P4_SIGNOFF_eco85 := signoff/sbas_uplink_eco85_r1p4.toml
R1P4_SCRIPTS := $(ECO85_SCRIPTS) flow/r1p4/settings.tcl flow/r1p4/change.tcl flow/spare_change.tcl \
                flow/spare_change_end.tcl flow/r1p3/finish.tcl flow/held_route.tcl scripts/def_nets.py
R1P4_STARTS := eco/r1p3_finals.sha256
R1P4_LAYERS := met1-met4
R1P4_ROUNDS := 1 2 3
R1P4_PERIOD_base := 12.218
R1P4_PERIOD_eco85 := 11.764

.PHONY: r1p4 r1p4-sources r1p4-starts-check $(R1P4_REVISIONS:%=r1p4-%) $(R1P4_REVISIONS:%=r1p4-synth-%) \
        $(R1P4_REVISIONS:%=r1p4-sim-%) $(R1P4_REVISIONS:%=r1p4-runs-%) $(R1P4_REVISIONS:%=r1p4-equivalence-%)

r1p4: $(R1P4_REVISIONS:%=r1p4-%)
r1p4-sources: $(R1P4_REVISIONS:%=build/r1p4/%/src/design.json) $(R1P4_REVISIONS:%=build/r1p4/%/old/design.json)

# recorded starts
# Two builds of the 1.3 stages from clean agreed on these hashes (runs 33 and 34).
r1p4-starts-check: $(R1P4_START_base)/sbas_uplink.def $(R1P4_START_eco85)/sbas_uplink.def
	sha256sum --check $(R1P4_STARTS)

# the bench's new runs on a source copy: folder of the copy, period, outcome that each run must have
define r1p4_runs
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(1)/design.json > $(1)/files.f
	@$(MAKE) --no-print-directory sim SIM_FILES=$(1)/files.f SIM_OUT=$(1)/runs SIM_PERIOD=$(2) BENCH_RUNS="$(R1P4_TESTS)" \
	  > $(1)/runs.txt; cat $(1)/runs.txt
	@test "$$(grep -c ': $(3)' $(1)/runs.txt)" -eq $(words $(R1P4_TESTS)) \
	  || { echo "$(1): each new run must end in $(3)"; exit 1; }
	@for run in $(R1P4_TESTS); do \
	  grep -q '^BENCH $(if $(filter FAIL,$(3)),FAIL,PASS)$$' $(1)/runs/$$run.log \
	    || { echo "$(1): $$run did not finish its checks"; exit 1; }; done
endef

# revision, its folder
define r1p4_revision
build/r1p4/$(1)/sources.sha256: FORCE
	$$(call write_stamp,$(R1P4_PATCHES_$(1)) $(R1P1_SOURCES),$(R1P1_PERIOD_$(1)) $(R1P4_RUN_OPTIONS))

build/r1p4/$(1)/src/design.json: build/r1p4/$(1)/sources.sha256
	python3 scripts/eco_sources.py --out build/r1p4/$(1)/src $(R1P1_PERIOD_$(1)) $(R1P4_RUN_OPTIONS) \
	  $(R1P4_PATCHES_$(1)) > build/r1p4/$(1)/sources.log 2>&1 || { cat build/r1p4/$(1)/sources.log; exit 1; }

# The 1.3 sources with the new bench alone, on which the new runs must fail.
build/r1p4/$(1)/old/design.json: build/r1p4/$(1)/sources.sha256
	python3 scripts/eco_sources.py --out build/r1p4/$(1)/old $(R1P1_PERIOD_$(1)) $(R1P4_RUN_OPTIONS) \
	  $(R1P2_PATCHES_$(1)) $(R1P4_BENCH_$(1)) > build/r1p4/$(1)/old_sources.log 2>&1 \
	  || { cat build/r1p4/$(1)/old_sources.log; exit 1; }

r1p4-runs-$(1): build/r1p4/$(1)/src/design.json build/r1p4/$(1)/old/design.json
	$$(call r1p4_runs,build/r1p4/$(1)/old,$(R1P4_PERIOD_$(1)),FAIL)
	$$(call r1p4_runs,build/r1p4/$(1)/src,$(R1P4_PERIOD_$(1)),pass)

r1p4-synth-$(1): build/r1p4/$(1)/src/design.json
	@$$(MAKE) --no-print-directory synth DESIGN_JSON=$$< SYNTH_OUT=build/r1p4/$(1)/synth

r1p4-sim-$(1): build/r1p4/$(1)/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $$< > build/r1p4/$(1)/files.f
	@$$(MAKE) --no-print-directory sim SIM_FILES=build/r1p4/$(1)/files.f SIM_OUT=build/r1p4/$(1)/sim \
	  SIM_PERIOD=$(R1P4_PERIOD_$(1)) \
	  BENCH_RUNS="$$$$(python3 -c 'import json, sys; print(" ".join(a.replace("+test=", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$<)"

r1p4-equivalence-$(1): build/r1p4/$(1)/change/sbas_uplink.v
	@$$(MAKE) --no-print-directory equivalence DESIGN_JSON=build/r1p4/$(1)/src/design.json \
	  SYNTH_OUT=build/r1p4/$(1)/synth EQUIV_OUT=build/r1p4/$(1)/equivalence EQUIV_NETLIST=$$<

build/r1p4/$(1)/change/inputs.sha256: $(R1P4_START_$(1))/sbas_uplink.def $(R1P4_START_$(1))/spares.tsv $(ECO85_VIEWS) FORCE \
                                       | r1p4-starts-check
	$$(call write_stamp,$(R1P4_START_$(1))/sbas_uplink.def $(R1P4_START_$(1))/spares.tsv \
	  build/r1p1/$(1)/change/scan_chains.tsv $(ECO85_VIEWS) $(R1P4_SCRIPTS),$$(PNR_RUN) $(R1P4_LAYERS))

build/r1p4/$(1)/change/sbas_uplink.def: build/r1p4/$(1)/change/inputs.sha256
	@rm -rf build/r1p4/$(1)/rounds && mkdir -p build/r1p4/$(1)/rounds
	@start=$$$$(date +%s); avoid=; status=1; \
	for round in $(R1P4_ROUNDS); do \
	  out=build/r1p4/$(1)/rounds/$$$$round; mkdir -p $$$$out; \
	  ECO_START_DEF=$(R1P4_START_$(1))/sbas_uplink.def ECO_SPARES=$(R1P4_START_$(1))/spares.tsv \
	    ECO_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv ECO_OUT=$$$$out ECO_AVOID=$$$$avoid \
	    $$(PNR_RUN) flow/r1p4/change.tcl > $$$$out/log.txt 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/log.txt | tail -5; break; }; \
	  HELD_DEF=$$$$out/placed.def HELD_NETS=$$$$out/change_nets.txt HELD_OUT=$$$$out/held HELD_LAYERS=$(R1P4_LAYERS) \
	    HELD_BRIDGES=1 $$(PNR_RUN) flow/held_route.tcl > $$$$out/held.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$$$out/held.log | tail -5; break; }; \
	  python3 scripts/def_nets.py splice --into $$$$out/placed.def --source $$$$out/held/routed.def \
	    --nets $$$$out/change_nets.txt --out $$$$out/spliced.def || break; \
	  ECO_SPLICED_DEF=$$$$out/spliced.def ECO_NEW_NETS=$$$$out/change_nets.txt ECO_OUT=$$$$out ECO_AVOID=$$$$avoid \
	    $$(PNR_RUN) flow/r1p3/finish.tcl > $$$$out/finish.log 2>&1; \
	  grep -hE '^(change|scan|band|holding|core reset|spares passed|held route|spare finish)' $$$$out/log.txt \
	    $$$$out/held.log $$$$out/finish.log | sed 's/^/round '$$$$round': /'; \
	  if grep -q '^spare finish: .* 0 design rule violations around them, 0 antenna violations, 0 unrouted nets' \
	    $$$$out/finish.log; then status=0; break; fi; \
	  avoid=$$$$out/avoid.tsv; test -s $$$$avoid || break; \
	done; \
	if [ $$$$status -eq 0 ]; then \
	  cp $$$$out/sbas_uplink.def $$$$out/sbas_uplink.v $$$$out/spares.tsv $$$$out/used_spares.tsv $$$$out/scan_chains.tsv \
	    $$$$out/gds_inputs.txt build/r1p4/$(1)/change/ \
	  && python3 scripts/def_nets.py compare --start $(R1P4_START_$(1))/sbas_uplink.def \
	    --final build/r1p4/$(1)/change/sbas_uplink.def --new $$$$out/new_nets.txt --changed $$$$out/changed_nets.txt \
	    --removed $$$$out/removed_nets.txt --report build/r1p4/$(1)/change/nets_compare.tsv || status=1; fi; \
	echo "r1p4 $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee build/r1p4/$(1)/change/time.txt; \
	if [ $$$$status -ne 0 ]; then rm -f build/r1p4/$(1)/change/sbas_uplink.def; exit 1; fi

build/r1p4/$(1)/change/sbas_uplink.v: build/r1p4/$(1)/change/sbas_uplink.def
build/r1p4/$(1)/change/spares.tsv: build/r1p4/$(1)/change/sbas_uplink.def
build/r1p4/$(1)/change/scan_chains.tsv: build/r1p4/$(1)/change/sbas_uplink.def
build/r1p4/$(1)/change/used_spares.tsv: build/r1p4/$(1)/change/sbas_uplink.def

build/r1p4/$(1)/change/sbas_uplink.gds: build/r1p4/$(1)/change/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/r1p4/$(1)/change/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/r1p4/$(1)/change/merge_gds.log 2>&1 || { tail -20 build/r1p4/$(1)/change/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/r1p4/$(1)/change/merge_gds.log

build/r1p4/$(1)/change/timing.tsv: build/r1p4/$(1)/change/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call r1p1_timing,build/r1p4/$(1)/change,$$<,$(R1P1_SDC_$(1))/func.sdc)

build/r1p4/$(1)/change/macros.tsv: build/r1p4/$(1)/change/timing.tsv scripts/macro_timing.tcl
	$$(call r1p2_macro_timing,build/r1p4/$(1)/change,build/r1p4/$(1)/change/sbas_uplink.def,$(R1P1_SDC_$(1))/func.sdc,build/r1p4/$(1)/change)

r1p4-$(1): build/r1p4/$(1)/change/sbas_uplink.gds build/r1p4/$(1)/change/timing.tsv build/r1p4/$(1)/change/macros.tsv \
           r1p4-synth-$(1)
endef
$(foreach revision,$(R1P4_REVISIONS),$(eval $(call r1p4_revision,$(revision))))

# own checks of a 1.4 revision
# The chains are those of 1.1 with the two new flops, and the spares that the change left stay outside
# them, tied, as the 1.4 spare table lists them.
define r1p4_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/r1p4/$(1)/change/sbas_uplink.v \
	  SCAN_CHAINS=build/r1p4/$(1)/change/scan_chains.tsv SCAN_SPARES=build/r1p4/$(1)/change/spares.tsv \
	  > build/signoff_steps/r1p4_$(1)_scan.log 2>&1 || { echo "1.4 $(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory macro-shift-check MACRO_SHIFT_NETLIST=build/r1p4/$(1)/change/sbas_uplink.v \
	  MACRO_SHIFT_CHAINS=build/r1p4/$(1)/change/scan_chains.tsv MACRO_SHIFT_NAME=r1p4_$(1) \
	  > build/signoff_steps/r1p4_$(1)_macro_shift.log 2>&1 || { echo "1.4 $(1) macro clock check in shift: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=build/r1p4/$(1)/change/sbas_uplink.v \
	  > build/signoff_steps/r1p4_$(1)_reset.log 2>&1 || { echo "1.4 $(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=build/r1p4/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p4_$(1)_clock.log 2>&1 || { echo "1.4 $(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/r1p4/$(1)/change/sbas_uplink.def \
	  CHECK_SPARES=build/r1p4/$(1)/change/spares.tsv CHECK_USED=build/r1p4/$(1)/change/used_spares.tsv \
	  > build/signoff_steps/r1p4_$(1)_floorplan.log 2>&1 || { echo "1.4 $(1) floorplan check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco85-frozen-check ECO85_CHECK_DEF=build/r1p4/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p4_$(1)_frozen.log 2>&1 || { echo "1.4 $(1) macro and grid check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory r1p4-equivalence-$(1) \
	  > build/signoff_steps/r1p4_$(1)_equivalence.log 2>&1 || { echo "1.4 $(1) equivalence: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory r1p4-runs-$(1) \
	  > build/signoff_steps/r1p4_$(1)_runs.log 2>&1 || { echo "1.4 $(1) new bench runs: FAIL"; status=1; };
endef
