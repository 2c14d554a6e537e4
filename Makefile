# ============================================================================
# Makefile   Synthesis, layout flow and checks of the hsd level
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

TOP          := hsd_top
LANES        ?= 3
BUILD        ?= build/hsd
SIGNOFF_OUT  ?= build/signoff
PYTHON_EXE   ?= python3
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC     := constraints/hsd_func.sdc
SDC_SHIFT    := constraints/hsd_shift.sdc
MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_OUTPUTS := scan_out
FLOW_COMMON  := flow/settings.tcl flow/common.tcl tools/tools.mk tools/layout_hooks.tcl

# Synthesis and the equivalence check read one copy of the RTL, taken when
# synthesis starts, since the sources can change while the flow runs
RTL_COPY     := $(addprefix $(BUILD)/rtl/,$(notdir $(RTL_FILES)))
PLACED       ?= $(lastword $(wildcard $(BUILD)/place_global.def $(BUILD)/place_detail.def))

export OMP_NUM_THREADS := 4
export TMPDIR          := /tmp

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place gate-levels reset-tree spares stitch detail paths ir pictures early equivalence \
        check-floorplan check-floorplan-selftest check-flow-selftest check-reset-crossing check-reset-crossing-selftest \
        test ci clean FORCE

all: detail

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes: each stamp
# holds their hashes and is rewritten only when these differ
STAMP_synth       := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
STAMP_floorplan   := $(BUILD)/synth.stamp flow/floorplan.tcl $(FLOW_COMMON)
STAMP_scan_swap   := $(BUILD)/floorplan.stamp flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_pdn         := $(BUILD)/scan_swap.stamp flow/pdn.tcl $(FLOW_COMMON)
STAMP_place_global := $(BUILD)/pdn.stamp flow/place_global.tcl $(FLOW_COMMON)
STAMP_gate_levels := $(BUILD)/place_global.stamp flow/gate_levels.tcl $(FLOW_COMMON)
STAMP_reset_tree  := $(BUILD)/gate_levels.stamp flow/reset_tree.tcl $(FLOW_COMMON)
STAMP_spares      := $(BUILD)/reset_tree.stamp flow/spares.tcl $(FLOW_COMMON)
STAMP_scan_stitch := $(BUILD)/spares.stamp flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_place_detail := $(BUILD)/scan_stitch.stamp flow/place_detail.tcl $(FLOW_COMMON)

.SECONDEXPANSION:
$(BUILD)/%.stamp: $$(STAMP_$$*) FORCE | $(BUILD)
	@{ echo "LANES=$(LANES)"; sha256sum $(STAMP_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD):
	mkdir -p $@

# ============================================================================
# Stages
# ============================================================================

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan_swap.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place_global.odb
gate-levels: $(BUILD)/gate_levels.odb
reset-tree: $(BUILD)/reset_tree.odb
spares: $(BUILD)/spares.odb
stitch: $(BUILD)/scan_stitch.odb
detail: $(BUILD)/place_detail.odb

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth_stages $(BUILD)/synth_hints $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(RTL_FILES) $(BUILD)/rtl/
	$(call run_synthesis,$(abspath $(BUILD)),$(LANES))
	grep -h "FLOW-040" $(BUILD)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/synth.v
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
	grep -h "^floorplan:" $(BUILD)/floorplan.log | head -3

$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.stamp $(BUILD)/floorplan.odb
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/scan_swap.log)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp $(BUILD)/scan_swap.odb
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn.log)

$(BUILD)/place_global.odb: $(BUILD)/place_global.stamp $(BUILD)/pdn.odb
	$(call run_layout,flow/place_global.tcl,$(BUILD)/place_global.log)
	grep -h "^worst slack\|^tns" $(BUILD)/place_global.log

$(BUILD)/gate_levels.odb: $(BUILD)/gate_levels.stamp $(BUILD)/place_global.odb
	$(call run_layout,flow/gate_levels.tcl,$(BUILD)/gate_levels.log)
	grep -h "^gate_levels:" $(BUILD)/gate_levels.log

$(BUILD)/reset_tree.odb: $(BUILD)/reset_tree.stamp $(BUILD)/gate_levels.odb
	$(call run_layout,flow/reset_tree.tcl,$(BUILD)/reset_tree.log)
	grep -h "^reset_tree:" $(BUILD)/reset_tree.log

$(BUILD)/spares.odb: $(BUILD)/spares.stamp $(BUILD)/reset_tree.odb
	$(call run_layout,flow/spares.tcl,$(BUILD)/spares.log)
	grep -h "^spares:" $(BUILD)/spares.log

$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.stamp $(BUILD)/spares.odb
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/scan_stitch.log)

$(BUILD)/place_detail.odb: $(BUILD)/place_detail.stamp $(BUILD)/scan_stitch.odb
	$(call run_layout,flow/place_detail.tcl,$(BUILD)/place_detail.log)
	grep -h "^worst slack\|^tns" $(BUILD)/place_detail.log

# ============================================================================
# Reports and pictures
# ============================================================================

paths: $(BUILD)/place_detail.odb
	$(call run_layout,flow/report_paths.tcl,$(BUILD)/report_paths.log)
	cat $(BUILD)/reports/path_groups.rpt

ir: $(BUILD)/place_detail.odb
	$(call run_layout,flow/report_ir.tcl,$(BUILD)/report_ir.log)
	grep -h "Percentage drop" $(BUILD)/report_ir.log

pictures: $(BUILD)/place_global.png $(BUILD)/place_detail.png

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(BUILD) PICTURE_STAGE=$* \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1

# ============================================================================
# Checks
# ============================================================================

# Checks of a placed layout rebuild it first where its inputs changed, so
# that they never judge a layout older than the RTL
early: $(PLACED:.def=.odb)
	test -n "$(PLACED)"
	signoff run signoff/hsd.toml --early $(PLACED) --out $(SIGNOFF_OUT)/hsd.early

equivalence: $(PLACED:.def=.odb)
	test -n "$(PLACED)"
	$(call run_equivalence,$(BUILD)/equivalence,$(abspath $(PLACED:.def=.v)))

check-floorplan: $(PLACED:.def=.odb)
	test -n "$(PLACED)"
	python3 scripts/check_floorplan.py --def $(PLACED) --settings flow/settings.tcl \
	    $(if $(findstring place_detail,$(PLACED)),--chains,)

check-floorplan-selftest:
	python3 scripts/check_floorplan.py --selftest tests/floorplan_bad

# Each bad input must stop its check with the check's own message
check-flow-selftest: $(BUILD)/pdn.odb
	! REPORTS_DIR=$(BUILD)/selftest $(call run_layout,tests/flow_checks/bad_macro.tcl,$(BUILD)/bad_macro.log)
	grep -q "is turned to R180" $(BUILD)/bad_macro.log
	! REPORTS_DIR=$(BUILD)/selftest $(call run_layout,tests/flow_checks/bad_supply.tcl,$(BUILD)/bad_supply.log)
	grep -q "supply pins unconnected" $(BUILD)/bad_supply.log
	! REPORTS_DIR=$(BUILD)/selftest $(call run_layout,tests/flow_checks/bad_constraint.tcl,$(BUILD)/bad_constraint.log)
	grep -q "constraints leave 1 gaps" $(BUILD)/bad_constraint.log
	printf '[WARNING STA-0366] port %s not found.\n' nothing > $(BUILD)/bad_log.txt
	! tools/check_log.sh $(BUILD)/bad_log.txt
	@echo "flow checks: 4 bad inputs refused"

# Reset crossings
RESET_WORK            ?= build/reset_crossing
RESET_FAULT           := tests/faults/reset_crossing_clear.patch
RESET_FAULT_REGISTERS := u_decoder.done u_decoder.error u_decoder.error_cause u_decoder.error_word \
                         u_decoder.error_step u_decoder.u_window.words_read u_regbank.address_held \
                         u_regbank.data_held u_regbank.pass_running
reset_crossing = python3 scripts/check_reset_crossing.py --work $(1) --lanes $(LANES) --libs "$(SRAM_LIBS)" $(2)

check-reset-crossing:
	$(call reset_crossing,$(RESET_WORK)/head,$(RTL_FILES))

# The planted fault gives every register of RESET_FAULT_REGISTERS an
# asynchronous clear by its reset, and the check must name each one
check-reset-crossing-selftest:
	python3 scripts/check_reset_crossing.py --selftest --work $(RESET_WORK)/selftest
	rm -rf $(RESET_WORK)/fault_src
	mkdir -p $(RESET_WORK)/fault_src
	cp --parents $(RTL_FILES) $(RESET_WORK)/fault_src/
	patch -d $(RESET_WORK)/fault_src -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $(RESET_FAULT)
	if $(call reset_crossing,$(RESET_WORK)/fault,$(addprefix $(RESET_WORK)/fault_src/,$(RTL_FILES))) \
	    > $(RESET_WORK)/fault.log 2>&1; then cat $(RESET_WORK)/fault.log; exit 1; fi
	grep -h "FAIL" $(RESET_WORK)/fault.log
	for register in $(RESET_FAULT_REGISTERS); do \
	    grep -q "^reset_crossing:     $$register (r[a-z_]*) -> " $(RESET_WORK)/fault.log || \
	        { echo "reset crossing: $$register not listed"; exit 1; }; \
	done
	@echo "reset crossing: the planted fault's $(words $(RESET_FAULT_REGISTERS)) registers were listed"

test:
	scripts/run_tests.sh

ci: test

clean:
	rm -rf $(BUILD)

FORCE:
include flow/backend.mk
include tools/release.mk
include tools/gate_proofs.mk
