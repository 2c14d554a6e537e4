# ============================================================================
# backend.mk   Clock tree, routing, GDS, views and sign-off
# ============================================================================

BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl
PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_CELLS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach macro,$(MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
GDS_LEFS       := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
VIEWS          := $(BUILD)/views
VIEW_WORK      := $(BUILD)/views_work
SIGNOFF_RUN    ?= $(SIGNOFF_OUT)/hsd
SIGNOFF_ARGS   ?=
# RELEASE=1 applies the release bars, under which nothing may be open
RELEASE        ?= 0
SIGNOFF_BARS   := $(if $(filter 1,$(RELEASE)),--release,)

STAMP_cts          := $(BUILD)/place_detail.stamp flow/cts.tcl $(BACKEND_COMMON)
STAMP_route_global := $(BUILD)/cts.stamp flow/route_global.tcl $(BACKEND_COMMON)
STAMP_route_detail := $(BUILD)/route_global.stamp flow/route_detail.tcl $(BACKEND_COMMON)
STAMP_clock_eco    := $(BUILD)/route_detail.stamp flow/clock_eco.tcl flow/clock_trim.tcl $(BACKEND_COMMON)
STAMP_eco          := $(BUILD)/clock_eco.stamp flow/eco.tcl $(BACKEND_COMMON)
STAMP_eco_spef     := $(BUILD)/eco.stamp flow/eco_spef.tcl $(BACKEND_COMMON)
STAMP_hold_func    := $(BUILD)/eco_spef.stamp flow/hold_fast.tcl $(BACKEND_COMMON)
STAMP_hold_shift   := $(BUILD)/hold_func.stamp flow/hold_fast.tcl $(BACKEND_COMMON)
STAMP_final        := $(BUILD)/hold_shift.stamp flow/final.tcl $(BACKEND_COMMON)
STAMP_final_report := $(BUILD)/final.stamp flow/final_report.tcl flow/final_paths.tcl \
                      flow/path_groups.tcl $(SDC_SHIFT) $(BACKEND_COMMON)

.PHONY: cts route_global route_detail clock-eco eco route final-report gds views check-views check-views-selftest \
        layout-picture layout-pictures signoff signoff-run signoff-checks

# ============================================================================
# Stages
# ============================================================================

cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route_detail: $(BUILD)/route_detail.odb
clock-eco: $(BUILD)/clock_eco.odb
eco: $(BUILD)/eco.odb
route: $(BUILD)/final.odb
final-report: $(BUILD)/reports/history_file.rpt
gds: $(BUILD)/final.gds
views: $(VIEWS)/$(TOP).slow.lib $(VIEWS)/$(TOP).fast.lib $(VIEWS)/$(TOP).func.sdc $(VIEWS)/$(TOP).shift.sdc \
       $(VIEWS)/$(TOP).gds

$(BUILD)/cts.odb: $(BUILD)/cts.stamp $(BUILD)/place_detail.odb
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)
	grep -h "^cts" $(BUILD)/cts.log | grep -v "clknet"

$(BUILD)/route_global.odb: $(BUILD)/route_global.stamp $(BUILD)/cts.odb
	$(call run_layout,flow/route_global.tcl,$(BUILD)/route_global.log)
	grep -h "^Total " $(BUILD)/route_global.log | tail -1 | \
	    awk '{edges = $$NF} END {print "route_global: last global route overflows " edges " gcell edges"; \
	         exit (edges == "" || edges != 0)}'

$(BUILD)/route_detail.odb: $(BUILD)/route_detail.stamp $(BUILD)/route_global.odb
	$(call run_layout,flow/route_detail.tcl,$(BUILD)/route_detail.log)
	grep -h "^route:\|violations" $(BUILD)/route_detail.log | tail -4

# Skew of the routed clk tree, repaired and trimmed
$(BUILD)/clock_eco.odb: $(BUILD)/clock_eco.stamp $(BUILD)/route_detail.odb
	$(call run_layout,flow/clock_eco.tcl,$(BUILD)/clock_eco.log)
	grep -h "^clock_eco:\|violations" $(BUILD)/clock_eco.log | tail -4

$(BUILD)/eco.odb: $(BUILD)/eco.stamp $(BUILD)/clock_eco.odb
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)
	grep -h "^eco:\|violations" $(BUILD)/eco.log | tail -3

# Second ECO on the parasitics of each corner
$(BUILD)/eco_spef.odb: $(BUILD)/eco_spef.stamp $(BUILD)/eco.odb
	$(call run_layout,flow/eco_spef.tcl,$(BUILD)/eco_spef.log)
	grep -h "^eco_spef:\|violations" $(BUILD)/eco_spef.log | tail -3

# Hold at the fast corner alone, in each mode
$(BUILD)/hold_func.odb: $(BUILD)/hold_func.stamp $(BUILD)/eco_spef.odb
	HOLD_MODE=func $(call run_layout,flow/hold_fast.tcl,$(BUILD)/hold_func.log)
	grep -h "^hold_fast:\|violations" $(BUILD)/hold_func.log | tail -4

$(BUILD)/hold_shift.odb: $(BUILD)/hold_shift.stamp $(BUILD)/hold_func.odb
	HOLD_MODE=shift $(call run_layout,flow/hold_fast.tcl,$(BUILD)/hold_shift.log)
	grep -h "^hold_fast:\|violations" $(BUILD)/hold_shift.log | tail -4

# Final database, its checks and setup at both corners
$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/final.stamp $(BUILD)/hold_shift.odb
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log)
	grep -h "^final:\|violations" $(BUILD)/final.log | tail -3

# History file by class, its read paths, the worst paths and the clock
# latency of the final layout on its own extraction
$(BUILD)/reports/history_file.rpt: $(BUILD)/final_report.stamp $(BUILD)/final.odb
	$(call run_layout,flow/final_report.tcl,$(BUILD)/final_report.log)
	FINAL_CORNER=slow $(call run_layout,flow/final_paths.tcl,$(BUILD)/final_paths_slow.log)
	FINAL_CORNER=fast $(call run_layout,flow/final_paths.tcl,$(BUILD)/final_paths_fast.log)
	grep -h "^final_report:\|^final_paths:" $(BUILD)/final_report.log $(BUILD)/final_paths_*.log

# Kit files are read where they lie; nothing of them is copied
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --top $(TOP) --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --out $(BUILD)/final.part.gds > $(BUILD)/gds.log 2>&1 && mv $(BUILD)/final.part.gds $@
	tail -n 1 $(BUILD)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

# Each mode's constraints without the driving cells, which name the slow
# library and which the chip's own drivers replace; the timing models are
# written from the func copy, since a driving cell would be counted into
# every arc
$(VIEW_WORK)/func.sdc: $(SDC_FUNC)
	mkdir -p $(VIEW_WORK)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_WORK)/shift.sdc: $(SDC_SHIFT)
	mkdir -p $(VIEW_WORK)
	grep -v "^set_driving_cell" $< > $@

# One corner a session; the slow session also writes the abstract, the
# netlist and its SPEF, the fast one its own SPEF
$(VIEWS)/$(TOP).%.lib: $(BUILD)/final.odb $(VIEW_WORK)/func.sdc flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/func.sdc $(call run_layout,flow/views.tcl,$(VIEW_WORK)/views_$*.log)

# Constraints of each mode, resolved on the final layout and written out
$(VIEWS)/$(TOP).%.sdc: $(BUILD)/final.odb $(VIEW_WORK)/%.sdc flow/views_sdc.tcl
	mkdir -p $(VIEWS)
	VIEW_MODE=$* VIEW_SDC=$(VIEW_WORK)/$*.sdc VIEW_OUT=$@ \
	    $(call run_layout,flow/views_sdc.tcl,$(VIEW_WORK)/views_sdc_$*.log)
	grep -h "^views_sdc:" $(VIEW_WORK)/views_sdc_$*.log

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The views as handed off: files, constraints and antenna figures
check-views: views
	python3 scripts/check_views.py --views $(VIEWS) --top $(TOP) --netlist $(BUILD)/final.v \
	    $(addprefix --lef ,$(GDS_LEFS))

check-views-selftest:
	python3 scripts/check_views.py --selftest

# ============================================================================
# Flow against sign-off
# ============================================================================

.PHONY: timing-table timing-table-selftest

# The worst path of every endpoint of the final layout, one corner and mode
# a session, beside the last sign-off run's reading: hold in each mode and
# the port setup paths. Only final.odb and its parasitics are read, so any
# final layout serves, that of a metal-only ECO too. The table fails on a
# row more hopeful than sign-off by over 5 ps or more pessimistic by over
# 50 ps, the script's two bounds
timing-table:
	TIMING_MODE=func TIMING_CORNER=slow $(call run_layout,flow/timing_paths.tcl,$(BUILD)/timing_paths_func_slow.log)
	TIMING_MODE=func TIMING_CORNER=fast $(call run_layout,flow/timing_paths.tcl,$(BUILD)/timing_paths_func_fast.log)
	TIMING_MODE=shift TIMING_CORNER=fast $(call run_layout,flow/timing_paths.tcl,$(BUILD)/timing_paths_shift_fast.log)
	grep -h "^timing_paths:" $(BUILD)/timing_paths_func_slow.log $(BUILD)/timing_paths_func_fast.log \
	    $(BUILD)/timing_paths_shift_fast.log
	python3 scripts/timing_table.py --signoff $(SIGNOFF_RUN) \
	    --hold func $(BUILD)/reports/timing_paths_func_fast.tsv --hold shift $(BUILD)/reports/timing_paths_shift_fast.tsv \
	    --setup func $(BUILD)/reports/timing_paths_func_slow.tsv

timing-table-selftest:
	python3 scripts/timing_table.py --selftest

# ============================================================================
# Layout picture
# ============================================================================

layout-picture: $(BUILD)/final.def flow/picture_final.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(BUILD) PICTURE_FILE=runs/layout.png \
	    openroad -exit -no_init flow/picture_final.tcl > $(BUILD)/picture_final.log 2>&1
	ls -l runs/layout.png

# Placement by unit, with the pins and SRAMs and no wires, and the global
# route's use of the tracks, from the guides of its last round. The router
# writes its overflow report only where edges overflow
$(BUILD)/route_global.guide: $(BUILD)/route_global.odb flow/guides.tcl
	$(call run_layout,flow/guides.tcl,$(BUILD)/guides.log)

layout-pictures: $(BUILD)/final.def $(BUILD)/route_global.guide scripts/layout_pictures.py
	python3 scripts/layout_pictures.py --def $(BUILD)/final.def --netlist $(BUILD)/final.v \
	    $(addprefix --lef ,$(GDS_LEFS)) --placement runs/placement.png \
	    --guides $(BUILD)/route_global.guide \
	    $$(test -f $(BUILD)/reports/congestion_repaired.rpt && echo --overflow $(BUILD)/reports/congestion_repaired.rpt) \
	    --regions $(BUILD)/reports/place_regions.txt \
	    --settings flow/settings.tcl --settings flow/route_global.tcl --congestion runs/congestion.png

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command on the level's final layout, then the project's own
# checks of its netlist, reports and views. Both parts run even after the
# first failed.
signoff: gds views final-report
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/hsd.toml --out $(SIGNOFF_RUN) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; \
	    status=$$?; grep -h "FAIL\|SIGNOFF" $(BUILD)/signoff.log | head -80; exit $$status

# Each check runs even after an earlier one failed
signoff-checks: final-report
	status=0; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) control-sim || status=1; \
	python3 scripts/check_backend.py --build $(BUILD) || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# ============================================================================
# Netlist simulations
# ============================================================================

.PHONY: scan-sim scan-sim-selftest scan-sim-unit control-sim control-sim-selftest backend-selftest

scan-sim: $(BUILD)/final.odb
	python3 scripts/scan_shift_sim.py --netlist $(BUILD)/final.v \
	    --chains $(BUILD)/reports/scan_chains.rpt --work $(BUILD)/scan_sim

# A closed gate must cost bits in a chain, not only fail the test enable check
scan-sim-selftest: $(BUILD)/final.odb
	! python3 scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --break-chain \
	    --chains $(BUILD)/reports/scan_chains.rpt --work $(BUILD)/scan_sim_bad
	! python3 scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --close-gate \
	    --chains $(BUILD)/reports/scan_chains.rpt --work $(BUILD)/scan_sim_closed | tee $(BUILD)/scan_sim_closed.log
	grep -q "flops FAILS" $(BUILD)/scan_sim_closed.log

# The simulation and the clock gate's model on a small netlist, which needs
# no layout: eight chains of four flops, five of them behind gates
SCAN_UNIT := tests/scan_shift/gated_chains
scan-sim-unit:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_UNIT).v --chains $(SCAN_UNIT).rpt --work $(BUILD)/scan_unit/good
	! python3 scripts/scan_shift_sim.py --netlist $(SCAN_UNIT).v --chains $(SCAN_UNIT).rpt \
	    --work $(BUILD)/scan_unit/broken --break-chain
	! python3 scripts/scan_shift_sim.py --netlist $(SCAN_UNIT).v --chains $(SCAN_UNIT).rpt \
	    --work $(BUILD)/scan_unit/closed --close-gate | tee $(BUILD)/scan_unit/closed.log
	grep -q "flops FAILS" $(BUILD)/scan_unit/closed.log

control-sim: $(BUILD)/final.odb
	$(call run_netlist_simulation,$(BUILD)/control_sim,control_reset_tb,$(BUILD)/final.v tests/control_reset/control_reset_tb.sv,)
	grep -h "control:" $(BUILD)/control_sim/sim.log

control-sim-selftest: $(BUILD)/final.odb
	if $(call run_netlist_simulation,$(BUILD)/control_sim_bad,control_reset_tb,$(BUILD)/final.v tests/control_reset/control_reset_tb.sv,-DUNKNOWN_OUTPUT); \
	    then exit 1; fi
	grep -h "unknown control output" $(BUILD)/control_sim_bad/sim.log
	if $(call run_netlist_simulation,$(BUILD)/control_sim_bad_gate,control_reset_tb,$(BUILD)/final.v tests/control_reset/control_reset_tb.sv,-DUNKNOWN_GATE); \
	    then exit 1; fi
	grep -h "unknown gate latch" $(BUILD)/control_sim_bad_gate/sim.log

backend-selftest:
	python3 scripts/check_backend.py --selftest
