# ============================================================================
# eco1.mk   ECO 1 (ERROR_WORD) on the routed database of release 1.0
# ============================================================================

# The change stands in eco/ as patches against the frozen files. They are
# applied to a copy under the ECO's build folder, never to the checkout; a
# patch that no longer applies stops the build. The frozen design and its
# build folder are left as they are: the ECO reads release 1.0's routed
# database and writes only into its own folder.

include tools/eco_tools.mk

ECO_BUILD    ?= build/eco1
BASE_BUILD   := $(BUILD)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FROZEN   := $(shell git ls-files rtl tb model tests design.json 2>/dev/null)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))

.PHONY: eco-src eco-synth eco-plan eco-layout eco-final-report eco-gds eco-views eco-check-views \
        eco-signoff eco-signoff-run eco-signoff-checks eco-scan-sim eco-control-sim \
        eco-picture eco-frozen eco-antenna-strict

# The base flow's stages run for the ECO in a second make with BUILD set to
# the ECO's folder, where the rules below would stand in their way
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

eco-src: $(ECO_SRC)/applied.stamp
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_PATCHES) $(ECO_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A fresh copy of the frozen files, patched; the patched design JSON names
# the copy, so that sign-off reads the patched RTL and bench
$(ECO_SRC)/applied.stamp: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z rtl tb model tests design.json | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "eco: $$patch does not apply to the frozen files"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) \
	    --out $(ECO_BUILD)/design.json
	touch $@

# Synthesis of the patched RTL with the frozen script and settings
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied.stamp tools/synth.tcl tools/tools.mk $(SDC_FUNC)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(ECO_BUILD)/synth.v


# ============================================================================
# Layout
# ============================================================================

eco-plan: $(ECO_BUILD)/plan.json
eco-layout: $(ECO_BUILD)/final.odb

# The added and changed registers and the cones to copy, from the patched
# netlist and the routed database of release 1.0
$(ECO_BUILD)/plan.json: $(ECO_BUILD)/synth.v $(BASE_BUILD)/final.def scripts/eco_cones.py
	python3 scripts/eco_cones.py --synth $(ECO_BUILD)/synth.v --start $(BASE_BUILD)/final.def \
	    --out $@ --tcl $(ECO_BUILD)/plan.tcl --report $(ECO_BUILD)/plan.rpt

# The ECO on a copy of the routed database, in the ECO's own folder
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/plan.json $(BASE_BUILD)/final.odb \
        flow/eco1.tcl $(BACKEND_COMMON)
	mkdir -p $(ECO_BUILD)/reports
	ECO_START=$(BASE_BUILD) ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	    $(call run_layout_at,$(ECO_BUILD),flow/eco1.tcl,$(ECO_BUILD)/eco1.log)
	grep -h "^eco1:\|violations" $(ECO_BUILD)/eco1.log | tail -8

# ============================================================================
# Reports, GDS and hand-off views of the ECO's layout
# ============================================================================

ECO_VIEWS := $(ECO_BUILD)/views
ECO_WORK  := $(ECO_BUILD)/views_work

eco-final-report: $(ECO_BUILD)/reports/history_file.rpt
eco-gds: $(ECO_BUILD)/final.gds
eco-views: $(ECO_VIEWS)/$(TOP).slow.lib $(ECO_VIEWS)/$(TOP).fast.lib $(ECO_VIEWS)/$(TOP).func.sdc \
           $(ECO_VIEWS)/$(TOP).shift.sdc $(ECO_VIEWS)/$(TOP).gds

$(ECO_BUILD)/reports/history_file.rpt: $(ECO_BUILD)/final.odb flow/final_report.tcl flow/final_paths.tcl \
        flow/path_groups.tcl $(BACKEND_COMMON)
	$(call run_layout_at,$(ECO_BUILD),flow/final_report.tcl,$(ECO_BUILD)/final_report.log)
	FINAL_CORNER=slow $(call run_layout_at,$(ECO_BUILD),flow/final_paths.tcl,$(ECO_BUILD)/final_paths_slow.log)
	FINAL_CORNER=fast $(call run_layout_at,$(ECO_BUILD),flow/final_paths.tcl,$(ECO_BUILD)/final_paths_fast.log)
	grep -h "^final_report:\|^final_paths:" $(ECO_BUILD)/final_report.log $(ECO_BUILD)/final_paths_*.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --top $(TOP) --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --out $(ECO_BUILD)/final.part.gds > $(ECO_BUILD)/gds.log 2>&1 && mv $(ECO_BUILD)/final.part.gds $@
	tail -n 1 $(ECO_BUILD)/gds.log

$(ECO_WORK)/%.sdc: constraints/hsd_%.sdc
	mkdir -p $(ECO_WORK)
	grep -v "^set_driving_cell" $< > $@

$(ECO_VIEWS)/$(TOP).%.lib: $(ECO_BUILD)/final.odb $(ECO_WORK)/func.sdc flow/views.tcl
	mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=$* VIEW_SDC=$(ECO_WORK)/func.sdc \
	    $(call run_layout_at,$(ECO_BUILD),flow/views.tcl,$(ECO_WORK)/views_$*.log)

$(ECO_VIEWS)/$(TOP).%.sdc: $(ECO_BUILD)/final.odb $(ECO_WORK)/%.sdc flow/views_sdc.tcl
	mkdir -p $(ECO_VIEWS)
	VIEW_MODE=$* VIEW_SDC=$(ECO_WORK)/$*.sdc VIEW_OUT=$@ \
	    $(call run_layout_at,$(ECO_BUILD),flow/views_sdc.tcl,$(ECO_WORK)/views_sdc_$*.log)
	grep -h "^views_sdc:" $(ECO_WORK)/views_sdc_$*.log

$(ECO_VIEWS)/$(TOP).gds: $(ECO_BUILD)/final.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

eco-check-views: eco-views
	python3 scripts/check_views.py --views $(ECO_VIEWS) --top $(TOP) --netlist $(ECO_BUILD)/final.v \
	    $(addprefix --lef ,$(GDS_LEFS))

# The kit's antenna rules with a diode credited only on the layers that
# already join it, outside sign-off; about 75 minutes, mostly on one core
eco-antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(ECO_BUILD)/final.gds --top $(TOP) \
	    --out $(ECO_BUILD)/antenna_strict --threads 8

# ============================================================================
# Sign-off of the ECO
# ============================================================================

ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/hsd_eco1

eco-signoff: eco-gds eco-views eco-final-report
	status=0; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-signoff-checks || status=1; \
	exit $$status

eco-signoff-run:
	signoff run signoff/hsd_eco1.toml --out $(ECO_SIGNOFF_RUN) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) \
	    > $(ECO_BUILD)/signoff.log 2>&1; \
	    status=$$?; grep -h "FAIL\|SIGNOFF" $(ECO_BUILD)/signoff.log | head -80; exit $$status

eco-signoff-checks: eco-final-report
	status=0; \
	$(MAKE) eco-scan-sim || status=1; \
	$(MAKE) eco-control-sim || status=1; \
	python3 scripts/check_backend.py --build $(ECO_BUILD) || status=1; \
	$(MAKE) eco-check-views || status=1; \
	exit $$status

eco-scan-sim: $(ECO_BUILD)/final.odb
	python3 scripts/scan_shift_sim.py --netlist $(ECO_BUILD)/final.v \
	    --chains $(ECO_BUILD)/reports/scan_chains.rpt --work $(ECO_BUILD)/scan_sim

eco-control-sim: $(ECO_BUILD)/final.odb
	$(call run_netlist_simulation,$(ECO_BUILD)/control_sim,control_reset_tb,$(ECO_BUILD)/final.v tests/control_reset/control_reset_tb.sv,)
	grep -h "control:" $(ECO_BUILD)/control_sim/sim.log

# ============================================================================
# Record
# ============================================================================

# The ECO's placement by unit, with the cells that release 1.0 lacks marked
eco-picture: $(ECO_BUILD)/final.def scripts/layout_pictures.py
	python3 scripts/layout_pictures.py --def $(ECO_BUILD)/final.def --netlist $(ECO_BUILD)/final.v \
	    $(addprefix --lef ,$(GDS_LEFS)) --start $(BASE_BUILD)/final.def --placement runs/eco1_placement.png

# The frozen table of the ECO's sign-off configuration, from the change
# report of the ECO stage; committed, and rewritten here only on request
eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO_BUILD)/reports/eco1_changes.rpt \
	    --start build/hsd/final.def --out signoff/hsd_eco1.frozen.toml

endif
