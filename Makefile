# ============================================================================
# Makefile : implementation flow of aberration_corrector
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := aberration_corrector
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
NUM_CORES   := 8

WORK_HOME   ?= $(CURDIR)/build/flow
KIT_DIR     ?= $(CURDIR)/build/kit
PDK_ROOT    ?= /opt/pdk

# The kit's own standard-cell Liberty (revision 0.1.4), which the flow
# implements on from synthesis (run-time copies in KIT_DIR), and the
# platform's revision 0.1.3, with which the same database is signed off too
# (run-time copies in KIT_0P1P3).
KIT_LIBERTY_0P1P4 ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_0P1P3         ?= $(CURDIR)/build/kit_0p1p3
RESULTS     := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/eco
LIBECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/libeco
OBJECTS     := $(WORK_HOME)/objects/ihp-sg13g2/$(DESIGN)/base
STAMPS      := $(WORK_HOME)/stamps

RTL_FILES     ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL_FILES))
SDC_FILE      ?= $(CURDIR)/constraints/flow.sdc

ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
             KIT_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# environment of the checks on one database of the results
check_env = DESIGN_ODB=$(RESULTS)/$(1) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_VARS=$(OBJECTS)/vars.tcl

.PHONY: all kit synth floorplan place cts grt route final eco views ci-flow floorplan-bad image image-routed clock-image FORCE
all: eco

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes. Each stage starts
# from the database that the stage before saved.
HOOKS_floorplan := flow/floorplan.tcl flow/macro_placement.tcl flow/pin_placement.tcl flow/pdn.tcl \
                   flow/make_tracks.tcl flow/outline.tcl

# Each stage also hashes the sections of flow/config.mk that it reads.
CONFIG_synth     = Design Views Synthesis
CONFIG_floorplan = Design Views Floorplan Routing
CONFIG_gplace    = Design Views Placement Routing
CONFIG_place     = Design Views Placement Routing Scan
CONFIG_cts       = Design Views Placement Routing Clock
CONFIG_grt       = Design Views Routing Clock Global
CONFIG_route     = Design Views Routing Detailed
CONFIG_final     = Design Views Routing Detailed Final

config_lines = awk -v titles='$(1)' 'BEGIN { count = split(titles, wanted, " ") } \
  /^\# -{20,}$$/ { ruled = !ruled; next } ruled { title = substr($$0, 3); next } \
  { keep = title == ""; for (i = 1; i <= count; i++) if (title ~ "^" wanted[i]) keep = 1; if (keep) print }' flow/config.mk

# Constraint files that the flow SDC sources, and the sign-off's sdc.tcl,
# which func.sdc sources from the sign-off's installation and which is hashed
# by its content alone.
CONSTRAINTS := constraints/flow.sdc constraints/func.sdc constraints/common.tcl constraints/crossings.tcl
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

INPUTS_kit       = flow/withdrawn_cells.txt scripts/apply_cell_list.py $(wildcard $(KIT_LIBERTY_0P1P4)/sg13g2_stdcell_*.lib)
INPUTS_synth     = $(VERILOG_FILES) $(CONSTRAINTS) $(KIT_DIR)/*
INPUTS_floorplan = $(RESULTS)/1_synth.sdc $(CONSTRAINTS) $(HOOKS_floorplan)
INPUTS_gplace    = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONSTRAINTS) flow/connect_supplies.tcl
INPUTS_place     = $(RESULTS)/3_3_place_gp.odb $(CONSTRAINTS) flow/connect_supplies.tcl flow/scan_stitch.tcl
INPUTS_cts       = $(RESULTS)/3_place.odb $(CONSTRAINTS) flow/clock_tree.tcl flow/cts_repair.tcl flow/clock_balance.tcl
INPUTS_grt       = $(RESULTS)/4_cts.odb $(CONSTRAINTS) flow/global_route.tcl flow/route_repair.tcl flow/macro_diodes.tcl
INPUTS_route     = $(RESULTS)/5_1_grt.odb $(CONSTRAINTS)
INPUTS_final     = $(RESULTS)/5_route.odb $(CONSTRAINTS) flow/final_report.tcl
INPUTS_eco       = $(RESULTS)/6_final.odb $(CONSTRAINTS) flow/eco.tcl flow/macro_diodes.tcl flow/final_report.tcl scripts/scale_spef.py
INPUTS_views     = $(LIBECO_RESULTS)/6_final.odb $(LIBECO_RESULTS)/6_final.gds $(KIT_0P1P3)/* $(KIT_DIR)/* flow/views.tcl flow/outline.tcl scripts/flow_settings.tcl \
                   scripts/scale_spef.py constraints/func.sdc constraints/shift.sdc constraints/common.tcl \
                   constraints/crossings.tcl

INPUTS_libeco    = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/7_eco_after.spef $(CONSTRAINTS) flow/lib_eco.tcl flow/macro_diodes.tcl \
                   scripts/scale_spef.py $(KIT_0P1P3)/* $(KIT_DIR)/*

# stages whose sessions read the SDC, and so the sign-off's sdc.tcl
READS_SDC := synth floorplan gplace place cts grt route final eco libeco views

# The hash lists each input by its path relative to the checkout, so that a
# checkout in another folder, with build/ at the same results, reuses them.
# The synthesized netlist is hashed without its source attributes, which name
# the checkout's folder.
NETLIST_SUM_floorplan = $(RESULTS)/1_2_yosys.v
strip_src := sed '/[(][*] src = /d'

stage_sum = { cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(INPUTS_$(1))) \
  $(if $(NETLIST_SUM_$(1)),&& $(strip_src) $(NETLIST_SUM_$(1)) | sha256sum | sed 's|-$$|$(patsubst $(CURDIR)/%,%,$(NETLIST_SUM_$(1))) without src|') \
  $(if $(filter $(1),$(READS_SDC)),&& sha256sum < $(SIGNOFF_SDC) | sed 's|-$$|sign-off sdc.tcl|') \
  $(if $(CONFIG_$(1)),&& $(call config_lines,$(CONFIG_$(1))) | sha256sum); }

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@$(call stage_sum,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Lists the stages whose inputs changed since they last ran, without running
# or touching any: a later stage that reads an earlier one's result changes
# with it once that one reruns.
STAGES := kit synth floorplan gplace place cts grt route final eco libeco views
.PHONY: stale
stale:
	@for stage in $(STAGES); do \
	  if [ ! -f $(STAMPS)/$$stage.done ]; then echo "stale $$stage: never ran"; \
	  elif ! $(MAKE) -s --no-print-directory print-sum-$$stage | cmp -s - $(STAMPS)/$$stage.sum; then \
	    echo "stale $$stage: inputs changed"; \
	  else echo "current $$stage"; fi; \
	done

print-sum-%:
	@$(call stage_sum,$*)

$(STAMPS)/synth.sum:     $(STAMPS)/kit.done
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/gplace.sum:    $(STAMPS)/floorplan.done
$(STAMPS)/place.sum:     $(STAMPS)/gplace.done
$(STAMPS)/cts.sum:       $(STAMPS)/place.done
$(STAMPS)/grt.sum:       $(STAMPS)/cts.done
$(STAMPS)/route.sum:     $(STAMPS)/grt.done
$(STAMPS)/final.sum:     $(STAMPS)/route.done
$(STAMPS)/eco.sum:       $(STAMPS)/final.done
$(STAMPS)/views.sum:     $(STAMPS)/libeco.done
$(STAMPS)/libeco.sum:    $(STAMPS)/eco.done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

kit:       $(STAMPS)/kit.done
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done
eco:       $(STAMPS)/eco.done
views:     $(STAMPS)/views.done

# The flow's views: the platform's LEF with the kit's own standard-cell
# Liberty 0.1.4 in place of the platform's 0.1.3, and beside them the
# platform's 0.1.3 copies, with which the sign-off's second revision times
# the same database. Both without the withdrawn cells.
$(STAMPS)/kit.done: $(STAMPS)/kit.sum
	$(PYTHON_EXE) scripts/apply_cell_list.py $(KIT_DIR)
	$(PYTHON_EXE) scripts/apply_cell_list.py $(KIT_DIR) --liberty $(KIT_LIBERTY_0P1P4)
	$(PYTHON_EXE) scripts/apply_cell_list.py $(KIT_0P1P3)
	touch $@

# ORFS reads a copy of the SDC from the results folder, where the files that
# it sources are missing, and later its own rewrite, whose exceptions still
# name the flops that scan replacement removed. Both are replaced by a line
# that sources the original through CONSTRAINTS_SDC, which flow/config.mk
# exports, so that no result holds the checkout's path. 1_synth.v is the
# netlist name that the sign-off reads.
source_sdc = echo 'source $$::env(CONSTRAINTS_SDC)' > $(RESULTS)/$(1)

# From the tree on, the line also sets the flag that takes port budgets
# against the mean register arrival.
source_sdc_tree = printf 'set ::clock_tree_built 1\nsource $$::env(CONSTRAINTS_SDC)\n' > $(RESULTS)/$(1)

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	$(call source_sdc,1_2_yosys.sdc)
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-2_1_floorplan
	$(call source_sdc,2_1_floorplan.sdc)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macro_placement.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/gplace.done: $(STAMPS)/gplace.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The keep-outs are judged on cells once they stand on rows.
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) vars
	$(call check_env,3_place.odb) $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	$(call source_sdc_tree,4_cts.sdc)
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	$(call source_sdc_tree,5_1_grt.sdc)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Repair on the routed database, written as the variant eco beside base.
# The sign-off reads its 6_final.odb and 6_final.gds, which equal those of
# base when nothing needs repair.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS)
	$(call source_sdc_tree,../eco/6_final.sdc)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# ----------------------------------------------------------------------------
# Library ECO: the routed database closed on both Liberty revisions
# ----------------------------------------------------------------------------

# The ECO starts from the routed and repaired database (variant eco) and
# writes the variant libeco beside it, which the sign-off judges. It times
# six corners at once: the kit's three from the 0.1.4 copies, which the flow
# implemented on, and the same three from the platform's 0.1.3 copies, each
# with the SRAMs' views of its corner.
SRAM_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_CELLS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
corner_libs = $(1)/sg13g2_stdcell_$(2).lib $(foreach cell,$(SRAM_CELLS),$(SRAM_LIB)/$(cell)_$(3).lib)

LIBECO_CORNERS = \
  CORNERS="slow typ fast slow_0p1p3 typ_0p1p3 fast_0p1p3" \
  SLOW_LIB_FILES="$(call corner_libs,$(KIT_DIR),slow_1p08V_125C,slow_1p08V_125C)" \
  TYP_LIB_FILES="$(call corner_libs,$(KIT_DIR),typ_1p20V_25C,typ_1p20V_25C)" \
  FAST_LIB_FILES="$(call corner_libs,$(KIT_DIR),fast_1p32V_m40C,fast_1p32V_m55C)" \
  SLOW_0P1P3_LIB_FILES="$(call corner_libs,$(KIT_0P1P3),slow_1p08V_125C,slow_1p08V_125C)" \
  TYP_0P1P3_LIB_FILES="$(call corner_libs,$(KIT_0P1P3),typ_1p20V_25C,typ_1p20V_25C)" \
  FAST_0P1P3_LIB_FILES="$(call corner_libs,$(KIT_0P1P3),fast_1p32V_m40C,fast_1p32V_m55C)"

.PHONY: lib-eco
lib-eco: $(STAMPS)/libeco.done

# Rounds of repair, route and extraction, a session each, until one ends with
# the targets met (flow/lib_eco.tcl writes 8_libeco_closed); three at most.
LIBECO_ROUNDS := 1 2 3

$(STAMPS)/libeco.done: $(STAMPS)/libeco.sum
	rm -rf $(LIBECO_RESULTS)
	mkdir -p $(LIBECO_RESULTS)
	printf 'set ::clock_tree_built 1\nsource $$::env(CONSTRAINTS_SDC)\n' > $(LIBECO_RESULTS)/6_final.sdc
	for round in $(LIBECO_ROUNDS); do \
	  $(ORFS) FLOW_VARIANT=libeco $(LIBECO_CORNERS) LIBECO_ROUND=$$round \
	    run RUN_SCRIPT=$(CURDIR)/flow/lib_eco.tcl RUN_LOG_NAME_STEM=8_libeco_round$$round || exit 1; \
	  if [ -f $(LIBECO_RESULTS)/8_libeco_closed ]; then break; fi; \
	done
	test -f $(LIBECO_RESULTS)/8_libeco_closed || { echo "lib-eco: targets not met in $(words $(LIBECO_ROUNDS)) rounds"; exit 1; }
	cat $(LIBECO_RESULTS)/8_libeco_closed
	$(ORFS) FLOW_VARIANT=libeco do-gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the signed-off database (the library ECO's), once for each
# standard-cell Liberty revision, each set complete in a folder of its own:
# build/views/lib_0p1p4 (the kit's revision, which the flow implemented on)
# and build/views/lib_0p1p3 (the flow platform's). The database and
# settings can be named on the command line, so that views can be written
# from a copy while the flow rewrites its results.
VIEWS_ROOT  ?= $(CURDIR)/build/views
VIEWS       ?= $(VIEWS_ROOT)/lib_0p1p4
VIEWS_LOG   ?= $(VIEWS)_log
VIEWS_ODB   ?= $(LIBECO_RESULTS)/6_final.odb
VIEWS_GDS   ?= $(LIBECO_RESULTS)/6_final.gds
VIEWS_VARS  ?= $(OBJECTS)/vars.tcl
VIEWS_SYNTH ?= $(RESULTS)/1_synth.v
REVISIONS   := 0p1p4 0p1p3
liberty_dir  = $(if $(filter 0p1p4,$(1)),$(KIT_DIR),$(KIT_0P1P3))

.PHONY: write-views notch-test views-sdc-test views-slack-test

# The two revisions are written side by side, four threads each.
$(STAMPS)/views.done: $(STAMPS)/views.sum
	$(ORFS) vars
	mkdir -p $(VIEWS_ROOT)
	$(foreach revision,$(REVISIONS),( $(MAKE) --no-print-directory write-views NUM_CORES=4 \
	  VIEWS=$(VIEWS_ROOT)/lib_$(revision) LIBERTY_DIR=$(call liberty_dir,$(revision)) \
	  > $(VIEWS_ROOT)/lib_$(revision).log 2>&1; echo $$? > $(VIEWS_ROOT)/lib_$(revision).status ) & ) wait
	$(foreach revision,$(REVISIONS),grep -h "^VIEWS" $(VIEWS_ROOT)/lib_$(revision).log; \
	  test "$$(cat $(VIEWS_ROOT)/lib_$(revision).status)" = 0;)
	touch $@

# One session a corner and mode, because with several corners loaded the
# fast model takes the slow clock-to-output, and one for the timing model
# apart, because its constraints leave the port drivers out. The timing
# session of func writes the corner's SPEF, which the others read, and at
# typ the netlist, each mode's SDC and the abstract. LIBERTY_DIR names the
# folder of the standard-cell Liberty.
write-views:
	test -n "$(LIBERTY_DIR)"
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEWS_LOG)
	for corner in slow typ fast; do \
	  for session in timing:func timing:shift model:func model:shift; do \
	    role=$${session%:*}; mode=$${session#*:}; \
	    DESIGN_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) FLOW_VARS=$(VIEWS_VARS) FLOW_HOME=$(FLOW_HOME) \
	      LIBERTY_DIR=$(LIBERTY_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_ROLE=$$role \
	      $(OPENROAD) flow/views.tcl > $(VIEWS_LOG)/$${role}_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(VIEWS_LOG)/$${role}_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^VIEWS $$role" $(VIEWS_LOG)/$${role}_$${mode}_$$corner.log; \
	  done; \
	done
	cp $(VIEWS_SYNTH) $(VIEWS)/$(DESIGN)_synth.v
	cp $(VIEWS_GDS) $(VIEWS)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/check_views_slack.py $(VIEWS_LOG)

# abstract in a test floorplan with a macro in the notch, then three bad inputs
NOTCH_WORK ?= $(CURDIR)/build/notch

notch-test:
	cmp $(VIEWS_ROOT)/lib_0p1p4/$(DESIGN).lef $(VIEWS_ROOT)/lib_0p1p3/$(DESIGN).lef
	FLOW_VARS=$(VIEWS_VARS) FLOW_HOME=$(FLOW_HOME) \
	  bash tests/notch/run_notch.sh $(VIEWS_ROOT)/lib_0p1p4/$(DESIGN).lef $(NOTCH_WORK)

# The slack check of the views sessions must reject a copy of the logs with
# one model session's hold at the +0.0063 ns of release 1.1 and a copy with
# one session's log missing.
VIEWS_SLACK_WORK ?= $(CURDIR)/build/views_slack

views-slack-test:
	rm -rf $(VIEWS_SLACK_WORK)
	mkdir -p $(VIEWS_SLACK_WORK)
	cp -r $(VIEWS_ROOT)/lib_0p1p4_log $(VIEWS_SLACK_WORK)/low_hold
	sed -i -E 's/^(VIEWS model func fast setup \S+ hold )\S+/\10.0063/' $(VIEWS_SLACK_WORK)/low_hold/model_func_fast.log
	if $(PYTHON_EXE) scripts/check_views_slack.py $(VIEWS_SLACK_WORK)/low_hold > $(VIEWS_SLACK_WORK)/low_hold.txt; then exit 1; fi
	grep "FAIL model_func_fast: hold 0.0063 ns under 0.010" $(VIEWS_SLACK_WORK)/low_hold.txt
	cp -r $(VIEWS_ROOT)/lib_0p1p4_log $(VIEWS_SLACK_WORK)/missing
	rm $(VIEWS_SLACK_WORK)/missing/timing_shift_slow.log
	if $(PYTHON_EXE) scripts/check_views_slack.py $(VIEWS_SLACK_WORK)/missing > $(VIEWS_SLACK_WORK)/missing.txt; then exit 1; fi
	grep "FAIL timing_shift_slow: no log" $(VIEWS_SLACK_WORK)/missing.txt
	$(foreach revision,$(REVISIONS),$(PYTHON_EXE) scripts/check_views_slack.py $(VIEWS_ROOT)/lib_$(revision)_log;)

# each mode's SDC in plain OpenSTA on the netlist and SPEF of the views,
# against the slack of the views sessions, then three bad inputs; for each
# revision with its own Liberty
VIEWS_SDC_WORK ?= $(CURDIR)/build/views_sdc

views-sdc-test:
	$(foreach revision,$(REVISIONS),LIBERTY_DIR=$(call liberty_dir,$(revision)) \
	  FLOW_VARS=$(VIEWS_VARS) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/views_sdc/run_views_sdc.py \
	  $(VIEWS_ROOT)/lib_$(revision) $(VIEWS_ROOT)/lib_$(revision)_log $(VIEWS_SDC_WORK)/lib_$(revision) \
	  --threads $(NUM_CORES);)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-flow: $(STAMPS)/gplace.done
	$(ORFS) vars
	$(call check_env,3_3_place_gp.odb) $(OPENROAD) scripts/check_placed.tcl
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb
	$(call check_env,3_3_place_gp.odb) $(OPENROAD) scripts/check_floorplan.tcl

# The placement and floorplan checks must reject a database with a turned,
# unpowered macro and a pin on the north edge, and name the faults.
BAD = $(WORK_HOME)/bad_floorplan

floorplan-bad: $(STAMPS)/gplace.done
	$(ORFS) vars
	DESIGN_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(BAD).odb $(OPENROAD) tests/bad_floorplan.tcl
	if DESIGN_ODB=$(BAD).odb FLOW_VARS=$(OBJECTS)/vars.tcl \
	  $(OPENROAD) scripts/check_placed.tcl > $(BAD)_placed.log; then exit 1; fi
	grep "FAIL .* is placed R180, only R0 and MX are allowed" $(BAD)_placed.log
	grep "FAIL .*/VDD! has a shape .* that no strap reaches" $(BAD)_placed.log
	if DESIGN_ODB=$(BAD).odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_VARS=$(OBJECTS)/vars.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)_floorplan.log; then exit 1; fi
	grep "FAIL bank [0-9] is R180" $(BAD)_floorplan.log
	grep "FAIL clk is at .* not on the west or south edge" $(BAD)_floorplan.log

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

image: $(STAMPS)/place.done
	DESIGN_ODB=$(RESULTS)/3_place.odb IMAGE=$(CURDIR)/build/$(DESIGN)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

image-routed: $(STAMPS)/libeco.done
	DESIGN_ODB=$(LIBECO_RESULTS)/6_final.odb IMAGE=$(CURDIR)/build/$(DESIGN)_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/routed_image.tcl

# the clk tree of the final database, drawn as an SVG and turned into PNG
.PHONY: clock-image
clock-image: $(STAMPS)/libeco.done
	DESIGN_ODB=$(LIBECO_RESULTS)/6_final.odb SVG=$(CURDIR)/build/$(DESIGN)_clock.svg \
	  $(OPENROAD) scripts/clock_tree_image.tcl
	convert build/$(DESIGN)_clock.svg build/$(DESIGN)_clock.png

# reduced copies in doc/images, which the README and the records show
.PHONY: doc-images
doc-images: image image-routed clock-image
	convert build/$(DESIGN)_placed.png -resize 800x -colors 64 doc/images/placed.png
	convert build/$(DESIGN)_routed.png -resize 800x -colors 128 doc/images/routed.png
	convert build/$(DESIGN)_clock.png -resize 1000x -colors 64 doc/images/clock_tree.png

# ----------------------------------------------------------------------------
# Pins against release 1.1
# ----------------------------------------------------------------------------

# Outline, pin sides, pin order and pin coordinates stay those of release
# 1.1. Its commit is built as far as the floorplan in a clone of its own,
# with the clone's build folder in RELEASE_WORK, and its pins are compared
# with those of PIN_ODB.
RELEASE_COMMIT ?= e132358
RELEASE_WORK   ?= $(CURDIR)/build/release_1p1
RELEASE_ODB    := $(RELEASE_WORK)/build/flow/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.odb
PIN_ODB        ?= $(LIBECO_RESULTS)/6_final.odb
PIN_WORK       ?= $(CURDIR)/build/pins
PIN_OPENROAD   := openroad -exit -no_init -no_splash -threads 1

.PHONY: pin-compare pin-compare-bad

# The release's make keeps its own build folders. Command-line variables of
# this make reach a sub-make through MAKEFLAGS and the environment, so both
# routes are cut, to avoid a WORK_HOME given here moving its results.
pin-compare: MAKEOVERRIDES =
pin-compare:
	test -d $(RELEASE_WORK)/checkout || git clone --quiet --no-checkout $(CURDIR) $(RELEASE_WORK)/checkout
	git -C $(RELEASE_WORK)/checkout checkout --quiet --detach $(RELEASE_COMMIT)
	mkdir -p $(RELEASE_WORK)/build $(PIN_WORK)
	ln -sfn ../build $(RELEASE_WORK)/checkout/build
	env -u WORK_HOME -u KIT_DIR $(MAKE) --no-print-directory -C $(RELEASE_WORK)/checkout floorplan \
	  NUM_CORES=2 FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)
	REFERENCE_ODB=$(RELEASE_ODB) DESIGN_ODB=$(PIN_ODB) PIN_TABLE=$(PIN_WORK)/pins.txt \
	  $(PIN_OPENROAD) scripts/compare_pins.tcl

# The comparison must reject a copy of PIN_ODB with one pin a track off and
# another on a different layer, and a missing database, and name the faults.
pin-compare-bad:
	mkdir -p $(PIN_WORK)
	DESIGN_ODB=$(PIN_ODB) BAD_ODB=$(PIN_WORK)/bad_pins.odb $(PIN_OPENROAD) tests/pins/bad_pins.tcl
	if REFERENCE_ODB=$(PIN_ODB) DESIGN_ODB=$(PIN_WORK)/bad_pins.odb PIN_TABLE=$(PIN_WORK)/bad_pins.txt \
	  $(PIN_OPENROAD) scripts/compare_pins.tcl > $(PIN_WORK)/bad_pins.log; then exit 1; fi
	grep "^FAIL in_data\[0\]: reference Metal3 west .*, design Metal3 west" $(PIN_WORK)/bad_pins.log
	grep "^FAIL clk: reference Metal4 south .*, design Metal5 south" $(PIN_WORK)/bad_pins.log
	grep "^PINS FAIL: 2 differences" $(PIN_WORK)/bad_pins.log
	if REFERENCE_ODB=$(PIN_WORK)/missing.odb DESIGN_ODB=$(PIN_ODB) PIN_TABLE=$(PIN_WORK)/missing.txt \
	  $(PIN_OPENROAD) scripts/compare_pins.tcl > $(PIN_WORK)/missing.log; then exit 1; fi
	grep "^PINS FAIL: no database at $(PIN_WORK)/missing.odb" $(PIN_WORK)/missing.log

# ----------------------------------------------------------------------------
# Scratch run with flat synthesis
# ----------------------------------------------------------------------------

# The flow's synthesis with the unit boundaries flattened and nothing else
# changed, placed on the frozen outline in a folder of its own, to measure
# what keeping the boundaries costs. It is not part of the release build.
FLAT_WORK ?= $(CURDIR)/build/flat

.PHONY: flat-size
flat-size:
	$(MAKE) --no-print-directory place WORK_HOME=$(FLAT_WORK)/flow KIT_DIR=$(FLAT_WORK)/kit \
	  SYNTH_HIERARCHICAL=0 NUM_CORES=4
	for stage in 2_floorplan 3_place; do \
	  DESIGN_ODB=$(FLAT_WORK)/flow/results/ihp-sg13g2/$(DESIGN)/base/$$stage.odb \
	    $(OPENROAD) scripts/netlist_size.tcl | grep "^SIZE" | sed "s/^SIZE/$$stage:/"; \
	done
	grep -A2 "report_wns" $(FLAT_WORK)/flow/reports/ihp-sg13g2/$(DESIGN)/base/3_detailed_place.rpt

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci test
ci test:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

# feed points of the static IR-drop check, at the chip's strap crossings
.PHONY: power-sources
power-sources: $(STAMPS)/libeco.done
	DESIGN_ODB=$(LIBECO_RESULTS)/6_final.odb SOURCES_TOML=$(CURDIR)/signoff/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# Own checks on a final netlist and database: cell list, hold-buffer share,
# clock skew and insertion on that database's extracted parasitics scaled for
# each corner, four-state and scan shift. The clock report runs once for each
# Liberty folder given, and reports the typical corner beside the two that it
# judges.
OWN_CHECKS := $(CURDIR)/build/own_checks

# Clock tree targets of release 2.1, over every register and SRAM clock pin
# of clk: skew at slow and fast, latest arrival at slow (ns).
CLOCK_LIMITS  := SKEW_LIMIT_NS=0.35 SKEW_LIMIT_FAST_NS=0.20 LATENCY_LIMIT_NS=2.60
CLOCK_TARGETS := $(CLOCK_LIMITS) PENDING_FILE=$(CURDIR)/signoff/pending

define own_checks
	$(PYTHON_EXE) scripts/check_cell_list.py $(1)/6_final.v --def $(1)/6_final.def
	DESIGN_ODB=$(1)/6_final.odb $(OPENROAD) scripts/hold_share.tcl
	$(foreach kit,$(4),DESIGN_ODB=$(1)/6_final.odb $(CLOCK_TARGETS) KIT_DIR=$(kit) \
	  SPEF_SLOW=$(2) SPEF_FAST=$(3) SPEF_TYP=$(5) $(OPENROAD) scripts/clock_report.tcl;)
	$(PYTHON_EXE) tests/fourstate/run_fourstate.py $(1)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift.py $(1)/6_final.v
endef

# The clock report on two bad inputs made from the final database, with
# estimated parasitics and no pending list: one register clocked about 2 ns
# late must fail the skew limit, and bank 0's SRAM clocked about 0.5 ns late
# must fail the order of SRAM and capture registers.
CLOCK_BAD := $(WORK_HOME)/clock_bad
.PHONY: clock-report-bad
clock-report-bad: $(STAMPS)/libeco.done
	mkdir -p $(CLOCK_BAD)
	DESIGN_ODB=$(LIBECO_RESULTS)/6_final.odb BAD_ODB=$(CLOCK_BAD)/late_register.odb $(OPENROAD) tests/bad_clock_tree.tcl
	DESIGN_ODB=$(LIBECO_RESULTS)/6_final.odb BAD_ODB=$(CLOCK_BAD)/late_sram.odb $(OPENROAD) tests/bad_sram_clock.tcl
	if DESIGN_ODB=$(CLOCK_BAD)/late_register.odb $(CLOCK_LIMITS) KIT_DIR=$(KIT_DIR) \
	  $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_BAD)/late_register.log; then exit 1; fi
	grep "^FAIL clk skew .* at slow is above the" $(CLOCK_BAD)/late_register.log
	if DESIGN_ODB=$(CLOCK_BAD)/late_sram.odb $(CLOCK_LIMITS) KIT_DIR=$(KIT_DIR) \
	  $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_BAD)/late_sram.log; then exit 1; fi
	grep "^FAIL bank\[0\].store/sram/memory/A_CLK is clocked .* after its earliest read capture register" \
	  $(CLOCK_BAD)/late_sram.log

# The signed-off database (the library ECO's), with the scaled extraction
# that its stage wrote, on both revisions.
.PHONY: own-checks signoff
own-checks: $(STAMPS)/libeco.done
	$(call own_checks,$(LIBECO_RESULTS),$(LIBECO_RESULTS)/8_libeco_after_slow.spef,$(LIBECO_RESULTS)/8_libeco_after_fast.spef,$(KIT_DIR) $(KIT_0P1P3),$(LIBECO_RESULTS)/8_libeco_after_typ.spef)

# Whole sign-off from a clean checkout: every stage with both ECOs, the own
# checks, then the sign-off of the one database with each Liberty revision,
# side by side, then its hand-off views in both revisions and their tests.
# The views follow even when a sign-off fails, because a hand-off then goes
# on from the best routed database, and the target fails if any part fails.
# The sub-makes stand on lines of their own, so that make -n prints the
# sign-off commands instead of running them.
SIGNOFF_LOGS := $(WORK_HOME)/signoff_logs
SIGNOFF_RUNS := 0p1p4:signoff/$(DESIGN).toml \
                0p1p3:signoff/$(DESIGN).toml@-D@revision=0p1p3

signoff: power-sources own-checks
	mkdir -p $(SIGNOFF_LOGS)
	( status=0; $(MAKE) --no-print-directory antenna-strict ANTENNA_THREADS=4 > $(SIGNOFF_LOGS)/antenna.log 2>&1 \
	  || status=$$?; echo $$status > $(SIGNOFF_LOGS)/antenna.status ) & \
	$(foreach run,$(SIGNOFF_RUNS),( status=0; signoff run $(subst @, ,$(lastword $(subst :, ,$(run)))) -j 6 --record \
	  > $(SIGNOFF_LOGS)/$(firstword $(subst :, ,$(run))).log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$(firstword $(subst :, ,$(run))).status ) & ) wait
	$(foreach run,$(SIGNOFF_RUNS),tail -n 1 $(SIGNOFF_LOGS)/$(firstword $(subst :, ,$(run))).log;)
	tail -n 1 $(SIGNOFF_LOGS)/antenna.log
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory notch-test views-sdc-test views-slack-test
	$(MAKE) --no-print-directory pin-compare pin-compare-bad clock-report-bad antenna-strict-bad
	$(foreach run,$(SIGNOFF_RUNS),test "$$(cat $(SIGNOFF_LOGS)/$(firstword $(subst :, ,$(run))).status)" = 0;)
	test "$$(cat $(SIGNOFF_LOGS)/antenna.status)" = 0
	$(MAKE) --no-print-directory record-rows

# Extra DRC: the sign-off's drc check with the kit's extra rule decks
# (signoff/$(DESIGN)_drc.toml) in a folder of its own, then the markers of
# every deck by rule, including those inside the macros' cells, which the
# sign-off leaves out of its count: M1.b and NW.b1 must have none, since the
# bank pairs stand SRAM_GAP apart. drc-markers-bad shows the count failing
# on a report with one NW.b1 marker.
DRC_EXTRA := $(CURDIR)/build/drc_extra
.PHONY: drc-extra drc-markers-bad
drc-extra: $(STAMPS)/libeco.done
	signoff run signoff/$(DESIGN)_drc.toml --only drc -j 6 --out $(DRC_EXTRA)
	$(PYTHON_EXE) scripts/drc_markers.py $(DRC_EXTRA)/drc --zero M1.b,NW.b1 \
	  --expect back.lyrdb,front.lyrdb,wells.lyrdb

drc-markers-bad:
	mkdir -p build
	if $(PYTHON_EXE) scripts/drc_markers.py tests/cases/drc_markers_bad --zero M1.b,NW.b1 \
	  > build/drc_markers_bad.log; then exit 1; fi
	grep "^FAIL NW.b1: 1 markers, none allowed" build/drc_markers_bad.log

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The final GDS against a run-time copy of the kit's antenna deck in which a
# layer's ratio counts only until a diode or driver joins the gate's net on
# that layer or below. It sees the nets across the SRAMs' edges, whose metal
# and gates the sign-off's check_antennas does not read. Ratios up to 220
# against the limit of 200 stand and are listed. antenna-strict-bad runs it
# on three generated layouts: bad and higher_diode (a diode joined only on
# Metal2, which the kit's own deck passes) must fail Ant.b at Metal1 with a
# ratio of 400, and good must pass.
ANTENNA_STRICT     ?= $(CURDIR)/build/antenna_strict
ANTENNA_STRICT_BAD ?= $(CURDIR)/build/antenna_strict_bad
ANTENNA_THREADS    ?= 8
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(STAMPS)/libeco.done
	$(PYTHON_EXE) scripts/antenna_strict.py $(LIBECO_RESULTS)/6_final.gds $(DESIGN) \
	  $(ANTENNA_STRICT) --threads $(ANTENNA_THREADS)

antenna-strict-bad:
	rm -rf $(ANTENNA_STRICT_BAD)
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_STRICT_BAD)/cases
	for case in bad higher_diode; do \
	  if $(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_STRICT_BAD)/cases/$$case.gds $$case \
	    $(ANTENNA_STRICT_BAD)/$$case > $(ANTENNA_STRICT_BAD)/$$case.log; then exit 1; fi; \
	  grep -E "^FAIL +Ant\.b_Metal1 +ratio +400\.000 " $(ANTENNA_STRICT_BAD)/$$case.log; \
	  grep "^ANTENNA FAIL 7 of 7 markers fail" $(ANTENNA_STRICT_BAD)/$$case.log; \
	done
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_STRICT_BAD)/cases/good.gds good \
	  $(ANTENNA_STRICT_BAD)/good > $(ANTENNA_STRICT_BAD)/good.log
	grep "^ANTENNA PASS 0 markers" $(ANTENNA_STRICT_BAD)/good.log

# The two runs record side by side into one file: each configuration must
# have its rows there (RECORD_FILE names another file for a test).
RECORD_FILE  ?= runs/signoff.csv
RECORD_NAMES := $(DESIGN)-0p1p4 $(DESIGN)-0p1p3
.PHONY: record-rows
record-rows:
	@for name in $(RECORD_NAMES); do \
	  grep -q "^$$name," $(RECORD_FILE) || { echo "record-rows: no row of $$name in $(RECORD_FILE)"; exit 1; }; \
	done; echo "record-rows: rows of $(RECORD_NAMES) in $(RECORD_FILE)"
