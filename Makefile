# Marowijne-TRK build

PROJECT   := $(abspath .)
BUILD     := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
export FLOW_HOME PDK_ROOT

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_DONT_USE := sg13g2_IOPad*

sram_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_lef = $(SRAM_DIR)/lef/$(1).lef
results  = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(or $(2),base)

# RTL files of a level
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

include tools/flow.mk

TILE := correlator_tile
TOP  := tracker
TILE_SDC ?= constraints/$(TILE).sdc
TOP_SDC  ?= constraints/$(TOP).sdc
SCAN_OUTPUTS := scan_out

.PHONY: all tile top signoff ci clean
all: tile top

# Correlator tile
TILE_RTL     := $(call design_files,designs/$(TILE).json)
TILE_BUILD   := $(BUILD)/$(TILE)
TILE_RESULTS := $(call results,$(TILE))
TILE_SRAMS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TILE_LIBERTY := $(CELL_LIB) $(foreach sram,$(TILE_SRAMS),$(call sram_lib,$(sram)))
TILE_LEFS    := $(foreach sram,$(TILE_SRAMS),$(call sram_lef,$(sram)))
STAGES       := floorplan cts grt route

.PHONY: tile-synth $(addprefix tile-,$(STAGES) place finish) tile-abstract tile-equivalence
tile: tile-abstract

tile-synth: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/synth.v: $(TILE_RTL) $(TILE_SDC) constraints/grade.tcl tools/synth.tcl
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_LIBERTY),$(TILE_LEFS),,rst_n)

$(addprefix tile-,$(STAGES)): tile-%: $(TILE_BUILD)/synth.v
	$(call layout,$(TILE),$(TILE_SDC),$*)

tile-place: $(TILE_BUILD)/synth.v
	$(call layout,$(TILE),$(TILE_SDC),place)
	cd $(TILE_RESULTS) && EXPORT_ODB=3_place.odb EXPORT_DEF=$(TILE_BUILD)/placed.def \
	  EXPORT_NETLIST=$(TILE_BUILD)/placed.v EXPORT_EQUIVALENCE_NETLIST=$(TILE_BUILD)/placed_equivalence.v \
	  $(call pnr_run,flow/scripts/export.tcl,$(TILE_BUILD)/export_placed.log)

tile-finish: $(TILE_BUILD)/synth.v
	$(call layout,$(TILE),$(TILE_SDC),finish)
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v

# Routed tile timing views
tile-abstract: tile-finish
	$(MAKE) $(foreach corner,slow typ fast,$(TILE_BUILD)/$(TILE)_$(corner).lib)

$(TILE_BUILD)/$(TILE)_%.lib: $(TILE_RESULTS)/6_final.odb
	cd $(TILE_RESULTS) && ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef \
	  ABSTRACT_CORNER=$* ABSTRACT_LIB=$@ ABSTRACT_LEF=$(TILE_BUILD)/$(TILE).lef \
	  ABSTRACT_LIBS="$(call tile_libs,$*)" \
	  DESIGN_NAME=$(TILE) FLOW_SDC=$(abspath $(TILE_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/abstract.tcl,$(TILE_BUILD)/abstract_$*.log)

# The LEF is written by every session of the views.
$(TILE_BUILD)/$(TILE).lef: $(TILE_BUILD)/$(TILE)_slow.lib

corner_slow := slow_1p08V_125C
corner_typ  := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ  := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C

# Liberty files per corner
# $(call tile_libs,CORNER), $(call top_libs,CORNER)
tile_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner_$(1)).lib \
            $(foreach sram,$(TILE_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(sram_corner_$(1)).lib)
top_libs  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner_$(1)).lib \
            $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(sram_corner_$(1)).lib) \
            $(TILE_BUILD)/$(TILE)_$(1).lib

# ECO on the routed tile
# ECO names a script of edits. The round runs in the eco variant to keep the
# base database as make built it.
TILE_ECO := $(call results,$(TILE),eco)
.PHONY: tile-eco
tile-eco:
	test -f "$(ECO)"
	mkdir -p $(TILE_ECO)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO)/eco_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO)/eco_start.sdc
	$(call layout,$(TILE),$(TILE_SDC),run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT=eco_start ECO_EDITS=$(abspath $(ECO)),eco)
	$(call layout,$(TILE),$(TILE_SDC),do-6_report do-gds,eco)

tile-equivalence: $(TILE_BUILD)/placed_equivalence.v
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_BUILD)/placed_equivalence.v,$(TILE_LIBERTY),clk)

# Tracker top level
TOP_RTL     := $(call design_files,design.json)
TOP_BUILD   := $(BUILD)/$(TOP)
TOP_RESULTS := $(call results,$(TOP))
TOP_SRAMS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_LIBERTY := $(CELL_LIB) $(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram))) $(TILE_BUILD)/$(TILE)_slow.lib
TOP_LEFS    := $(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(TILE_BUILD)/$(TILE).lef

.PHONY: top-synth $(addprefix top-,$(STAGES) place finish) top-abstract
top: top-finish

top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) constraints/grade.tcl tools/synth.tcl $(TILE_BUILD)/$(TILE)_slow.lib
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_LIBERTY),$(TOP_LEFS),$(TILE),rst_n axi_aresetn sample_rst_n)

# A top run uses the tile's views as they stand and does not rebuild the tile.
# Run make tile first.
TILE_HANDOFF := $(foreach corner,slow typ fast,$(TILE_BUILD)/$(TILE)_$(corner).lib) \
              $(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/final.gds

$(addprefix top-,$(STAGES) place): top-%: $(TOP_BUILD)/synth.v $(TILE_HANDOFF)
	$(call layout,$(TOP),$(TOP_SDC),$*)

top-finish: $(TOP_BUILD)/synth.v $(TILE_HANDOFF)
	$(call layout,$(TOP),$(TOP_SDC),finish)
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v

# Equivalence of the routed top to the RTL
# The scan outputs are taken off a copy of the netlist, as for the tile.
.PHONY: top-equivalence
top-equivalence: $(TOP_BUILD)/final.v
	cd $(TOP_RESULTS) && EXPORT_ODB=6_final.odb EXPORT_EQUIVALENCE_NETLIST=$(TOP_BUILD)/final_equivalence.v \
	  $(call pnr_run,flow/scripts/export.tcl,$(TOP_BUILD)/export_final.log)
	$(call top_equivalence,$(TOP_RTL),$(TOP_BUILD)/final_equivalence.v,$(TOP_LIBERTY))

# Routed top timing views
TOP_VIEWS := $(foreach corner,slow typ fast,$(TOP_BUILD)/$(TOP)_$(corner).lib)
top-abstract: top-finish
	$(MAKE) $(TOP_VIEWS)

$(TOP_VIEWS): $(TOP_BUILD)/$(TOP)_%.lib: $(TOP_RESULTS)/6_final.odb $(TILE_BUILD)/$(TILE)_%.lib
	cd $(TOP_RESULTS) && ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef \
	  ABSTRACT_CORNER=$* ABSTRACT_LIB=$@ ABSTRACT_LEF=$(TOP_BUILD)/$(TOP).lef \
	  ABSTRACT_LIBS="$(call top_libs,$*)" \
	  DESIGN_NAME=$(TOP) FLOW_SDC=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/abstract.tcl,$(TOP_BUILD)/abstract_$*.log)

$(TOP_BUILD)/$(TOP).lef: $(TOP_BUILD)/$(TOP)_slow.lib

# Sign-off of both levels
# Every step runs even after a failure, and the target fails at the end if any
# step failed. SIGNOFF_ARGS passes --record or --release, one at a time,
# because a release run compares its figures with the record. The sign-off
# command runs alone, so it gets the machine's cores less one.
SIGNOFF_ARGS  ?=
SIGNOFF_CORES ?= 14
.PHONY: signoff
signoff:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP) $(HANDOFF)
	$(MAKE) tile
	$(MAKE) top
	status=0; \
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	PNR_EXE=$(PNR_EXE) SIM="$(SIM)" scripts/run_checks.sh $(TILE) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	PNR_EXE=$(PNR_EXE) SIM="$(SIM)" scripts/run_checks.sh $(TOP) || status=1; \
	$(MAKE) top-equivalence || status=1; \
	$(MAKE) handoff-views || status=1; \
	exit $$status

# Continuous integration
.PHONY: ci tile-placement-checks
ci:
	PNR_EXE=$(PNR_EXE) SIM="$(SIM)" scripts/ci_run.sh

tile-placement-checks:
	cd $(TILE_RESULTS) && CI_ODB=3_place.odb FLOW_SDC=$(abspath $(TILE_SDC)) \
	  CI_LIBS="$(TILE_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/placement_checks.tcl,$(TILE_BUILD)/placement_checks.log)

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)

# Pacing checks
# The testbench with the beat and schedule monitors bound into the RTL, in the
# pacing run and the runs aimed at the edges of the pacing, none of which the
# sign-off command runs, and the directed cases of the pacing bench, which
# times the pacing and the schedules at the tiles' ports. PACING_RTL=share7
# runs them on a scratch copy of the RTL with a share of 7 beats,
# PACING_RTL=release-1.2.1 on the whole RTL of release 1.2.1, whose beats hold
# swaps, and PACING_RTL=release-1.0 on that with the top's own units and the
# loop engine of release 1.0 beside release 1.2.1's tile. All three must fail.
PACING_RTL   ?=
RELEASE_1_0_COMMIT := 4af0fb8
RELEASE_1_2_1_COMMIT := 4e8036e
PACING_BUILD := $(BUILD)/pacing-checks$(if $(PACING_RTL),-$(PACING_RTL))
PACING_BENCH_RUNS := pacing late_beats strobe_edge worst_schedule
PACING_CASES := disabled_tile share_saturation renewal_check start_on_renewal timed_renewal reset_count flush_schedule \
                idle_state_write
PACING_RUNS  := $(PACING_BENCH_RUNS) $(PACING_CASES)
PACING_LIMIT ?= 300
pacing_args_pacing         := +test=pacing +beat_monitor
pacing_args_late_beats     := +test=late_beats
pacing_args_strobe_edge    := +test=strobe_edge
pacing_args_worst_schedule := +test=worst_schedule +sample_ps=16288
$(foreach case,$(PACING_CASES),$(eval pacing_args_$(case) := +case=$(case)))
pacing_args_start_on_renewal += +sample_locked
$(foreach run,$(PACING_BENCH_RUNS),$(eval pacing_top_$(run) := tracker_tb))
$(foreach case,$(PACING_CASES),$(eval pacing_top_$(case) := pacing_cases_tb))

# The worst schedule's aims follow the tiles' timing. Release 1.3's cases are
# written into the build folder, where that run starts, and release 1.2.1's
# are those in tests/cases.
PACING_OLD_TILE := $(filter release-1.2.1 release-1.0,$(PACING_RTL))
ifeq ($(PACING_OLD_TILE),)
pacing_folder_worst_schedule := $(PACING_BUILD)/worst_schedule
pacing_args_worst_schedule += +worst_tile=3
endif

# Release 1.2.1's RTL is listed from its own design description
ifneq ($(PACING_OLD_TILE),)
PACING_RTL_FILES = $(shell git show $(RELEASE_1_2_1_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
PACING_DEFINES := -DPACING_RELEASE_1_2_1
else
PACING_RTL_FILES = $(TOP_RTL)
PACING_DEFINES :=
endif

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach sram,$(TILE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

# $(call pacing_run,RUN), its log, exit status and start and end times
pacing_run = echo "run $(1): $(pacing_args_$(1))"; start=$$(date +%s.%N); \
  (cd $(or $(pacing_folder_$(1)),$(CURDIR)) && timeout $(PACING_LIMIT) $(call bench_sim,$(PACING_BUILD)/$(pacing_top_$(1)).f,$(pacing_top_$(1)),$(pacing_args_$(1)) +period_ns=8.333,$(PACING_BUILD)/$(1).log)); \
  echo $$? > $(PACING_BUILD)/$(1).status; echo "$$start $$(date +%s.%N)" > $(PACING_BUILD)/$(1).time;

.PHONY: pacing-checks
pacing-checks:
	rm -rf $(PACING_BUILD)
	mkdir -p $(PACING_BUILD)/rtl
ifneq ($(PACING_OLD_TILE),)
	git archive $(RELEASE_1_2_1_COMMIT) rtl | tar -x -C $(PACING_BUILD)
else
	cp rtl/*.sv $(PACING_BUILD)/rtl/
endif
ifeq ($(PACING_RTL),share7)
	sed -i "s/SETUP_SHARE = 4'd6;/SETUP_SHARE = 4'd7;/" $(PACING_BUILD)/rtl/loop_engine.sv
	grep -q "SETUP_SHARE = 4'd7;" $(PACING_BUILD)/rtl/loop_engine.sv
else ifeq ($(PACING_RTL),release-1.0)
	$(foreach file,$(filter-out $(TILE_RTL),$(TOP_RTL)),git show $(RELEASE_1_0_COMMIT):$(file) > $(PACING_BUILD)/$(file) &&) true
else ifneq ($(filter-out release-1.2.1,$(PACING_RTL)),)
	@echo "PACING_RTL must be empty, share7, release-1.0 or release-1.2.1"; exit 2
endif
	printf '%s\n' -DFUNCTIONAL $(PACING_DEFINES) $(patsubst rtl/%,$(PACING_BUILD)/rtl/%,$(PACING_RTL_FILES)) \
	  $(sort $(KIT_MODELS)) > $(PACING_BUILD)/rtl.f
	{ cat $(PACING_BUILD)/rtl.f; printf '$(CURDIR)/%s\n' tb/tracker_tb.sv tb/setup_beat_monitor.sv \
	  tb/schedule_monitor.sv tb/pacing_bind.sv tb/context_port_monitor.sv tb/context_port_bind.sv; } > $(PACING_BUILD)/tracker_tb.f
	{ cat $(PACING_BUILD)/rtl.f; printf '$(CURDIR)/%s\n' tb/pacing_cases_tb.sv tb/tile_probe.sv tb/pacing_cases_bind.sv \
	  tb/context_port_monitor.sv tb/context_port_bind.sv; } > $(PACING_BUILD)/pacing_cases_tb.f
ifeq ($(PACING_OLD_TILE),)
	python3 tb/worst_schedule_cases.py $(PACING_BUILD)/worst_schedule > $(PACING_BUILD)/worst_schedule_cases.log
endif
	@$(foreach run,$(PACING_RUNS),$(call pacing_run,$(run)))
	python3 scripts/pacing_checks.py $(PACING_BUILD) $(PACING_RUNS)

# Two-lane checks
# The testbench on a scratch copy of the RTL built with two lanes, which
# neither the sign-off nor the pacing checks build. The bench reads CONFIG and
# loads the two-lane cases itself. TWO_LANE_RTL names the folder whose RTL is
# copied, so another branch's RTL can be tried without a merge.
TWO_LANE_RTL   ?= rtl
TWO_LANE_BUILD := $(BUILD)/two-lane-checks
TWO_LANE_BENCH_RUNS := pass_end_epoch
TWO_LANE_CASES := idle_state_write
TWO_LANE_LIMIT ?= 600
$(foreach run,$(TWO_LANE_BENCH_RUNS),$(eval two_lane_args_$(run) := +test=$(run)))
$(foreach case,$(TWO_LANE_CASES),$(eval two_lane_args_$(case) := +case=$(case)))
$(foreach run,$(TWO_LANE_BENCH_RUNS),$(eval two_lane_top_$(run) := tracker_tb))
$(foreach case,$(TWO_LANE_CASES),$(eval two_lane_top_$(case) := pacing_cases_tb))
# the line that shows that the bench found two lanes and took their cases
$(foreach run,$(TWO_LANE_BENCH_RUNS),$(eval two_lane_mark_$(run) := ^cases tests/cases/$(run)_lanes2_))

# $(call two_lane_run,RUN): a run passes when the simulator exits with 0, the
# log's last BENCH line is BENCH PASS with no BENCH FAIL before it, and a bench
# run's log names the two-lane cases
two_lane_run = log=$(TWO_LANE_BUILD)/$(1).log; start=$$(date +%s); \
  timeout $(TWO_LANE_LIMIT) $(call bench_sim,$(TWO_LANE_BUILD)/$(two_lane_top_$(1)).f,$(two_lane_top_$(1)),$(two_lane_args_$(1)) +period_ns=8.333,$$log); \
  code=$$?; seconds=$$(( $$(date +%s) - start )); \
  if [ -n "$(two_lane_mark_$(1))" ] && ! grep -q "$(two_lane_mark_$(1))" $$log; then \
    echo "$(1) FAIL ($$seconds s, exit $$code): no two-lane cases taken"; status=1; \
  elif [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
    echo "$(1) PASS ($$seconds s)"; \
  else \
    echo "$(1) FAIL ($$seconds s, exit $$code): $$(grep -m1 '^BENCH FAIL' $$log || echo 'no BENCH PASS')"; status=1; \
  fi;

.PHONY: two-lane-checks
two-lane-checks:
	rm -rf $(TWO_LANE_BUILD)
	mkdir -p $(TWO_LANE_BUILD)/rtl
	cp $(TWO_LANE_RTL)/*.sv $(TWO_LANE_BUILD)/rtl/
	sed -i 's/localparam int LANES = [0-9];/localparam int LANES = 2;/' $(TWO_LANE_BUILD)/rtl/tracker_pkg.sv
	grep -q 'localparam int LANES = 2;' $(TWO_LANE_BUILD)/rtl/tracker_pkg.sv
	printf '%s\n' -DFUNCTIONAL $(patsubst rtl/%,$(TWO_LANE_BUILD)/rtl/%,$(TOP_RTL)) $(sort $(KIT_MODELS)) \
	  > $(TWO_LANE_BUILD)/rtl.f
	{ cat $(TWO_LANE_BUILD)/rtl.f; printf '$(CURDIR)/%s\n' tb/tracker_tb.sv; } > $(TWO_LANE_BUILD)/tracker_tb.f
	{ cat $(TWO_LANE_BUILD)/rtl.f; printf '$(CURDIR)/%s\n' tb/pacing_cases_tb.sv tb/tile_probe.sv tb/pacing_cases_bind.sv \
	  tb/context_port_monitor.sv tb/context_port_bind.sv; } > $(TWO_LANE_BUILD)/pacing_cases_tb.f
	@status=0; $(foreach run,$(TWO_LANE_BENCH_RUNS) $(TWO_LANE_CASES),$(call two_lane_run,$(run))) \
	  if [ $$status -eq 0 ]; then echo "TWO-LANE CHECKS PASS"; else echo "TWO-LANE CHECKS FAIL"; fi; exit $$status

# Top layout picture
.PHONY: picture
picture: $(TOP_BUILD)/final.def
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(TOP_SRAMS) RM_IHPSG13_1P_256x64_c2_bm_bist,$(call sram_lef,$(sram))) $(TILE_BUILD)/$(TILE).lef" \
	  PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_WIDTH=600 PICTURE_PNG=doc/tracker_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Hand-off views
# handoff builds the tile before the top, because the top reads the tile's
# views. handoff-views gathers the views from the layouts as they stand.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_VIEWS := $(HANDOFF)/grade.tcl \
  $(foreach level,$(TILE) $(TOP),$(addprefix $(HANDOFF)/$(level),.gds .v .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff handoff-views
handoff:
	$(MAKE) tile
	$(MAKE) top
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF):
	mkdir -p $@

$(HANDOFF)/%.gds: $(BUILD)/%/final.gds | $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.v: $(BUILD)/%/final.v | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TILE).lef: $(TILE_BUILD)/$(TILE).lef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(TOP_BUILD)/$(TOP).lef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE)_%.lib | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP)_%.lib: $(TOP_BUILD)/$(TOP)_%.lib | $(HANDOFF)
	cp $< $@

$(HANDOFF)/grade.tcl: constraints/grade.tcl | $(HANDOFF)
	cp $< $@

# Parasitics per corner
# Typical uses the flow's extraction rules. Slow and fast scale them entry by
# entry by the ratio of the kit's max and min rules to its nominal ones.
KIT_RULES      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
kit_rules_slow := $(KIT_RULES).max.magic.rules
kit_rules_typ  :=
kit_rules_fast := $(KIT_RULES).min.magic.rules

# $(call extract,LEVEL,CORNER)
layout_variant_$(TILE) := base
layout_variant_$(TOP)  := base

define extract
	cd $(call results,$(1),$(layout_variant_$(1))) && HANDOFF_ODB=6_final.odb HANDOFF_SPEF=$@ \
	  HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_KIT_NOMINAL=$(KIT_RULES).nom.magic.rules \
	  HANDOFF_KIT_CORNER=$(kit_rules_$(2)) HANDOFF_CORNER_RULES=$(BUILD)/$(1)/rcx_$(2).rules \
	  $(call pnr_run,flow/scripts/handoff.tcl,$(BUILD)/$(1)/extract_$(2).log)
endef

$(HANDOFF)/$(TILE)_%.spef: $(TILE_RESULTS)/6_final.odb | $(HANDOFF)
	$(call extract,$(TILE),$*)

$(HANDOFF)/$(TOP)_%.spef: $(TOP_RESULTS)/6_final.odb | $(HANDOFF)
	$(call extract,$(TOP),$*)

# Resolved constraints per mode
# $(call resolve_constraints,LEVEL,MODE,SDC,LIBS)
define resolve_constraints
	cd $(call results,$(1),$(layout_variant_$(1))) && HANDOFF_ODB=6_final.odb HANDOFF_SDC=$@ HANDOFF_MODE=$(2) \
	  FLOW_SDC=$(abspath $(3)) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call $(4),$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)_$(corner).spef) \
	  $(call pnr_run,flow/scripts/handoff.tcl,$(BUILD)/$(1)/constraints_$(2).log)
endef

$(HANDOFF)/$(TILE)_%.sdc: $(TILE_RESULTS)/6_final.odb $(TILE_SDC) constraints/grade.tcl constraints/shift_enables.tcl \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)_$(corner).spef)
	$(call resolve_constraints,$(TILE),$*,$(TILE_SDC),tile_libs)

$(HANDOFF)/$(TOP)_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_SDC) constraints/grade.tcl constraints/shift_enables.tcl \
                         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(TILE_BUILD)/$(TILE)_$(corner).lib)
	$(call resolve_constraints,$(TOP),$*,$(TOP_SDC),top_libs)

# Pin tables of both levels
.PHONY: pin-table
pin-table: $(TOP_BUILD)/final.def $(TILE_BUILD)/final.def
	python3 scripts/pin_table.py $(TOP_BUILD)/final.def --root $(PROJECT) --output doc/$(TOP)_pins.rst
	python3 scripts/pin_table.py $(TILE_BUILD)/final.def --root $(PROJECT) --output $(TILE_BUILD)/$(TILE)_pins.rst

# Hold buffer census
# Each hold buffer is traced to the endpoints it serves in the stage that put
# it in, and those endpoints are timed with that stage's hold buffers taken out,
# in the flow's own view and in both sign-off modes, at the slow and fast
# corners. The other stages are only counted. The databases are read, never
# written.
HOLD_CENSUS ?= $(BUILD)/hold_census
CENSUS_VIEWS   := flow func shift
CENSUS_CORNERS := slow fast
census_counted_$(TILE) := $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.odb
census_counted_$(TOP)  := $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb
census_stages_$(TILE)  := $(TILE_RESULTS)
census_stages_$(TOP)   := $(TOP_RESULTS)
census_libs_$(TILE)    := tile_libs
census_libs_$(TOP)     := top_libs
census_sdc_$(TILE)     := $(TILE_SDC)
census_sdc_$(TOP)      := $(TOP_SDC)

# $(call census_session,LEVEL,DATABASE,NAME[,VIEW,CORNER,PARASITICS,EARLIER])
define census_session
	CENSUS_LEVEL=$(1) CENSUS_ODB=$(2) CENSUS_OUTPUT=$(HOLD_CENSUS)/$(3).txt CENSUS_VIEW=$(or $(4),count) \
	  CENSUS_CORNER=$(5) CENSUS_LIBS="$(if $(5),$(call $(census_libs_$(1)),$(5)))" \
	  CENSUS_PARASITICS=$(6) CENSUS_EARLIER=$(7) \
	  FLOW_SDC=$(abspath $(census_sdc_$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,scripts/hold_census.tcl,$(HOLD_CENSUS)/$(3).log)

endef

# $(call census_level,LEVEL)
define census_level
	$(foreach database,$(census_counted_$(1)),$(call census_session,$(1),$(database),$(1)_$(notdir $(patsubst %/,%,$(dir $(database))))_$(basename $(notdir $(database)))))
	$(call census_session,$(1),$(census_stages_$(1))/4_1_cts.odb,$(1)_cts)
	$(foreach view,$(CENSUS_VIEWS),$(foreach corner,$(CENSUS_CORNERS),$(call census_session,$(1),$(census_stages_$(1))/4_1_cts.odb,$(1)_cts_$(view)_$(corner),$(view),$(corner),placement)))
	$(foreach view,$(CENSUS_VIEWS),$(foreach corner,$(CENSUS_CORNERS),$(call census_session,$(1),$(census_stages_$(1))/5_1_grt.odb,$(1)_grt_$(view)_$(corner),$(view),$(corner),global_routing,$(HOLD_CENSUS)/$(1)_cts.txt)))
	python3 scripts/hold_census.py --level $(1) --census $(HOLD_CENSUS) --output $(HOLD_CENSUS)/$(1).rst \
	  --buffers $(HOLD_CENSUS)/$(1)_buffers.csv
endef

.PHONY: hold-census
hold-census:
	rm -rf $(HOLD_CENSUS)
	mkdir -p $(HOLD_CENSUS)
	$(call census_level,$(TILE))
	$(call census_level,$(TOP))

# Hold terms of the top's repair against the census
# The global-route stage of the top runs again in the holdterms variant from
# the base's tree database, and its repair is wrapped so that the terms of the
# endpoints that the most hold buffers served are reported just before it, with
# both corners loaded. The saved state is then timed one corner at a time in
# the census' view and in the sign-off's functional view. HOLD_CENSUS must hold
# a census of the base.
HOLD_TERMS ?= $(BUILD)/hold_terms
HOLD_TERMS_RESULTS := $(call results,$(TOP),holdterms)
hold_terms_env = HOLD_TERMS_ENDPOINTS=$(HOLD_TERMS)/endpoints.txt HOLD_TERMS_OUTPUT=$(HOLD_TERMS)/terms.tsv \
  HOLD_TERMS_TCL=$(PROJECT)/scripts/hold_terms.tcl

# $(call hold_terms_session,VIEW,CORNER)
define hold_terms_session
	HOLD_TERMS_VIEW=$(1) HOLD_TERMS_CORNER=$(2) HOLD_TERMS_LIBS="$(call top_libs,$(2))" \
	  HOLD_TERMS_ODB=$(HOLD_TERMS)/repair.odb HOLD_TERMS_SPEF=$(HOLD_TERMS)/repair_$(2).spef \
	  HOLD_TERMS_MARGIN=$(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/$(TOP)/config.mk) \
	  FLOW_SDC=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) $(hold_terms_env) \
	  $(call pnr_run,scripts/hold_terms.tcl,$(HOLD_TERMS)/$(1)_$(2).log)

endef

.PHONY: hold-terms
hold-terms:
	rm -rf $(HOLD_TERMS) $(HOLD_TERMS_RESULTS)
	mkdir -p $(HOLD_TERMS) $(HOLD_TERMS_RESULTS)
	python3 scripts/hold_terms.py select --census $(HOLD_CENSUS)/$(TOP)_grt_flow_fast.txt \
	  --output $(HOLD_TERMS)/endpoints.txt
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(HOLD_TERMS_RESULTS)/
	$(call layout,$(TOP),$(TOP_SDC),do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(PROJECT)/flow/scripts/hold_state.tcl \
	  HOLD_STATE_LEVEL_HOOK=$(PROJECT)/flow/scripts/top_route.tcl HOLD_STATE_DIR=$(HOLD_TERMS) \
	  $(hold_terms_env),holdterms)
	$(foreach corner,slow fast,$(call hold_terms_session,census,$(corner)))
	$(call hold_terms_session,signoff,fast)
	python3 scripts/hold_terms.py compare --terms $(HOLD_TERMS)/terms.tsv --output $(HOLD_TERMS)/terms.rst

# Boundary, channel and scan step figures of the routed top
# Paths into and out of the tiles, the cells in the tile columns, the slews of
# the clocks that cross a channel, and the scan steps into a later clock, each
# corner and mode in a session of its own, with the sign-off's corner roles.
TOP_REPORT ?= $(BUILD)/top_report

# $(call top_report_session,MODE,CORNER)
define top_report_session
	REPORT_CORNER=$(2) REPORT_MODE=$(1) REPORT_LIBS="$(call top_libs,$(2))" \
	  REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  REPORT_CHAINS=$(BUILD)/$(TOP)/reports/ihp-sg13g2/$(TOP)/base/scan_chains.txt \
	  FLOW_SDC=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,scripts/top_report.tcl,$(TOP_REPORT)/$(1)_$(2).log)

endef

.PHONY: top-report
top-report:
	rm -rf $(TOP_REPORT)
	mkdir -p $(TOP_REPORT)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_report_session,$(mode),$(corner))))
	grep -h "^corner\|^tiles\|^columns\|^slew\|^scan" $(TOP_REPORT)/*.log

# Workload power by kind of cell and by unit
# Reads the sign-off's power tables of both levels against the routed netlists.
SIGNOFF_OUT     := $(BUILD)/signoff
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_BREAKDOWN)
	python3 scripts/power_breakdown.py --report $(SIGNOFF_OUT)/$(TILE)/report.json --power $(SIGNOFF_OUT)/$(TILE)/power \
	  --netlist $(TILE_BUILD)/final.v --def $(TILE_BUILD)/final.def --output $(POWER_BREAKDOWN)/$(TILE).txt
	python3 scripts/power_breakdown.py --report $(SIGNOFF_OUT)/$(TOP)/report.json --power $(SIGNOFF_OUT)/$(TOP)/power \
	  --netlist $(TOP_RESULTS)/6_final.v --def $(TOP_RESULTS)/6_final.def \
	  --tile-report $(SIGNOFF_OUT)/$(TILE)/report.json --output $(POWER_BREAKDOWN)/$(TOP).txt

# Release 1.2.1 against its release build
# Builds both levels of release 1.2.1 from its commit's own sources and make
# files, in a detached work tree of this repository under build/, and compares
# the layouts and views with those of release 1.2.1's release run, whose build
# folder RELEASE_BUILD names: DEF, netlists, LEF and timing views byte for byte,
# GDS shape by shape. The flow repeats exactly only at a fixed thread count, so
# the build runs at the release run's NUM_CORES of 8.
RELEASE_COMMIT ?= 4e8036e
RELEASE_BUILD  ?=
REBUILD        ?= $(BUILD)/release-1.2.1

# $(call release_build,COMMIT,FOLDER)
define release_build
	rm -rf $(2)
	git -C $(PROJECT) worktree prune
	mkdir -p $(2)
	git -C $(PROJECT) worktree add --detach $(2)/source $(1)
	status=0; \
	$(MAKE) -C $(2)/source tile top BUILD=$(2) NUM_CORES=$(NUM_CORES) \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; status=1; }; \
	git -C $(PROJECT) worktree remove --force $(2)/source; \
	test $$status = 0
endef

.PHONY: compare-release
compare-release:
	@test -n "$(RELEASE_BUILD)" || { echo "RELEASE_BUILD must name release 1.2.1's release build folder"; exit 2; }
	$(call release_build,$(RELEASE_COMMIT),$(REBUILD))
	python3 scripts/compare_layouts.py $(RELEASE_BUILD) $(REBUILD)

# Clock gate duty
# The workload run of the testbench with scripts/benches/gate_duty.sv bound into
# every clock gate, which counts the clk cycles with the gate's enable high.
GATE_DUTY ?= $(BUILD)/gate-duty
GATE_DUTY_TEST ?= workload
.PHONY: gate-duty
gate-duty:
	rm -rf $(GATE_DUTY)
	mkdir -p $(GATE_DUTY)
	printf '%s\n' -DFUNCTIONAL $(TOP_RTL) $(sort $(KIT_MODELS)) tb/tracker_tb.sv scripts/benches/gate_duty.sv \
	  > $(GATE_DUTY)/files.f
	$(call bench_sim,$(GATE_DUTY)/files.f,tracker_tb,+test=$(GATE_DUTY_TEST) +period_ns=8.333,$(GATE_DUTY)/run.log) \
	  || (tail -20 $(GATE_DUTY)/run.log; exit 1)
	python3 scripts/gate_duty.py $(GATE_DUTY)/run.log | tee $(GATE_DUTY)/duty.txt

# Scan capture through one clock gate of each kind
# BUILD may name another release's build, so the work goes to this tree's
# build folder.
CAPTURE_WORK ?= $(PROJECT)/build/checks
.PHONY: scan-capture
scan-capture:
	status=0; \
	for level in $(TILE) $(TOP); do \
	  BUILD=$(BUILD) CHECK_WORK=$(CAPTURE_WORK) SIM="$(SIM)" scripts/scan_capture_sim $$level || status=1; \
	done; \
	exit $$status
