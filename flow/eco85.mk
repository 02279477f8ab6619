# 85 MHz timing ECO on the routed base
#
# Round 0 is the base itself, signed off at 11.764 ns. Each later round is a layout stage on the previous
# round's DEF and on the parasitics that sign-off extracted from it, so every round is followed by a
# sign-off run that also feeds the next one.

ECO85_BASE_DEF := build/final/sbas_uplink.def
ECO85_ROUNDS := 1
ECO85_LAST := round$(lastword $(ECO85_ROUNDS))

ECO85_SCRIPTS := $(LAYOUT_SCRIPTS) flow/eco85/settings.tcl flow/eco85/common.tcl
ECO85_CONSTRAINTS := $(wildcard constraints/eco85/*.sdc) $(CONSTRAINTS)
ECO85_VIEWS := $(MACRO_LIBS) $(ANTENNA_LEFS) $(ROUTING_CELL_LEF)
# Rounds repair and are judged in the functional mode at 85 MHz. The flow constraints leave scan_en free
# and bound it into the hclk registers, which no sign-off mode times, and that bound misses by 0.3 ns on
# the frozen base, so repair would spend the budget there.
ECO85_ENV = ECO_BASE_DEF=$(ECO85_BASE_DEF) FLOW_SDC=constraints/eco85/func.sdc ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"

ECO85_SIGNOFF := signoff/sbas_uplink_eco85.toml
ECO85_SIGNOFF_INPUTS := $(ECO85_SIGNOFF) signoff/sbas_uplink.limits.toml signoff/sbas_uplink.power.toml \
                        $(ECO85_CONSTRAINTS) $(ANTENNA_LEFS)
ECO85_SIGNOFF_THREADS := 4
# The base is the frozen start itself, so round 0 leaves out what compares with it. The goals of the
# locked limits need the bench's figures, so a round runs the bench too.
ECO85_CHECKS_round0 := parasitics,slack,electrical,clocks
$(foreach round,$(ECO85_ROUNDS),$(eval ECO85_CHECKS_round$(round) := parasitics,slack,electrical,clocks,routing,antenna,frozen,placement,bench,goals))

.PHONY: eco85 eco85-check eco85-reroute-check eco85-frozen-check test-eco85-frozen-check

eco85: build/eco85/$(ECO85_LAST)/sbas_uplink.gds build/eco85/$(ECO85_LAST)/timing.tsv eco85-frozen-check

# layout stage of one ECO script: round or check, script, start DEF, sign-off's parasitics of that DEF
define eco85_stage
	@mkdir -p build/eco85/$(1)
	@start=$$(date +%s); \
	$(ECO85_ENV) ECO_START_DEF=$(3) ECO_PARASITICS=$(4) ECO_OUT=build/eco85/$(1) \
	  $(PNR_RUN) $(2) > build/eco85/$(1)/log.txt 2>&1; status=$$?; \
	echo "eco85 $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee build/eco85/$(1)/time.txt; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' build/eco85/$(1)/log.txt | tail -5; exit 1; fi
endef

# timing of a round at each corner
# Each corner is extracted and timed in a session of its own, as sign-off does it, and all three run
# before the stage is judged.
ECO85_TIMING_CORNERS := slow typical fast

define eco85_timing
	@status=0; for corner in $(ECO85_TIMING_CORNERS); do \
	  ECO_TIMING_DEF=build/eco85/$(1)/sbas_uplink.def ECO_TIMING_CORNER=$$corner ECO_OUT=build/eco85/$(1) \
	    FLOW_SDC=constraints/eco85/func.sdc $(TIMING_RUN) scripts/eco_timing.tcl \
	    > build/eco85/$(1)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(slack|pass|FAIL)' build/eco85/$(1)/timing_$$corner.log || tail -5 build/eco85/$(1)/timing_$$corner.log; \
	done; \
	head -1 build/eco85/$(1)/slack_slow.tsv > $@.new && for corner in $(ECO85_TIMING_CORNERS); do \
	  tail -n +2 build/eco85/$(1)/slack_$$corner.tsv >> $@.new || status=1; done; \
	mv $@.new $@; exit $$status
endef

# sign-off of a round, with the checks that ECO85_CHECKS_ROUND names
# The run passes as a stage once its parasitics check has passed, since the next round needs only those.
# Its verdict is kept beside the round, and eco85-check judges it.
define eco85_signoff
	@mkdir -p build/eco85/$(1)
	@start=$$(date +%s); \
	signoff run $(ECO85_SIGNOFF) -D round=$(1) --only $(ECO85_CHECKS_$(1)) --out build/signoff_eco85_$(1) -j $(ECO85_SIGNOFF_THREADS) \
	  > build/eco85/$(1)/signoff.log 2>&1; status=$$?; \
	echo "sign-off of $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee build/eco85/$(1)/signoff_time.txt; \
	echo $$status > build/eco85/$(1)/signoff_status.txt; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/eco85/$(1)/signoff.log
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  build/signoff_eco85_$(1)/report.json || { echo "sign-off of $(1) gave no parasitics"; rm -f build/signoff_eco85_$(1)/report.json; exit 1; }
endef

# round 0
build/eco85/round0/sbas_uplink.def: $(ECO85_BASE_DEF) build/final/sbas_uplink.v build/final/sbas_uplink.gds
	@mkdir -p $(@D)
	cp build/final/sbas_uplink.v build/final/sbas_uplink.gds $(@D)/
	cp $(ECO85_BASE_DEF) $@

build/eco85/round0/sbas_uplink.v build/eco85/round0/sbas_uplink.gds: build/eco85/round0/sbas_uplink.def

# ECO rounds
# round number, previous round
define eco85_round
build/eco85/round$(1)/inputs.sha256: build/eco85/round$(2)/sbas_uplink.def build/signoff_eco85_round$(2)/report.json \
                                      $(ECO85_VIEWS) FORCE
	$$(call write_stamp,build/eco85/round$(2)/sbas_uplink.def build/signoff_eco85_round$(2)/parasitics/*.spef \
	  $(ECO85_BASE_DEF) $(ECO85_VIEWS) $(ECO85_CONSTRAINTS) $(ECO85_SCRIPTS) flow/eco85/round.tcl,$$(PNR_RUN) $$(ECO_HOLD_OPTIONS))

build/eco85/round$(1)/sbas_uplink.def: build/eco85/round$(1)/inputs.sha256
	$$(call eco85_stage,round$(1),flow/eco85/round.tcl,build/eco85/round$(2)/sbas_uplink.def,build/signoff_eco85_round$(2)/parasitics)

build/eco85/round$(1)/sbas_uplink.v: build/eco85/round$(1)/sbas_uplink.def

build/eco85/round$(1)/timing.tsv: build/eco85/round$(1)/sbas_uplink.def scripts/eco_timing.tcl $(ECO85_CONSTRAINTS)
	$$(call eco85_timing,round$(1))

build/eco85/round$(1)/sbas_uplink.gds: build/eco85/round$(1)/sbas_uplink.def flow/merge_gds.py $(ECO85_VIEWS)
	MERGE_DEF=$$< MERGE_GDS=$$@ MERGE_INPUTS=build/eco85/round$(1)/gds_inputs.txt python3 flow/merge_gds.py \
	  > build/eco85/round$(1)/merge_gds.log 2>&1 || { tail -20 build/eco85/round$(1)/merge_gds.log; rm -f $$@; exit 1; }
	@tail -3 build/eco85/round$(1)/merge_gds.log
endef
$(foreach round,$(ECO85_ROUNDS),$(eval $(call eco85_round,$(round),$(shell echo $$(($(round) - 1))))))

# sign-off runs
define eco85_round_signoff
build/eco85/$(1)/signoff.sha256: build/eco85/$(1)/sbas_uplink.def build/eco85/$(1)/sbas_uplink.gds FORCE
	$$(call write_stamp,build/eco85/$(1)/sbas_uplink.def build/eco85/$(1)/sbas_uplink.gds $(ECO85_SIGNOFF_INPUTS),$$(ECO85_CHECKS_$(1)) $$(shell signoff --version))

build/signoff_eco85_$(1)/report.json: build/eco85/$(1)/signoff.sha256
	$$(call eco85_signoff,$(1))
endef
$(foreach round,0 $(ECO85_ROUNDS),$(eval $(call eco85_round_signoff,round$(round))))

eco85-check: build/signoff_eco85_$(ECO85_LAST)/report.json
	@grep -h '' build/eco85/$(ECO85_LAST)/signoff_time.txt
	@test "$$(cat build/eco85/$(ECO85_LAST)/signoff_status.txt)" = 0 \
	  || { echo "sign-off of $(ECO85_LAST) failed: see build/signoff_eco85_$(ECO85_LAST)"; exit 1; }

# incremental routing of the unchanged base
eco85-reroute-check: build/eco85/round0/sbas_uplink.def build/signoff_eco85_round0/report.json $(ECO85_VIEWS)
	$(call eco85_stage,reroute_check,flow/eco85/reroute_check.tcl,build/eco85/round0/sbas_uplink.def,build/signoff_eco85_round0/parasitics)
	@cat build/eco85/reroute_check/report.txt

# macros and met4 supply wires
# The frozen check of sign-off compares logic, clock tree, pins and outline, and met5 with via4. The
# macros' places and the grid's met4 wires, which signal wires share, are compared here.
ECO85_CHECK_DEF ?= build/eco85/$(ECO85_LAST)/sbas_uplink.def
ECO85_FROZEN_TEST := build/tests/eco85_frozen

define eco85_frozen_check
	ECO_CHECK_START=$(1) ECO_CHECK_DEF=$(2) $(CHECK_RUN) scripts/check_eco_frozen.tcl > $(3) 2>&1
endef

eco85-frozen-check: $(ECO85_CHECK_DEF) $(ECO85_BASE_DEF)
	@mkdir -p build/eco85/frozen_check
	@$(call eco85_frozen_check,$(ECO85_BASE_DEF),$(ECO85_CHECK_DEF),build/eco85/frozen_check/report.txt); status=$$?; \
	  grep -E '^(pass|FAIL|ECO FROZEN)' build/eco85/frozen_check/report.txt; \
	  test $$status -eq 0 && grep -q '^ECO FROZEN CHECK PASS' build/eco85/frozen_check/report.txt

# Each faulty copy of the base must fail the check for its own reason, and the base itself must pass.
define eco85_frozen_fault
	@$(call eco85_frozen_check,$(ECO85_BASE_DEF),$(ECO85_FROZEN_TEST)/$(1).def,$(ECO85_FROZEN_TEST)/$(1).log) \
	  && { echo "$(1): the check passed it"; exit 1; }; \
	  grep -q '^FAIL  $(2)' $(ECO85_FROZEN_TEST)/$(1).log \
	  || { echo "$(1): the check failed for another reason"; tail -5 $(ECO85_FROZEN_TEST)/$(1).log; exit 1; }; \
	  echo "$(1): fails with: $$(grep -m1 '^FAIL' $(ECO85_FROZEN_TEST)/$(1).log | cut -c1-160)"
endef

test-eco85-frozen-check: $(ECO85_BASE_DEF)
	@mkdir -p $(ECO85_FROZEN_TEST)
	@$(call eco85_frozen_check,$(ECO85_BASE_DEF),$(ECO85_BASE_DEF),$(ECO85_FROZEN_TEST)/clean.log) \
	  && grep -q '^ECO FROZEN CHECK PASS' $(ECO85_FROZEN_TEST)/clean.log \
	  || { echo "clean: the check failed the base against itself"; tail -5 $(ECO85_FROZEN_TEST)/clean.log; exit 1; }
	@echo "clean: passes"
	python3 tests/cases/eco_frozen_faults.py $(ECO85_BASE_DEF) $(ECO85_FROZEN_TEST) $(SRAM_LEF_DIR)/*.lef
	$(call eco85_frozen_fault,moved_macro,macros changed: .* was .*, is )
	$(call eco85_frozen_fault,cut_strap,met4 supply wires changed: 1 gone)
