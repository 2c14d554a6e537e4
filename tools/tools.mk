# ============================================================================
# tools.mk   Command lines of the team's EDA tools
# ============================================================================

SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS     = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,OUT_DIR,LANES)
run_synthesis = SYNTH_TOP=$(TOP) SYNTH_FILES="$(abspath $(RTL_COPY))" SYNTH_LANES=$(2) \
                SYNTH_OUT=$(1) SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_MACROS="$(MACROS)" \
                gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 && tools/check_log.sh $(1)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG)
run_layout = RESULTS_DIR=$(BUILD) laypnr -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equivalence,WORK_DIR,NETLIST). Two proofs: the synthesized
# netlist against the RTL, with the hints of synthesis (its stages and the
# clock gates that it inferred), and the layout netlist, with its
# always-open gates of the second level joined through, against the
# synthesized one, register by register. The join refuses a gate whose
# enable is not a tie-high cell. The checker
# refuses paths through links and inputs in its own folder, so each runs in
# a real folder with the inputs one below
run_equivalence = work=$$(realpath -m $(1)) && rm -rf $$work && mkdir -p $$work/rtl/in $$work/layout/in && \
    gatesyn ref --top $(TOP) -G LANES=$(LANES) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
        $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $$work/rtl/in/findings.txt \
        -o $$work/rtl/in/ref.v $(abspath $(RTL_COPY)) > $$work/rtl/ref.log 2>&1 && \
    python3 tools/strip_ports.py $(abspath $(BUILD)/synth.v) $$work/rtl/in/synth.v $(SCAN_OUTPUTS) && \
    cp $$work/rtl/in/synth.v $$work/layout/in/synth.v && \
    python3 tools/strip_ports.py $(2) $$work/layout/stripped.v $(SCAN_OUTPUTS) && \
    python3 scripts/open_level_gates.py $$work/layout/stripped.v $$work/layout/in/layout.v && \
    cp -r $(BUILD)/synth_hints $$work/rtl/in/hints && \
    tools/equivalence_job.sh rtl $(TOP) "$(CELL_LIB) $(SRAM_LIBS)" > $$work/rtl/job.yaml && \
    tools/equivalence_job.sh layout $(TOP) "$(CELL_LIB) $(SRAM_LIBS)" > $$work/layout/job.yaml && \
    (cd $$work/rtl && eqcheck --config job.yaml > eqcheck.log 2>&1); rtl=$$?; \
    (cd $$work/layout && eqcheck --config job.yaml > eqcheck.log 2>&1); layout=$$?; \
    grep -h "Verdict" $$work/rtl/eqcheck.log $$work/layout/eqcheck.log | cut -c1-200; \
    echo "equivalence: rtl exit $$rtl, layout exit $$layout"; [ $$rtl -eq 0 ] && [ $$layout -eq 0 ]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

run_simulation = poppy sim

CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,$(MACROS),$(SRAM_VIEWS)/verilog/$(macro).v)

# $(call run_netlist_simulation,WORK_DIR,TOP,FILES,OPTIONS). Four states from
# X with the kit's cell models, their specify blocks off; exits 1 on $$error
run_netlist_simulation = mkdir -p $(1) && \
    timeout 1800 poppy sim -nospecify --top $(2) $(4) $(CELL_MODELS) $(3) > $(1)/sim.log 2>&1
