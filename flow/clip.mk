# Release 1.3 change: a clipped nulling update reported in the beat, in metal on release 1.2

# The released tree stays as it is. make applies the patches in eco/clip to a copy of the RTL,
# model, testbench and cases, synthesizes the copy with the release's settings, and rewires
# spare cells on release 1.2's final database to eco/clip/change.tsv (flow/metal_eco.tcl).
# Each stage reruns when the content of its inputs changes.
CLIP_VARIANT := clip
CLIP_START := $(WORK_HOME)/results/ihp-sg13g2/cnp/spare_eco
CLIP_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cnp/$(CLIP_VARIANT)
CLIP_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/cnp/$(CLIP_VARIANT)
CLIP_STAMPS := $(WORK_HOME)/stamps/$(CLIP_VARIANT)
CLIP_COPY := $(CURDIR)/build/eco/clip
CLIP_PATCHES := eco/clip/rtl.patch eco/clip/model.patch eco/clip/tests.patch eco/clip/tb.patch
CLIP_CHANGE := eco/clip/change.tsv
CLIP_SYNTH := $(WORK_HOME)/results/ihp-sg13g2/cnp/clip_synth/1_2_yosys.v
CLIP_THREADS ?= 8
ORFS_CLIP = flock $(WORK_HOME)/.lock-$(CLIP_VARIANT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config_spare.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(CLIP_VARIANT) \
  NUM_CORES=$(CLIP_THREADS) RTL_FILES="$(abspath $(RTL_FILES))" LANE_REGISTERS=$(LANE_REGISTERS)

# Rerun a recipe only when the hash of its inputs differs from the last run's.
# $(1) names the stamp, $(2) lists the input files, $(3) is the output that must exist.
clip_changed = mkdir -p $(CLIP_STAMPS); cat $(2) | sha256sum > $(CLIP_STAMPS)/$(1).new; \
  if [ -e $(3) ] && cmp -s $(CLIP_STAMPS)/$(1).new $(CLIP_STAMPS)/$(1); then \
  rm $(CLIP_STAMPS)/$(1).new; echo "clip: $(1) is up to date"; exit 0; fi

.PHONY: clip-copy clip-synth clip-route clip clip-start clip-slack image-clip clip-layers handoff-clip drc-full-clip \
  drc-full-rehearsal clip-correlation

# patched copy of the RTL, model, testbench and cases, with the cases generated again
CLIP_COPY_INPUTS = $(CLIP_PATCHES) design.json $(shell find rtl model tb tests -type f -not -name '*.pyc' | sort)
clip-copy:
	@$(call clip_changed,copy,$(CLIP_COPY_INPUTS),$(CLIP_COPY)/tests/cases/clip.exp); \
	rm -rf $(CLIP_COPY) && mkdir -p $(CLIP_COPY) && cp -r rtl model tb tests design.json $(CLIP_COPY)/ && \
	for patch in $(CLIP_PATCHES); do \
	  echo "clip: applying $$patch"; patch -d $(CLIP_COPY) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done && \
	find $(CLIP_COPY) -name '*.orig' -o -name '*.rej' | { ! grep .; } && \
	(cd $(CLIP_COPY) && python3 model/gen_cases.py --out tests/cases && python3 tests/gen_directed.py --out tests/cases \
	  && python3 -m pytest -q -p no:cacheprovider tests) && \
	python3 scripts/eco_case_changes.py --copy $(CLIP_COPY) > $(CLIP_COPY)/case_changes.txt && cat $(CLIP_COPY)/case_changes.txt && \
	mv $(CLIP_STAMPS)/copy.new $(CLIP_STAMPS)/copy

# the patched RTL synthesized with the release's settings, for equivalence
clip-synth: clip-copy | $(MACRO_LIBS)
	$(MAKE) --no-print-directory $(CLIP_SYNTH) FLOW_VARIANT=clip_synth \
	  RTL_FILES="$(addprefix $(CLIP_COPY)/,$(RTL_FILES))"

# release 1.2's final database, rebuilt by make and held to its recorded hash
clip-start:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=spare
	mkdir -p $(CLIP_STAMPS)
	sha256sum $(CLIP_START)/6_final.odb | cut -d' ' -f1 > $(CLIP_STAMPS).start
	@echo "clip: start database $$(cat $(CLIP_STAMPS).start), release 1.2's $$(cut -d' ' -f1 eco/clip/start.sha256)"
	test "$$(cut -d' ' -f1 eco/clip/start.sha256)" = "$$(cat $(CLIP_STAMPS).start)"

# spare cells rewired on the start database and their nets routed again
clip-route: clip-start
	@$(call clip_changed,route,$(CLIP_START)/6_final.odb $(CLIP_CHANGE) flow/metal_eco.tcl flow/metal_eco_check.tcl flow/fastroute.tcl \
	  flow/global_route_hooks.tcl,$(CLIP_RESULTS)/6_final.gds); \
	rm -rf $(CLIP_RESULTS) && mkdir -p $(CLIP_RESULTS) $(CLIP_LOGS) && \
	ECO_INPUT=$(CLIP_START)/6_final.odb ECO_CHANGE=$(CURDIR)/$(CLIP_CHANGE) ECO_OUTPUT=$(CLIP_RESULTS) \
	  CNP_FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -exit -threads $(CLIP_THREADS) flow/metal_eco.tcl > $(CLIP_LOGS)/6_0_metal_eco.log 2>&1 \
	  || { tail -20 $(CLIP_LOGS)/6_0_metal_eco.log; exit 1; }; \
	grep "^metal eco:.*rerouted\|^metal eco: wrote" $(CLIP_LOGS)/6_0_metal_eco.log; \
	cp $(CLIP_START)/6_final.sdc $(CLIP_RESULTS)/6_1_fill.sdc && cp $(CLIP_START)/6_final.sdc $(CLIP_RESULTS)/6_final.sdc && \
	$(ORFS_CLIP) do-6_report do-gds && \
	mv $(CLIP_STAMPS)/route.new $(CLIP_STAMPS)/route

# the whole change: copy, netlist for equivalence and layout
clip: clip-synth clip-route

# Sign-off slack at the change's tap nets and flag registers, in every mode at every corner,
# one session each. The taps are the existing nets that the change table connects, and the
# flags the pins that it moves. CLIP_SLACK_FROM names the sign-off run whose database and
# parasitics are read: build/signoff/cnp for release 1.2 before the change (the feasibility
# record), build/signoff/cnp-clip after it. CLIP_ESTIMATE=1 makes the change in the timing
# session on those parasitics first, with estimated loads on the new nets (flow/eco_estimate.tcl).
# CLIP_SLACK_BEFORE names an earlier output folder to compare with.
CLIP_SLACK_FROM ?= build/signoff/cnp
CLIP_ESTIMATE ?=
CLIP_SLACK_BEFORE ?=
CLIP_SLACK_OUT ?= build/clip_slack/$(notdir $(CLIP_SLACK_FROM))$(if $(CLIP_ESTIMATE),_estimate)
clip-slack: | $(MACRO_LIBS)
	mkdir -p $(CLIP_SLACK_OUT)
	taps=$$(awk '$$1 == "net" {new[$$2] = 1} $$1 == "connect" && !($$3 in new) && $$3 !~ /^spare_/ {print $$3}' \
	  $(CLIP_CHANGE) | sort -u | tr '\n' ' '); \
	flags=$$(awk '$$1 == "move" {print $$2}' $(CLIP_CHANGE) | tr '\n' ' '); \
	echo "clip-slack: taps $$taps"; echo "clip-slack: flags $$flags"; \
	for corner in slow:$(corner_slow) typ:$(corner_typ) fast:$(corner_fast); do for mode in func shift capture; do \
	  ECO_ODB=$(CLIP_SLACK_FROM)/layout/final.odb ECO_SPEF=$(CLIP_SLACK_FROM)/parasitics/$${corner#*:}.spef \
	    ECO_CORNER=$${corner%%:*} MODE=$$mode ECO_NETS="$$taps" ECO_PINS="$$flags" \
	    ECO_OUT=$(CLIP_SLACK_OUT)/$${mode}_$${corner%%:*}.tsv MACRO_LIB_DIR=$(WORK_HOME)/kit FLOW_HOME=$(FLOW_HOME) \
	    CNP_FLOW_DIR=$(CURDIR)/flow ECO_CHANGE=$(CURDIR)/$(CLIP_CHANGE) ECO_ESTIMATE=$(if $(CLIP_ESTIMATE),1,0) \
	    openroad -no_init -exit -threads 2 flow/eco_slack.tcl \
	    > $(CLIP_SLACK_OUT)/$${mode}_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(CLIP_SLACK_OUT)/$${mode}_$${corner%%:*}.log; exit 1; }; \
	  python3 scripts/eco_slack_summary.py $(CLIP_SLACK_OUT)/$${mode}_$${corner%%:*}.tsv \
	    $(if $(CLIP_SLACK_BEFORE),$(CLIP_SLACK_BEFORE)/$${mode}_$${corner%%:*}.tsv) \
	    > $(CLIP_SLACK_OUT)/$${mode}_$${corner%%:*}.txt || exit 1; \
	done; done
	@echo "clip-slack: tables in $(CLIP_SLACK_OUT)"

# picture of the changed layout with the change's cells and new nets marked
image-clip:
	test -f $(CLIP_RESULTS)/6_final.def
	klayout -zz -r flow/layout_image.py -rd design=$(CLIP_RESULTS)/6_final.def -rd change=$(CLIP_CHANGE) \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(MACRO).lef" \
	  -rd png=$(CURDIR)/runs/clip.png

# layers of the change's GDS that differ from release 1.2's, shapes added and removed
clip-layers:
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(CLIP_START)/6_final.gds $(CLIP_RESULTS)/6_final.gds \
	  | tee $(CLIP_RESULTS)/layer_changes.txt

# hand-off views of the changed layout, after its sign-off; its LEF must equal release 1.2's
handoff-clip:
	test -f build/handoff/lef/cnp.lef || { echo "handoff-clip: run make handoff for release 1.2 first"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF=$(CURDIR)/build/handoff-clip HANDOFF_RESULTS=$(CLIP_RESULTS) \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/cnp-clip/report.json
	cmp build/handoff/lef/cnp.lef build/handoff-clip/lef/cnp.lef
	@echo "handoff-clip: the LEF equals release 1.2's"

# the kit's whole DRC deck on the changed GDS and on the rehearsal's
drc-full-clip:
	$(MAKE) --no-print-directory drc-full DRC_VARIANT=$(CLIP_VARIANT) DRC_FULL=$(CURDIR)/build/signoff/cnp-clip-drc-full

drc-full-rehearsal:
	$(MAKE) --no-print-directory drc-full DRC_VARIANT=rehearsal DRC_FULL=$(CURDIR)/build/signoff/cnp-rehearsal-drc-full

# Parasitics correlation on the changed database: the 200 worst setup paths on its sign-off
# parasitics, timed again on release 1.2's global route and on a global route of the change.
# Paths through the change are missing from the first and are named by the statistics.
CLIP_CORRELATION := $(CURDIR)/build/measure/correlation_clip
CORRELATION_ENV = SDC_FILE=$(CURDIR)/constraints/cnp.sdc MODE=func MACRO_LIB_DIR=$(WORK_HOME)/kit \
  CNP_FLOW_DIR=$(CURDIR)/flow CORR_DIR=$(CLIP_CORRELATION) CORR_PATH_COUNT=200 MIN_ROUTING_LAYER=Metal2 \
  MAX_ROUTING_LAYER=Metal5 CORR_RC_TCL=$(CURDIR)/flow/set_rc.tcl
clip-correlation: | $(MACRO_LIBS)
	python3 flow/judged_database.py $(CURDIR)/build/signoff/cnp-clip/report.json $(CLIP_RESULTS)/6_final.odb
	rm -rf $(CLIP_CORRELATION) && mkdir -p $(CLIP_CORRELATION)
	env $(CORRELATION_ENV) CORR_VIEW=signoff CORR_PARASITICS=spef CORR_ODB=$(CLIP_RESULTS)/6_final.odb \
	  CORR_SPEF=$(CURDIR)/build/signoff/cnp-clip/parasitics/$(corner_slow).spef \
	  openroad -no_init -threads 2 -exit scripts/correlation.tcl > $(CLIP_CORRELATION)/signoff.log 2>&1
	env $(CORRELATION_ENV) CORR_PATHS=$(CLIP_CORRELATION)/signoff.paths.tsv CORR_VIEW=global_grt CORR_PARASITICS=global \
	  CORR_ODB=$(WORK_HOME)/results/ihp-sg13g2/cnp/spare/5_1_grt.odb \
	  openroad -no_init -threads 2 -exit scripts/correlation.tcl > $(CLIP_CORRELATION)/global_grt.log 2>&1
	env $(CORRELATION_ENV) CORR_PATHS=$(CLIP_CORRELATION)/signoff.paths.tsv CORR_VIEW=global_final CORR_PARASITICS=global \
	  CORR_ODB=$(CLIP_RESULTS)/6_final.odb \
	  openroad -no_init -threads 2 -exit scripts/correlation.tcl > $(CLIP_CORRELATION)/global_final.log 2>&1
	python3 scripts/correlation_stats.py $(CLIP_CORRELATION) global_grt global_final | tee $(CLIP_CORRELATION)/stats.txt
