# Release 1.1: functional ECO on both routed 1.0 databases
#
# Each revision gets a copy of the sources with the change order's patches, and that copy's synthesis is
# the reference netlist. One ECO stage per revision then makes the same change on the revision's 1.0
# database by query. The 1.0 databases must come out of the build exactly as released, since they are the
# starts of the ECO.

R1P1_REVISIONS := base eco85
R1P1_PATCHES_base := $(sort $(wildcard eco/identification/*.patch))
R1P1_PATCHES_eco85 := $(R1P1_PATCHES_base) $(sort $(wildcard eco/rates85/*.patch))
R1P1_PERIOD_base :=
R1P1_PERIOD_eco85 := --period core_clk=11.764
R1P1_START_base := build/final
R1P1_START_eco85 := build/eco85/$(ECO85_LAST)
R1P1_SDC_base := constraints
R1P1_SDC_eco85 := constraints/eco85
R1P1_SIGNOFF_base := signoff/sbas_uplink_r1p1.toml
R1P1_SIGNOFF_eco85 := signoff/sbas_uplink_eco85_r1p1.toml

R1P1_SOURCES := design.json scripts/eco_sources.py $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f))
R1P1_SCRIPTS := $(ECO85_SCRIPTS) flow/r1p1/settings.tcl flow/r1p1/change.tcl
R1P1_CHAINS := build/global_place/scan_chains.tsv
R1P1_TIMING_CORNERS := slow typical fast
R1P1_STARTS := eco/starts.sha256

.PHONY: r1p1 r1p1-sources r1p1-starts-check $(R1P1_REVISIONS:%=r1p1-%) $(R1P1_REVISIONS:%=r1p1-synth-%) \
        $(R1P1_REVISIONS:%=r1p1-sim-%) $(R1P1_REVISIONS:%=r1p1-equivalence-%)

r1p1: $(R1P1_REVISIONS:%=r1p1-%)
r1p1-sources: $(R1P1_REVISIONS:%=build/r1p1/%/src/design.json)

# released starts
# The committed hashes are those of the 1.0 release build. A start that differs stops the ECO.
r1p1-starts-check: $(R1P1_START_base)/sbas_uplink.def $(R1P1_START_eco85)/sbas_uplink.def
	sha256sum --check $(R1P1_STARTS)

# timing of a layout at each corner, each in a session of its own: folder, DEF, SDC
define r1p1_timing
	@mkdir -p $(1)
	@status=0; for corner in $(R1P1_TIMING_CORNERS); do \
	  ECO_TIMING_DEF=$(2) ECO_TIMING_CORNER=$$corner ECO_OUT=$(1) FLOW_SDC=$(3) $(TIMING_RUN) scripts/eco_timing.tcl \
	    > $(1)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(slack|pass|FAIL)' $(1)/timing_$$corner.log || tail -5 $(1)/timing_$$corner.log; \
	done; \
	head -1 $(1)/slack_slow.tsv > $@.new && for corner in $(R1P1_TIMING_CORNERS); do \
	  tail -n +2 $(1)/slack_$$corner.tsv >> $@.new || status=1; done; \
	mv $@.new $@; exit $$status
endef

# revision, its folder
define r1p1_revision
build/r1p1/$(1)/sources.sha256: FORCE
	$$(call write_stamp,$(R1P1_PATCHES_$(1)) $(R1P1_SOURCES),$(R1P1_PERIOD_$(1)))

build/r1p1/$(1)/src/design.json: build/r1p1/$(1)/sources.sha256
	python3 scripts/eco_sources.py --out build/r1p1/$(1)/src $(R1P1_PERIOD_$(1)) $(R1P1_PATCHES_$(1)) \
	  > build/r1p1/$(1)/sources.log 2>&1 || { cat build/r1p1/$(1)/sources.log; exit 1; }

# Synthesis of the copy runs in a make of its own, whose SYNTH_OUT owns the netlist's rule.
r1p1-synth-$(1): build/r1p1/$(1)/src/design.json
	@$$(MAKE) --no-print-directory synth DESIGN_JSON=$$< SYNTH_OUT=build/r1p1/$(1)/synth

# the copy's bench in the four-state simulator, at the copy's core period
r1p1-sim-$(1): build/r1p1/$(1)/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $$< > build/r1p1/$(1)/files.f
	@$$(MAKE) --no-print-directory sim SIM_FILES=build/r1p1/$(1)/files.f SIM_OUT=build/r1p1/$(1)/sim \
	  SIM_PERIOD=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$<)

r1p1-equivalence-$(1): build/r1p1/$(1)/change/sbas_uplink.v
	@$$(MAKE) --no-print-directory equivalence DESIGN_JSON=build/r1p1/$(1)/src/design.json \
	  SYNTH_OUT=build/r1p1/$(1)/synth EQUIV_OUT=build/r1p1/$(1)/eqcheck EQUIV_NETLIST=$$<

build/r1p1/$(1)/start_timing/timing.tsv: $(R1P1_START_$(1))/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS) \
                                          | r1p1-starts-check
	$$(call r1p1_timing,build/r1p1/$(1)/start_timing,$$<,$(R1P1_SDC_$(1))/func.sdc)

build/r1p1/$(1)/change/inputs.sha256: $(R1P1_START_$(1))/sbas_uplink.def r1p1-synth-$(1) \
                                       build/r1p1/$(1)/start_timing/timing.tsv $(ECO85_VIEWS) FORCE | r1p1-starts-check
	$$(call write_stamp,$(R1P1_START_$(1))/sbas_uplink.def build/r1p1/$(1)/synth/sbas_uplink.v \
	  build/r1p1/$(1)/start_timing/*.spef $(R1P1_CHAINS) $(ECO85_VIEWS) $(ECO85_CONSTRAINTS) $(R1P1_SCRIPTS),\
	  $$(PNR_RUN) $$(ECO_HOLD_OPTIONS))

build/r1p1/$(1)/change/sbas_uplink.def: build/r1p1/$(1)/change/inputs.sha256
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	ECO_START_DEF=$(R1P1_START_$(1))/sbas_uplink.def ECO_REFERENCE=build/r1p1/$(1)/synth/sbas_uplink.v \
	  ECO_PARASITICS=build/r1p1/$(1)/start_timing ECO_CHAINS=$(R1P1_CHAINS) ECO_OUT=build/r1p1/$(1)/change \
	  FLOW_SDC=$(R1P1_SDC_$(1))/func.sdc ECO_HOLD_OPTIONS="$$(ECO_HOLD_OPTIONS)" \
	  $$(PNR_RUN) flow/r1p1/change.tcl > build/r1p1/$(1)/change/log.txt 2>&1; \
	  status=$$$$?; \
	echo "r1p1 $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee build/r1p1/$(1)/change/time.txt; \
	if [ $$$$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' build/r1p1/$(1)/change/log.txt | tail -5; exit 1; fi

build/r1p1/$(1)/change/sbas_uplink.v build/r1p1/$(1)/change/scan_chains.tsv: build/r1p1/$(1)/change/sbas_uplink.def

build/r1p1/$(1)/change/sbas_uplink.gds: build/r1p1/$(1)/change/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/r1p1/$(1)/change/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/r1p1/$(1)/change/merge_gds.log 2>&1 || { tail -20 build/r1p1/$(1)/change/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/r1p1/$(1)/change/merge_gds.log

build/r1p1/$(1)/change/timing.tsv: build/r1p1/$(1)/change/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call r1p1_timing,build/r1p1/$(1)/change,$$<,$(R1P1_SDC_$(1))/func.sdc)

r1p1-$(1): build/r1p1/$(1)/change/sbas_uplink.gds build/r1p1/$(1)/change/timing.tsv
endef
$(foreach revision,$(R1P1_REVISIONS),$(eval $(call r1p1_revision,$(revision))))

# own checks of a 1.1 revision
# As for 1.0, with the stage's own chain table, and the macros and met4 supply wires compared with the
# revision's 1.0 database.
define r1p1_checks
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/r1p1/$(1)/change/sbas_uplink.v \
	  SCAN_CHAINS=build/r1p1/$(1)/change/scan_chains.tsv > build/signoff_steps/r1p1_$(1)_scan.log 2>&1 \
	  || { echo "1.1 $(1) scan shift check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-check RESET_DESIGN=build/r1p1/$(1)/change/sbas_uplink.v \
	  > build/signoff_steps/r1p1_$(1)_reset.log 2>&1 || { echo "1.1 $(1) reset check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=build/r1p1/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p1_$(1)_clock.log 2>&1 || { echo "1.1 $(1) clock report: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/r1p1/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p1_$(1)_floorplan.log 2>&1 || { echo "1.1 $(1) floorplan check: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory eco85-frozen-check ECO85_CHECK_DEF=build/r1p1/$(1)/change/sbas_uplink.def \
	  > build/signoff_steps/r1p1_$(1)_frozen.log 2>&1 || { echo "1.1 $(1) macro and grid check: FAIL"; status=1; };
endef
