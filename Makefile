LEVELS := ssm_tile ssm_cluster
LEVEL ?= $(LEVELS)

RTL_DIR ?= rtl
SDC_DIR ?= constraints
BUILD_DIR ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

# synthesis libraries: slow corner, LVT and RVT
SYNTH_LIBS := $(foreach vt,LVT RVT, \
  $(SLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# the layout's repair also takes SLVT cells, so netlists after placement need all three
NETLIST_LIBS := $(SYNTH_LIBS) $(foreach vt,SLVT, \
  $(SLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and no SLVT
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR*

VERILOG_DIRS_ssm_tile := common lane tile
VERILOG_DIRS_ssm_cluster := common cluster
BLACKBOXES_ssm_tile :=
BLACKBOXES_ssm_cluster := ssm_tile
BLACKBOX_FILES_ssm_tile :=
BLACKBOX_FILES_ssm_cluster := $(RTL_DIR)/tile/ssm_tile.sv

STEP_DIR := flow/steps
LIBRARY_FILES := $(sort $(wildcard flow/lib/*.tcl)) $(STEP_DIR)/common.tcl $(LAYOUT_TOOL_FILES)

# levels whose synthesized netlist takes the register outputs' inverters into the gates that read them
PHASE_MAP_LEVELS := ssm_tile
PHASE_MAP := scripts/register_phase_map.py

digest = $(shell cat $(sort $(1)) /dev/null | { cat; echo '$(2)'; } | sha256sum | cut -c1-16)
run_logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

define level_rules
$(1)_OUT := $(BUILD_DIR)/$(1)
$(1)_RTL := $$(sort $$(foreach dir,$$(VERILOG_DIRS_$(1)),$$(wildcard $(RTL_DIR)/$$(dir)/*.sv)))
$(1)_SDC := $$(firstword $$(wildcard $(SDC_DIR)/$(1).flow.sdc) $(SDC_DIR)/$(1).func.sdc)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_ENV := DESIGN_NAME=$(1) RESULTS_DIR=$$($(1)_OUT) SDC_FILE=$$($(1)_SDC) SDC_DIR=$(SDC_DIR) \
  RTL_DIR=$(RTL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) TILE_VIEWS=$(BUILD_DIR)/ssm_tile/views

$(1)_SYNTH_KEY := $$(call digest,$$($(1)_RTL) $$(BLACKBOX_FILES_$(1)) $$($(1)_SDC) $(TOOL_FILES) $$(if $$(filter $(1),$(PHASE_MAP_LEVELS)),$(PHASE_MAP)),$(1) $(SYNTH_LIBS) $(DONT_USE_CELLS))
$(1)_FLOORPLAN_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/floorplan.tcl $$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(RTL_DIR)/common/ssm_pkg.sv,$$($(1)_SYNTH_KEY) $$(if $$(BLACKBOXES_$(1)),$$(ssm_tile_VIEWS_KEY)))
$(1)_PLACE_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/place.tcl $(STEP_DIR)/image.tcl $$($(1)_SETUP) flow/$(1)/scan.tcl,$$($(1)_FLOORPLAN_KEY))
$(1)_CTS_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/cts.tcl $$($(1)_SETUP) flow/$(1)/clock.tcl,$$($(1)_PLACE_KEY))
$(1)_ROUTE_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/route.tcl $$($(1)_SETUP),$$($(1)_CTS_KEY))
$(1)_ECO_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/eco.tcl $(STEP_DIR)/extract.tcl $$($(1)_SETUP) flow/$(1)/eco.tcl $$(wildcard flow/$(1)/eco_patch.tcl),$$($(1)_ROUTE_KEY))
$(1)_VIEWS_KEY := $$(call digest,$(LIBRARY_FILES) $(STEP_DIR)/abstract.tcl $(STEP_DIR)/timing_view.tcl $$($(1)_SETUP),$$($(1)_$(VIEW_STAGE)_KEY))
$(1)_GDS_KEY := $$(call digest,$(KIT_GDS),$$($(1)_$(FINAL_STAGE)_KEY) $$(if $$(BLACKBOXES_$(1)),$$(ssm_tile_GDS_KEY)))

$$($(1)_OUT)/synth/done.$$($(1)_SYNTH_KEY):
	@test -f $$($(1)_SDC) || { echo "no constraints for $(1): $$($(1)_SDC)"; exit 1; }
	rm -rf $$($(1)_OUT)/synth
	mkdir -p $$($(1)_OUT)/synth
	$$(call run_logged,$$($(1)_ENV) LIB_FILES="$(SYNTH_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$$($(1)_RTL)" VERILOG_INCLUDE_DIRS=$(RTL_DIR)/common SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  BLACKBOX_FILES="$$(BLACKBOX_FILES_$(1))" $$(SYNTHESIZE),$$($(1)_OUT)/synth/synth.log)
	$$(if $$(filter $(1),$(PHASE_MAP_LEVELS)),mv $$($(1)_OUT)/synth/netlist.v $$($(1)_OUT)/synth/gates.v)
	$$(if $$(filter $(1),$(PHASE_MAP_LEVELS)),$$(call run_logged,python3 $(PHASE_MAP) $$($(1)_OUT)/synth/gates.v \
	  $$($(1)_OUT)/synth/netlist.v,$$($(1)_OUT)/synth/phase_map.log))
	touch $$@

$$($(1)_OUT)/floorplan/done.$$($(1)_FLOORPLAN_KEY): | $$($(1)_OUT)/synth/done.$$($(1)_SYNTH_KEY) $$(if $$(BLACKBOXES_$(1)),views-ssm_tile)
	rm -rf $$($(1)_OUT)/floorplan
	mkdir -p $$($(1)_OUT)/floorplan
	$$(call run_logged,$$($(1)_ENV) $$(LAYOUT) $(STEP_DIR)/floorplan.tcl,$$($(1)_OUT)/floorplan/floorplan.log)
	touch $$@

$$($(1)_OUT)/place/done.$$($(1)_PLACE_KEY): | $$($(1)_OUT)/floorplan/done.$$($(1)_FLOORPLAN_KEY)
	rm -rf $$($(1)_OUT)/place
	mkdir -p $$($(1)_OUT)/place
	$$(call run_logged,$$($(1)_ENV) $$(LAYOUT) $(STEP_DIR)/place.tcl,$$($(1)_OUT)/place/place.log)
	$$(call run_logged,$$($(1)_ENV) STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(STEP_DIR)/image.tcl,$$($(1)_OUT)/place/image.log)
	touch $$@

$$($(1)_OUT)/cts/done.$$($(1)_CTS_KEY): | $$($(1)_OUT)/place/done.$$($(1)_PLACE_KEY)
	rm -rf $$($(1)_OUT)/cts
	mkdir -p $$($(1)_OUT)/cts
	$$(call run_logged,$$($(1)_ENV) $$(LAYOUT) $(STEP_DIR)/cts.tcl,$$($(1)_OUT)/cts/cts.log)
	touch $$@

$$($(1)_OUT)/route/done.$$($(1)_ROUTE_KEY): | $$($(1)_OUT)/cts/done.$$($(1)_CTS_KEY)
	rm -rf $$($(1)_OUT)/route
	mkdir -p $$($(1)_OUT)/route
	$$(call run_logged,$$($(1)_ENV) $$(LAYOUT) $(STEP_DIR)/route.tcl,$$($(1)_OUT)/route/route.log)
	touch $$@

$$($(1)_OUT)/eco/done.$$($(1)_ECO_KEY): | $$($(1)_OUT)/route/done.$$($(1)_ROUTE_KEY)
	rm -rf $$($(1)_OUT)/eco
	mkdir -p $$($(1)_OUT)/eco
	$$(call run_logged,$$($(1)_ENV) $$(LAYOUT) $(STEP_DIR)/eco.tcl,$$($(1)_OUT)/eco/eco.log)
	touch $$@

$$($(1)_OUT)/views/done.$$($(1)_VIEWS_KEY): | $$($(1)_OUT)/$(call lower,$(VIEW_STAGE))/done.$$($(1)_$(VIEW_STAGE)_KEY)
	rm -rf $$($(1)_OUT)/views
	mkdir -p $$($(1)_OUT)/views
	$$(call run_logged,$$($(1)_ENV) STAGE=$(call lower,$(VIEW_STAGE)) $$(LAYOUT) $(STEP_DIR)/abstract.tcl,$$($(1)_OUT)/views/abstract.log)
	for corner in slow fast typical; do \
	  $$($(1)_ENV) STAGE=$(call lower,$(VIEW_STAGE)) CORNER=$$$$corner $$(LAYOUT) $(STEP_DIR)/timing_view.tcl > $$($(1)_OUT)/views/$$$$corner.log 2>&1 \
	    || { tail -n 40 $$($(1)_OUT)/views/$$$$corner.log; exit 1; }; \
	done
	touch $$@

# the final files of the level, and its layout streamed with the kit's cells and, at the top, the tile's layout
$$($(1)_OUT)/gds/done.$$($(1)_GDS_KEY): | $$($(1)_OUT)/$(call lower,$(FINAL_STAGE))/done.$$($(1)_$(FINAL_STAGE)_KEY) $$(if $$(BLACKBOXES_$(1)),gds-ssm_tile)
	rm -rf $$($(1)_OUT)/gds $$($(1)_OUT)/final.*
	mkdir -p $$($(1)_OUT)/gds
	for suffix in odb def v sdc spef; do \
	  cp $$($(1)_OUT)/$(call lower,$(FINAL_STAGE))/$(call lower,$(FINAL_STAGE)).$$$$suffix $$($(1)_OUT)/final.$$$$suffix; \
	done
	$$(call run_logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_OUT)/gds/layout.lyt --reference-dir $$($(1)_OUT) \
	  --lef-files $(KIT_LEFS) $$(if $$(BLACKBOXES_$(1)),$(BUILD_DIR)/ssm_tile/views/ssm_tile.lef),$$($(1)_OUT)/gds/tech.log)
	$$(call run_logged,klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_OUT)/final.def \
	  -rd in_files="$(KIT_GDS) $$(if $$(BLACKBOXES_$(1)),$(BUILD_DIR)/ssm_tile/final.gds)" -rd seal_file="" \
	  -rd out_file=$$($(1)_OUT)/final.gds -rd tech_file=$$($(1)_OUT)/gds/layout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$$($(1)_OUT)/gds/merge.log)
	touch $$@

synth-$(1): $$($(1)_OUT)/synth/done.$$($(1)_SYNTH_KEY)
floorplan-$(1): $$($(1)_OUT)/floorplan/done.$$($(1)_FLOORPLAN_KEY)
place-$(1): $$($(1)_OUT)/place/done.$$($(1)_PLACE_KEY)
cts-$(1): $$($(1)_OUT)/cts/done.$$($(1)_CTS_KEY)
route-$(1): $$($(1)_OUT)/route/done.$$($(1)_ROUTE_KEY)
eco-$(1): $$($(1)_OUT)/eco/done.$$($(1)_ECO_KEY)
views-$(1): $$($(1)_OUT)/views/done.$$($(1)_VIEWS_KEY)
gds-$(1): $$($(1)_OUT)/gds/done.$$($(1)_GDS_KEY)

check-$(1): $(1)-$(CI_STAGE)
	$$(call run_logged,$$($(1)_ENV) STAGE=$(call lower,$(CI_STAGE)) PENDING=signoff/pending $$(LAYOUT) $(STEP_DIR)/check.tcl,$$($(1)_OUT)/check.log)
endef

lower = $(subst PLACE,place,$(subst ROUTE,route,$(subst CTS,cts,$(subst ECO,eco,$(1)))))

# the tile's views come from its last database, and CI runs each level through routing and its ECO
VIEW_STAGE ?= ECO
FINAL_STAGE ?= ECO
CI_STAGE ?= eco
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3

$(foreach level,ssm_tile ssm_cluster,$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-place: place-$(level)))
$(foreach level,$(LEVELS),$(eval $(level)-cts: cts-$(level)))
$(foreach level,$(LEVELS),$(eval $(level)-route: route-$(level)))
$(foreach level,$(LEVELS),$(eval $(level)-eco: eco-$(level)))

synth floorplan place cts route eco gds: %: $(foreach level,$(LEVEL),%-$(level))

# the hand-off views of ECO 1's layouts; make handoff writes release 1.1's
views: eco1-handoff-ssm_tile eco1-handoff-ssm_cluster

flow-ci: $(foreach level,$(LEVELS),check-$(level))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# floorplan and scan targets on the placed layout of a level
check-floorplan-%: place-%
	DEF=$(BUILD_DIR)/$*/place/place.def TILE_LEF=$(BUILD_DIR)/ssm_tile/views/ssm_tile.lef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# The final layouts that the project's checks read. An ECO's checks point these at its own layouts, views, sign-off
# runs and design.
TILE_FINAL ?= $(BUILD_DIR)/ssm_tile
CLUSTER_FINAL ?= $(BUILD_DIR)/ssm_cluster
FINAL_ssm_tile = $(TILE_FINAL)
FINAL_ssm_cluster = $(CLUSTER_FINAL)
TILE_VIEW_DIR ?= $(BUILD_DIR)/ssm_tile/views
SIGNOFF_TILE ?= ssm_tile
SIGNOFF_CLUSTER ?= ssm_cluster
SIGNOFF_ssm_tile = $(SIGNOFF_TILE)
SIGNOFF_ssm_cluster = $(SIGNOFF_CLUSTER)
CLUSTER_CONFIG ?= signoff/ssm_cluster.toml
CLUSTER_DESIGN ?= designs/ssm_cluster.json

# scan flush and four-state reset check on the final netlists
GATE_NETLISTS = --tile-netlist $(TILE_FINAL)/final.v --cluster-netlist $(CLUSTER_FINAL)/final.v

scan-flush-%: gds-%
	$(PYTHON_EXE) scripts/scan_flush.py $* $(GATE_NETLISTS)

reset-xcheck-%: gds-%
	$(PYTHON_EXE) scripts/reset_xcheck.py $* $(GATE_NETLISTS)

gate-rejects: gds-ssm_cluster
	TILE_NETLIST=$(TILE_FINAL)/final.v CLUSTER_NETLIST=$(CLUSTER_FINAL)/final.v scripts/scan_flush_rejects.sh
	TILE_NETLIST=$(TILE_FINAL)/final.v CLUSTER_NETLIST=$(CLUSTER_FINAL)/final.v scripts/reset_xcheck_rejects.sh

gate-checks: $(foreach level,$(LEVELS),scan-flush-$(level) reset-xcheck-$(level)) gate-rejects

# the test command: function, flow, early sign-off, floorplan and equivalence
ci:
	scripts/ci.sh

# clock trees, SLVT share and flat timing on the final layouts, each corner and mode in a session of its own
CHECK_DIR ?= $(BUILD_DIR)/checks
FINAL_TILE := TILE_NETLIST=$(TILE_FINAL)/final.v TILE_SPEF=$(TILE_FINAL)/final.spef
FINAL_CLUSTER := CLUSTER_NETLIST=$(CLUSTER_FINAL)/final.v CLUSTER_SPEF=$(CLUSTER_FINAL)/final.spef

clock-trees: gds-ssm_cluster
	DEF=$(CLUSTER_FINAL)/final.def SPEF=$(CLUSTER_FINAL)/final.spef TILE_VIEWS=$(TILE_VIEW_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) scripts/timing_sessions.sh openroad scripts/clock_trees.tcl $(CHECK_DIR)/clock_trees

slvt-share-%: gds-%
	DESIGN=$(FINAL_$*)/final.def TILE_LEF=$(TILE_VIEW_DIR)/ssm_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/slvt_share.tcl

tile-timing: gds-ssm_tile
	$(FINAL_TILE) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  scripts/timing_sessions.sh sta scripts/flat_timing.tcl $(CHECK_DIR)/tile_timing

# the flat sessions count the top's port budgets from the reference registers of the cluster's own sessions
FLAT_REFERENCES := $(CHECK_DIR)/flat_timing/references

flat-timing: gds-ssm_cluster views-ssm_tile
	rm -rf $(FLAT_REFERENCES)
	mkdir -p $(FLAT_REFERENCES)
	ln -s $(abspath $(CLUSTER_FINAL)/final.v) $(FLAT_REFERENCES)/ssm_cluster.v
	ln -s $(abspath $(CLUSTER_FINAL)/final.spef) $(FLAT_REFERENCES)/ssm_cluster.spef
	$($(SIGNOFF_CLUSTER)_HANDOFF_ENV) scripts/handoff_timing.sh constraints ssm_cluster $(FLAT_REFERENCES)
	$(FINAL_TILE) $(FINAL_CLUSTER) REFERENCES=$(FLAT_REFERENCES)/readback PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  scripts/timing_sessions.sh sta scripts/flat_timing.tcl $(CHECK_DIR)/flat_timing

timing-rejects: gds-ssm_cluster
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) tests/check_timing_scripts_reject.sh

# IR drop at the top over each tile instance, with each tile drawing its sign-off power and adding its own drop
TILE_REPORT = $(BUILD_DIR)/signoff/$(SIGNOFF_TILE)/report.json
tile_figure = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(TILE_REPORT) $(1)

top-ir: gds-ssm_cluster activity
	TILE_POWER_MW=$$($(call tile_figure,power_mw)) TILE_IR_PCT=$$($(call tile_figure,ir_drop_pct)) \
	  DEF=$(CLUSTER_FINAL)/final.def SPEF=$(CLUSTER_FINAL)/final.spef SDC=$(SDC_DIR)/ssm_cluster.func.sdc \
	  TILE_LEF=$(TILE_VIEW_DIR)/ssm_tile.lef SOURCES=$(CLUSTER_CONFIG) \
	  ACTIVITY=$(ACTIVITY_DIR)/activity.saif ACTIVITY_SCOPE=ssm_cluster_tb/dut PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUT=$(CHECK_DIR)/top_ir openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/top_ir.tcl

ir-rejects: gds-ssm_cluster activity
	PLATFORM_DIR=$(PLATFORM_DIR) ACTIVITY=$(ACTIVITY_DIR)/activity.saif tests/check_top_ir_rejects.sh

# the bench's workload run on the RTL, counted over the cluster's power window of its sign-off configuration, in the
# names of the cluster's final layout
ACTIVITY_DIR := $(CHECK_DIR)/activity
power_window = $(PYTHON_EXE) -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
  print(power["from_ns"], power["to_ns"])' signoff/ssm_cluster.toml

activity: gds-ssm_cluster
	tools/activity.sh . $(ACTIVITY_DIR) $(CLUSTER_DESIGN)
	window=($$($(power_window))); \
	$(PYTHON_EXE) scripts/activity_saif.py --vcd $(ACTIVITY_DIR)/activity.vcd --log $(ACTIVITY_DIR)/workload.log \
	  --from-figure $${window[0]} --to-figure $${window[1]} --def $(CLUSTER_FINAL)/final.def \
	  --scope ssm_cluster_tb.dut --design ssm_cluster --macro ssm_tile --register-pin QN --register-inverted \
	  --out $(ACTIVITY_DIR)/activity.saif
	rm -f $(ACTIVITY_DIR)/activity.vcd

# insertion delay at each clock pin for the integration notes, each mode and corner in a session of its own
clock-insertion: gds-ssm_cluster
	mkdir -p $(CHECK_DIR)/clock_insertion
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    log=$(CHECK_DIR)/clock_insertion/$$mode.$$corner.log; \
	    MODE=$$mode CORNER=$$corner DEF=$(CLUSTER_FINAL)/final.def SPEF=$(CLUSTER_FINAL)/final.spef \
	      TILE_VIEWS=$(TILE_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_insertion.tcl > $$log 2>&1 || true; \
	    grep '^clock_insertion ' $$log; \
	    grep -q '^clock_insertion pass$$' $$log || { echo "clock_insertion failed, see $$log"; exit 1; }; \
	  done; \
	done

# the bump table of the grid note, from the grid step's feed points and the routed M9 straps
bump-table: gds-ssm_cluster
	$(PYTHON_EXE) scripts/bump_table.py $(BUILD_DIR)/ssm_cluster/floorplan/bumps.toml $(CLUSTER_FINAL)/final.def

# the bumps are drawn at their centres in the bump table
cluster-picture: gds-ssm_cluster
	mkdir -p $(BUILD_DIR)/ssm_cluster/picture
	$(PYTHON_EXE) scripts/bump_table.py $(BUILD_DIR)/ssm_cluster/floorplan/bumps.toml $(CLUSTER_FINAL)/final.def \
	  > $(BUILD_DIR)/ssm_cluster/picture/bump_table.txt || { cat $(BUILD_DIR)/ssm_cluster/picture/bump_table.txt; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(CLUSTER_FINAL)/final.def \
	  -rd gds=$(CLUSTER_FINAL)/final.gds -rd tile_lef=$(TILE_VIEW_DIR)/ssm_tile.lef \
	  -rd bump_table=$(BUILD_DIR)/ssm_cluster/picture/bump_table.txt -rd out=doc/images/ssm_cluster_route.png \
	  -r scripts/cluster_picture.py

bump-table-rejects:
	if $(PYTHON_EXE) scripts/bump_table.py tests/cases/bump_table_swapped.toml tests/cases/bump_table_straps.def; then \
	  echo "bump_table passed a bump on the other net's straps"; exit 1; fi

.PHONY: clock-insertion bump-table bump-table-rejects cluster-picture

# placed cells by class at each level, which must add to sign-off's count of cells as placed
CELL_CLASS_DIR ?= $(CHECK_DIR)/cell_classes
signoff_figure = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(BUILD_DIR)/signoff/$(SIGNOFF_$(1))/report.json $(2)

cell-classes-%:
	mkdir -p $(CELL_CLASS_DIR)
	placed=$$($(call signoff_figure,$*,placed_cells)); \
	DEF=$(FINAL_$*)/final.def TILE_LEF=$(TILE_VIEW_DIR)/ssm_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_CELLS=$$placed OUT=$(CELL_CLASS_DIR)/$*.txt openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/cell_classes.tcl

cell-classes-rejects:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/check_cell_classes_rejects.sh

cell-classes: $(foreach level,$(LEVELS),cell-classes-$(level)) cell-classes-rejects

# cycle model of the operand rooms, whose table the specification gives in its section Operand room
room-model:
	$(PYTHON_EXE) scripts/operand_room_model.py

# synthesized cells of each unit at both levels, from the flat netlists and the kit's Liberty
unit-breakdown: synth-ssm_tile synth-ssm_cluster
	$(PYTHON_EXE) scripts/unit_breakdown.py $(BUILD_DIR) --platform-dir $(PLATFORM_DIR)

unit-breakdown-rejects:
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) tests/check_unit_breakdown_rejects.sh

.PHONY: unit-breakdown unit-breakdown-rejects

# the five worst setup and hold paths of each mode and corner, excerpted from the sign-off run's timing reports
WORST_PATHS_RUN_ssm_tile ?= signoff-tile-13
WORST_PATHS_RUN_ssm_cluster ?= signoff-cluster-17
WORST_PATHS_RUN_ssm_tile_eco1 ?= signoff-eco1-tile-5
WORST_PATHS_RUN_ssm_cluster_eco1 ?= signoff-eco1-cluster-2

worst-paths-%:
	$(PYTHON_EXE) scripts/worst_paths.py $(BUILD_DIR)/signoff/$*/timing --level $* --run $(WORST_PATHS_RUN_$*) \
	  --out signoff/reports/$*.paths.txt

worst-paths: $(foreach level,$(LEVELS),worst-paths-$(level))

worst-paths-rejects:
	PYTHON_EXE=$(PYTHON_EXE) tests/check_worst_paths_rejects.sh

.PHONY: worst-paths worst-paths-rejects

own-checks: clock-trees $(foreach level,$(LEVELS),slvt-share-$(level)) timing-rejects ir-rejects

# every level to GDS, the sign-off command on each, and the project's own checks; each part runs, and any failure fails
# Release 1.1 is rebuilt from its frozen files and held byte for byte to its record, which stands for its sign-off.
# ECO 1 is then applied, and both ECO configurations are signed off, the patched tile is proven against the patched
# RTL, and the project's checks run on the patched layouts.
signoff: eco1
	status=0; \
	$(MAKE) --no-print-directory release-1.1-check || status=1; \
	signoff run signoff/ssm_tile_eco1.toml --out $(BUILD_DIR)/signoff/ssm_tile_eco1 || status=1; \
	signoff run signoff/ssm_cluster_eco1.toml --out $(BUILD_DIR)/signoff/ssm_cluster_eco1 || status=1; \
	for target in equiv-eco1-ssm_tile eco1-checks; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# release 1.1's netlists and layouts as digests, written from the release build and checked against a rebuild
RELEASE_1.1_FILES := $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/synth/netlist.v $(BUILD_DIR)/$(level)/final.v \
  $(BUILD_DIR)/$(level)/final.def)

release-1.1-record: $(foreach level,$(LEVELS),gds-$(level))
	sha256sum $(RELEASE_1.1_FILES) > runs/release-1.1.sha256

release-1.1-check: $(foreach level,$(LEVELS),gds-$(level))
	sha256sum --check --strict runs/release-1.1.sha256

release-1.1-check-rejects:
	if sha256sum --check --strict --status tests/cases/release_1.1_changed.sha256; then \
	  echo "release-1.1-check passed a record with a changed digest"; exit 1; fi

# hand-off views of each level from its final layout, each read back by the tool that consumes it
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUN ?= unnamed
HANDOFF_FILES := $(sort $(wildcard flow/handoff/*.tcl scripts/handoff_*)) $(STEP_DIR)/extract.tcl
SUPPLY_LAYER_ssm_tile := M6
SUPPLY_LAYER_ssm_cluster := M9
HANDOFF_FROM_VIEWS := ssm_tile

# The hand-off SDC of each mode and corner holds the reference register's arrival in its port delays, so the readback
# holds it to sign-off's slack at the worst paths and at the ports alike.
HANDOFF_VIEWS_TOLERANCE_PS ?= 1
HANDOFF_SDC_TOLERANCE_PS ?= 1

# The hand-off of level $(1) is named $(2), as its sign-off configuration, and is written from the final files in $(3)
# with the tile's views in $(4). The manifest names the layout's build stamps $(5). The hand-off runs again when the
# keys $(6) of the layout and the tile's views change, after the targets $(7).
define handoff_rules
$(2)_HANDOFF := $(3)/handoff
$(2)_HANDOFF_KEY := $$(call digest,$(HANDOFF_FILES) $(LIBRARY_FILES) $$($(1)_SETUP) $(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).shift.sdc $$($(1)_SDC),$(6) $(HANDOFF_RUN))
$(2)_HANDOFF_ENV := $$(subst RESULTS_DIR=$$($(1)_OUT),RESULTS_DIR=$(3),$$(subst TILE_VIEWS=$(BUILD_DIR)/ssm_tile/views,TILE_VIEWS=$(4),$$($(1)_ENV))) \
  $$(if $$(BLACKBOXES_$(1)),BLOCK_LEFS=$(4)/ssm_tile.lef BLOCK_LIBRARY_STEM=$(4)/ssm_tile)

# the tile's LEF and Liberty are its views, which the cluster was built and signed off with
$$($(2)_HANDOFF)/done.$$($(2)_HANDOFF_KEY): | $(7)
	rm -rf $$($(2)_HANDOFF)
	mkdir -p $$($(2)_HANDOFF)/readback
	for suffix in gds odb def v; do cp $(3)/final.$$$$suffix $$($(2)_HANDOFF)/$(1).$$$$suffix; done
	$$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) DEF=$$($(2)_HANDOFF)/$(1).def SPEF=$$($(2)_HANDOFF)/$(1).spef \
	  MACRO_LEFS="$$(if $$(BLACKBOXES_$(1)),$(4)/ssm_tile.lef)" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(STEP_DIR)/extract.tcl,$$($(2)_HANDOFF)/readback/extract.log)
ifneq ($(filter $(1),$(HANDOFF_FROM_VIEWS)),)
	cp $(3)/views/$(1).lef $$($(2)_HANDOFF)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do cp $(3)/views/$(1).$$$$corner.lib $$($(2)_HANDOFF)/$(1).$$$$corner.lib; done
else
	$$(call run_logged,$$($(2)_HANDOFF_ENV) SUPPLY_LAYER=$$(SUPPLY_LAYER_$(1)) OUT=$$($(2)_HANDOFF)/$(1).lef \
	  $$(LAYOUT) flow/handoff/abstract.tcl,$$($(2)_HANDOFF)/readback/abstract.log)
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call run_logged,$$($(2)_HANDOFF_ENV) CORNER=$$$$corner SPEF=$$($(2)_HANDOFF)/$(1).spef OUT=$$($(2)_HANDOFF)/$(1).$$$$corner.lib \
	    $$(LAYOUT) flow/handoff/timing_view.tcl,$$($(2)_HANDOFF)/readback/$$$$corner.log); \
	done
endif
	$$(call run_logged,$$($(2)_HANDOFF_ENV) scripts/handoff_timing.sh constraints $(1) $$($(2)_HANDOFF),$$($(2)_HANDOFF)/readback/constraints.log)
	for mode in func shift; do \
	  $$(call run_logged,$(PYTHON_EXE) scripts/handoff_sdc.py --constraints $(SDC_DIR)/$(1).$$$$mode.sdc \
	    --sessions $$(foreach corner,$(HANDOFF_CORNERS),$$($(2)_HANDOFF)/readback/constraints.$$$$mode.$$(corner).tsv) \
	    --out $$(foreach corner,$(HANDOFF_CORNERS),$$($(2)_HANDOFF)/$(1).$$$$mode.$$(corner).sdc),$$($(2)_HANDOFF)/readback/$$$$mode.sdc.log); \
	done
	status=0; \
	$$($(2)_HANDOFF_ENV) scripts/handoff_timing.sh handoff $(1) $$($(2)_HANDOFF) > $$($(2)_HANDOFF)/readback/handoff.log 2>&1 || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  LIB=$$($(2)_HANDOFF)/$(1).$$$$corner.lib NETLIST=$$($(2)_HANDOFF)/$(1).v DESIGN=$(1) CORNER=$$$$corner \
	    OUT=$$($(2)_HANDOFF)/readback/liberty.$$$$corner.tsv sta -no_init -no_splash -threads 1 -exit scripts/handoff_liberty.tcl \
	    > $$($(2)_HANDOFF)/readback/liberty.$$$$corner.log 2>&1 || status=1; \
	done; \
	$$($(2)_HANDOFF_ENV) DESIGN=$(1) LEF=$$($(2)_HANDOFF)/$(1).lef DEF=$$($(2)_HANDOFF)/$(1).def SUPPLY_LAYER=$$(SUPPLY_LAYER_$(1)) \
	  OUT=$$($(2)_HANDOFF)/readback/lef.tsv openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lef.tcl \
	  > $$($(2)_HANDOFF)/readback/lef.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/handoff_layout.py --design $(1) --gds $$($(2)_HANDOFF)/$(1).gds --lef $$($(2)_HANDOFF)/$(1).lef \
	  --out $$($(2)_HANDOFF)/readback/gds.tsv > $$($(2)_HANDOFF)/readback/gds.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/handoff_readback.py --design $(1) --handoff $$($(2)_HANDOFF) --signoff $(BUILD_DIR)/signoff/$(2)/report.json \
	  --signoff-gds $(3)/final.gds --views-tolerance-ps $(HANDOFF_VIEWS_TOLERANCE_PS) --sdc-tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) || status=1; \
	$(PYTHON_EXE) scripts/handoff_manifest.py --design $(1) --handoff $$($(2)_HANDOFF) --run $(HANDOFF_RUN) \
	  --stamps $(5) --signoff $(BUILD_DIR)/signoff/$(2)/report.json || status=1; \
	exit $$$$status
	touch $$@

handoff-$(2): $$($(2)_HANDOFF)/done.$$($(2)_HANDOFF_KEY)
endef

$(foreach level,ssm_tile ssm_cluster,$(eval $(call handoff_rules,$(level),$(level),$(BUILD_DIR)/$(level),$(BUILD_DIR)/ssm_tile/views,$($(level)_OUT)/gds/done.$($(level)_GDS_KEY),$($(level)_GDS_KEY) \
  $(ssm_tile_VIEWS_KEY),gds-$(level) views-ssm_tile)))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-rejects: handoff-ssm_tile handoff-ssm_cluster
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) tests/check_handoff_rejects.sh

.PHONY: handoff handoff-rejects $(foreach level,$(LEVELS),handoff-$(level))

# the layout tool's command line, for scripts that run one flow step alone
print-layout:
	@echo $(LAYOUT)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level))

.PHONY: synth floorplan place cts route eco views flow-ci ci equiv clean gate-checks gate-rejects print-layout \
  clock-trees tile-timing flat-timing timing-rejects top-ir ir-rejects activity own-checks signoff cell-classes cell-classes-rejects room-model \
  $(foreach stage,synth floorplan place cts route eco views gds check,$(foreach level,$(LEVELS),$(stage)-$(level)))

# the cluster bench in the simulator with the lane clock probe, and the bad cases that it must fail
bench-probe:
	tools/bench_probe.sh . $(BUILD_DIR)/bench_probe

bench-rejects:
	BENCH_REJECTS_DIR=$(BUILD_DIR)/bench_rejects tests/check_bench_rejects.sh

# one lane against the reference model, and the patched lanes that it must fail
lane-test:
	tools/lane_test.sh . $(BUILD_DIR)/lane_test +groups=400

lane-rejects:
	LANE_REJECTS_DIR=$(BUILD_DIR)/lane_rejects tests/check_lane_rejects.sh

# the lane proved equal to release 1.0's, register by register, and a patched lane that the proof must reject
lane-equiv:
	scripts/lane_equiv.sh $(BUILD_DIR)/lane_equiv
	if scripts/lane_equiv.sh $(BUILD_DIR)/lane_equiv_reject tests/cases/lane_ties_away.patch; then \
	  echo "lane_equiv FAIL: the proof passes a lane that rounds ties away from zero"; exit 1; \
	fi

# the placed tile's power on a gate-level run of the sustained workload, and a dump whose clock is not the constraints'
PLACED_TILE := $(BUILD_DIR)/ssm_tile/place/place

placed-power: place-ssm_tile
	scripts/placed_power.sh $(PLACED_TILE).def $(PLACED_TILE).v $(PLACED_TILE).sdc $(CHECK_DIR)/placed_power

placed-power-rejects: place-ssm_tile
	if scripts/placed_power.sh $(PLACED_TILE).def $(PLACED_TILE).v $(PLACED_TILE).sdc $(CHECK_DIR)/placed_power_reject \
	  tests/cases/placed_power_slow_clock.vcd; then \
	  echo "placed_power FAIL: a dump with a 2.5 ns clock passes"; exit 1; \
	fi

.PHONY: bench-probe bench-rejects lane-test lane-rejects lane-equiv placed-power placed-power-rejects

# the synthesized tile's inferred clock gates stuck open or closed, each run against the cluster bench and its
# egress stall runs until a run fails, then the survivors again with the netlist beside each RTL tile and compared
# at its outputs
GATE_MUTANTS_DIR = $(BUILD_DIR)/gate_mutants
GATE_MUTANT_NETLIST = $(BUILD_DIR)/ssm_tile/synth/netlist.v
GATE_MUTANT_MORE_RUNS = --more-files tb/gate/ssm_egress_stall.sv \
  --more-runs "+test=stalls +egress_stall" "+test=stalls +egress_stall +seed=2"

# gates drawn from every unit in turn; a sample as large as the gates takes them all
GATE_MUTANT_SAMPLE ?= 40

gate-mutants: synth-ssm_tile
	$(PYTHON_EXE) scripts/gate_mutants.py --netlist $(GATE_MUTANT_NETLIST) --sample $(GATE_MUTANT_SAMPLE) --seed 1 --then-shadow \
	  --jobs $(NUM_CORES) --equivalent tb/gate/gate_mutants_equivalent.txt --work $(GATE_MUTANTS_DIR) $(GATE_MUTANT_MORE_RUNS)

gate-mutants-rejects: synth-ssm_tile
	GATE_MUTANT_NETLIST=$(GATE_MUTANT_NETLIST) GATE_MUTANT_REJECTS_DIR=$(GATE_MUTANTS_DIR)/rejects tests/check_gate_mutants_rejects.sh

.PHONY: gate-mutants gate-mutants-rejects

# the lane's update rounding with no leading zero and bit 12 as its only sticky bit, and a lane that drops that bit
lane-round:
	tools/lane_round.sh . $(BUILD_DIR)/lane_round

lane-round-rejects:
	LANE_ROUND_REJECTS_DIR=$(BUILD_DIR)/lane_round_rejects tests/check_lane_round_rejects.sh

.PHONY: lane-round lane-round-rejects

# ECO 1 on release 1.1: the frozen RTL and bench, copied and patched from eco/
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1-*.patch))
ECO1_SOURCES_KEY := $(call digest,$(ECO1_PATCHES) $(shell find rtl tb -type f),eco1)

$(ECO1_SOURCES)/done.$(ECO1_SOURCES_KEY):
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch --quiet -d $(ECO1_SOURCES) < $$patch; done
	touch $@

eco1-sources: $(ECO1_SOURCES)/done.$(ECO1_SOURCES_KEY)

.PHONY: eco1-sources

# The patched tile: synthesis of the patched RTL, the changed cones found against the released tile's netlist, and
# the functional ECO on the released tile's routed database. Each step runs again when the content of its inputs
# changes, which the stamps hold as digests taken when the step runs.
ECO1_TILE := $(ECO1_DIR)/ssm_tile
ECO1_CLUSTER := $(ECO1_DIR)/ssm_cluster
ECO1_LIBERTY := $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(SLOW_LIB_DIR)/asap7sc7p5t_$(family)_RVT_SS_nldm_2*.lib.gz))
content_key = cat $(1) | sha256sum | cut -c1-16
ECO1_ENV := $(subst RESULTS_DIR=$(ssm_tile_OUT),RESULTS_DIR=$(ECO1_TILE),$(ssm_tile_ENV))

eco1-synth: eco1-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) RTL_DIR=$(ECO1_SOURCES)/rtl synth-ssm_tile synth-ssm_cluster

eco1-cones: eco1-synth gds-ssm_tile
	key=$$($(call content_key,scripts/eco_cones.py $(ECO1_TILE)/synth/netlist.v $(ssm_tile_OUT)/final.v $(ECO1_LIBERTY))); \
	test -f $(ECO1_TILE)/cones/done.$$key || { \
	  rm -rf $(ECO1_TILE)/cones && mkdir -p $(ECO1_TILE)/cones && \
	  $(call run_logged,python3 scripts/eco_cones.py --layout $(ssm_tile_OUT)/final.v --synth $(ECO1_TILE)/synth/netlist.v \
	    --liberty $(ECO1_LIBERTY) --inserted-ports 'scan_out*' --out $(ECO1_TILE)/cones/patch.txt --report $(ECO1_TILE)/cones/report.json,$(ECO1_TILE)/cones/cones.log) && \
	  touch $(ECO1_TILE)/cones/done.$$key; }

eco1-tile: eco1-cones
	key=$$($(call content_key,$(ECO1_TILE)/cones/patch.txt flow/steps/functional_eco.tcl flow/ssm_tile/functional_eco.tcl \
	  $(STEP_DIR)/extract.tcl $(LIBRARY_FILES) $(ssm_tile_SETUP) \
	  $(ssm_tile_OUT)/final.odb $(ssm_tile_SDC))); \
	test -f $(ECO1_TILE)/patch/done.$$key || { \
	  rm -rf $(ECO1_TILE)/patch $(ECO1_TILE)/final.* && mkdir -p $(ECO1_TILE)/patch && \
	  $(call run_logged,$(ECO1_ENV) START_ODB=$(ssm_tile_OUT)/final.odb ECO_PATCH=$(ECO1_TILE)/cones/patch.txt \
	    ECO_STAGE=patch ECO_PREFIX=eco1_ $(LAYOUT) flow/steps/functional_eco.tcl,$(ECO1_TILE)/patch/patch.log) && \
	  for suffix in odb def v sdc spef; do cp $(ECO1_TILE)/patch/patch.$$suffix $(ECO1_TILE)/final.$$suffix; done && \
	  touch $(ECO1_TILE)/patch/done.$$key; }

.PHONY: eco1-synth eco1-cones eco1-tile

# the patched tile's GDS and views, written from its final database as the release's are
eco1-tile-gds: eco1-tile
	key=$$($(call content_key,$(ECO1_TILE)/final.def $(KIT_GDS))); \
	test -f $(ECO1_TILE)/gds/done.$$key || { \
	  rm -rf $(ECO1_TILE)/gds $(ECO1_TILE)/final.gds && mkdir -p $(ECO1_TILE)/gds && \
	  $(call run_logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO1_TILE)/gds/layout.lyt --reference-dir $(ECO1_TILE) --lef-files $(KIT_LEFS),$(ECO1_TILE)/gds/tech.log) && \
	  $(call run_logged,klayout -zz -rd design_name=ssm_tile -rd in_def=$(ECO1_TILE)/final.def -rd in_files="$(KIT_GDS)" \
	    -rd seal_file="" -rd out_file=$(ECO1_TILE)/final.gds -rd tech_file=$(ECO1_TILE)/gds/layout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py,$(ECO1_TILE)/gds/merge.log) && \
	  touch $(ECO1_TILE)/gds/done.$$key; }

eco1-tile-views: eco1-tile
	key=$$($(call content_key,$(ECO1_TILE)/patch/patch.odb $(ECO1_TILE)/patch/patch.spef $(STEP_DIR)/abstract.tcl \
	  $(STEP_DIR)/timing_view.tcl $(LIBRARY_FILES) $(ssm_tile_SETUP) $(ssm_tile_SDC))); \
	test -f $(ECO1_TILE)/views/done.$$key || { \
	  rm -rf $(ECO1_TILE)/views && mkdir -p $(ECO1_TILE)/views && \
	  $(call run_logged,$(ECO1_ENV) STAGE=patch $(LAYOUT) $(STEP_DIR)/abstract.tcl,$(ECO1_TILE)/views/abstract.log) && \
	  for corner in slow fast typical; do \
	    $(call run_logged,$(ECO1_ENV) STAGE=patch CORNER=$$corner $(LAYOUT) $(STEP_DIR)/timing_view.tcl,$(ECO1_TILE)/views/$$corner.log); \
	  done && \
	  touch $(ECO1_TILE)/views/done.$$key; }

# The cluster keeps release 1.1's layout whole. Its database is the release's, read against the patched tile's
# abstract and written again, its parasitics and constraints are the release's, and its GDS merges the patched tile.
eco1-cluster: eco1-tile-gds eco1-tile-views gds-ssm_cluster
	key=$$($(call content_key,$(ssm_cluster_OUT)/final.def $(ECO1_TILE)/final.gds $(ECO1_TILE)/views/ssm_tile.lef $(KIT_GDS) \
	  $(STEP_DIR)/eco_top.tcl)); \
	test -f $(ECO1_CLUSTER)/gds/done.$$key || { \
	  rm -rf $(ECO1_CLUSTER)/gds $(ECO1_CLUSTER)/final.* && mkdir -p $(ECO1_CLUSTER)/gds && \
	  $(call run_logged,$(subst RESULTS_DIR=$(ssm_cluster_OUT),RESULTS_DIR=$(ECO1_CLUSTER),$(ssm_cluster_ENV)) \
	    START_DEF=$(ssm_cluster_OUT)/final.def BLOCK_LEF=$(ECO1_TILE)/views/ssm_tile.lef \
	    $(LAYOUT) $(STEP_DIR)/eco_top.tcl,$(ECO1_CLUSTER)/gds/eco_top.log) && \
	  for suffix in sdc spef; do cp $(ssm_cluster_OUT)/final.$$suffix $(ECO1_CLUSTER)/final.$$suffix; done && \
	  $(call run_logged,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO1_CLUSTER)/gds/layout.lyt --reference-dir $(ECO1_CLUSTER) \
	    --lef-files $(KIT_LEFS) $(ECO1_TILE)/views/ssm_tile.lef,$(ECO1_CLUSTER)/gds/tech.log) && \
	  $(call run_logged,klayout -zz -rd design_name=ssm_cluster -rd in_def=$(ECO1_CLUSTER)/final.def \
	    -rd in_files="$(KIT_GDS) $(ECO1_TILE)/final.gds" -rd seal_file="" -rd out_file=$(ECO1_CLUSTER)/final.gds \
	    -rd tech_file=$(ECO1_CLUSTER)/gds/layout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,$(ECO1_CLUSTER)/gds/merge.log) && \
	  touch $(ECO1_CLUSTER)/gds/done.$$key; }

eco1: eco1-cluster

# the project's own checks on the patched layouts, after the sign-off runs of both ECO configurations
ECO1_CHECKS := gate-checks own-checks top-ir tile-timing flat-timing check-floorplan-ssm_tile check-floorplan-ssm_cluster
ECO1_CHECK_SETTINGS := TILE_FINAL=$(ECO1_TILE) CLUSTER_FINAL=$(ECO1_CLUSTER) TILE_VIEW_DIR=$(ECO1_TILE)/views \
  SIGNOFF_TILE=ssm_tile_eco1 SIGNOFF_CLUSTER=ssm_cluster_eco1 CLUSTER_CONFIG=signoff/ssm_cluster_eco1.toml \
  CLUSTER_DESIGN=designs/ssm_cluster_eco1.json CHECK_DIR=$(ECO1_DIR)/checks

eco1-checks: eco1
	status=0; \
	for target in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO1_CHECK_SETTINGS) $$target || { echo "eco1-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: eco1-tile-gds eco1-tile-views eco1-cluster eco1 eco1-checks

# The hand-off views of the patched layouts, read back against the ECO's sign-off runs. The layouts and their stamps
# exist only once the ECO's steps have run, so a second make keys each hand-off on those stamps.
ECO1_HANDOFF_STAMPS_ssm_tile = $(wildcard $(ECO1_TILE)/gds/done.* $(ECO1_TILE)/views/done.*)
ECO1_HANDOFF_STAMPS_ssm_cluster = $(wildcard $(ECO1_CLUSTER)/gds/done.* $(ECO1_TILE)/views/done.*)

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(level)_eco1,$(ECO1_DIR)/$(level),$(ECO1_TILE)/views,$(ECO1_HANDOFF_STAMPS_$(level)),$(notdir $(ECO1_HANDOFF_STAMPS_$(level))),)))

eco1-handoff-ssm_tile: eco1-tile-gds eco1-tile-views
	$(MAKE) --no-print-directory handoff-ssm_tile_eco1

eco1-handoff-ssm_cluster: eco1-cluster
	$(MAKE) --no-print-directory handoff-ssm_cluster_eco1

eco1-handoff-rejects: eco1-handoff-ssm_tile eco1-handoff-ssm_cluster
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) HANDOFF_VARIANT=eco1 tests/check_handoff_rejects.sh

.PHONY: eco1-handoff-rejects $(foreach level,$(LEVELS),eco1-handoff-$(level) handoff-$(level)_eco1)

# the ECO'd tile with the cells that the ECO added, resized and removed, drawn from the layouts as they stand
eco1-picture:
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd release_def=$(ssm_tile_OUT)/final.def -rd eco_def=$(ECO1_TILE)/final.def \
	  -rd lefs="$(KIT_LEFS)" -rd out=doc/images/ssm_tile_eco1.png -r scripts/eco_picture.py

eco1-picture-rejects:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/check_eco_picture_rejects.sh

.PHONY: eco1-picture eco1-picture-rejects

# the cone finder on small netlists: restructured logic, a changed gate, a change that random simulation misses, shared
# and existing nets, and inputs that it must refuse
eco-cones-check:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/check_eco_cones.sh

.PHONY: eco-cones-check

# The patched bench's saturate run on the patched RTL, and with its real overflow taken out, which it must fail. The
# bench runs in the simulator with the project's probes, from a copy of the patched sources.
ECO1_BENCH_DIR := $(ECO1_DIR)/bench

eco1-bench-rejects: eco1-sources
	rm -rf $(ECO1_BENCH_DIR)
	for case in good bad; do \
	  mkdir -p $(ECO1_BENCH_DIR)/$$case/designs && cp -r $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO1_BENCH_DIR)/$$case/ && \
	  cp designs/ssm_cluster.json $(ECO1_BENCH_DIR)/$$case/designs/ || exit 1; \
	done
	patch -p1 --quiet -d $(ECO1_BENCH_DIR)/bad < tests/cases/eco1_saturate_not_reached.patch
	tools/bench_probe.sh $(ECO1_BENCH_DIR)/good $(ECO1_BENCH_DIR)/good.out +test=saturate
	if tools/bench_probe.sh $(ECO1_BENCH_DIR)/bad $(ECO1_BENCH_DIR)/bad.out +test=saturate; then \
	  echo "the saturate run passed with its real overflow taken out"; exit 1; fi
	grep -m 1 "saturates no real sum" $(ECO1_BENCH_DIR)/bad.out/run.test=saturate.log

.PHONY: eco1-bench-rejects

# ECO 2 on release 1.2: at four lanes the grant sees a stall at the cluster port in the cycle after it. At the build
# value the logic stays release 1.2's, which the equivalence checker proves, so release 1.2's layouts stand.
ECO2_DIR := $(BUILD_DIR)/eco2
ECO2_SOURCES := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2-*.patch))
ECO2_SOURCES_KEY := $(call digest,$(ECO2_PATCHES),$(ECO1_SOURCES_KEY))

$(ECO2_SOURCES)/done.$(ECO2_SOURCES_KEY): $(ECO1_SOURCES)/done.$(ECO1_SOURCES_KEY)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch --quiet -d $(ECO2_SOURCES) < $$patch; done
	touch $@

eco2-sources: $(ECO2_SOURCES)/done.$(ECO2_SOURCES_KEY)

# Bench trees for the simulator: ECO 2 at two and four lanes, release 1.2's RTL at four lanes under ECO 2's bench,
# and ECO 2 at four lanes with one egress credit short. The ready_stalls run must fail the last two.
ECO2_BENCH_DIR := $(ECO2_DIR)/bench
ECO2_TREES := lanes2 lanes4 release_lanes4 credit_short
eco2_tree_rtl = $(if $(filter release_%,$(1)),$(ECO1_SOURCES)/rtl,$(ECO2_SOURCES)/rtl)
eco2_tree_lanes = $(if $(filter lanes2,$(1)),2,4)
eco2_tree_patch = $(if $(filter credit_short,$(1)),patch -p1 --quiet -d $(ECO2_BENCH_DIR)/trees/$(1) < tests/cases/eco2_egress_credit_short.patch,true)

eco2-trees: eco2-sources
	rm -rf $(ECO2_BENCH_DIR)/trees
	$(foreach tree,$(ECO2_TREES), \
	  mkdir -p $(ECO2_BENCH_DIR)/trees/$(tree)/designs && \
	  cp -r $(call eco2_tree_rtl,$(tree)) $(ECO2_SOURCES)/tb $(ECO2_BENCH_DIR)/trees/$(tree)/ && \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] += ["+test=saturate", "+test=ready_stalls"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    designs/ssm_cluster.json $(ECO2_BENCH_DIR)/trees/$(tree)/designs/ssm_cluster.json && \
	  sed -i 's/localparam int LANES = 2;/localparam int LANES = $(call eco2_tree_lanes,$(tree));/' \
	    $(ECO2_BENCH_DIR)/trees/$(tree)/rtl/common/ssm_pkg.sv && \
	  grep -q 'localparam int LANES = $(call eco2_tree_lanes,$(tree));' $(ECO2_BENCH_DIR)/trees/$(tree)/rtl/common/ssm_pkg.sv && \
	  $(call eco2_tree_patch,$(tree)) && ) true

# every run of ECO 2's bench at four lanes and at two
eco2-bench: eco2-trees
	rm -rf $(ECO2_BENCH_DIR)/lanes4.runs $(ECO2_BENCH_DIR)/lanes2.runs
	status=0; \
	tools/bench_probe.sh $(ECO2_BENCH_DIR)/trees/lanes4 $(ECO2_BENCH_DIR)/lanes4.runs || status=1; \
	tools/bench_probe.sh $(ECO2_BENCH_DIR)/trees/lanes2 $(ECO2_BENCH_DIR)/lanes2.runs || status=1; \
	exit $$status

# release 1.2's RTL at four lanes misses the latency, and one credit short misses the rate
eco2-bench-rejects: eco2-trees
	rm -rf $(ECO2_BENCH_DIR)/release_lanes4.ready_stalls $(ECO2_BENCH_DIR)/credit_short.ready_stalls
	if tools/bench_probe.sh $(ECO2_BENCH_DIR)/trees/release_lanes4 $(ECO2_BENCH_DIR)/release_lanes4.ready_stalls +test=ready_stalls; then \
	  echo "the ready_stalls run passed on release 1.2's RTL at four lanes"; exit 1; fi
	grep -m 1 "state beat latency" $(ECO2_BENCH_DIR)/release_lanes4.ready_stalls/run.test=ready_stalls.log
	if tools/bench_probe.sh $(ECO2_BENCH_DIR)/trees/credit_short $(ECO2_BENCH_DIR)/credit_short.ready_stalls +test=ready_stalls; then \
	  echo "the ready_stalls run passed with one egress credit short at four lanes"; exit 1; fi
	grep -m 1 "last beat accepted" $(ECO2_BENCH_DIR)/credit_short.ready_stalls/run.test=ready_stalls.log

# the tile synthesized from ECO 2's RTL at the build value, for the equivalence checks against both RTLs
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) RTL_DIR=$(ECO2_SOURCES)/rtl synth-ssm_tile

.PHONY: eco2-sources eco2-trees eco2-bench eco2-bench-rejects eco2-synth
