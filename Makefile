# Sistrum-CNP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# thread counts of the flow stages and the ECO
# A stage repeats its result exactly only at the same count, so keep these fixed.
FLOW_THREADS ?= 6
ECO_THREADS ?= 12
FLOW_VARIANT ?= spare
PYTHON_EXE ?= python3
export TMPDIR ?= /tmp

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/cnp/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
SPARE_PLAN := $(RESULTS)/spare_plan.tsv
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO := RM_IHPSG13_1P_64x64_c2_bm_bist

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANE_REGISTERS ?= $(CURDIR)/flow/lane_registers.txt

# flow variants: base is the unspared layout; sized takes base's placement and builds the sized
# clock tree (flow/config_sized.mk); spare, the release, adds spare cell islands to base's
# placement and builds the sized tree (flow/config_spare.mk). A name that starts with sized or
# spare makes a trial beside the release.
# Speed grades: g150_base and g150 are base and spare at 150 MHz (6.667 ns), each with its own
# synthesis and placement. Every other variant runs at the release's 7.5 ns.
GRADE := $(filter g150,$(firstword $(subst _, ,$(FLOW_VARIANT))))
PERIOD_g150 := 6.667
CNP_PERIOD_NS := $(if $(GRADE),$(PERIOD_$(GRADE)),7.5)
export CNP_PERIOD_NS
SIZED_FILES := flow/cts_hooks_sized.tcl flow/clock_gates_place.tcl flow/clock_leaves.tcl flow/clock_leaf_balance.tcl \
  flow/macro_lead_trim.tcl flow/global_route_post_sized.tcl
ifneq ($(filter sized%,$(FLOW_VARIANT)),)
DESIGN_CONFIG := $(CURDIR)/flow/config_sized.mk
PLACE_FROM := base
SPARES :=
CTS_VARIANT_FILES := $(SIZED_FILES)
# the repair margin of this layout change (specification, sizes and margins)
ECO_MARGIN := ECO_SETUP_MARGIN=0.24
else ifneq ($(filter spare% $(GRADE),$(FLOW_VARIANT)),)
DESIGN_CONFIG := $(CURDIR)/flow/config_spare.mk
PLACE_FROM := $(if $(GRADE),$(GRADE)_base,base)
SPARES := 1
CTS_VARIANT_FILES := flow/config_sized.mk $(SIZED_FILES)
ECO_MARGIN := ECO_SETUP_MARGIN=0.42 ECO_MACRO_LEAD=0.90 ECO_LEAF_WINDOW=0.25
else
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
PLACE_FROM :=
SPARES :=
CTS_VARIANT_FILES :=
ECO_MARGIN :=
endif

# Hold a lock per variant, so that two makes never run the same stage at once.
ORFS = flock $(WORK_HOME)/.lock-$(FLOW_VARIANT) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  RTL_FILES="$(abspath $(RTL_FILES))" LANE_REGISTERS=$(LANE_REGISTERS)
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(subst .lock-$(FLOW_VARIANT),.lock-$(ECO_VARIANT),$(ORFS)))

.PHONY: all ci synth floorplan place-gp place cts grt route final eco signoff power-sources report-place report-tree early check-floorplan image \
  lane-registers table-bits clean-flow print-placed-odb print-spare-plan scan-enable-report eco-slack eco-estimate-error grade-read bench-g150 grade-power image-grade FORCE \
  drc-full handoff handoff-views check-views-fault place-lane-registers lane-registers-unknown \
  clock-power clock-power-estimate image-routed image-spares check-spares-fault scan-netlist-fault correlation-stats-fault correlation
all: place

# the checks that continuous integration runs
ci:
	bash scripts/ci.sh

print-placed-odb:
	@echo $(RESULTS)/3_place.odb

# the island plan of a variant with spares, or none
print-spare-plan:
	@echo $(if $(SPARES),$(SPARE_PLAN),none)

# stage inputs
# Each stage reruns when the content of its inputs changes, and every later stage with it.
# A stage's settings are its section of flow/config.mk.
config_section = sed -n '/^\# $(1)$$/,/^\# [a-z ]*$$/p' flow/config.mk
HASH_yosys = cat $(RTL_FILES) flow/set_rc.tcl; $(call config_section,design); $(call config_section,macros and corners); \
  $(call config_section,synthesis); echo "$(RTL_FILES) $(CNP_PERIOD_NS)"
HASH_sdc = cat constraints/cnp.sdc; echo "$(CNP_PERIOD_NS)"
HASH_floorplan = cat flow/floorplan_plan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl \
  flow/pdn.tcl flow/make_tracks.tcl flow/fastroute.tcl; $(call config_section,floorplan)
HASH_place = cat flow/pins.tcl flow/place_regions.tcl flow/global_place_hooks.tcl flow/place_lane_registers.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/door_buffers.tcl flow/detail_place_hooks.tcl flow/repair_design.tcl \
  $(LANE_REGISTERS); \
  $(call config_section,placement); $(call config_section,repair)
HASH_cts = cat flow/cts_hooks.tcl flow/clock_tree.tcl flow/post_cts_hooks.tcl flow/clock_arrivals.tcl flow/report_tree_timing.tcl flow/clock_wire.tcl \
  flow/clock_channels.tcl flow/fastroute.tcl flow/global_route_layers.tcl; \
  $(call config_section,clock tree)$(if $(PLACE_FROM),; cat $(DESIGN_CONFIG) $(CTS_VARIANT_FILES))
HASH_route = cat flow/global_route_hooks.tcl flow/global_route_layers.tcl flow/repair_design.tcl flow/global_route_post.tcl flow/clock_wire.tcl; $(call config_section,routing); $(call config_section,repair)
HASH_eco = cat flow/eco.tcl flow/eco_screen.tcl flow/macro_balance_eco.tcl flow/leaf_balance_eco.tcl flow/spef_open_nets.py flow/clock_arrivals.tcl flow/corner_libraries.tcl flow/set_rc.tcl flow/fastroute.tcl flow/global_route_hooks.tcl flow/global_route_layers.tcl flow/repair_design.tcl flow/clock_wire.tcl constraints/cnp.sdc; \
  echo "$(ECO_MARGIN) $(MAX_WIRE_LENGTH)"

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ $(HASH_$*); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "flow: inputs of $* changed"; fi

# run-time copies of the macro's Liberty
# Give A_DOUT its 64 fF limit in pF; the kit's files write it in farads.
MACRO_LIBS := $(WORK_HOME)/kit/$(MACRO)_slow_1p08V_125C.lib $(WORK_HOME)/kit/$(MACRO)_fast_1p32V_m55C.lib
$(WORK_HOME)/kit/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# synthesis
# The flow writes clock_period.txt only when it is older than the SDC, so drop it first.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.hash | $(MACRO_LIBS)
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys
	test "$$(cat $(RESULTS)/clock_period.txt)" = "$$(awk 'BEGIN { printf "%d", $(CNP_PERIOD_NS) * 1000 + 0.5 }')"

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.hash
	cp constraints/cnp.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# floorplan: macros, pins, scan swap, rows and power grid
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# global placement with the lane registers put in their slots
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-gp: $(RESULTS)/3_3_place_gp.odb

# resizing and detailed placement
ifeq ($(PLACE_FROM),)
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
else
# A variant that starts from another's placement builds that one and copies its results up
# to the placement; a file is copied only when its content differs, so that the later stages
# rerun only then. A variant with spares writes its island plan from the copy's registers and
# then its own 3_place.odb, each again only when its inputs changed.
PLACE_FROM_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(PLACE_FROM)
# Plan every register within this reach of an island's point, under the 100 um that the final
# database is held to, because the spares' legalization, the tree and repair still move cells.
SPARE_PLAN_REACH := 82
SPARE_PLAN_LOG := $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT)/3_6_spare_plan.log
$(RESULTS)/3_place.odb: FORCE
	$(MAKE) --no-print-directory place FLOW_VARIANT=$(PLACE_FROM)
	mkdir -p $(RESULTS) $(STAMPS)
	cd $(PLACE_FROM_RESULTS) && for file in 1_* 2_* 3_* clock_period.txt mem.json scan_chains.txt; do \
	  target=$$file; if [ -n "$(SPARES)" ] && [ $$file = 3_place.odb ]; then target=3_place_unspared.odb; fi; \
	  cmp -s $$file $(RESULTS)/$$target || cp -p $$file $(RESULTS)/$$target || exit 1; \
	done
ifneq ($(SPARES),)
	mkdir -p $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT)
	{ cat $(RESULTS)/3_place_unspared.odb scripts/spare_plan.py; echo "$(SPARE_PLAN_REACH)"; } | sha256sum > $(STAMPS)/spare_plan.hash.new
	if [ -f $(SPARE_PLAN) ] && cmp -s $(STAMPS)/spare_plan.hash.new $(STAMPS)/spare_plan.hash; then rm $(STAMPS)/spare_plan.hash.new; else \
	  openroad -no_init -exit -python scripts/spare_plan.py --reach $(SPARE_PLAN_REACH) $(RESULTS)/3_place_unspared.odb \
	    $(SPARE_PLAN).new > $(SPARE_PLAN_LOG) 2>&1 || { tail -20 $(SPARE_PLAN_LOG); exit 1; }; \
	  mv $(SPARE_PLAN).new $(SPARE_PLAN) && mv $(STAMPS)/spare_plan.hash.new $(STAMPS)/spare_plan.hash; \
	  grep "^spare_plan: [0-9]* islands" $(SPARE_PLAN_LOG); fi
	cat $(RESULTS)/3_place_unspared.odb $(SPARE_PLAN) flow/spares.tcl | sha256sum > $(STAMPS)/spares.hash.new
	if [ -f $@ ] && cmp -s $(STAMPS)/spares.hash.new $(STAMPS)/spares.hash; then rm $(STAMPS)/spares.hash.new; else \
	  SPARES_INPUT=$(RESULTS)/3_place_unspared.odb SPARES_OUTPUT=$@.new SPARE_PLAN=$(SPARE_PLAN) \
	    SPARE_ISLAND_RADIUS=40 openroad -no_init -exit -threads $(FLOW_THREADS) flow/spares.tcl \
	    > $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT)/3_6_spares.log 2>&1 \
	    || { tail -20 $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT)/3_6_spares.log; exit 1; }; \
	  mv $@.new $@ && mv $(STAMPS)/spares.hash.new $(STAMPS)/spares.hash; \
	  grep "^spares:" $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT)/3_6_spares.log | tail -3; fi
endif
endif

place: $(RESULTS)/3_place.odb

# clock tree, macro clock branch and repair at both corners
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.hash | $(MACRO_LIBS)
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# global route and repair on its parasitics
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final report, netlist and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds

# ECO on the routed database, timed on the sign-off command's extracted parasitics
# The ECO variant holds only the finishing stages; the earlier ones stay in the base variant.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(ECO_VARIANT)
ECO_PARASITICS := $(WORK_HOME)/eco_parasitics/$(FLOW_VARIANT)
MAX_WIRE_LENGTH := $(shell sed -n 's/^export CNP_MAX_WIRE_LENGTH = //p' flow/config.mk)
# The extraction of the routed database may read a net open where the router joined two
# wires through a pin's shape; the ECO routes such nets again. Any other failure of the
# extraction stops here, as does a net that the check names and flow/spef_open_nets.py does
# not find.
ECO_PARASITICS_LOG := $(WORK_HOME)/eco_parasitics_$(FLOW_VARIANT).log
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.hash | $(MACRO_LIBS)
	mkdir -p $(ECO_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(ECO_VARIANT)
	rm -f $@ $(ECO_RESULTS)/eco_open_nets.txt
	signoff run signoff/cnp.toml -D variant=$(FLOW_VARIANT) --only parasitics --out $(ECO_PARASITICS) \
	  > $(ECO_PARASITICS_LOG) 2>&1 || { grep -q 'have no or partial parasitics' $(ECO_PARASITICS_LOG) \
	  && ! grep '^ *fail ' $(ECO_PARASITICS_LOG) | grep -qv 'have no or partial parasitics'; } \
	  || { tail -20 $(ECO_PARASITICS_LOG); exit 1; }
	ls $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	python3 flow/spef_open_nets.py $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef $(ECO_RESULTS)/eco_open_nets.txt
	for net in $$(sed -n 's/.*have no or partial parasitics (unrouted or open?): //p' $(ECO_PARASITICS_LOG) | tr ', ' '\n\n'); do \
	  grep -qxF "$$net" $(ECO_RESULTS)/eco_open_nets.txt || { echo "eco: $$net reads open but is not in eco_open_nets.txt"; exit 1; }; \
	done
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_PARASITICS)/parasitics ECO_OUTPUT=$(ECO_RESULTS) \
	  MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) CNP_FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/cnp.sdc \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(ECO_MARGIN) CNP_MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) \
	  openroad -no_init -exit -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(ECO_VARIANT)/6_0_eco.log
	test -f $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# full sign-off of the ECO's layout, with the project's own checks (RECORD=1 renews
# runs/signoff.csv)
signoff: $(ECO_RESULTS)/6_final.gds
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) bash scripts/signoff.sh $(if $(RECORD),--record)

# the kit's whole DRC deck, extra rules included, on the ECO's layout; make signoff leaves
# the extra rules out for its run time
# DRC_VARIANT names another finished layout, such as the rehearsal, with its own DRC_FULL.
DRC_VARIANT ?= $(ECO_VARIANT)
DRC_FULL ?= $(CURDIR)/build/signoff/cnp-drc-full
drc-full: $(WORK_HOME)/results/ihp-sg13g2/cnp/$(DRC_VARIANT)/6_final.gds
	mkdir -p $(dir $(DRC_FULL))
	signoff run signoff/cnp-drc-full.toml -D variant=$(DRC_VARIANT) --only drc -j $(NUM_CORES) --out $(DRC_FULL) \
	  > $(DRC_FULL).log 2>&1; status=$$?; cat $(DRC_FULL).log; test $$status -eq 0
	grep -qE '^PASS +drc ' $(DRC_FULL).log
	python3 flow/drc_rule_counts.py $(DRC_FULL)/drc > $(DRC_FULL).rules.txt
	head -n 12 $(DRC_FULL).rules.txt

# hand-off views of the ECO's layout, rebuilt whole into build/handoff after make signoff
# HANDOFF_RESULTS, HANDOFF and SIGNOFF_REPORT name another judged layout's folders.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/cnp/report.json
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) CNP_FLOW_DIR=$(CURDIR)/flow
HANDOFF_MODES := func shift capture
HANDOFF_JOBS ?= 8
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
# Scale C as the sign-off command's slow and fast parasitics do (their C_UNIT).
capacitance_slow := 1.12
capacitance_typ := 1
capacitance_fast := 0.88
HANDOFF_SPEFS := $(foreach corner,slow typ fast,$(HANDOFF)/spef/cnp_$(corner_$(corner)).spef)
HANDOFF_VIEWS := $(HANDOFF)/cnp.gds $(HANDOFF)/lef/cnp.lef $(HANDOFF_SPEFS) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(HANDOFF)/lib/cnp_$(mode)_$(corner_$(corner)).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/reports/timing_$(mode)_$(corner).rpt)) \
  $(HANDOFF)/placement/lane_registers.txt $(HANDOFF)/scan/scan_chains.txt

handoff: $(HANDOFF_RESULTS)/6_final.gds | $(MACRO_LIBS)
	test -f $(SIGNOFF_REPORT) || { echo "handoff: no sign-off report $(SIGNOFF_REPORT); run make signoff first"; exit 1; }
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	python3 flow/handoff_summary.py $(HANDOFF) $(SIGNOFF_REPORT) $(HANDOFF_ODB)
	python3 scripts/check_views.py $(HANDOFF)
	@echo "handoff: views and reports in $(HANDOFF)"

handoff-views: $(HANDOFF_VIEWS)

# netlists, DEF, abstract pins and the nominal extraction
$(HANDOFF)/work/nominal.spef:
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF) TECH_LEF=$(KIT)/lef/sg13g2_tech.lef RCX_RULES=$(KIT)/IHP_rcx_patterns.rules \
	  openroad -no_init -exit -threads 4 flow/handoff_views.tcl > $(HANDOFF)/work/views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/views.log; exit 1; }
	test -s $@

$(HANDOFF)/cnp.gds:
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF)/lef/cnp.lef: $(HANDOFF)/work/nominal.spef
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/abstract_lef.py $(HANDOFF)/work/abstract.lef $(HANDOFF)/work/pin_shapes.txt $@
	printf 'read_lef $(KIT)/lef/sg13g2_tech.lef\nread_lef $@\n' > $(HANDOFF)/work/read_lef.tcl
	openroad -no_init -exit $(HANDOFF)/work/read_lef.tcl > $(HANDOFF)/work/read_lef.log 2>&1
	! grep -E '^\[(WARNING|ERROR)' $(HANDOFF)/work/read_lef.log

$(HANDOFF)/spef/cnp_%.spef: $(HANDOFF)/work/nominal.spef
	mkdir -p $(@D)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(capacitance_$(firstword $(subst _, ,$*))) PF/' $< > $@
	grep -q '^\*C_UNIT $(capacitance_$(firstword $(subst _, ,$*))) PF$$' $@

# constraints without drivers, which the timing model would count into every arc
# The file serves every mode, because constraints/cnp.sdc takes the mode from ::MODE,
# which each Liberty session sets.
$(HANDOFF)/work/views.sdc: constraints/cnp.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	test $$(grep -c '^set_driving_cell ' $<) = 1 && ! grep -q set_driving_cell $@

# timing model of each mode and corner, named cnp_<mode>_<corner>, one session each
lib_mode = $(firstword $(subst _, ,$*))
lib_corner = $(word 2,$(subst _, ,$*))
$(HANDOFF)/lib/cnp_%.lib: $(HANDOFF_SPEFS) $(HANDOFF)/work/views.sdc
	mkdir -p $(@D)
	test -n "$(filter $(lib_mode),$(HANDOFF_MODES))" -a -n "$(corner_$(lib_corner))" -a "$*" = "$(lib_mode)_$(corner_$(lib_corner))"
	$(HANDOFF_ENV) MODE=$(lib_mode) CORNER=$(lib_corner) LIBRARY_NAME=cnp_$* \
	  HANDOFF_SPEF=$(HANDOFF)/spef/cnp_$(corner_$(lib_corner)).spef VIEW_SDC=$(HANDOFF)/work/views.sdc \
	  HANDOFF_MODE_SDC=$(HANDOFF)/work/views_$*.sdc HANDOFF_LIB=$(HANDOFF)/work/model_$*.lib \
	  openroad -no_init -exit -threads 2 flow/handoff_liberty.tcl \
	  > $(HANDOFF)/work/lib_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/lib_$*.log; exit 1; }
	python3 flow/liberty_supplies.py $(HANDOFF)/work/model_$*.lib $(HANDOFF)/work/pin_shapes.txt $(lib_mode) \
	  $(HANDOFF)/work/views_$*.sdc $@
	printf 'read_liberty $@\n' > $(HANDOFF)/work/read_lib_$*.tcl
	openroad -no_init -exit $(HANDOFF)/work/read_lib_$*.tcl > $(HANDOFF)/work/read_lib_$*.log 2>&1
	! grep -E '^\[(WARNING|ERROR)' $(HANDOFF)/work/read_lib_$*.log
	yosys -q -p 'read_liberty -lib $@' > $(HANDOFF)/work/yosys_lib_$*.log 2>&1

# timing in each mode at the slow and fast corners; the slow session writes the mode's SDC
report_mode = $(firstword $(subst _, ,$*))
report_corner = $(lastword $(subst _, ,$*))
$(HANDOFF)/reports/timing_%.rpt: $(HANDOFF)/spef/cnp_$(corner_slow).spef $(HANDOFF)/spef/cnp_$(corner_fast).spef
	mkdir -p $(@D) $(HANDOFF)/sdc
	$(HANDOFF_ENV) MODE=$(report_mode) CORNER=$(report_corner) HANDOFF_SPEF=$(HANDOFF)/spef/cnp_$(corner_$(report_corner)).spef \
	  SDC_FILE=$(CURDIR)/constraints/cnp.sdc HANDOFF_REPORT=$@ \
	  $(if $(filter slow,$(report_corner)),HANDOFF_SDC=$(HANDOFF)/sdc/cnp_$(report_mode).sdc) \
	  openroad -no_init -exit -threads 2 flow/handoff_timing.tcl > $(HANDOFF)/work/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/timing_$*.log; exit 1; }

# the view check on bad copies of the views, every one of which it must fail
check-views-fault:
	rm -rf build/handoff_fault
	bash scripts/bad_views.sh $(HANDOFF) build/handoff_fault
	for views in build/handoff_fault/*; do \
	  if python3 scripts/check_views.py $$views; then echo "check-views-fault: $$views passed"; exit 1; fi; \
	done
	@echo "check-views-fault: the check failed every bad copy"

# scan chain order, as stitched in placement; the ECO changes no chain
$(HANDOFF)/scan/scan_chains.txt: $(RESULTS)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# lane register placement script, its list and the floorplan figures that it reads
$(HANDOFF)/placement/lane_registers.txt: $(LANE_REGISTERS)
	mkdir -p $(@D)
	cp flow/place_lane_registers.tcl flow/place_lane_registers_alone.tcl flow/floorplan_plan.tcl flow/list_lane_registers.tcl $(@D)/
	cp $(LANE_REGISTERS) $@

# lane register placement alone, on the floorplan (LANE_REGISTERS=FILE for another list)
place-lane-registers: $(RESULTS)/2_floorplan.odb
	PLACE_ODB=$< CNP_FLOW_DIR=$(CURDIR)/flow LANE_REGISTERS=$(LANE_REGISTERS) \
	  openroad -no_init -exit flow/place_lane_registers_alone.tcl

# the same with one register renamed in the list, which must stop on FLW-0921
UNKNOWN_LIST := $(WORK_HOME)/lane_registers_unknown.txt
lane-registers-unknown: $(RESULTS)/2_floorplan.odb
	sed '0,/u_lane0\.s1_word/s/u_lane0\.s1_word/u_lane0.s1_wrod/' $(LANE_REGISTERS) > $(UNKNOWN_LIST)
	! $(MAKE) --no-print-directory place-lane-registers LANE_REGISTERS=$(UNKNOWN_LIST) > $(WORK_HOME)/lane_registers_unknown.log 2>&1
	grep -E 'not in the database|FLW-0921' $(WORK_HOME)/lane_registers_unknown.log
	@echo "lane registers: the script stopped on the unknown name, as it must"

# slow-corner timing of the placed design in each mode
report-place: $(RESULTS)/3_place.odb | $(MACRO_LIBS)
	for mode in func shift capture; do \
	  MODE=$$mode PLACED_ODB=$< REPORT_DIR=$(REPORTS) MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) CNP_FLOW_DIR=$(CURDIR)/flow \
	    SDC_FILE=$(CURDIR)/constraints/cnp.sdc openroad -no_init -exit -threads $(NUM_CORES) \
	    flow/report_placed_timing.tcl || exit 1; \
	done

# timing of the tree in each mode, one corner a session
TREE_STAGE ?= 4_cts
# The final stage is timed on the sign-off command's parasitics of the same database, the
# figures that an integrator sees. Earlier stages use the flow's own estimate or extraction.
TREE_SIGNOFF := $(filter 6_final,$(TREE_STAGE))
report-tree: $(RESULTS)/$(TREE_STAGE).odb | $(MACRO_LIBS)
	$(if $(TREE_SIGNOFF),python3 flow/judged_database.py $(SIGNOFF_REPORT) $<)
	for corner_name in $(corner_slow) $(corner_fast) $(corner_typ); do for mode in func shift capture; do \
	  MODE=$$mode CORNER=$${corner_name%%_*} TREE_ODB=$< REPORT_DIR=$(REPORTS)/$(TREE_STAGE) MACRO_LIB_DIR=$(WORK_HOME)/kit \
	    FLOW_HOME=$(FLOW_HOME) CNP_FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/cnp.sdc \
	    GLOBAL_ROUTE=$(if $(filter 5_1_%,$(TREE_STAGE)),1,0) EXTRACT=$(if $(filter 5_2_% 5_route 6_1_%,$(TREE_STAGE)),1,0) \
	    $(if $(TREE_SIGNOFF),TREE_SPEF=$(dir $(SIGNOFF_REPORT))parasitics/$$corner_name.spef) \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/report_tree.tcl || exit 1; \
	done; done

# clock network power by part, from the sign-off command's power check of the judged database
clock-power: | $(MACRO_LIBS)
	python3 flow/judged_database.py $(SIGNOFF_REPORT) $(ECO_RESULTS)/6_final.odb
	mkdir -p $(REPORTS)
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_TABLE=$(REPORTS)/clock_network.tsv \
	  openroad -no_init -exit flow/clock_network.tcl > $(REPORTS)/clock_network.log 2>&1 \
	  || { tail -20 $(REPORTS)/clock_network.log; exit 1; }
	python3 scripts/clock_power.py $(REPORTS)/clock_network.tsv $(dir $(SIGNOFF_REPORT))power \
	  $(dir $(SIGNOFF_REPORT))parasitics/$(corner_typ).spef $(dir $(SIGNOFF_REPORT))layout/final.def \
	  $(REPORTS)/clock_power.rst
	cat $(REPORTS)/clock_power.rst

# power estimate of the tree stage (TREE_STAGE=4_cts) or the global route (5_1_grt), with the
# switching activity of the sign-off run in build/signoff; it builds nothing
clock-power-estimate: | $(MACRO_LIBS)
	test -f $(RESULTS)/$(TREE_STAGE).odb
	ESTIMATE_ODB=$(RESULTS)/$(TREE_STAGE).odb ACTIVITY=$(dir $(SIGNOFF_REPORT))activity/activity.tcl MACRO_LIB_DIR=$(WORK_HOME)/kit \
	  FLOW_HOME=$(FLOW_HOME) CNP_FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/cnp.sdc \
	  GLOBAL_ROUTE=$(if $(filter 5_1_%,$(TREE_STAGE)),1,0) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/clock_power_estimate.tcl

# constraints and taps before routing
early: $(RESULTS)/3_place.odb
	signoff run signoff/cnp.toml --early $< --out build/flow/signoff_early

# estimate error of a change: eco-slack tables with ECO_ESTIMATE=1 against those of the change's
# own sign-off run, at every tapped endpoint and flag in every mode and corner
ECO_ESTIMATE_TABLES ?= build/eco_slack/cnp_estimate
ECO_SIGNOFF_TABLES ?=
eco-estimate-error:
	test -n "$(ECO_SIGNOFF_TABLES)" || { echo "eco-estimate-error: name the change's tables, ECO_SIGNOFF_TABLES=DIR"; exit 1; }
	python3 scripts/eco_estimate_compare.py $(ECO_ESTIMATE_TABLES) $(ECO_SIGNOFF_TABLES) \
	  --out $(ECO_ESTIMATE_TABLES)/compare.tsv > $(ECO_ESTIMATE_TABLES)/compare.txt; \
	  status=$$?; cat $(ECO_ESTIMATE_TABLES)/compare.txt; exit $$status

# the twelve bench runs of the 150 MHz grade at 6.667 ns on its own cases
bench-g150:
	signoff run signoff/cnp-g150-bench.toml --only design,bench -j $(NUM_CORES) --out build/g150_bench

# power of a grade's globally routed trial on its own workload: the sign-off command's power
# check simulates the trial's netlist on the grade's workload run and writes the switching
# activity, then stops for want of routed wires; the estimate reads that activity
GRADE_POWER := $(CURDIR)/build/grade_power/$(FLOW_VARIANT)
GRADE_ACTIVITY_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(FLOW_VARIANT)_activity
grade-power: $(RESULTS)/5_1_grt.odb | $(MACRO_LIBS)
	test -n "$(GRADE)" || { echo "grade-power: $(FLOW_VARIANT) is no speed grade's variant"; exit 1; }
	mkdir -p $(GRADE_ACTIVITY_RESULTS) $(dir $(GRADE_POWER))
	ln -sfn $< $(GRADE_ACTIVITY_RESULTS)/6_final.odb
	signoff run signoff/cnp-$(GRADE)-bench.toml -D variant=$(FLOW_VARIANT)_activity --only power -j 2 \
	  --out $(GRADE_POWER) > $(GRADE_POWER).log 2>&1; tail -n 4 $(GRADE_POWER).log
	grep -q -- '+test=workload .*+period_ns=$(CNP_PERIOD_NS)' $(GRADE_POWER)/activity/run.log.cmd
	grep -q -- '+cases=tests/cases_$(GRADE)' $(GRADE_POWER)/activity/run.log.cmd
	grep -q '^BENCH PASS' $(GRADE_POWER)/activity/run.log
	test -s $(GRADE_POWER)/activity/activity.tcl
	$(MAKE) --no-print-directory clock-power-estimate TREE_STAGE=5_1_grt SIGNOFF_REPORT=$(GRADE_POWER)/report.json

# worst path to every endpoint of a stage, in each mode at the slow corner, grouped into the
# design's path classes and judged with the flow's optimism against sign-off (a speed grade's read)
READ_STAGE ?= 5_1_grt
READ_OPTIMISM ?= 0.32
READ_OUT ?= $(CURDIR)/build/grade_read/$(FLOW_VARIANT)/$(READ_STAGE)
grade-read: $(RESULTS)/$(READ_STAGE).odb | $(MACRO_LIBS)
	mkdir -p $(READ_OUT)
	jobs=""; for mode in func shift capture; do \
	  MODE=$$mode READ_ODB=$< READ_OUT=$(READ_OUT)/$$mode.tsv MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) \
	    CNP_FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/cnp.sdc READ_TREE=$(if $(filter 3_%,$(READ_STAGE)),0,1) \
	    READ_PARASITICS=$(if $(filter 5_%,$(READ_STAGE)),global,placement) \
	    openroad -no_init -exit -threads 2 flow/grade_read.tcl > $(READ_OUT)/$$mode.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^grade read" $(READ_OUT)/*.log; test $$status -eq 0
	python3 scripts/grade_classes.py --optimism $(READ_OPTIMISM) --worst 3 \
	  $(foreach mode,func shift capture,$(mode)=$(READ_OUT)/$(mode).tsv) | tee $(READ_OUT)/classes.txt

# worst scan enable arrival at the slow corner, against the shift period
scan-enable-report: $(RESULTS)/3_place.odb | $(MACRO_LIBS)
	SCAN_ENABLE_ODB=$< MACRO_LIB_DIR=$(WORK_HOME)/kit openroad -no_init -exit scripts/scan_enable_report.tcl

# the spare cell check on bad copies of the placed database, each of which must fail it
check-spares-fault: $(RESULTS)/3_place.odb
	bash scripts/check_spares_fault.sh $< $(SPARE_PLAN) build/spares_fault $(SPARE_ECO_ODB)

# the chain list check on bad copies of the final netlist
scan-netlist-fault:
	bash scripts/scan_netlist_fault.sh $(ECO_RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SPARE_PLAN) build/scan_netlist_fault

# the estimate against sign-off on the 200 worst setup paths of the last make signoff, at
# global route and on the ECO's database, by path class
CORRELATION_OUT ?= build/correlation/$(FLOW_VARIANT)
CORRELATION_SPEF ?= build/signoff/cnp/parasitics/slow_1p08V_125C.spef
correlation: | $(MACRO_LIBS)
	test -f $(ECO_RESULTS)/6_final.odb -a -f $(RESULTS)/5_1_grt.odb -a -f $(CORRELATION_SPEF)
	mkdir -p $(CORRELATION_OUT)
	common="SDC_FILE=$(CURDIR)/constraints/cnp.sdc MODE=func MACRO_LIB_DIR=$(WORK_HOME)/kit CNP_FLOW_DIR=$(CURDIR)/flow \
	  CORR_DIR=$(abspath $(CORRELATION_OUT)) CORR_PATH_COUNT=200 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5"; \
	env $$common CORR_VIEW=signoff CORR_PARASITICS=spef CORR_ODB=$(ECO_RESULTS)/6_final.odb CORR_SPEF=$(abspath $(CORRELATION_SPEF)) \
	  openroad -no_init -exit -threads 2 scripts/correlation.tcl > $(CORRELATION_OUT)/signoff.log 2>&1 && \
	for view in global_grt:$(RESULTS)/5_1_grt.odb global_final:$(ECO_RESULTS)/6_final.odb; do \
	  env $$common CORR_PATHS=$(abspath $(CORRELATION_OUT))/signoff.paths.tsv CORR_VIEW=$${view%%:*} CORR_PARASITICS=global \
	    CORR_RC_TCL=$(CURDIR)/flow/set_rc.tcl CORR_ODB=$${view#*:} \
	    openroad -no_init -exit -threads 2 scripts/correlation.tcl > $(CORRELATION_OUT)/$${view%%:*}.log 2>&1 & \
	done; wait
	python3 scripts/correlation_stats.py $(CORRELATION_OUT) global_grt global_final --classes | tee $(CORRELATION_OUT)/stats.txt

# the correlation statistics on bad path files
correlation-stats-fault:
	bash scripts/correlation_stats_fault.sh build/correlation_stats_fault

# floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# picture of the placed layout
image: $(RESULTS)/3_place.odb
	ODB=$< DEF=$(RESULTS)/3_place.def openroad -no_init -exit flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd design=$(RESULTS)/3_place.def \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(MACRO).lef" \
	  -rd png=$(CURDIR)/runs/placed.png

# picture of a grade's trial at global route
image-grade: $(RESULTS)/5_1_grt.odb
	ODB=$< DEF=$(RESULTS)/5_1_grt.def openroad -no_init -exit flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd design=$(RESULTS)/5_1_grt.def \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(MACRO).lef" \
	  -rd png=$(CURDIR)/runs/$(FLOW_VARIANT).png

# picture of the routed layout after the ECO
image-routed: $(ECO_RESULTS)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd design=$(ECO_RESULTS)/6_final.def \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(MACRO).lef" \
	  -rd png=$(CURDIR)/runs/routed.png

# the same picture with the spare cells marked
image-spares: $(ECO_RESULTS)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd design=$(ECO_RESULTS)/6_final.def -rd spares=1 \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(MACRO).lef" \
	  -rd png=$(CURDIR)/runs/spares.png

# supply feed points for the sign-off command's drop analysis
power-sources: $(RESULTS)/2_floorplan.odb
	POWER_ODB=$< openroad -no_init -exit scripts/power_sources.tcl

# register list for the lane register placement, from the synthesized netlist
lane-registers: $(RESULTS)/1_synth.odb
	SYNTH_ODB=$< LANE_REGISTERS=$(LANE_REGISTERS) openroad -no_init -exit flow/list_lane_registers.tcl

# cell counts at other table sizes, on copies of the RTL
TABLE_BITS ?= 8
VARIANT_RTL := $(WORK_HOME)/variants/table_bits_$(TABLE_BITS)
table-bits: | $(MACRO_LIBS)
	rm -rf $(VARIANT_RTL) && mkdir -p $(VARIANT_RTL)/rtl
	cp $(RTL_FILES) $(VARIANT_RTL)/rtl/
	sed -i 's/localparam int TABLE_BITS = [0-9]*;/localparam int TABLE_BITS = $(TABLE_BITS);/' $(VARIANT_RTL)/rtl/cnp_pkg.sv
	grep -q 'TABLE_BITS = $(TABLE_BITS);' $(VARIANT_RTL)/rtl/cnp_pkg.sv
	$(MAKE) --no-print-directory $(WORK_HOME)/results/ihp-sg13g2/cnp/table_bits_$(TABLE_BITS)/1_2_yosys.v \
	  FLOW_VARIANT=table_bits_$(TABLE_BITS) RTL_FILES="$(addprefix $(VARIANT_RTL)/rtl/,$(notdir $(RTL_FILES)))"
	python3 flow/count_cells.py $(WORK_HOME)/reports/ihp-sg13g2/cnp/table_bits_$(TABLE_BITS)/synth_stat.txt

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(STAMPS) $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(FLOW_VARIANT) \
	  $(WORK_HOME)/objects/ihp-sg13g2/cnp/$(FLOW_VARIANT)

# metal-only change rehearsed on a copy of the release database (RECORD=1 renews its rows of
# runs/signoff.csv)
include flow/rehearsal.mk

# Sign-off slack at a metal-only change's tap nets and flag registers, in every mode at every
# corner, one session each. The taps are the existing nets that the change table ECO_CHANGE
# connects, and the flags the pins that it moves. ECO_SLACK_FROM names the sign-off run whose
# database and parasitics are read: the release's before the change, the change's after it.
# ECO_ESTIMATE=1 makes the change in the timing session on those parasitics first and annotates
# the wire of each tap's new branch, each new net and the new pin loads (flow/eco_estimate.tcl),
# leaving the annotation beside each table as a SPEF file.
# ECO_SLACK_BEFORE names an earlier output folder to compare with.
ECO_CHANGE ?=
ECO_SLACK_FROM ?= build/signoff/cnp
ECO_ESTIMATE ?=
ECO_SLACK_BEFORE ?=
ECO_SLACK_OUT ?= build/eco_slack/$(notdir $(ECO_SLACK_FROM))$(if $(ECO_ESTIMATE),_estimate)
eco-slack: | $(MACRO_LIBS)
	test -n "$(ECO_CHANGE)" -a -f "$(ECO_CHANGE)" || { echo "eco-slack: name a change table, ECO_CHANGE=FILE"; exit 1; }
	test -f $(ECO_SLACK_FROM)/layout/final.odb || { echo "eco-slack: no sign-off database in $(ECO_SLACK_FROM)"; exit 1; }
	mkdir -p $(ECO_SLACK_OUT)
	taps=$$(awk '$$1 == "net" {new[$$2] = 1} $$1 == "connect" && !($$3 in new) && $$3 !~ /^spare_/ {print $$3}' \
	  $(ECO_CHANGE) | sort -u | tr '\n' ' '); \
	flags=$$(awk '$$1 == "move" {print $$2}' $(ECO_CHANGE) | tr '\n' ' '); \
	echo "eco-slack: taps $$taps"; echo "eco-slack: flags $$flags"; \
	for corner in slow:$(corner_slow) typ:$(corner_typ) fast:$(corner_fast); do for mode in func shift capture; do \
	  ECO_ODB=$(ECO_SLACK_FROM)/layout/final.odb ECO_SPEF=$(ECO_SLACK_FROM)/parasitics/$${corner#*:}.spef \
	    ECO_CORNER=$${corner%%:*} MODE=$$mode ECO_NETS="$$taps" ECO_PINS="$$flags" \
	    ECO_OUT=$(ECO_SLACK_OUT)/$${mode}_$${corner%%:*}.tsv MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) \
	    CNP_FLOW_DIR=$(CURDIR)/flow ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_ESTIMATE=$(if $(ECO_ESTIMATE),1,0) \
	    openroad -no_init -exit -threads 2 flow/eco_slack.tcl \
	    > $(ECO_SLACK_OUT)/$${mode}_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(ECO_SLACK_OUT)/$${mode}_$${corner%%:*}.log; exit 1; }; \
	  python3 scripts/eco_slack_summary.py $(ECO_SLACK_OUT)/$${mode}_$${corner%%:*}.tsv \
	    $(if $(ECO_SLACK_BEFORE),$(ECO_SLACK_BEFORE)/$${mode}_$${corner%%:*}.tsv) \
	    > $(ECO_SLACK_OUT)/$${mode}_$${corner%%:*}.txt || exit 1; \
	done; done
	@echo "eco-slack: tables in $(ECO_SLACK_OUT)"
