# =============================================================================
# Makefile : build and check flow of ncm
# =============================================================================

SHELL := /bin/bash

# The placer and router results depend on the thread count, and the
# signed-off layout was built with 8, so that is the default
THREADS       ?= 8
SYNTH_THREADS ?= 8
BUILD_CACHE   ?= /var/cache/ncm-build

# Thread counts reach the tools through the environment, so that they stay
# out of the content stamps
export THREADS SYNTH_THREADS

# The speed grade picks the period, Vt, repair and clock-tree settings, and
# each grade builds in a folder of its own
GRADE          ?= 1125
GRADE_SETTINGS  = flow/settings_$(GRADE).tcl

# The footprint picks the outline, pins, macro row and the settings taken
# from its own layout reports
FOOTPRINT          ?= notched
FOOTPRINT_SETTINGS  = flow/footprint_$(FOOTPRINT).tcl
LAYOUT_SETTINGS     = flow/settings.tcl $(GRADE_SETTINGS) $(FOOTPRINT_SETTINGS)
DESIGN_JSON    ?= design.json
SYNTH_DIR      ?= build/synth
PNR_DIR        ?= build/pnr
STAMP_DIR      ?= build/stamps

layout_env = GRADE=$(GRADE) FOOTPRINT=$(FOOTPRINT) BUILD_DIR=$(1) NETLIST=$(SYNTH_DIR)/ncm.v SDC_FUNC=constraints/func.sdc
LAYOUT_ENV = $(call layout_env,$(PNR_DIR))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call restage,NAME,INPUTS,OUTPUTS,COMMAND) runs COMMAND unless the sha1 of
# the inputs' content and of the command equals the stamp of its last
# successful run and every output exists. File dates play no part.
restage = @stamp=$(STAMP_DIR)/$(1).sha1; mkdir -p $(STAMP_DIR); \
	sum=$$( { for file in $(2); do echo "$$file"; sha1sum < "$$file" || echo missing; done; \
	          echo '$(subst ','"'"',$(4))'; } | sha1sum | cut -d' ' -f1 ); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $$stamp; echo "$(1): running"; \
	    ( $(4) ) && echo "$$sum" > $$stamp; \
	fi

all: place

# build/ is a link into the cache, which CI sees too
build:
	mkdir -p $(BUILD_CACHE)
	test -e build || ln -s $(BUILD_CACHE) build

include tools/tools.mk

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(SYNTH_DIR)/ncm.v constraints/func.sdc $(LAYOUT_SETTINGS) flow/floorplan.tcl
PLACE_INPUTS     = $(PNR_DIR)/1_floorplan.odb constraints/func.sdc $(LAYOUT_SETTINGS) flow/place.tcl

floorplan_run = mkdir -p $(PNR_DIR) && $(LAYOUT_ENV) $(PNR_CMD) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }
place_run     = $(LAYOUT_ENV) $(PNR_CMD) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }

# A footprint that places another build's netlist takes no synthesis of its own
SYNTH_TARGET ?= synth

floorplan: $(SYNTH_TARGET)
	@test -s $(SYNTH_DIR)/ncm.v || { echo "floorplan: $(SYNTH_DIR)/ncm.v is missing" >&2; exit 1; }
	$(call restage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_DIR)/1_floorplan.odb,$(floorplan_run))

place: floorplan
	$(call restage,place,$(PLACE_INPUTS),$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def,$(place_run))

CTS_INPUTS    = $(PNR_DIR)/2_place.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/cts.tcl scripts/clock_skew.tcl
ROUTE_INPUTS  = $(PNR_DIR)/3_cts.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/route.tcl flow/route_violations.tcl
ECO_INPUTS    = $(PNR_DIR)/4_route.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/eco.tcl
FINISH_INPUTS = $(PNR_DIR)/4_eco.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/finish.tcl
VIEWS_INPUTS  = $(PNR_DIR)/5_finish.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/views.tcl \
	scripts/scan_chain_list.tcl scripts/check_abstract.tcl scripts/check_view_sdc.tcl scripts/compare_views.tcl $(VIEWS_HOOK)

KIT_DIR   = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x128.lef
KIT_GDS   = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts_run    = $(LAYOUT_ENV) $(PNR_CMD) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 || { tail -20 $(PNR_DIR)/3_cts.log; exit 1; }; \
	$(LAYOUT_ENV) DEF=$(PNR_DIR)/3_cts.def $(PNR_CMD) scripts/clock_skew.tcl > $(PNR_DIR)/3_cts_skew.log 2>&1 || { tail -20 $(PNR_DIR)/3_cts_skew.log; exit 1; }; tail -1 $(PNR_DIR)/3_cts_skew.log
route_run  = $(LAYOUT_ENV) $(PNR_CMD) flow/route.tcl > $(PNR_DIR)/4_route.log 2>&1 || { tail -20 $(PNR_DIR)/4_route.log; exit 1; }
eco_run    = $(LAYOUT_ENV) $(PNR_CMD) flow/eco.tcl > $(PNR_DIR)/4_eco.log 2>&1 || { tail -20 $(PNR_DIR)/4_eco.log; exit 1; }
finish_run = $(LAYOUT_ENV) $(PNR_CMD) flow/finish.tcl > $(PNR_DIR)/5_finish.log 2>&1 || { tail -20 $(PNR_DIR)/5_finish.log; exit 1; }; \
	$(call gds_merge,$(PNR_DIR))

# $(call gds_merge,DIR) streams DIR/5_finish.def with the kit's cell GDS
gds_merge = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	    --lef-files $(KIT_LEFS) --reference-dir $$(realpath $(1)) && \
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=ncm -rd in_def=$$(realpath $(1))/5_finish.def -rd in_files="$(KIT_GDS)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt -rd out_file=$(1)/5_finish.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/5_finish_gds.log 2>&1 || { tail -20 $(1)/5_finish_gds.log; exit 1; }

# $(call views_run,DIR) writes the abstract, the timing views and their
# checks from DIR/5_finish.odb
views_run  = mkdir -p $(1)/views && for view in abstract SS TT FF; do \
	    $(call layout_env,$(1)) VIEWS_HOOK=$(VIEWS_HOOK) VIEW=$$view $(PNR_CMD) flow/views.tcl > $(1)/views/$$view.log 2>&1 || { tail -20 $(1)/views/$$view.log; exit 1; }; \
	done && for mode in func shift; do for corner in SS TT FF; do \
	    $(call layout_env,$(1)) MODE=$$mode CORNER=$$corner $(PNR_CMD) scripts/check_view_sdc.tcl > $(1)/views/check_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(1)/views/check_$${mode}_$$corner.log; exit 1; }; \
	done; done && for corner in SS TT FF; do \
	    $(call layout_env,$(1)) VIEWS_HOOK=$(VIEWS_HOOK) CORNER=$$corner $(PNR_CMD) scripts/compare_views.tcl > $(1)/views/compare_$$corner.log 2>&1 \
	        || { tail -20 $(1)/views/compare_$$corner.log; exit 1; }; \
	    tail -1 $(1)/views/compare_$$corner.log; \
	done

cts: place
	$(call restage,cts,$(CTS_INPUTS),$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def,$(cts_run))

route: cts
	$(call restage,route,$(ROUTE_INPUTS),$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def,$(route_run))

eco: route
	$(call restage,eco,$(ECO_INPUTS),$(PNR_DIR)/4_eco.odb $(PNR_DIR)/4_eco.def,$(eco_run))

finish: eco
	$(call restage,finish,$(FINISH_INPUTS),$(PNR_DIR)/5_finish.odb $(PNR_DIR)/5_finish.def $(PNR_DIR)/5_finish.gds $(PNR_DIR)/5_finish.v,$(finish_run))

VIEW_FILES = ncm.lef ncm.spef ncm.v ncm_scan_chains.txt ncm_func.sdc ncm_shift.sdc $(foreach corner,SS TT FF,ncm_$(corner).lib)

views: finish
	$(call restage,views,$(VIEWS_INPUTS),$(addprefix $(PNR_DIR)/views/,$(VIEW_FILES)),$(call views_run,$(PNR_DIR)))

# The text views that integration reads are committed under views/, and
# sign-off holds them equal to the ones just built
VIEW_TEXT = ncm.lef ncm_SS.lib ncm_TT.lib ncm_FF.lib ncm_func.sdc ncm_shift.sdc ncm_scan_chains.txt

views-update: views
	mkdir -p views
	cp $(addprefix $(PNR_DIR)/views/,$(VIEW_TEXT)) views/

# What limits the routed block: worst paths, electrical limits, clock slew and
# insertion delay, one corner and mode in each session
LIMITS_INPUTS = $(PNR_DIR)/5_finish.odb $(PNR_DIR)/5_finish.spef constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) scripts/limits_report.tcl
LIMITS_RUNS   = SS_func FF_func TT_func SS_shift FF_shift

limits_run = mkdir -p $(PNR_DIR)/limits && for run in $(LIMITS_RUNS); do \
	    $(LAYOUT_ENV) ODB=$(PNR_DIR)/5_finish.odb SPEF=$(PNR_DIR)/5_finish.spef \
	        CORNER=$$(echo $$run | cut -d_ -f1) MODE=$$(echo $$run | cut -d_ -f2) \
	        LIMIT_REPORT=$(PNR_DIR)/limits/$$run.rpt $(PNR_CMD) scripts/limits_report.tcl \
	        > $(PNR_DIR)/limits/$$run.log 2>&1 || { tail -20 $(PNR_DIR)/limits/$$run.log; exit 1; }; \
	done

limits: finish
	$(call restage,limits,$(LIMITS_INPUTS),$(foreach run,$(LIMITS_RUNS),$(PNR_DIR)/limits/$(run).rpt),$(limits_run))

# Worst setup paths at SS, hold paths at FF and the risk paths of a layout,
# as run-record tables, one corner in each session. A placed layout takes
# WORST_PARASITICS=placement, and then no SPEF.
WORST_ODB        ?= $(PNR_DIR)/5_finish.odb
WORST_PARASITICS ?= spef
WORST_SPEF       ?= $(if $(filter spef,$(WORST_PARASITICS)),$(WORST_ODB:.odb=.spef))
WORST_DIR        ?= $(PNR_DIR)/worst_paths

worst-paths:
	@mkdir -p $(WORST_DIR)
	@for corner in SS FF; do \
	    $(call layout_env,$(PNR_DIR)) ODB=$(WORST_ODB) SPEF=$(WORST_SPEF) PARASITICS=$(WORST_PARASITICS) \
	        CORNER=$$corner MODE=func REPORT=$(WORST_DIR)/$$corner.rst $(PNR_CMD) scripts/worst_paths.tcl \
	        > $(WORST_DIR)/$$corner.log 2>&1 || { tail -20 $(WORST_DIR)/$$corner.log; exit 1; }; \
	done
	@cat $(WORST_DIR)/SS.rst $(WORST_DIR)/FF.rst

# -----------------------------------------------------------------------------
# Metal-only change on the spare cells
# -----------------------------------------------------------------------------

# Change lists made on the routed block with spares alone, in build/eco_NAME:
# database, DEF, netlist, SPEF, GDS and views. ECO_CHANGES names the lists,
# eco/NAME.changes by default, which are applied in order as one list. The routed
# DEF and netlist that it starts from are copied beside it for sign-off's
# frozen check. A change belongs on the released layout, and the placer and
# router results follow the thread count, which no stamp holds, so a start
# whose SHA-1 differs from eco/start.sha1 (release 1.2) stops the stage.
ECO_NAME    ?= trial
ECO_DIR      = build/eco_$(ECO_NAME)
ECO_CHANGES ?= eco/$(ECO_NAME).changes
METAL_ECO_INPUTS = $(PNR_DIR)/5_finish.odb $(PNR_DIR)/5_finish.spef $(PNR_DIR)/5_finish.def $(PNR_DIR)/5_finish.v $(ECO_CHANGES) eco/start.sha1 \
	constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/metal_eco.tcl flow/route_violations.tcl
ECO_VIEWS_INPUTS = $(ECO_DIR)/5_finish.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS) flow/corners.tcl flow/views.tcl \
	scripts/scan_chain_list.tcl scripts/check_abstract.tcl scripts/check_view_sdc.tcl scripts/compare_views.tcl $(VIEWS_HOOK)

metal_eco_run = mkdir -p $(ECO_DIR) && cat $(ECO_CHANGES) > $(ECO_DIR)/changes.txt && cp $(PNR_DIR)/5_finish.def $(ECO_DIR)/start.def && cp $(PNR_DIR)/5_finish.v $(ECO_DIR)/start.v && \
	( cd $(ECO_DIR) && sha1sum start.def start.v > start.sha1 ) && \
	{ cmp -s $(ECO_DIR)/start.sha1 eco/start.sha1 || { echo "metal-eco: the start is not the released layout" >&2; \
	    diff eco/start.sha1 $(ECO_DIR)/start.sha1 >&2; exit 1; }; } && \
	$(call layout_env,$(ECO_DIR)) START_DB=$(PNR_DIR)/5_finish.odb START_SPEF=$(PNR_DIR)/5_finish.spef CHANGES=$(ECO_DIR)/changes.txt \
	    $(PNR_CMD) flow/metal_eco.tcl > $(ECO_DIR)/metal_eco.log 2>&1 || { tail -20 $(ECO_DIR)/metal_eco.log; exit 1; }; \
	$(call gds_merge,$(ECO_DIR))

metal-eco: finish
	$(call restage,metal-eco-$(ECO_NAME),$(METAL_ECO_INPUTS),$(addprefix $(ECO_DIR)/,start.def start.v start.sha1 5_finish.odb 5_finish.def 5_finish.v 5_finish.spef 5_finish.gds metal_eco.rpt),$(metal_eco_run))
	cat $(ECO_DIR)/metal_eco.rpt

metal-eco-views: metal-eco
	$(call restage,metal-eco-views-$(ECO_NAME),$(ECO_VIEWS_INPUTS),$(addprefix $(ECO_DIR)/views/,$(VIEW_FILES)),$(call views_run,$(ECO_DIR)))

# The trial of function-preserving changes and its own sign-off
eco-trial: | build
	$(MAKE) --no-print-directory metal-eco-views ECO_NAME=trial
	signoff run signoff/ncm_eco_trial.toml --out build/signoff/eco_trial -j $(THREADS)
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_INPUT=build/eco_trial/5_finish.def

# -----------------------------------------------------------------------------
# AHB-Lite slave mend and revision 1
# -----------------------------------------------------------------------------

# Every level carries the mend of the AHB-Lite slave: eco/ahb/rtl.patch on its
# sources, and eco/ahb.changes in metal on the released layout. Revision 1 is
# the released sources with the mend, in build/rev1, and the released layout
# with the change, in build/eco_rev1.
AHB_PATCHES = eco/ahb/rtl.patch
AHB_CHANGES = eco/ahb.changes
REV1_DIR    = build/rev1
REV1_ECO    = build/eco_rev1

rev1-sources: | build
	@$(call patched_sources,$(REV1_DIR),$(AHB_PATCHES))

# The testbench and the crossing bench on the mended RTL
rev1-sim: rev1-sources
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(REV1_DIR)/design.json SIM_DIR=$(REV1_DIR)/sim

rev1-crossing: rev1-sources
	@$(MAKE) --no-print-directory crossing CROSSING_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REV1_DIR)/design.json"))["files"]))')" \
	    CROSSING_DIR=$(REV1_DIR)/crossing

# The crossing bench's early-sample fault, planted in a copy of the mended RTL
rev1-crossing-fault: rev1-sources
	@$(MAKE) --no-print-directory crossing-fault CROSSING_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REV1_DIR)/design.json"))["files"]))')" \
	    CROSSING_DIR=$(REV1_DIR)/crossing

# The mended RTL's synthesis for sign-off's equivalence, the change list on
# the released layout, and the views of the changed block
rev1: | build
	$(MAKE) --no-print-directory rev1-synth
	$(MAKE) --no-print-directory metal-eco-views ECO_NAME=rev1 ECO_CHANGES="$(AHB_CHANGES)"

# The hand-off views of revision 1 are those of the changed block
rev1-views-update: rev1
	mkdir -p views
	cp $(addprefix $(REV1_ECO)/views/,$(VIEW_TEXT)) views/

# Sign-off of revision 1, then the project's own checks on it, as for
# revision 2
rev1-signoff: rev1
	signoff run signoff/ncm.toml $(SIGNOFF_FLAGS) --out build/signoff/full -j $(THREADS)
	$(MAKE) --no-print-directory rev1-checks

rev1-checks: | build
	$(call layout_env,$(REV1_ECO)) DEF=$(REV1_ECO)/5_finish.def $(PNR_CMD) scripts/check_floorplan.tcl > $(REV1_ECO)/check_floorplan.log 2>&1 \
	    || { tail -20 $(REV1_ECO)/check_floorplan.log; exit 1; }
	tail -1 $(REV1_ECO)/check_floorplan.log
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$$(tr "\n" " " < $(REV1_DIR)/synth/files.f)" RESET_X_DIR=$(REV1_DIR)/reset_x
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(REV1_ECO)/views/ncm.v SCAN_REPORT=$(REV1_ECO)/views/ncm_scan_chains.txt SCAN_DIR=$(REV1_DIR)/scan_shift
	$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(REV1_ECO)/5_finish.def
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_INPUT=$(REV1_ECO)/5_finish.def SPARE_REACH_FLAGS=--all-free
	$(call layout_env,$(REV1_ECO)) DEF=$(REV1_ECO)/5_finish.def $(PNR_CMD) scripts/clock_skew.tcl > $(REV1_ECO)/clock_skew.log 2>&1 \
	    || { tail -20 $(REV1_ECO)/clock_skew.log; exit 1; }
	tail -1 $(REV1_ECO)/clock_skew.log
	$(MAKE) --no-print-directory rev1-crossing

# -----------------------------------------------------------------------------
# Revision 2 sources
# -----------------------------------------------------------------------------

# Revision 2 is the released sources with the patches of eco/rev2 and the
# mend applied, in a copy under build/rev2/src. A patch that no longer applies exactly
# stops the build. build/rev2/design.json points at the copies.
REV2_DIR     = build/rev2
REV2_SRC     = $(REV2_DIR)/src
REV2_PATCHES = eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch $(AHB_PATCHES)

# $(call patched_sources,DIR,PATCHES) copies the released sources to DIR/src,
# applies PATCHES in order and writes DIR/design.json with the copies
patched_sources = rm -rf $(1)/src && mkdir -p $(1)/src && cp -r rtl model tb tests design.json $(1)/src/ && \
	for patch in $(2); do \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet -d $(1)/src < $$patch \
	        || { echo "$$patch does not apply to the sources in $(1)" >&2; exit 1; }; \
	done && \
	python3 -c 'import json; design = json.load(open("$(1)/src/design.json")); \
	    copy = lambda path: "$(1)/src/" + path if path.startswith(("rtl/", "model/", "tb/", "tests/")) else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    design["model"] = copy(design["model"]); \
	    json.dump(design, open("$(1)/design.json", "w"), indent=2)' && \
	echo "$(1): $(words $(2)) patches applied"

rev2-sources: | build
	@$(call patched_sources,$(REV2_DIR),$(REV2_PATCHES))

# The patched testbench on the patched RTL
rev2-sim: rev2-sources
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(REV2_DIR)/design.json SIM_DIR=$(REV2_DIR)/sim

# -----------------------------------------------------------------------------
# Revision 2
# -----------------------------------------------------------------------------

# Revision 2 in metal on the spares of release 1.2's routed layout: the
# patched RTL's synthesis for sign-off's equivalence, the change list
# eco/rev2.changes followed by the mend's, and the views of the changed block
REV2_ECO = build/eco_rev2

rev2: | build
	$(MAKE) --no-print-directory rev2-synth
	$(MAKE) --no-print-directory metal-eco-views ECO_NAME=rev2 ECO_CHANGES="eco/rev2.changes $(AHB_CHANGES)"

# Revision 2's own text views: the Liberty models and the chain list. Its
# abstract and SDC equal those of release 1.2, and sign-off holds them so.
REV2_VIEW_TEXT = ncm_SS.lib ncm_TT.lib ncm_FF.lib ncm_scan_chains.txt

rev2-views-update: rev2
	mkdir -p views/rev2
	cp $(addprefix $(REV2_ECO)/views/,$(REV2_VIEW_TEXT)) views/rev2/

# Sign-off of revision 2, then the project's own checks on it: floorplan and
# scan targets on the routed layout, four-state reset of the patched RTL,
# scan shift through the changed netlist along its own chain list, SLVT
# share, spares known by master and place, and clock skew
rev2-signoff: rev2
	signoff run signoff/ncm_rev2.toml $(SIGNOFF_FLAGS) --out build/signoff/rev2 -j $(THREADS)
	$(MAKE) --no-print-directory rev2-checks

rev2-checks: | build
	$(call layout_env,$(REV2_ECO)) DEF=$(REV2_ECO)/5_finish.def $(PNR_CMD) scripts/check_floorplan.tcl > $(REV2_ECO)/check_floorplan.log 2>&1 \
	    || { tail -20 $(REV2_ECO)/check_floorplan.log; exit 1; }
	tail -1 $(REV2_ECO)/check_floorplan.log
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$$(tr "\n" " " < $(REV2_DIR)/synth/files.f)" RESET_X_DIR=$(REV2_DIR)/reset_x
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(REV2_ECO)/views/ncm.v SCAN_REPORT=$(REV2_ECO)/views/ncm_scan_chains.txt SCAN_DIR=$(REV2_DIR)/scan_shift
	$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(REV2_ECO)/5_finish.def
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_INPUT=$(REV2_ECO)/5_finish.def SPARE_REACH_FLAGS="--start $(REV2_ECO)/start.def"
	$(call layout_env,$(REV2_ECO)) DEF=$(REV2_ECO)/5_finish.def $(PNR_CMD) scripts/clock_skew.tcl > $(REV2_ECO)/clock_skew.log 2>&1 \
	    || { tail -20 $(REV2_ECO)/clock_skew.log; exit 1; }
	tail -1 $(REV2_ECO)/clock_skew.log
	$(MAKE) --no-print-directory rev2-crossing

# The crossing bench on revision 2's RTL
rev2-crossing: rev2-sources
	@$(MAKE) --no-print-directory crossing CROSSING_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REV2_DIR)/design.json"))["files"]))')" \
	    CROSSING_DIR=$(REV2_DIR)/crossing

# -----------------------------------------------------------------------------
# Speed grade 1200
# -----------------------------------------------------------------------------

# Revision 2's function built from its patched RTL at 1.2 GHz on the released
# footprint, in build/g1200. The grade's own patches follow revision 2's.
G1200_DIR     = build/g1200
G1200_PNR     = $(G1200_DIR)/pnr
G1200_PATCHES = $(REV2_PATCHES) $(sort $(wildcard g1200/*.patch))
G1200_MAKE    = $(MAKE) --no-print-directory GRADE=1200 DESIGN_JSON=$(G1200_DIR)/design.json \
	SYNTH_DIR=$(G1200_DIR)/synth PNR_DIR=$(G1200_PNR) STAMP_DIR=$(G1200_DIR)/stamps

# The bench and the workload run at the grade's clock
G1200_PERIOD_NS := $(shell awk '$$2 == "core_period" { print $$3 / 1000 }' flow/settings_1200.tcl)

g1200-sources: | build
	@$(call patched_sources,$(G1200_DIR),$(G1200_PATCHES))
	@python3 -c 'import json; path = "$(G1200_DIR)/design.json"; design = json.load(open(path)); \
	    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
	    clock["period_ns"] = clock["target_ns"] = $(G1200_PERIOD_NS); \
	    design["bench"]["plusargs"] = [run + " +period_ns=$(G1200_PERIOD_NS)" for run in design["bench"]["plusargs"]]; \
	    json.dump(design, open(path, "w"), indent=2)'

# Both footprints place the one synthesized netlist, so only this target
# synthesizes the grade
g1200-synth: g1200-sources
	$(G1200_MAKE) synth

g1200-place: g1200-synth
	$(G1200_MAKE) place

g1200: g1200-synth
	$(G1200_MAKE) views limits

g1200-sim: g1200-sources
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(G1200_DIR)/design.json SIM_DIR=$(G1200_DIR)/sim

# Bench, coverage and mutants on the grade's sources, the early check of its
# placed layout and the crossing bench on its RTL
g1200-signoff-sources: g1200-sources
	signoff run signoff/ncm_1200.toml --only $(CI_ONLY) --out build/signoff/g1200_sources -j $(THREADS)

g1200-early: g1200-place
	signoff run signoff/ncm_1200.toml --early $(G1200_PNR)/2_place.def --out build/signoff/g1200_early -j $(THREADS)

g1200-crossing: g1200-sources
	@$(MAKE) --no-print-directory crossing CROSSING_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G1200_DIR)/design.json"))["files"]))')" \
	    CROSSING_DIR=$(G1200_DIR)/crossing

# The grade's text views, beside the released abstract, which it shares
G1200_VIEW_TEXT = ncm_SS.lib ncm_TT.lib ncm_FF.lib ncm_func.sdc ncm_shift.sdc ncm_scan_chains.txt

g1200-views-update: g1200
	mkdir -p views/g1200
	cp $(addprefix $(G1200_PNR)/views/,$(G1200_VIEW_TEXT)) views/g1200/

# Sign-off of the grade, then the project's own checks on its routed layout
g1200-signoff: g1200
	signoff run signoff/ncm_1200.toml $(SIGNOFF_FLAGS) --out build/signoff/g1200 -j $(THREADS)
	$(MAKE) --no-print-directory g1200-checks
	$(G1200_MAKE) reports SIGNOFF_ACTIVITY=build/signoff/g1200/activity/activity.tcl SIGNOFF_POWER=build/signoff/g1200/power/instances.tsv

g1200-checks: | build
	$(call layout_env,$(G1200_PNR)) GRADE=1200 DEF=$(G1200_PNR)/5_finish.def $(PNR_CMD) scripts/check_floorplan.tcl \
	    > $(G1200_PNR)/check_floorplan.log 2>&1 || { tail -20 $(G1200_PNR)/check_floorplan.log; exit 1; }
	tail -1 $(G1200_PNR)/check_floorplan.log
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$$(tr "\n" " " < $(G1200_DIR)/synth/files.f)" RESET_X_DIR=$(G1200_DIR)/reset_x
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(G1200_PNR)/views/ncm.v \
	    SCAN_REPORT=$(G1200_PNR)/views/ncm_scan_chains.txt SCAN_DIR=$(G1200_DIR)/scan_shift
	$(G1200_MAKE) vt-mix VT_MIX_INPUT=$(G1200_PNR)/5_finish.def
	$(G1200_MAKE) spare-reach SPARE_REACH_INPUT=$(G1200_PNR)/5_finish.def SPARE_REACH_FLAGS=--all-free
	$(call layout_env,$(G1200_PNR)) GRADE=1200 DEF=$(G1200_PNR)/5_finish.def $(PNR_CMD) scripts/clock_skew.tcl \
	    > $(G1200_PNR)/clock_skew.log 2>&1 || { tail -20 $(G1200_PNR)/clock_skew.log; exit 1; }
	tail -1 $(G1200_PNR)/clock_skew.log
	$(MAKE) --no-print-directory g1200-crossing

# -----------------------------------------------------------------------------
# Footprint R
# -----------------------------------------------------------------------------

# Grade 1200's synthesized netlist in the 2:1 rectangle, in build/g1200_rect
RECT_DIR  = build/g1200_rect
RECT_PNR  = $(RECT_DIR)/pnr
RECT_MAKE = $(MAKE) --no-print-directory GRADE=1200 FOOTPRINT=rect DESIGN_JSON=$(G1200_DIR)/design.json \
	SYNTH_DIR=$(G1200_DIR)/synth SYNTH_TARGET= PNR_DIR=$(RECT_PNR) STAMP_DIR=$(RECT_DIR)/stamps

g1200-rect-place: g1200-synth
	$(RECT_MAKE) place

g1200-rect: g1200-synth
	$(RECT_MAKE) views limits

g1200-rect-early: g1200-rect-place
	signoff run signoff/ncm_1200_rect.toml --early $(RECT_PNR)/2_place.def --out build/signoff/g1200_rect_early -j $(THREADS)

g1200-rect-check: g1200-rect-place
	$(RECT_MAKE) check

# R's own abstract and text views
RECT_VIEW_TEXT = ncm.lef $(G1200_VIEW_TEXT)

g1200-rect-views-update: g1200-rect
	mkdir -p views/g1200_rect
	cp $(addprefix $(RECT_PNR)/views/,$(RECT_VIEW_TEXT)) views/g1200_rect/

g1200-rect-signoff: g1200-rect
	signoff run signoff/ncm_1200_rect.toml $(SIGNOFF_FLAGS) --out build/signoff/g1200_rect -j $(THREADS)
	$(MAKE) --no-print-directory g1200-rect-checks
	$(RECT_MAKE) reports SIGNOFF_ACTIVITY=build/signoff/g1200_rect/activity/activity.tcl SIGNOFF_POWER=build/signoff/g1200_rect/power/instances.tsv

# The project's own checks on R's routed layout. The four-state reset and the
# crossing bench run on grade 1200's RTL, which R shares.
g1200-rect-checks: | build
	$(call layout_env,$(RECT_PNR)) GRADE=1200 FOOTPRINT=rect DEF=$(RECT_PNR)/5_finish.def $(PNR_CMD) scripts/check_floorplan.tcl \
	    > $(RECT_PNR)/check_floorplan.log 2>&1 || { tail -20 $(RECT_PNR)/check_floorplan.log; exit 1; }
	tail -1 $(RECT_PNR)/check_floorplan.log
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$$(tr "\n" " " < $(G1200_DIR)/synth/files.f)" RESET_X_DIR=$(RECT_DIR)/reset_x
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(RECT_PNR)/views/ncm.v \
	    SCAN_REPORT=$(RECT_PNR)/views/ncm_scan_chains.txt SCAN_DIR=$(RECT_DIR)/scan_shift
	$(RECT_MAKE) vt-mix VT_MIX_INPUT=$(RECT_PNR)/5_finish.def
	$(RECT_MAKE) spare-reach SPARE_REACH_INPUT=$(RECT_PNR)/5_finish.def SPARE_REACH_FLAGS=--all-free
	$(call layout_env,$(RECT_PNR)) GRADE=1200 FOOTPRINT=rect DEF=$(RECT_PNR)/5_finish.def $(PNR_CMD) scripts/clock_skew.tcl \
	    > $(RECT_PNR)/clock_skew.log 2>&1 || { tail -20 $(RECT_PNR)/clock_skew.log; exit 1; }
	tail -1 $(RECT_PNR)/clock_skew.log
	$(MAKE) --no-print-directory crossing CROSSING_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G1200_DIR)/design.json"))["files"]))')" \
	    CROSSING_DIR=$(RECT_DIR)/crossing

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--release judges the release bars in the same runs
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG = signoff/ncm.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/ncm.limits.toml design.json constraints/func.sdc constraints/shift.sdc
CI_ONLY       ?= lock,design,bench,coverage,mutants

early_run = signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out build/signoff/early -j $$THREADS
check_run = $(LAYOUT_ENV) DEF=$(PNR_DIR)/2_place.def $(PNR_CMD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/check_floorplan.log; exit 1; }

early: place rev1-sources
	$(call restage,early,$(SIGNOFF_INPUTS) $(PNR_DIR)/2_place.def,build/signoff/early/report.json,$(early_run))

CHECK_INPUTS = $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(LAYOUT_SETTINGS) scripts/check_floorplan.tcl

check: place
	$(call restage,check,$(CHECK_INPUTS),$(PNR_DIR)/check_floorplan.log,$(check_run))

signoff-sources: rev1-sources
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) --out build/signoff/sources -j $(THREADS)

# The whole block from the RTL to GDS and its views, the sign-off command,
# then the project's own checks: floorplan and scan targets, four-state
# reset, scan shift through the hand-off netlist, SLVT share of the routed
# block (the clock skew is checked in the cts stage and the symbol time by
# the bench's goal), and the reports of hold buffers, leakage and clock
# gating
signoff: | build
	$(MAKE) --no-print-directory -j 2 signoff-layouts-1125 signoff-layouts-1200
	$(MAKE) --no-print-directory -j 4 signoff-run-ncm signoff-run-rev2 signoff-run-g1200 signoff-run-g1200-rect
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory rev1-checks
	$(MAKE) --no-print-directory reports
	$(MAKE) --no-print-directory rev2-checks
	$(MAKE) --no-print-directory g1200-checks
	$(G1200_MAKE) reports SIGNOFF_ACTIVITY=build/signoff/g1200/activity/activity.tcl SIGNOFF_POWER=build/signoff/g1200/power/instances.tsv
	$(MAKE) --no-print-directory g1200-rect-checks
	$(RECT_MAKE) reports SIGNOFF_ACTIVITY=build/signoff/g1200_rect/activity/activity.tcl SIGNOFF_POWER=build/signoff/g1200_rect/power/instances.tsv

# The released layout of grade 1125, then revisions 1 and 2 in metal on it
signoff-layouts-1125: | build
	$(MAKE) --no-print-directory finish views limits
	$(MAKE) --no-print-directory rev1
	$(MAKE) --no-print-directory rev2

# Both footprints of grade 1200 from its one synthesis, one after the other
signoff-layouts-1200: | build
	$(MAKE) --no-print-directory g1200
	$(MAKE) --no-print-directory g1200-rect

# The four sign-off runs go side by side, each with a share of the cores.
# Each log stands beside its run's folder, and its failures and verdict are
# printed.
SIGNOFF_JOBS ?= 4
signoff_run = mkdir -p build/signoff && set -o pipefail && \
	signoff run $(1) $(SIGNOFF_FLAGS) --out build/signoff/$(2) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/$(2).log \
	    | grep -E '^(FAIL|SIGNOFF|figures:)'

signoff-run-ncm: | build
	$(call signoff_run,$(SIGNOFF_CONFIG),full)

signoff-run-rev2: | build
	$(call signoff_run,signoff/ncm_rev2.toml,rev2)

signoff-run-g1200: | build
	$(call signoff_run,signoff/ncm_1200.toml,g1200)

signoff-run-g1200-rect: | build
	$(call signoff_run,signoff/ncm_1200_rect.toml,g1200_rect)

# -----------------------------------------------------------------------------
# Reports on the routed block
# -----------------------------------------------------------------------------

# Hold buffers by the path they pad, leakage at TT and at SS 100 C, and the
# clock-gate coverage and clock power of the workload that sign-off measured
REPORT_DIR = $(PNR_DIR)/reports
SIGNOFF_ACTIVITY = build/signoff/full/activity/activity.tcl
SIGNOFF_POWER    = build/signoff/full/power/instances.tsv

reports: finish
	@mkdir -p $(REPORT_DIR)
	$(LAYOUT_ENV) ODB=$(PNR_DIR)/5_finish.odb EARLIER_DEF=$(PNR_DIR)/3_cts.def HOLD_REPORT=$(REPORT_DIR)/hold_buffers.rpt \
	    $(PNR_CMD) scripts/hold_buffers.tcl > $(REPORT_DIR)/hold_buffers.log 2>&1 || { tail -20 $(REPORT_DIR)/hold_buffers.log; exit 1; }
	cat $(REPORT_DIR)/hold_buffers.rpt
	for corner in TT SS; do \
	    $(LAYOUT_ENV) CORNER=$$corner ODB=$(PNR_DIR)/5_finish.odb LEAKAGE_REPORT=$(REPORT_DIR)/leakage_$$corner.rpt \
	        $(PNR_CMD) scripts/leakage_report.tcl > $(REPORT_DIR)/leakage_$$corner.log 2>&1 || { tail -20 $(REPORT_DIR)/leakage_$$corner.log; exit 1; }; \
	    cat $(REPORT_DIR)/leakage_$$corner.rpt; \
	done
	scripts/clock_gating_report.py $(PNR_DIR)/5_finish.v $(SIGNOFF_ACTIVITY) $(SIGNOFF_POWER) > $(REPORT_DIR)/clock_gating.rpt
	cat $(REPORT_DIR)/clock_gating.rpt

# The flow's timer beside sign-off's on the routed block as it stands: the
# worst setup paths at SS and hold paths at FF, and every path that
# sign-off's reports hold. Without those reports there is nothing to compare.
SIGNOFF_TIMING     = build/signoff/full/timing/func
CORRELATION_INPUTS = $(SIGNOFF_TIMING)/SS/setup.rpt $(SIGNOFF_TIMING)/FF/hold.rpt

timer-correlation:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/timer_correlation.rpt
	@for input in $(CORRELATION_INPUTS) $(PNR_DIR)/5_finish.odb $(PNR_DIR)/5_finish.spef; do \
	    test -s $$input || { echo "timer-correlation: $$input is missing" >&2; exit 1; }; \
	done
	scripts/timer_correlation.py endpoints $(CORRELATION_INPUTS) > $(REPORT_DIR)/timer_correlation_endpoints.txt
	$(LAYOUT_ENV) ODB=$(PNR_DIR)/5_finish.odb SPEF=$(PNR_DIR)/5_finish.spef \
	    ENDPOINTS=$(REPORT_DIR)/timer_correlation_endpoints.txt FLOW_TABLE=$(REPORT_DIR)/timer_correlation_flow.tsv \
	    $(PNR_CMD) scripts/timer_correlation.tcl > $(REPORT_DIR)/timer_correlation.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/timer_correlation.log; exit 1; }
	scripts/timer_correlation.py join $(REPORT_DIR)/timer_correlation_flow.tsv $(CORRELATION_INPUTS) \
	    > $(REPORT_DIR)/timer_correlation.rpt.part && mv $(REPORT_DIR)/timer_correlation.rpt.part $(REPORT_DIR)/timer_correlation.rpt
	grep '^worst' $(REPORT_DIR)/timer_correlation.rpt

# The register that the constraints take as the mean clock arrival of the
# port budgets, its latency beside the registers nearest the mean at each
# scene and a given one (REFERENCE), and the clocked paths to the stream
# ready outputs
REFERENCE ?=

port-reference:
	@mkdir -p $(REPORT_DIR)
	$(LAYOUT_ENV) ODB=$(PNR_DIR)/5_finish.odb SPEF=$(PNR_DIR)/5_finish.spef REFERENCE='$(value REFERENCE)' \
	    $(PNR_CMD) scripts/port_reference.tcl > $(REPORT_DIR)/port_reference.log 2>&1 || { tail -20 $(REPORT_DIR)/port_reference.log; exit 1; }
	grep -E 'mean clock arrival|^(over|nearest|given)|slack|reconvergence|external' $(REPORT_DIR)/port_reference.log

image: place
	@rm -f $(PNR_DIR)/2_place.png
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/2_place.def IMAGE=$(CURDIR)/$(PNR_DIR)/2_place.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/2_place_image.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/2_place_image.log; exit 1; }
	@test -s $(PNR_DIR)/2_place.png || { echo "image: no picture written" >&2; exit 1; }

# The picture in the README, from the routed block
image-final: finish
	@rm -f $(PNR_DIR)/5_finish.png
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/5_finish.def IMAGE=$(CURDIR)/$(PNR_DIR)/5_finish.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/5_finish_image.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/5_finish_image.log; exit 1; }
	convert $(PNR_DIR)/5_finish.png -resize 800x -colors 64 doc/layout.png

# The picture of grade 1200 in the README, from its routed block
image-g1200: g1200
	@rm -f $(G1200_PNR)/5_finish.png
	QT_QPA_PLATFORM=offscreen DEF=$(G1200_PNR)/5_finish.def IMAGE=$(CURDIR)/$(G1200_PNR)/5_finish.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(G1200_PNR)/5_finish_image.log 2>&1 \
	    || { tail -20 $(G1200_PNR)/5_finish_image.log; exit 1; }
	convert $(G1200_PNR)/5_finish.png -resize 800x -colors 64 doc/g1200.png

# The picture of footprint R, from its routed block
image-g1200-rect: g1200-rect
	@rm -f $(RECT_PNR)/5_finish.png
	QT_QPA_PLATFORM=offscreen DEF=$(RECT_PNR)/5_finish.def IMAGE=$(CURDIR)/$(RECT_PNR)/5_finish.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(RECT_PNR)/5_finish_image.log 2>&1 \
	    || { tail -20 $(RECT_PNR)/5_finish_image.log; exit 1; }
	convert $(RECT_PNR)/5_finish.png -resize 800x -colors 64 doc/g1200_rect.png

# The spare clusters, highlighted over the routed block's cells
image-spares: finish
	@rm -f $(PNR_DIR)/5_finish_spares.png
	QT_QPA_PLATFORM=offscreen SPARES=spare_ DEF=$(PNR_DIR)/5_finish.def IMAGE=$(CURDIR)/$(PNR_DIR)/5_finish_spares.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/5_finish_spares_image.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/5_finish_spares_image.log; exit 1; }
	@# A cluster is a few pixels across, so its highlight is grown into a disc
	convert $(PNR_DIR)/5_finish_spares.png \( +clone -fx "(g>0.8 && r<0.25 && b<0.25)?1:0" -morphology Dilate Disk:4 \
	    -fill '#00e000' -opaque white -transparent black \) -composite -resize 800x -colors 64 doc/spares.png

# Revision 2's used spares (discs) and rerouted nets over the north-east of
# the block, where the change lies. The wires would hide the cells, so the
# discs come from a second picture of the cells alone.
image-rev2: rev2
	@rm -f $(REV2_ECO)/5_finish_changed*.png
	grep '^cell ' $(REV2_ECO)/metal_eco_changed.txt > $(REV2_ECO)/metal_eco_cells.txt
	for picture in changed cells; do \
	    list=$$( [ $$picture = changed ] && echo metal_eco_changed.txt || echo metal_eco_cells.txt ); \
	    QT_QPA_PLATFORM=offscreen CHANGED=$(REV2_ECO)/$$list DEF=$(REV2_ECO)/5_finish.def IMAGE=$(CURDIR)/$(REV2_ECO)/5_finish_$$picture.png \
	        openroad -no_splash -exit scripts/layout_image.tcl > $(REV2_ECO)/5_finish_$${picture}_image.log 2>&1 \
	        || { tail -20 $(REV2_ECO)/5_finish_$${picture}_image.log; exit 1; }; \
	done
	convert $(REV2_ECO)/5_finish_changed.png \( $(REV2_ECO)/5_finish_cells.png -fx "(g>0.8 && r<0.25 && b<0.25)?1:0" \
	    -morphology Dilate Disk:4 -fill '#00e000' -opaque white -transparent black \) -composite \
	    -gravity NorthEast -crop 30%x50%+0+0 +repage -resize 700x -colors 64 doc/rev2.png

# -----------------------------------------------------------------------------
# Project checks outside sign-off
# -----------------------------------------------------------------------------

# Zero-delay models of every cell that synthesis and repair may use, at every Vt
CELL_MODELS   = build/models/asap7_cells.v
MODEL_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
TAP_CELL     := $(shell awk '$$2 == "tap_cell" { print $$3 }' flow/settings.tcl)

cell_models_run = mkdir -p build/models && scripts/liberty_models.py --output $(CELL_MODELS) --empty $(TAP_CELL) $(MODEL_LIBERTY)

cell-models: | build
	@test -n "$(MODEL_LIBERTY)" || { echo "cell-models: no Liberty files under FLOW_HOME" >&2; exit 1; }
	$(call restage,cell-models,scripts/liberty_models.py $(MODEL_LIBERTY),$(CELL_MODELS),$(cell_models_run))

VT_MIX_INPUT ?= $(PNR_DIR)/2_place.def
VT_MIX_LIMIT := $(shell awk '$$2 == "slvt_share_max" { print $$3 }' $(GRADE_SETTINGS))

vt-mix: place
	scripts/vt_mix $(VT_MIX_INPUT) --limit $(VT_MIX_LIMIT)

# Every placed cell within reach of a complete spare cluster, spare area
# within its share of the cell area
SPARE_REACH_INPUT ?= $(PNR_DIR)/2_place.def
SPARE_REACH_FLAGS ?=

spare-reach: place
	scripts/spare_reach.py $(SPARE_REACH_INPUT) --lef $(KIT_LEFS) $(SPARE_REACH_FLAGS)

# Induction proof that mutant 14 of the mutation check, the divider's
# step count compared with 17, changes no output while RSRP results reach
# the divider at least 18 ticks apart
mutant-proof: | build
	tests/mutants/run_divider.sh > build/mutant_proof.log 2>&1 || { tail -20 build/mutant_proof.log; exit 1; }
	grep -E 'DONE|successful proof' build/mutant_proof.log

# Mutant 28 of revision 1's draw (restart_taken kept when the register
# port's last entry is the preloaded cell) survives the testbench, and the
# restart bench catches it, which sign-off does not count at a release. The
# target plants it in a copy of revision 1's RTL and passes only when the
# restart bench fails the runs that end on a write to a cell's entry.
RESTART_MUTANT_PATCH ?= tests/mutants/restart_taken.patch
RESTART_MUTANT_DIR    = $(REV1_DIR)/restart_mutant

restart-mutant: rev1-sources
	@rm -rf $(RESTART_MUTANT_DIR) && mkdir -p $(RESTART_MUTANT_DIR) && cp -r $(REV1_DIR)/src/rtl $(RESTART_MUTANT_DIR)/rtl
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet -d $(RESTART_MUTANT_DIR) < $(RESTART_MUTANT_PATCH) \
	    || { echo "restart-mutant: $(RESTART_MUTANT_PATCH) does not apply" >&2; exit 1; }
	@files="$$(python3 -c 'import json; print(" ".join("$(RESTART_MUTANT_DIR)/rtl/" + f.split("/")[-1] for f in json.load(open("$(REV1_DIR)/design.json"))["files"]))')"; \
	    $(MAKE) --no-print-directory restart RESTART_RTL="$$files" RESTART_DIR=$(RESTART_MUTANT_DIR)/restart > $(RESTART_MUTANT_DIR)/restart.log 2>&1; \
	    grep '^restart +last' $(RESTART_MUTANT_DIR)/restart.log; \
	    if ! grep -q '^restart +last=step: BENCH FAIL' $(RESTART_MUTANT_DIR)/restart.log \
	        || ! grep -q '^restart +last=cfg: BENCH FAIL' $(RESTART_MUTANT_DIR)/restart.log; then \
	        echo "restart-mutant: the restart bench did not catch the mutant, see $(RESTART_MUTANT_DIR)/restart.log" >&2; exit 1; \
	    fi; \
	    echo "restart-mutant: caught as expected"

# Proof attempt on mutant 95, found held at 1 in the sequencer's next_load,
# by PDR and by k-induction of the sequencer alone. Both end undecided at
# their time-out of 900 s, so the target fails and is not part of CI.
mutant-proof-seq: | build
	tests/mutants/run_seq.sh pdr induction > build/mutant_proof_seq.log 2>&1 || { tail -20 build/mutant_proof_seq.log; exit 1; }

.PHONY: cell-models vt-mix spare-reach mutant-proof mutant-proof-seq restart-mutant

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Steps joined by + run side by side, with the cores shared among them
CI_STEPS = signoff-sources+g1200-signoff-sources place+g1200-place+g1200-rect-place equiv+g1200-equiv+g1200-equiv-fault \
	place-equiv+g1200-place-equiv+g1200-rect-place-equiv early+g1200-early+g1200-rect-early check g1200-rect-check \
	vt-mix spare-reach reset-x restart scan-shift rev2-sim mutant-proof restart-mutant rev1-crossing rev2-crossing g1200-crossing rev1-crossing-fault
CI_CORES ?= 15

# Every step runs even after a failure, and each result lands in
# build/ci/steps.txt with its wall time, for the summary of .ci/run
ci: | build
	@mkdir -p build/ci; : > build/ci/steps.txt; status=0; \
	for step in $(CI_STEPS); do \
	    targets=$$(echo $$step | tr + ' '); count=$$(echo $$targets | wc -w); \
	    threads=$$( [ $$count -gt 1 ] && echo $$(( $(CI_CORES) / count )) || echo $(THREADS) ); \
	    echo "=== $$step ($$threads threads each)"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j $$count THREADS=$$threads SYNTH_THREADS=$$threads $$targets; then result=passed; else result=failed; status=1; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a build/ci/steps.txt; \
	done; exit $$status

clean:
	rm -rf build/synth build/pnr build/eco_* build/equiv build/signoff build/stamps build/ci build/sim build/models build/reset_x build/restart build/scan_shift build/scan_shift_final build/cases build/mutants build/mutant_proof.log build/mutant_proof_seq.log

.PHONY: all floorplan place cts route eco finish views views-update limits worst-paths metal-eco metal-eco-views eco-trial rev2-sources rev2-sim rev2 rev2-views-update rev2-signoff rev2-checks signoff-layouts-1125 signoff-run-ncm signoff-run-rev2 signoff-run-g1200 signoff-run-g1200-rect signoff-layouts-1200 g1200-sources g1200-synth g1200-place g1200 g1200-sim g1200-signoff-sources g1200-early g1200-crossing g1200-views-update g1200-signoff g1200-checks g1200-rect-place g1200-rect g1200-rect-early g1200-rect-check g1200-rect-views-update g1200-rect-signoff g1200-rect-checks image-g1200-rect early check signoff-sources signoff reports timer-correlation port-reference image image-final image-g1200 image-spares image-rev2 ci clean
