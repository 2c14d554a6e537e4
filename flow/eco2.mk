# ============================================================================
# eco2.mk   ECO 2 in metal only on release 2.0's routed database
# ============================================================================

# The change stands in eco/ as patches against the head's files, which are
# release 2.0's. They are applied to a copy under the ECO's build folder,
# never to the checkout. Release 2.0's build folder is only read: the ECO
# starts from its routed database once the rebuilt final.def has been found
# equal to the released one, and writes only into its own folder.

include tools/eco_tools.mk

ECO_BUILD     ?= build/eco2
BASE_BUILD    := $(BUILD)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_FILES     := $(shell git ls-files rtl tb model tests doc design.json 2>/dev/null)
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
ECO_EDIT      ?= $(ECO_BUILD)/edit

# Release 2.0 as released (run release_2_0, commit a2a9635)
BASE_DEF_MD5  := f2d8aaec44d0c703f9ebd62a3bd02255

.PHONY: eco-src eco-synth eco-patches eco-base eco-base-selftest eco-splice-selftest eco-plan eco-layout eco-final-report eco-gds eco-views \
        eco-check-views eco-signoff eco-signoff-run eco-signoff-checks eco-scan-sim eco-control-sim \
        eco-picture eco-timing-table

# The base flow's stages run for the ECO in a second make with BUILD set to
# the ECO's folder, where the rules below would stand in their way
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# ============================================================================
# Patched sources
# ============================================================================

eco-src: $(ECO_SRC)/applied.stamp
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(ECO_FILES) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_PATCHES) $(ECO_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A fresh copy of the head's files, patched; the patched design description
# names the copy, so that sign-off reads the patched RTL and bench
$(ECO_SRC)/applied.stamp: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z rtl tb model tests doc design.json | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "eco: $$patch does not apply to the head's files"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) \
	    --out $(ECO_BUILD)/design.json
	touch $@

# Patches from an edited copy of the head's files, one for each folder
eco-patches:
	test -d $(ECO_EDIT)
	rm -rf $(ECO_BUILD)/a $(ECO_BUILD)/b
	mkdir -p $(ECO_BUILD)/a
	git ls-files -z rtl tb model tests doc design.json | xargs -0 cp --parents -t $(ECO_BUILD)/a
	cp -r $(ECO_EDIT) $(ECO_BUILD)/b
	for part in rtl:rtl model:model tb:tb tests:cases doc:doc; do \
	    folder=$${part%%:*}; name=$${part##*:}; \
	    (cd $(ECO_BUILD) && diff -ruN a/$$folder b/$$folder) | grep -v "^diff " | \
	        sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > eco/$$name.patch.new; \
	    if [ -s eco/$$name.patch.new ]; then mv eco/$$name.patch.new eco/$$name.patch; \
	    else rm -f eco/$$name.patch.new eco/$$name.patch; fi; \
	done
	rm -rf $(ECO_BUILD)/a $(ECO_BUILD)/b
	ls -l eco/*.patch

# Synthesis of the patched RTL with release 2.0's script and settings
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied.stamp tools/synth.tcl tools/tools.mk $(SDC_FUNC)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(ECO_BUILD)/synth.v

# ============================================================================
# Start: release 2.0's routed database
# ============================================================================

eco-base: $(ECO_BUILD)/base.ok

# The ECO stops unless the rebuilt final.def is release 2.0's
check_base = sum=$$(md5sum < $(1) | cut -d' ' -f1); \
    if [ "$$sum" != "$(BASE_DEF_MD5)" ]; then \
        echo "eco: $(1) has MD5 $$sum, not release 2.0's $(BASE_DEF_MD5)"; exit 1; \
    fi; \
    echo "eco: $(1) is release 2.0's (MD5 $$sum)"

$(ECO_BUILD)/base.ok: $(BASE_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)
	@$(call check_base,$(BASE_BUILD)/final.def) | tee $@

# One changed coordinate must stop the ECO
eco-base-selftest: $(BASE_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(BASE_BUILD)/final.def > $(ECO_BUILD)/base_bad.def
	@! ($(call check_base,$(ECO_BUILD)/base_bad.def))
	@rm $(ECO_BUILD)/base_bad.def
	@echo "eco: a moved cell in the start DEF stops the ECO"

eco-splice-selftest:
	python3 scripts/eco_splice.py --selftest

# ============================================================================
# Layout
# ============================================================================

eco-plan: $(ECO_BUILD)/plan.tcl
eco-layout: $(ECO_BUILD)/final.odb

# The output of spare_1_5_inv_0 lies under a clk leaf wire on Metal2
# (x = 350.88 um), which the ECO may not move, so that group's other
# inverter drives its read bit
ECO_AVOID     := spare_1_5_inv_0

# Changed registers, sources found by query and the spare gates that carry
# the change
$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/base.ok $(ECO_BUILD)/synth.v $(BASE_BUILD)/synth.v $(BASE_BUILD)/final.v \
        scripts/eco_plan.py
	python3 scripts/eco_plan.py --liberty $(CELL_LIB) --base-synth $(BASE_BUILD)/synth.v \
	    --synth $(ECO_BUILD)/synth.v --netlist $(BASE_BUILD)/final.v --def $(BASE_BUILD)/final.def \
	    --avoid $(ECO_AVOID) --tcl $@ --report $(ECO_BUILD)/plan.rpt

# Connections on a copy of release 2.0's routed database; the touched nets
# lose their wiring
$(ECO_BUILD)/eco2_connect.def: $(ECO_BUILD)/plan.tcl $(BASE_BUILD)/final.odb flow/eco2.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_BUILD)/reports
	ECO_START=$(BASE_BUILD) ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	    $(call run_layout_at,$(ECO_BUILD),flow/eco2.tcl,$(ECO_BUILD)/eco2.log)
	grep -h "^eco2: [0-9]" $(ECO_BUILD)/eco2.log

# The touched nets routed in a scratch session with all other wiring held.
# Its violations are read on the spliced layout: in the scratch session a
# branch and the held wiring of its own net count as two nets.
$(ECO_BUILD)/eco2_route.def: $(ECO_BUILD)/eco2_connect.def flow/eco2_route.tcl $(FLOW_COMMON)
	$(call run_layout_at,$(ECO_BUILD),flow/eco2_route.tcl,$(ECO_BUILD)/eco2_route.log)
	grep -h "^eco2_route:\|^Violations left\|^Total wire length" $(ECO_BUILD)/eco2_route.log

# Their wiring spliced into the patched DEF; all else stays as released
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco2_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --base $(BASE_BUILD)/final.def --patched $(ECO_BUILD)/eco2_connect.def \
	    --routed $(ECO_BUILD)/eco2_route.def --nets $(ECO_BUILD)/eco2_nets.txt \
	    --taps $(ECO_BUILD)/eco2_taps.txt --out $@.part \
	    --report $(ECO_BUILD)/reports/eco2_layers.rpt
	mv $@.part $@

# The spliced layout read back: checks, netlist, extraction and timing.
# The placement is release 2.0's, whose placed DEF stands for it.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.def flow/eco2_final.tcl $(BACKEND_COMMON)
	cp $(BASE_BUILD)/place_detail.def $(ECO_BUILD)/place_detail.def
	$(call run_layout_at,$(ECO_BUILD),flow/eco2_final.tcl,$(ECO_BUILD)/eco2_final.log)
	grep -h "^eco2_final:\|violations" $(ECO_BUILD)/eco2_final.log
	grep -q "^eco2_final: 0 wiring faults" $(ECO_BUILD)/eco2_final.log
	grep "Number of violations" $(ECO_BUILD)/eco2_final.log | tail -1 | grep -q "= 0\.$$"
	grep "ANT-0002" $(ECO_BUILD)/eco2_final.log | grep -q "Found 0 net violations"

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

# Streamed in the ECO's own folder, beside its DEF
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

# The touched nets' wiring alone, around the register bank
eco-picture: $(ECO_BUILD)/final.def flow/picture_eco2.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO_BUILD) PICTURE_FILE=runs/eco2_wiring.png \
	    openroad -exit -no_init flow/picture_eco2.tcl > $(ECO_BUILD)/picture_eco2.log 2>&1
	ls -l runs/eco2_wiring.png

eco-timing-table: eco-final-report
	$(MAKE) --no-print-directory timing-table BUILD=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)

# ============================================================================
# Sign-off of release 2.1
# ============================================================================

ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/hsd_eco2

eco-signoff: eco-gds eco-views eco-final-report
	status=0; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-signoff-checks || status=1; \
	exit $$status

eco-signoff-run:
	signoff run signoff/hsd_eco2.toml --out $(ECO_SIGNOFF_RUN) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) \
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
	    --chains $(BASE_BUILD)/reports/scan_chains.rpt --work $(ECO_BUILD)/scan_sim

eco-control-sim: $(ECO_BUILD)/final.odb
	$(call run_netlist_simulation,$(ECO_BUILD)/control_sim,control_reset_tb,$(ECO_BUILD)/final.v tests/control_reset/control_reset_tb.sv,)
	grep -h "control:" $(ECO_BUILD)/control_sim/sim.log

endif
