# Release 1.2: power recovery ECO on both routed 1.1 databases
#
# Each SRAM wrapper clocks its macro through a clock gate of its own. Each revision gets a copy of the
# sources with the 1.1 patches and this change's patch, and that copy's synthesis is the reference
# netlist. One ECO stage per revision makes the change on the revision's 1.1 database by query. The 1.1
# databases must come out of the build as recorded, since they are the starts of the ECO.

R1P2_REVISIONS := base eco85
R1P2_PATCHES_base := $(R1P1_PATCHES_base) $(sort $(wildcard eco/macro_clocks/*.patch))
R1P2_PATCHES_eco85 := $(R1P1_PATCHES_eco85) $(sort $(wildcard eco/macro_clocks/*.patch))
R1P2_START_base := build/r1p1/base/change
R1P2_START_eco85 := build/r1p1/eco85/change
R1P2_SIGNOFF_base := signoff/sbas_uplink_r1p2.toml
R1P2_SIGNOFF_eco85 := signoff/sbas_uplink_eco85_r1p2.toml
R1P2_SCRIPTS := $(ECO85_SCRIPTS) flow/r1p2/settings.tcl flow/r1p2/change.tcl
R1P2_STARTS := eco/r1p1_finals.sha256

.PHONY: r1p2 r1p2-sources r1p2-starts-check $(R1P2_REVISIONS:%=r1p2-%) $(R1P2_REVISIONS:%=r1p2-synth-%) \
        $(R1P2_REVISIONS:%=r1p2-sim-%) $(R1P2_REVISIONS:%=r1p2-equivalence-%)

r1p2: $(R1P2_REVISIONS:%=r1p2-%)
r1p2-sources: $(R1P2_REVISIONS:%=build/r1p2/%/src/design.json)

# recorded starts
# The committed hashes are those on which two builds of the 1.1 stages from clean agreed. A start that
# differs stops the ECO.
r1p2-starts-check: $(R1P2_START_base)/sbas_uplink.def $(R1P2_START_eco85)/sbas_uplink.def
	sha256sum --check $(R1P2_STARTS)

# SRAM timing of a layout at each corner, each in a session of its own, on the parasitics that the
# layout's timing step extracted: folder, DEF, SDC, folder of the parasitics
define r1p2_macro_timing
	@mkdir -p $(1)
	@status=0; for corner in $(R1P1_TIMING_CORNERS); do \
	  ECO_TIMING_DEF=$(2) ECO_TIMING_CORNER=$$corner ECO_OUT=$(1) ECO_SPEF_DIR=$(4) FLOW_SDC=$(3) \
	    $(TIMING_RUN) scripts/macro_timing.tcl > $(1)/macro_$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)' $(1)/macro_$$corner.log || tail -5 $(1)/macro_$$corner.log; \
	done; \
	head -1 $(1)/macro_slow.tsv > $@.new && for corner in $(R1P1_TIMING_CORNERS); do \
	  tail -n +2 $(1)/macro_$$corner.tsv >> $@.new || status=1; done; \
	mv $@.new $@; exit $$status
endef

# revision, its folder
define r1p2_revision
build/r1p2/$(1)/sources.sha256: FORCE
	$$(call write_stamp,$(R1P2_PATCHES_$(1)) $(R1P1_SOURCES),$(R1P1_PERIOD_$(1)))

build/r1p2/$(1)/src/design.json: build/r1p2/$(1)/sources.sha256
	python3 scripts/eco_sources.py --out build/r1p2/$(1)/src $(R1P1_PERIOD_$(1)) $(R1P2_PATCHES_$(1)) \
	  > build/r1p2/$(1)/sources.log 2>&1 || { cat build/r1p2/$(1)/sources.log; exit 1; }

r1p2-synth-$(1): build/r1p2/$(1)/src/design.json
	@$$(MAKE) --no-print-directory synth DESIGN_JSON=$$< SYNTH_OUT=build/r1p2/$(1)/synth

r1p2-sim-$(1): build/r1p2/$(1)/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $$< > build/r1p2/$(1)/files.f
	@$$(MAKE) --no-print-directory sim SIM_FILES=build/r1p2/$(1)/files.f SIM_OUT=build/r1p2/$(1)/sim \
	  SIM_PERIOD=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$<)

r1p2-equivalence-$(1): build/r1p2/$(1)/change/sbas_uplink.v
	@$$(MAKE) --no-print-directory equivalence DESIGN_JSON=build/r1p2/$(1)/src/design.json \
	  SYNTH_OUT=build/r1p2/$(1)/synth EQUIV_OUT=build/r1p2/$(1)/eqcheck EQUIV_NETLIST=$$<

# The start's parasitics are those that the 1.1 timing step extracted from it at each corner.
build/r1p2/$(1)/start_macros.tsv: $(R1P2_START_$(1))/timing.tsv scripts/macro_timing.tcl | r1p2-starts-check
	$$(call r1p2_macro_timing,build/r1p2/$(1)/start_timing,$(R1P2_START_$(1))/sbas_uplink.def,$(R1P1_SDC_$(1))/func.sdc,$(R1P2_START_$(1)))

build/r1p2/$(1)/change/inputs.sha256: $(R1P2_START_$(1))/sbas_uplink.def r1p2-synth-$(1) \
                                       $(R1P2_START_$(1))/timing.tsv build/r1p2/$(1)/start_macros.tsv $(ECO85_VIEWS) FORCE \
                                       | r1p2-starts-check
	$$(call write_stamp,$(R1P2_START_$(1))/sbas_uplink.def build/r1p2/$(1)/synth/sbas_uplink.v \
	  $(R1P2_START_$(1))/*.spef $(ECO85_VIEWS) $(ECO85_CONSTRAINTS) $(R1P2_SCRIPTS),\
	  $$(PNR_RUN) $$(ECO_HOLD_OPTIONS))

build/r1p2/$(1)/change/sbas_uplink.def: build/r1p2/$(1)/change/inputs.sha256
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	ECO_START_DEF=$(R1P2_START_$(1))/sbas_uplink.def ECO_REFERENCE=build/r1p2/$(1)/synth/sbas_uplink.v \
	  ECO_PARASITICS=$(R1P2_START_$(1)) ECO_OUT=build/r1p2/$(1)/change \
	  FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc ECO_HOLD_OPTIONS="$$(ECO_HOLD_OPTIONS)" \
	  $$(PNR_RUN) flow/r1p2/change.tcl > build/r1p2/$(1)/change/log.txt 2>&1; \
	  status=$$$$?; \
	echo "r1p2 $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee build/r1p2/$(1)/change/time.txt; \
	if [ $$$$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' build/r1p2/$(1)/change/log.txt | tail -5; exit 1; fi

build/r1p2/$(1)/change/sbas_uplink.v: build/r1p2/$(1)/change/sbas_uplink.def

build/r1p2/$(1)/change/sbas_uplink.gds: build/r1p2/$(1)/change/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/r1p2/$(1)/change/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/r1p2/$(1)/change/merge_gds.log 2>&1 || { tail -20 build/r1p2/$(1)/change/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/r1p2/$(1)/change/merge_gds.log

build/r1p2/$(1)/change/timing.tsv: build/r1p2/$(1)/change/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call r1p1_timing,build/r1p2/$(1)/change,$$<,$(R1P1_SDC_$(1))/func.sdc)

build/r1p2/$(1)/change/macros.tsv: build/r1p2/$(1)/change/timing.tsv scripts/macro_timing.tcl
	$$(call r1p2_macro_timing,build/r1p2/$(1)/change,build/r1p2/$(1)/change/sbas_uplink.def,$(R1P1_SDC_$(1))/func.sdc,build/r1p2/$(1)/change)

r1p2-$(1): build/r1p2/$(1)/change/sbas_uplink.gds build/r1p2/$(1)/change/timing.tsv build/r1p2/$(1)/change/macros.tsv
endef
$(foreach revision,$(R1P2_REVISIONS),$(eval $(call r1p2_revision,$(revision))))

# own checks of a 1.2 revision
# As for 1.1, and the macros' clocks must stop in scan shift. No flop is added or removed, so the
# revision's 1.1 chain table stands.
define r1p2_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/r1p2/$(1)/change/sbas_uplink.v \
	  SCAN_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv > build/signoff_steps/r1p2_$(1)_scan.log 2>&1 \
	  || { echo "1.2 $(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory macro-shift-check MACRO_SHIFT_NETLIST=build/r1p2/$(1)/change/sbas_uplink.v \
	  MACRO_SHIFT_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv MACRO_SHIFT_NAME=r1p2_$(1) \
	  > build/signoff_steps/r1p2_$(1)_macro_shift.log 2>&1 || { echo "1.2 $(1) macro clock check in shift: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=build/r1p2/$(1)/change/sbas_uplink.v \
	  > build/signoff_steps/r1p2_$(1)_reset.log 2>&1 || { echo "1.2 $(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=build/r1p2/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p2_$(1)_clock.log 2>&1 || { echo "1.2 $(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/r1p2/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p2_$(1)_floorplan.log 2>&1 || { echo "1.2 $(1) floorplan check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco85-frozen-check ECO85_CHECK_DEF=build/r1p2/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p2_$(1)_frozen.log 2>&1 || { echo "1.2 $(1) macro and grid check: FAIL"; status=1; };
endef
