# ============================================================================
# eco_tools.mk   Command lines of the team's tools for ECO stages
# ============================================================================

# Kept apart from tools.mk, whose content the frozen flow's stages hash

# $(call run_layout_at,RESULTS_DIR,SCRIPT,LOG), for a build folder of its own
run_layout_at = RESULTS_DIR=$(1) laypnr -exit $(2) > $(3) 2>&1 && tools/check_log.sh $(3)
