# Tool commands for synthesis, layout, simulation and equivalence, included by the Makefile

DESIGN_JSON ?= design.json
CORRELATORS ?= $(shell sed -n 's/.*localparam int CORRELATORS = \([0-9]*\);.*/\1/p' rtl/sbas_pkg.sv)
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
FLOW_SDC := constraints/sbas_uplink.sdc
SYNTH_VIEWS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
               $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
               $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
               $(KIT_LIBS)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
               $(KIT_LIBS)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# thread counts
# Every run is pinned so that results repeat exactly.
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 8

# commands
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
CHECK_THREADS := 4
CHECK_RUN = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
# An ECO round is judged on extracted wires in OpenROAD. laypnr's extract_parasitics, given the same
# rules and via resistances, read the first 85 MHz round 0.161 ns worse at the slow corner (-0.025
# against +0.136 ns) than OpenROAD, whose figure matched sign-off's on the trial rounds.
TIMING_RUN = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
SIM_RUN = poppy sim --threads $(SIM_THREADS)
SIM_VERILATE = poppy verilate
EQUIV_RUN = eqcheck
# ECO hold repair
# laypnr's repair_timing -hold also pads ends that already meet the hold margin unless it is given
# -hold_missed_only. On the 85 MHz ECO's base at 0.15 ns that took 3,239 buffers for 114 ends, against 113.
ECO_HOLD_OPTIONS := -hold_missed_only
# A patched copy of the sources is synthesized into a folder of its own: SYNTH_OUT and DESIGN_JSON.
SYNTH_OUT ?= build/synth
SYNTH_RUN = SYNTH_DESIGN=$(SYNTH_OUT)/design.tcl SYNTH_SDC=$(FLOW_SDC) SYNTH_DIR=$(SYNTH_OUT) \
            SYNTH_THREADS=$(SYNTH_THREADS) CORRELATORS=$(CORRELATORS) gatesyn tools/synth.tcl

# content stamps
# A stamp file is rewritten only when the hash of its inputs changes, so a stage that depends on it is
# redone after an edit and not after a checkout or a touch.
define write_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE synth equivalence
FORCE:

# synthesis
synth: $(SYNTH_OUT)/sbas_uplink.v

$(SYNTH_OUT)/design.tcl: FORCE
	@mkdir -p $(dir $@)
	tclsh tools/design_json.tcl $(DESIGN_JSON) tcl > $@.new
	tclsh tools/design_json.tcl $(DESIGN_JSON) list > $(SYNTH_OUT)/sources.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_OUT)/inputs.sha256: $(SYNTH_OUT)/design.tcl FORCE
	$(call write_stamp,$(DESIGN_JSON) $$(cat $(SYNTH_OUT)/sources.txt) tools/synth.tcl tools/design_json.tcl \
	  constraints/*.sdc /opt/signoff/sdc.tcl $(SLOW_LIB) $(SRAM_LIBS) $(SYNTH_VIEWS),\
	  CORRELATORS=$(CORRELATORS) $(shell gatesyn --version))

$(SYNTH_OUT)/sbas_uplink.v: $(SYNTH_OUT)/inputs.sha256
	$(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@if grep -q 'SDC-002' $(SYNTH_OUT)/synth.log; then grep 'SDC-002' $(SYNTH_OUT)/synth.log; \
	  echo "synthesis did not read every constraint"; rm -f $@; exit 1; fi
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_OUT)/synth.log

# equivalence
# The last netlist of the flow is proved against the RTL. The scan outputs are taken off both designs
# and scan_en is held low, because the scan chains are stitched after synthesis. A patched copy is proved
# against its own synthesis (SYNTH_OUT, DESIGN_JSON) in a folder of its own (EQUIV_OUT).
EQUIV_NETLIST = $(firstword $(wildcard build/place/sbas_uplink_placed.v) $(SYNTH_OUT)/sbas_uplink.v)
EQUIV_WALL_S := 3600
EQUIV_OUT ?= build/eqcheck

equivalence: $(EQUIV_OUT)/pass

$(EQUIV_OUT)/inputs.sha256: $(SYNTH_OUT)/sbas_uplink.v FORCE
	$(call write_stamp,$(EQUIV_NETLIST) $(SYNTH_OUT)/sbas_uplink.v $(SYNTH_OUT)/inputs.sha256 tools/drop_ports.tcl,\
	  $(EQUIV_NETLIST) $(EQUIV_WALL_S) $(shell eqcheck --version))

$(EQUIV_OUT)/pass: $(EQUIV_OUT)/inputs.sha256
	rm -rf $(EQUIV_OUT)/in $(EQUIV_OUT)/pass $(EQUIV_OUT)/job.yaml $(EQUIV_OUT)/report.json
	mkdir -p $(EQUIV_OUT)/in
	gatesyn ref --top $$(tclsh tools/design_json.tcl $(DESIGN_JSON) top) $(SLOW_LIB:%=--lib %) $(SRAM_LIBS:%=--lib %) \
	  -G CORRELATORS=$(CORRELATORS) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_OUT)/in/reference.findings -o $(EQUIV_OUT)/in/reference.v \
	  $$(tclsh tools/design_json.tcl $(DESIGN_JSON) sources) > $(EQUIV_OUT)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/reference.log; exit 1; }
	tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_OUT)/in/netlist.v scan_out
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'sbas_uplink'"; \
	  echo "verilog_design2_top: 'sbas_uplink'"; \
	  echo "liberty_files: ['$(SLOW_LIB)', '$(word 1,$(SRAM_LIBS))', '$(word 2,$(SRAM_LIBS))']"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_OUT)/in/reference.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_OUT)/job.yaml
	cd $$(realpath $(EQUIV_OUT)) && $(EQUIV_RUN) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck ended with $$status, which is no pass"; exit 1; fi
	echo "$(EQUIV_NETLIST)" > $@

# testbench in the simulator
# Every run of design.json's bench, four-state, from the kit's cell and SRAM models.
SIM_FILES ?= tb/files.f
SIM_BENCH = $(SIM_RUN) -f tb/kit.f -f $(SIM_FILES) --top sbas_uplink_tb --timescale 1ns/1ps --seed 1

# scan shift and reset checks
# The scan check gives the kit's flops a unit delay. In a zero-delay netlist a flop behind a clock gate
# sees its edge a few delta cycles after its neighbour on the raw clock and could take the new value.
SCAN_SIM = $(SIM_RUN) -f tb/kit.f -DUNIT_DELAY=\#1 -nospecify --top scan_shift_tb --timescale 1ns/1ps --seed 1
RESET_SIM = $(SIM_RUN) -f tb/kit.f -nospecify --top reset_xcheck_tb --timescale 1ns/1ps --seed 1
MACRO_SHIFT_SIM = $(SIM_RUN) -f tb/kit.f -DUNIT_DELAY=\#1 -nospecify --top macro_shift_tb --timescale 1ns/1ps --seed 1
