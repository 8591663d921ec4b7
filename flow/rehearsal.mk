# Metal-only ECO rehearsal

# The rehearsal variant takes release 1.2's routed database, rewires spare cells to
# flow/rehearsal_change.tsv (flow/metal_eco.tcl) and holds only the finishing stages, as an
# ECO variant does. signoff/cnp-rehearsal.toml judges it against the release database.
REHEARSAL_STARTED := $(shell date +%s)
REHEARSAL_VARIANT := rehearsal
REHEARSAL_START := $(WORK_HOME)/results/ihp-sg13g2/cnp/spare_eco
REHEARSAL_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(REHEARSAL_VARIANT)
REHEARSAL_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(REHEARSAL_VARIANT)
REHEARSAL_CHANGE := $(CURDIR)/flow/rehearsal_change.tsv
REHEARSAL_PLAN := $(WORK_HOME)/results/ihp-sg13g2/cnp/spare/spare_plan.tsv
REHEARSAL_THREADS ?= 4
ORFS_REHEARSAL = flock $(WORK_HOME)/.lock-$(REHEARSAL_VARIANT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config_spare.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REHEARSAL_VARIANT) \
  NUM_CORES=$(REHEARSAL_THREADS) RTL_FILES="$(abspath $(RTL_FILES))" LANE_REGISTERS=$(LANE_REGISTERS)

.PHONY: rehearsal rehearsal-islands

# islands that the change names, which the release's own plan must hold
# The plan is built from the placement, so its islands and their names follow it.
rehearsal-islands:
	test -r $(REHEARSAL_PLAN) || { echo "rehearsal: FAIL no island plan $(REHEARSAL_PLAN)"; exit 1; }
	awk -v plan=$(REHEARSAL_PLAN) 'FILENAME == plan { if ($$1 == "island") planned[$$2] = 1; next } \
	  $$1 == "connect" && $$2 ~ /^spare_/ { island = $$2; sub(/^spare_/, "", island); sub(/_[^_]+_[0-9]+\/.*$$/, "", island); \
	    if (!(island in planned)) { print "rehearsal: FAIL " FILENAME " line " FNR " names island " island ", which is not in the plan"; missing = 1 } } \
	  END { exit missing }' $(REHEARSAL_PLAN) $(REHEARSAL_CHANGE)
	@echo "rehearsal: every island of $(REHEARSAL_CHANGE) is in $(REHEARSAL_PLAN)"

# spare cells rewired and their nets routed again
$(REHEARSAL_RESULTS)/6_1_fill.odb: $(REHEARSAL_START)/6_final.odb $(REHEARSAL_CHANGE) flow/metal_eco.tcl | rehearsal-islands
	mkdir -p $(REHEARSAL_RESULTS) $(REHEARSAL_LOGS)
	rm -f $@
	ECO_INPUT=$< ECO_CHANGE=$(REHEARSAL_CHANGE) ECO_OUTPUT=$(REHEARSAL_RESULTS) CNP_FLOW_DIR=$(CURDIR)/flow \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -exit -threads $(REHEARSAL_THREADS) flow/metal_eco.tcl 2>&1 | tee $(REHEARSAL_LOGS)/6_0_metal_eco.log
	test -f $@
	cp $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_RESULTS)/6_1_fill.sdc
	cp $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_RESULTS)/6_final.sdc

# final report, netlist and GDS
$(REHEARSAL_RESULTS)/6_final.gds: $(REHEARSAL_RESULTS)/6_1_fill.odb | $(MACRO_LIBS)
	$(ORFS_REHEARSAL) do-6_report do-gds

# sign-off against the release database
rehearsal: $(REHEARSAL_RESULTS)/6_final.gds
	signoff run signoff/cnp-rehearsal.toml -D variant=$(REHEARSAL_VARIANT) $(if $(RECORD),--record) --out build/signoff/cnp-rehearsal \
	  -j 4; status=$$?; \
	echo "rehearsal: $$(( $$(date +%s) - $(REHEARSAL_STARTED) )) s in all"; exit $$status

# the kit's whole DRC deck on the rehearsal's GDS
.PHONY: drc-full-rehearsal
drc-full-rehearsal:
	$(MAKE) --no-print-directory drc-full DRC_VARIANT=$(REHEARSAL_VARIANT) DRC_FULL=$(CURDIR)/build/signoff/cnp-rehearsal-drc-full
