# =============================================================================
# Makefile : build and check flow of ncm
# =============================================================================

SHELL := /bin/bash

THREADS       ?= 4
SYNTH_THREADS ?= 8
BUILD_CACHE   ?= /var/cache/ncm-build

# Thread counts reach the tools through the environment, so that they stay
# out of the content stamps
export THREADS SYNTH_THREADS

PNR_DIR   = build/pnr
LAYOUT_ENV = BUILD_DIR=$(PNR_DIR) NETLIST=build/synth/ncm.v SDC_FUNC=constraints/func.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call restage,NAME,INPUTS,OUTPUTS,COMMAND) runs COMMAND unless the sha1 of
# the inputs' content and of the command equals the stamp of its last
# successful run and every output exists. File dates play no part.
restage = @stamp=build/stamps/$(1).sha1; mkdir -p build/stamps; \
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

FLOORPLAN_INPUTS = build/synth/ncm.v constraints/func.sdc flow/settings.tcl flow/floorplan.tcl
PLACE_INPUTS     = $(PNR_DIR)/1_floorplan.odb constraints/func.sdc flow/settings.tcl flow/place.tcl

floorplan_run = mkdir -p $(PNR_DIR) && $(LAYOUT_ENV) $(PNR_CMD) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }
place_run     = $(LAYOUT_ENV) $(PNR_CMD) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }

floorplan: synth
	$(call restage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_DIR)/1_floorplan.odb,$(floorplan_run))

place: floorplan
	$(call restage,place,$(PLACE_INPUTS),$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def,$(place_run))

cts route finish:
	@echo "$@: this stage is not in the flow yet" >&2; exit 1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/ncm.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/ncm.limits.toml design.json constraints/func.sdc constraints/shift.sdc
CI_ONLY       ?= lock,design,bench,mutants

early_run = signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out build/signoff/early -j $$THREADS
check_run = $(LAYOUT_ENV) DEF=$(PNR_DIR)/2_place.def $(PNR_CMD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/check_floorplan.log; exit 1; }

early: place
	$(call restage,early,$(SIGNOFF_INPUTS) $(PNR_DIR)/2_place.def,build/signoff/early/report.json,$(early_run))

CHECK_INPUTS = $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def flow/settings.tcl scripts/check_floorplan.tcl

check: place
	$(call restage,check,$(CHECK_INPUTS),$(PNR_DIR)/check_floorplan.log,$(check_run))

signoff-sources: | build
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) --out build/signoff/sources -j $(THREADS)

signoff: | build
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

image: place
	@rm -f $(PNR_DIR)/2_place.png
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/2_place.def IMAGE=$(PNR_DIR)/2_place.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/2_place_image.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/2_place_image.log; exit 1; }
	@test -s $(PNR_DIR)/2_place.png || { echo "image: no picture written" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_STEPS = signoff-sources place equiv early check

# Every step runs even after a failure, and each result lands in
# build/ci/steps.txt for the summary of .ci/run.
ci: | build
	@mkdir -p build/ci; : > build/ci/steps.txt; status=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; status=1; fi; \
	    echo "$$step $$result" | tee -a build/ci/steps.txt; \
	done; exit $$status

clean:
	rm -rf build/synth build/pnr build/equiv build/signoff build/stamps build/ci build/sim

.PHONY: all floorplan place cts route finish early check signoff-sources signoff image ci clean
