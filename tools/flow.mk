# Tool commands of the flow: gatesyn, laypnr on ORFS, eqcheck

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Simulator of the project's own scan and reset checks
SIM ?= poppy sim --threads 4
ORFS_MAKE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# laypnr's tree builder spends skew on timing unless it is bounded.
# The detailed router leaves a trunk's global route for Metal2 and Metal3 near
# pins unless laypnr's set_net_routing holds the net to the trunk layers,
# which tools/trunk_routing.tcl does for every net with the trunk rule.
CTS_TOOL_ARGS = -max_skew 0.2

# Synthesis of a level
# $(call synthesize,LEVEL,RTL,SDC,LIBERTY,MACRO_LEFS,BLACKBOXES,RESETS)
define synthesize
	rm -rf $(BUILD)/$(1)/synthesis
	mkdir -p $(BUILD)/$(1)/synthesis
	cd $(BUILD)/$(1)/synthesis && \
	  SYNTH_TOP=$(1) SYNTH_RTL="$(abspath $(2))" SYNTH_INCLUDE=$(PROJECT)/rtl \
	  SYNTH_SDC=$(abspath $(3)) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(4)" SYNTH_MACRO_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  SYNTH_STAGES=$(BUILD)/$(1)/synthesis/stages SYNTH_REPORTS=$(BUILD)/$(1)/synthesis \
	  SYNTH_NETLIST=$(BUILD)/$(1)/synthesis/synth.v NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_EXE) --run-record $(BUILD)/$(1)/synthesis/run.json $(PROJECT)/tools/synth.tcl \
	  > $(BUILD)/$(1)/synthesis/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/synthesis/synth.log; exit 1)
	cp $(BUILD)/$(1)/synthesis/synth.v $(BUILD)/$(1)/synth.v
endef

# Layout of a level on ORFS
# $(call layout,LEVEL,SDC,TARGETS[,VARIANT])
# The synthesized netlist stands in for ORFS's own synthesis. The make -o flags
# keep it from being redone, so a new netlist has to clear 1_synth.odb first.
# ORFS judges stages by date, so a change in the content of the level's settings,
# the flow scripts or the constraints clears 1_synth.odb too, and every stage is
# redone from the floorplan.
# The constraints are sourced from where they stand, since they read files
# beside them.
define layout
	mkdir -p $(call results,$(1),$(4))
	if ! cmp -s $(BUILD)/$(1)/synth.v $(call results,$(1),$(4))/1_2_yosys.v; then \
	  cp $(BUILD)/$(1)/synth.v $(call results,$(1),$(4))/1_2_yosys.v; \
	  rm -f $(call results,$(1),$(4))/1_synth.odb; \
	fi
	cat $(PROJECT)/flow/$(1)/* $(PROJECT)/flow/scripts/*.tcl $(PROJECT)/constraints/* $(PROJECT)/tools/flow.mk \
	  $(PROJECT)/tools/trunk_routing.tcl $(PROJECT)/tools/hold_repair.tcl \
	  | sha256sum > $(call results,$(1),$(4))/flow_inputs.new
	if ! cmp -s $(call results,$(1),$(4))/flow_inputs.new $(call results,$(1),$(4))/flow_inputs.sha; then \
	  rm -f $(call results,$(1),$(4))/1_synth.odb; \
	  mv $(call results,$(1),$(4))/flow_inputs.new $(call results,$(1),$(4))/flow_inputs.sha; \
	fi
	echo "source $(abspath $(2))" > $(call results,$(1),$(4))/1_2_yosys.sdc
	$(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	  FLOW_VARIANT=$(or $(4),base) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
	  SDC_FILE=$(abspath $(2)) SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth.v \
	  CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" TRUNK_ROUTING_TCL=$(PROJECT)/tools/trunk_routing.tcl \
	  HOLD_REPAIR_TCL=$(PROJECT)/tools/hold_repair.tcl \
	  TILE_VIEWS=$(BUILD)/correlator_tile \
	  -o $(call results,$(1),$(4))/1_2_yosys.v -o $(call results,$(1),$(4))/1_2_yosys.sdc $(3)
endef

# An OpenROAD script of the flow, run in the current folder
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_EXE) -exit -no_init $(PROJECT)/$(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)

# Equivalence of a netlist to the RTL
# $(call equivalence,LEVEL,RTL,NETLIST,LIBERTY,CLOCKS[,JOB_LINE...]), up to four job lines
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the real build folder with its inputs one folder below. The scan
# outputs are compared in neither design, and scan_en is held low.
define equivalence
	rm -rf $(BUILD)/$(1)/equivalence
	mkdir -p $(BUILD)/$(1)/equivalence/inputs
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(BUILD)/$(1)/equivalence/inputs/reference.found \
	  -o $(BUILD)/$(1)/equivalence/inputs/reference.v $(abspath $(2)) \
	  > $(BUILD)/$(1)/equivalence/reference.log 2>&1 || (tail -20 $(BUILD)/$(1)/equivalence/reference.log; exit 1)
	cp $(3) $(BUILD)/$(1)/equivalence/inputs/netlist.v
	cp -r $(BUILD)/$(1)/synthesis/stages $(BUILD)/$(1)/equivalence/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]" \
	  "mode: replace" \
	  "golden_x: $(or $(EQUIV_GOLDEN_X),free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "constants: {scan_en: 0}" \
	  $(if $(6),"$(6)") $(if $(7),"$(7)") $(if $(8),"$(8)") $(if $(9),"$(9)") \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(NUM_CORES)" \
	  > $(BUILD)/$(1)/equivalence/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equivalence) && \
	  $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status"; exit 1; fi
endef

# Equivalence of the top's netlist to the RTL
# $(call top_equivalence,RTL,NETLIST,LIBERTY)
# The top has two clock inputs, so the rule that ties every register to one
# clock is off, and crossings rest on the sign-off's crossing check. Both
# designs start from the reset of all three domains. The RTL's registers
# without a reset may start in any state, and an X of the RTL matches either
# value. With the tile's settings eqcheck gave no answer on the top (exit 2,
# 84 registers of the RTL left unknown).
top-equivalence: EQUIV_GOLDEN_X = dont_care
define top_equivalence
	$(call equivalence,tracker,$(1),$(2),$(3),clk sample_clk,control_rule: off,reset: {rst_n: 0$(comma) axi_aresetn: 0$(comma) sample_rst_n: 0},reset_cycles: 4,unset_registers: chosen_after_reset)
endef

empty :=
space := $(empty) $(empty)
comma := ,

# A testbench run in the simulator, in four states, from the repository root
# $(call bench_sim,FILE_LIST,TOP,PLUSARGS,LOG)
bench_sim = $(SIM) -f $(1) -nospecify --timescale 1ns/1ps --top $(2) --seed 1 $(3) > $(4) 2>&1
