# =============================================================================
# tools.mk : tool commands and the rules that call them
# =============================================================================

SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy sim
EQUIV   = tools/equiv.sh

PNR_CMD = $(PNR) -exit -no_splash -threads $$THREADS

# Sourced by the Liberty model sessions of the views and by their comparison
VIEWS_HOOK = tools/views.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_INPUTS = $(DESIGN_JSON) $(SYNTH_DIR)/files.f $(RTL_FILES) constraints/func.sdc $(GRADE_SETTINGS) tools/synth.tcl

synth_run = GRADE=$(GRADE) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.f > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; grep FLOW-040 $(SYNTH_DIR)/synth.log
units_run = GRADE=$(GRADE) $(SYNTH) tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_DIR)/files.f units > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }

synth: | build
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call restage,synth,$(SYNTH_INPUTS),$(SYNTH_DIR)/ncm.v,$(synth_run))

# The same build with the unit modules kept, for the cell count by unit
synth-units: synth
	$(call restage,synth-units,$(SYNTH_INPUTS),$(SYNTH_DIR)/units/reports/cells_by_unit.rpt,$(units_run))

# The mended RTL of revision 1, for sign-off's equivalence check
REV1_SYNTH = build/rev1/synth

rev1_synth_run = $(SYNTH) tools/synth.tcl $(REV1_SYNTH) $(REV1_SYNTH)/files.f > $(REV1_SYNTH)/synth.log 2>&1 || { tail -20 $(REV1_SYNTH)/synth.log; exit 1; }; grep FLOW-040 $(REV1_SYNTH)/synth.log

rev1-synth: rev1-sources
	@mkdir -p $(REV1_SYNTH)
	@python3 -c 'import json; print("\n".join(json.load(open("build/rev1/design.json"))["files"]))' > $(REV1_SYNTH)/files.f
	$(call restage,rev1-synth,$(REV1_SYNTH)/files.f $$(cat $(REV1_SYNTH)/files.f) constraints/func.sdc flow/settings_1125.tcl tools/synth.tcl,$(REV1_SYNTH)/ncm.v,$(rev1_synth_run))

# The patched RTL of revision 2, for sign-off's equivalence check
REV2_SYNTH = build/rev2/synth

rev2_synth_run = $(SYNTH) tools/synth.tcl $(REV2_SYNTH) $(REV2_SYNTH)/files.f > $(REV2_SYNTH)/synth.log 2>&1 || { tail -20 $(REV2_SYNTH)/synth.log; exit 1; }; grep FLOW-040 $(REV2_SYNTH)/synth.log

rev2-synth: rev2-sources
	@mkdir -p $(REV2_SYNTH)
	@python3 -c 'import json; print("\n".join(json.load(open("build/rev2/design.json"))["files"]))' > $(REV2_SYNTH)/files.f
	$(call restage,rev2-synth,$(REV2_SYNTH)/files.f $$(cat $(REV2_SYNTH)/files.f) constraints/func.sdc flow/settings_1125.tcl tools/synth.tcl,$(REV2_SYNTH)/ncm.v,$(rev2_synth_run))

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# -----------------------------------------------------------------------------

EQUIV_INPUTS = build/synth/ncm.v build/synth/files.f build/synth/liberty.txt $(RTL_FILES) tools/equiv.sh

equiv_run = EQUIV_THREADS=$$THREADS $(EQUIV) build/synth/ncm.v build/synth/stages build/synth/liberty.txt build/synth/files.f build/equiv > build/equiv.log 2>&1 || { tail -20 build/equiv.log; exit 1; }; tail -1 build/equiv.log

equiv: synth
	$(call restage,equiv,$(EQUIV_INPUTS),build/equiv/report.json,$(equiv_run))

# Speed grade 1200 against its patched RTL
G1200_SYNTH = build/g1200/synth
G1200_EQUIV = build/g1200/equiv

G1200_EQUIV_INPUTS = $(G1200_SYNTH)/ncm.v $(G1200_SYNTH)/files.f $(G1200_SYNTH)/liberty.txt $$(cat $(G1200_SYNTH)/files.f) tools/equiv.sh

g1200_equiv_run = EQUIV_THREADS=$$THREADS $(EQUIV) $(1) $(G1200_SYNTH)/stages $(G1200_SYNTH)/liberty.txt $(G1200_SYNTH)/files.f $(2) > $(2).log 2>&1

g1200-equiv: g1200-synth
	$(call restage,g1200-equiv,$(G1200_EQUIV_INPUTS),$(G1200_EQUIV)/report.json,$(call g1200_equiv_run,$(G1200_SYNTH)/ncm.v,$(G1200_EQUIV)) || { tail -20 $(G1200_EQUIV).log; exit 1; }; tail -1 $(G1200_EQUIV).log)

# The first AND2 or NAND2 that drives a port becomes an OR2 or NOR2 in a copy
# of the netlist. Only exit 1 with a refuted point in the report passes,
# because a crash also exits non-zero and a real fault can end as exit 2 (no
# answer). EQUIV_FAULT=off leaves the copy unchanged, which must fail.
EQUIV_FAULT        ?= on
G1200_EQUIV_FAULT   = build/g1200/equiv_fault
G1200_FAULT_WALL_S  = 300

g1200-equiv-fault: g1200-synth
	@rm -rf $(G1200_EQUIV_FAULT) && mkdir -p $(G1200_EQUIV_FAULT)
	@python3 -c 'import re, sys; text = open("$(G1200_SYNTH)/ncm.v").read(); \
	    match = re.search(r"^  (N?)AND2(\w+) (\S+)\s+\(\s*\.Y\(([a-z]\w*)\)", text, re.M); \
	    match or sys.exit("g1200-equiv-fault: no AND2 or NAND2 drives a port"); \
	    master = match.group(1) + "AND2" + match.group(2); faulty = match.group(1) + "OR2" + match.group(2); \
	    edit = "$(EQUIV_FAULT)" != "off"; \
	    text = text[:match.start(1)] + faulty + text[match.start(3) - 1:] if edit else text; \
	    open("$(G1200_EQUIV_FAULT)/ncm_fault.v", "w").write(text); \
	    print(f"g1200-equiv-fault: {match.group(3)} driving {match.group(4)} becomes {faulty}, was {master}" if edit else "g1200-equiv-fault: netlist copied unchanged")'
	@EQUIV_WALL_S=$(G1200_FAULT_WALL_S) $(call g1200_equiv_run,$(G1200_EQUIV_FAULT)/ncm_fault.v,$(G1200_EQUIV_FAULT)); status=$$?; \
	    tail -1 $(G1200_EQUIV_FAULT).log; \
	    python3 -c 'import json, sys; report = json.load(open("$(G1200_EQUIV_FAULT)/report.json")); comparison = report["comparison"]; \
	        print("g1200-equiv-fault: " + (report["why"] or report["verdict"])); \
	        sys.exit(report["exit_code"] != 1 or comparison["difference_kind"] != "refuted" or comparison["differences_found"] < 1)' 2> /dev/null && refuted=yes; \
	    if [ $$status -ne 1 ] || [ "$$refuted" != yes ]; then \
	        echo "g1200-equiv-fault: no difference was proved (exit $$status), see $(G1200_EQUIV_FAULT).log" >&2; exit 1; \
	    fi; \
	    echo "g1200-equiv-fault: difference proved as expected"

# -----------------------------------------------------------------------------
# Equivalence of the placed netlists with the RTL
# -----------------------------------------------------------------------------

# The placed netlist holds the scan flip-flops and chains, the port buffers
# and the repair and Vt changes. The proof holds scan_en at 0 and leaves the
# scan outputs out (the scan mode of equiv.sh), with the stages of the
# grade's synthesis as hints.
# $(call place_equiv_run,NETLIST,SYNTH_DIR,WORK)
place_equiv_run = EQUIV_THREADS=$$THREADS $(EQUIV) $(1) $(2)/stages $(2)/liberty.txt $(2)/files.f $(3) scan > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }; tail -1 $(3).log

place_equiv_inputs = $(1) $(2)/files.f $(2)/liberty.txt $$(cat $(2)/files.f) tools/equiv.sh

place-equiv: place
	$(call restage,place-equiv,$(call place_equiv_inputs,$(PNR_DIR)/2_place.v,$(SYNTH_DIR)),build/place_equiv/report.json,$(call place_equiv_run,$(PNR_DIR)/2_place.v,$(SYNTH_DIR),build/place_equiv))

g1200-place-equiv: g1200-place
	$(call restage,g1200-place-equiv,$(call place_equiv_inputs,$(G1200_PNR)/2_place.v,$(G1200_SYNTH)),$(G1200_DIR)/place_equiv/report.json,$(call place_equiv_run,$(G1200_PNR)/2_place.v,$(G1200_SYNTH),$(G1200_DIR)/place_equiv))

g1200-rect-place-equiv: g1200-rect-place
	$(call restage,g1200-rect-place-equiv,$(call place_equiv_inputs,$(RECT_PNR)/2_place.v,$(G1200_SYNTH)),$(RECT_DIR)/place_equiv/report.json,$(call place_equiv_run,$(RECT_PNR)/2_place.v,$(G1200_SYNTH),$(RECT_DIR)/place_equiv))

# -----------------------------------------------------------------------------
# Simulation of the testbench, one run per plusargs entry
# -----------------------------------------------------------------------------

SIM_SEED    ?= 1
SIM_DIR     ?= build/sim
# A pattern that picks some of the runs, such as "saturation|ahb"
SIM_ONLY    ?=

sim: cell-models | build
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json, re, sys; design = json.load(open("$(DESIGN_JSON)")); bench = design["bench"]; \
	    files = design["files"] + bench["files"]; \
	    files += [m for m in ["tb/fakeram_256x128.sv"] if m not in files]; \
	    open("$(SIM_DIR)/files.f", "w").write("\n".join(files) + "\n"); \
	    open("$(SIM_DIR)/top", "w").write(bench["top"]); \
	    runs = [run for run in bench["plusargs"] if re.search(r"$(SIM_ONLY)", run)]; \
	    runs or sys.exit("sim: no run matches $(SIM_ONLY)"); \
	    open("$(SIM_DIR)/runs", "w").write("\n".join(runs) + "\n")'
	@failed=0; while read -r plusargs; do \
	    echo "sim: $$plusargs"; \
	    $(SIM) -v $(CELL_MODELS) -f $(SIM_DIR)/files.f --top $$(cat $(SIM_DIR)/top) --seed $(SIM_SEED) $$plusargs || failed=1; \
	done < $(SIM_DIR)/runs; exit $$failed

# -----------------------------------------------------------------------------
# Reset and scan simulations
# -----------------------------------------------------------------------------

# Cell models are a library, so that none of them becomes a top
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_DIR ?= build/reset_x

reset-x: cell-models | build
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' -v $(CELL_MODELS) $(RESET_X_RTL) tb/fakeram_256x128.sv tests/reset_x/ncm_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@$(SIM) -f $(RESET_X_DIR)/files.f --top ncm_reset_x_tb --seed $(SIM_SEED) > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E 'after reset|unknown in|RESET-X' $(RESET_X_DIR)/sim.log | head -30; \
	    if [ $$status -ne 0 ] || ! grep -q 'RESET-X PASS' $(RESET_X_DIR)/sim.log; then \
	        echo "reset-x: failed, see $(RESET_X_DIR)/sim.log" >&2; exit 1; \
	    fi

SCAN_NETLIST ?= $(PNR_DIR)/2_place.v
SCAN_REPORT  ?= $(PNR_DIR)/2_place.log
SCAN_DIR     ?= build/scan_shift

scan-shift: place
	@$(MAKE) --no-print-directory scan-shift-netlist

scan-shift-netlist: cell-models | build
	@mkdir -p $(SCAN_DIR)
	@scripts/scan_chains.py $(SCAN_REPORT) $(SCAN_NETLIST) --output $(SCAN_DIR)/plusargs
	@printf '%s\n' -v $(CELL_MODELS) tb/fakeram_256x128.sv $(SCAN_NETLIST) tests/scan_shift/ncm_scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(SIM) -f $(SCAN_DIR)/files.f --top ncm_scan_shift_tb --seed $(SIM_SEED) $$(cat $(SCAN_DIR)/plusargs) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^chain|SCAN-SHIFT' $(SCAN_DIR)/sim.log | head -40; \
	    if [ $$status -ne 0 ] || ! grep -q 'SCAN-SHIFT PASS' $(SCAN_DIR)/sim.log; then \
	        echo "scan-shift: failed, see $(SCAN_DIR)/sim.log" >&2; exit 1; \
	    fi

# -----------------------------------------------------------------------------
# Restart bench
# -----------------------------------------------------------------------------

# The runs are those of the extra bench in the sign-off configuration.
# RESTART_RTL takes another copy of the RTL, such as a mutated one under build/.
RESTART_RTL ?= $(RTL_FILES)
RESTART_DIR ?= build/restart

restart: cell-models | build
	@mkdir -p $(RESTART_DIR)
	@printf '%s\n' -v $(CELL_MODELS) $(RESTART_RTL) tb/fakeram_256x128.sv model/ncm_model_pkg.sv tests/restart/ncm_restart_tb.sv > $(RESTART_DIR)/files.f
	@python3 -c 'import tomllib; benches = tomllib.load(open("signoff/ncm.toml", "rb"))["extra_bench"]; \
	    print("\n".join(next(b for b in benches if b["top"] == "ncm_restart_tb")["plusargs"]))' > $(RESTART_DIR)/runs
	@failed=0; while read -r plusargs; do \
	    log=$(RESTART_DIR)/$${plusargs#+}.log; \
	    $(SIM) -f $(RESTART_DIR)/files.f --top ncm_restart_tb --seed $(SIM_SEED) $$plusargs > $$log 2>&1 || failed=1; \
	    grep -q '^BENCH PASS' $$log || failed=1; \
	    echo "restart $$plusargs: $$(grep -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	done < $(RESTART_DIR)/runs; \
	if [ $$failed -ne 0 ]; then echo "restart: failed, see $(RESTART_DIR)" >&2; fi; exit $$failed

.PHONY: synth synth-units rev1-synth rev2-synth equiv g1200-equiv g1200-equiv-fault place-equiv g1200-place-equiv g1200-rect-place-equiv sim reset-x restart scan-shift scan-shift-netlist

# -----------------------------------------------------------------------------
# Bridge crossing bench
# -----------------------------------------------------------------------------

# CROSSING_RTL takes another copy of the RTL, such as build/g1200/src/rtl.
# crossing-fault applies tests/crossing/early_sample.patch to a copy of it and
# passes only when the bench reports the early sample on the core side.
CROSSING_RTL       ?= $(RTL_FILES)
CROSSING_DIR       ?= build/crossing
CROSSING_FAULT_DIR ?= $(CROSSING_DIR)/fault

crossing_run = printf '%s\n' -v $(CELL_MODELS) $(1) tb/fakeram_256x128.sv tests/crossing/ncm_crossing_tb.sv > $(2)/files.f; \
	$(SIM) -f $(2)/files.f --top ncm_crossing_tb --seed $(SIM_SEED) > $(2)/sim.log 2>&1

crossing: cell-models | build
	@mkdir -p $(CROSSING_DIR)
	@$(call crossing_run,$(CROSSING_RTL),$(CROSSING_DIR)); status=$$?; \
	    grep -E '^clk |tight leads|sampled|CROSSING' $(CROSSING_DIR)/sim.log | head -40; \
	    if [ $$status -ne 0 ] || ! grep -q '^CROSSING PASS' $(CROSSING_DIR)/sim.log; then \
	        echo "crossing: failed, see $(CROSSING_DIR)/sim.log" >&2; exit 1; \
	    fi

crossing-fault: cell-models | build
	@rm -rf $(CROSSING_FAULT_DIR) && mkdir -p $(CROSSING_FAULT_DIR)/rtl
	@cp $(CROSSING_RTL) $(CROSSING_FAULT_DIR)/rtl/
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet -d $(CROSSING_FAULT_DIR) < tests/crossing/early_sample.patch \
	    || { echo "crossing-fault: tests/crossing/early_sample.patch does not apply" >&2; exit 1; }
	@$(call crossing_run,$(addprefix $(CROSSING_FAULT_DIR)/rtl/,$(notdir $(CROSSING_RTL))),$(CROSSING_FAULT_DIR)); status=$$?; \
	    grep 'sampled' $(CROSSING_FAULT_DIR)/sim.log | head -3; grep '^CROSSING' $(CROSSING_FAULT_DIR)/sim.log; \
	    if [ $$status -eq 0 ] || ! grep -qE '^CROSSING FAIL core [0-9]+ samples [0-9]+ tight [1-9]' $(CROSSING_FAULT_DIR)/sim.log; then \
	        echo "crossing-fault: the early sample was not reported, see $(CROSSING_FAULT_DIR)/sim.log" >&2; exit 1; \
	    fi; \
	    echo "crossing-fault: early sample reported as expected"

.PHONY: crossing crossing-fault
