EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_SECONDS ?= 3600
EQUIVALENCE_STAGES := eco route cts place floorplan synth
EQUIVALENCE_CLOCKS_ssm_tile := clk
EQUIVALENCE_CLOCKS_ssm_cluster := clk axi_clk scan_clk

# tap cells have no function and no Liberty model
EQUIVALENCE_IGNORED_CELLS := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L

equivalence_key = $($(1)_$(subst eco,ECO,$(subst route,ROUTE,$(subst cts,CTS,$(subst place,PLACE,$(subst floorplan,FLOORPLAN,$(subst synth,SYNTH,$(2)))))))_KEY)
equivalence_stamps = $(foreach stage,$(EQUIVALENCE_STAGES),$(BUILD_DIR)/$(1)/$(stage)/done.$(call equivalence_key,$(1),$(stage)))

# Scan outputs are tied low in the RTL and driven by the chains in the netlist, so both sides lose them. An undecided
# check (exit 2) stays a failure unless signoff/pending lists it for the level; a difference (exit 1) always fails.
define equivalence_run
rm -rf $(2)
mkdir -p $(2)
python3 tools/equivalence_job.py --work $(2) --top $(1) \
  $(if $(EQUIVALENCE_NETLIST),--netlist $(EQUIVALENCE_NETLIST),--stamps $(call equivalence_stamps,$(1))) \
  --libs $(NETLIST_LIBS) --clocks $(EQUIVALENCE_CLOCKS_$(1)) --constants scan_en=0 test_mode=0 \
  --remove-ports scan_out --ignored-cells $(EQUIVALENCE_IGNORED_CELLS) \
  --threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL_SECONDS) $(3)
$(call run_logged,gatesyn ref --top $(1) --threads $(EQUIVALENCE_THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out --findings $(2)/reference.findings \
  -o $(2)/in/reference.v $($(1)_RTL) $(BLACKBOX_FILES_$(1)),$(2)/reference.log)
cd $$(realpath $(2)) && status=0 && SECONDS=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
  { echo "netlist $$(cat netlist.txt)"; echo "exit $$status after $$SECONDS s"; grep -E "Verdict|Found difference|diagnosis: points" eqcheck.out || tail -n 5 eqcheck.out; } | tee result.txt && \
  test $$status -eq $(4) || \
  { test $$status -eq 2 && grep -q '^$(1)_equivalence ' $(CURDIR)/signoff/pending && \
    echo "$(1): equivalence undecided (exit 2), a miss that signoff/pending lists as $(1)_equivalence"; } || \
  { echo "$(1): equivalence check expected exit $(4), see $(2)"; exit 1; }
endef

# the flow's stage keys and CI_STAGE are set only after this file, hence the second expansion
.SECONDEXPANSION:

define equivalence_rules
equiv-$(1): $$$$(if $$$$(EQUIVALENCE_NETLIST),,$(1)-$$$$(CI_STAGE))
	$$(call equivalence_run,$(1),$$(EQUIVALENCE_DIR)/$(1),,0)
endef

$(foreach level,ssm_tile ssm_cluster,$(eval $(call equivalence_rules,$(level))))

# one gate of the cluster netlist swapped, which the check has to find
equiv-selftest: $$(if $$(EQUIVALENCE_NETLIST),,ssm_cluster-$$(CI_STAGE))
	$(call equivalence_run,ssm_cluster,$(EQUIVALENCE_DIR)/selftest,--swap-one-gate,1)

.PHONY: equiv-ssm_tile equiv-ssm_cluster equiv-selftest

# the patched tile's final netlist against the patched RTL
equiv-eco1-ssm_tile: eco1-tile
	$(MAKE) --no-print-directory RTL_DIR=$(ECO1_SOURCES)/rtl EQUIVALENCE_DIR=$(ECO1_DIR)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO1_TILE)/final.v equiv-ssm_tile

.PHONY: equiv-eco1-ssm_tile

# ECO 2 at the build value: the tile synthesized from ECO 2's RTL is proven equal to release 1.2's RTL and to ECO 2's
equiv-eco2-ssm_tile: eco2-synth
	$(MAKE) --no-print-directory RTL_DIR=$(ECO1_SOURCES)/rtl EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence/release \
	  EQUIVALENCE_NETLIST=$(ECO2_DIR)/ssm_tile/synth/netlist.v equiv-ssm_tile
	$(MAKE) --no-print-directory RTL_DIR=$(ECO2_SOURCES)/rtl EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence/eco2 \
	  EQUIVALENCE_NETLIST=$(ECO2_DIR)/ssm_tile/synth/netlist.v equiv-ssm_tile

.PHONY: equiv-eco2-ssm_tile
