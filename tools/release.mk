# ============================================================================
# release.mk   Equivalence of release 2.0's RTL with release 1.1's
# ============================================================================

# Kept apart from tools.mk, whose content the frozen flow's stages hash.
# Release 1.1's RTL is the frozen RTL of its commit with the ECO patches
# applied, built in a detached worktree that is removed afterwards. It needs
# the history of the repository, so it does not run in CI.

RELEASE_BASE    := 9bdfda1
RELEASE_WORK    ?= build/equiv_release

.PHONY: equivalence-release

# The ID register is the one intended difference: release 1.1's copy takes
# the checkout's BLOCK_ID, and the edit must change exactly one line. The
# old commit's make runs without the caller's flags and variables.
equivalence-release:
	work=$$(realpath -m $(RELEASE_WORK)) && mkdir -p $$work && \
	parent=$$(mktemp -d /tmp/hsd_release.XXXXXX) && tree=$$parent/rel11 && \
	trap "git worktree remove --force $$tree; rmdir $$parent" EXIT && \
	git worktree add --detach $$tree $(RELEASE_BASE) > $$work/worktree.log 2>&1 && \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $$tree --no-print-directory eco-src ECO_BUILD=$$work/rel11_eco > $$work/eco_src.log 2>&1 && \
	rm -rf $$work/rel11_rtl && cp -r $$work/rel11_eco/src/rtl $$work/rel11_rtl && \
	block_id=$$(grep -oE "BLOCK_ID +=  *32'h[0-9A-Fa-f_]+" rtl/hsd_regbank.v | grep -oE "32'h[0-9A-Fa-f_]+") && \
	sed -i -E "s/(localparam +\[31:0\] +BLOCK_ID +=  *)32'h[0-9A-Fa-f_]+;/\1$$block_id;/" \
	    $$work/rel11_rtl/hsd_regbank.v && \
	test "$$(diff -r $$work/rel11_eco/src/rtl $$work/rel11_rtl | grep -c '^[<>]')" -eq 2 && \
	echo "equivalence-release: $(RELEASE_BASE) with BLOCK_ID = $$block_id, against rtl/ on $$(git rev-parse --short HEAD)" && \
	SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_MACROS="$(MACROS)" \
	    EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIBS)" \
	    tools/equivalence_release.sh $$work/rel11_rtl rtl $$work
