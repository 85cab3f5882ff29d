# =============================================================================
# tools.mk : tool commands and the rules that call them
# =============================================================================

SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy sim
EQUIV   = tools/equiv.sh

PNR_CMD = $(PNR) -exit -no_splash -threads $$THREADS

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_INPUTS = design.json build/synth/files.f $(RTL_FILES) constraints/func.sdc tools/synth.tcl

synth_run = $(SYNTH) tools/synth.tcl build/synth build/synth/files.f > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }; grep FLOW-040 build/synth/synth.log
units_run = $(SYNTH) tools/synth.tcl build/synth/units build/synth/files.f units > build/synth/units.log 2>&1 || { tail -20 build/synth/units.log; exit 1; }

synth: | build
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files" >&2; exit 1; }
	@mkdir -p build/synth
	@printf '%s\n' $(RTL_FILES) > build/synth/files.f
	$(call restage,synth,$(SYNTH_INPUTS),build/synth/ncm.v,$(synth_run))

# The same build with the unit modules kept, for the cell count by unit
synth-units: synth
	$(call restage,synth-units,$(SYNTH_INPUTS),build/synth/units/reports/cells_by_unit.rpt,$(units_run))

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# -----------------------------------------------------------------------------

EQUIV_INPUTS = build/synth/ncm.v build/synth/files.f build/synth/liberty.txt $(RTL_FILES) tools/equiv.sh

equiv_run = EQUIV_THREADS=$$THREADS $(EQUIV) build/synth/ncm.v build/synth/stages build/synth/liberty.txt build/synth/files.f build/equiv > build/equiv.log 2>&1 || { tail -20 build/equiv.log; exit 1; }; tail -1 build/equiv.log

equiv: synth
	$(call restage,equiv,$(EQUIV_INPUTS),build/equiv/report.json,$(equiv_run))

# -----------------------------------------------------------------------------
# Simulation of the testbench, one run per plusargs entry
# -----------------------------------------------------------------------------

SIM_SEED ?= 1

sim: | build
	@mkdir -p build/sim
	@python3 -c 'import json, sys; design = json.load(open("design.json")); bench = design["bench"]; \
	    files = design["files"] + bench["files"]; \
	    files += [m for m in ["tb/fakeram_256x128.sv"] if m not in files]; \
	    open("build/sim/files.f", "w").write("\n".join(files) + "\n"); \
	    open("build/sim/top", "w").write(bench["top"]); \
	    open("build/sim/runs", "w").write("\n".join(bench["plusargs"]) + "\n")'
	@failed=0; while read -r plusargs; do \
	    echo "sim: $$plusargs"; \
	    $(SIM) -f build/sim/files.f --top $$(cat build/sim/top) --seed $(SIM_SEED) $$plusargs || failed=1; \
	done < build/sim/runs; exit $$failed

.PHONY: synth synth-units equiv sim
