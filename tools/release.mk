# ============================================================================
# release.mk   Equivalence of the head's RTL with release 2.1's
# ============================================================================

# Kept apart from tools.mk, whose content the flow's stages hash. Release
# 2.1's RTL is the RTL of its commit with the ECO 2 patches applied, built
# in a detached worktree that is removed afterwards. It needs the history
# of the repository, so it does not run in CI.

RELEASE_BASE    := 9f58b64
RELEASE_WORK    ?= build/equiv_release
RELEASE_OPEN    := tests/formal/hsd_clock_gate_open.v

.PHONY: equivalence-release

# Two differences are intended. The ID register of release 2.1's copy takes
# the head's BLOCK_ID, and the edit must change exactly one line. The head's
# copy reads every hsd_clock_gate as always open, and that wrapper must be
# the one file in which it differs from the head's RTL. The old commit's
# make runs without the caller's flags and variables.
equivalence-release:
	work=$$(realpath -m $(RELEASE_WORK)) && mkdir -p $$work && \
	parent=$$(mktemp -d /tmp/hsd_release.XXXXXX) && tree=$$parent/rel21 && \
	trap "git worktree remove --force $$tree; rmdir $$parent" EXIT && \
	git worktree add --detach $$tree $(RELEASE_BASE) > $$work/worktree.log 2>&1 && \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $$tree --no-print-directory eco-src ECO_BUILD=$$work/rel21_eco > $$work/eco_src.log 2>&1 && \
	rm -rf $$work/rel21_rtl && cp -r $$work/rel21_eco/src/rtl $$work/rel21_rtl && \
	block_id=$$(grep -oE "BLOCK_ID +=  *32'h[0-9A-Fa-f_]+" rtl/hsd_regbank.v | grep -oE "32'h[0-9A-Fa-f_]+") && \
	sed -i -E "s/(localparam +\[31:0\] +BLOCK_ID +=  *)32'h[0-9A-Fa-f_]+;/\1$$block_id;/" \
	    $$work/rel21_rtl/hsd_regbank.v && \
	test "$$(diff -r $$work/rel21_eco/src/rtl $$work/rel21_rtl | grep -c '^[<>]')" -eq 2 && \
	rm -rf $$work/head_rtl $$work/head_open && mkdir -p $$work/head_rtl $$work/head_open && \
	cp $(RTL_FILES) $$work/head_rtl/ && cp $(RTL_FILES) $$work/head_open/ && \
	cp $(RELEASE_OPEN) $$work/head_open/hsd_clock_gate.v && \
	test "$$(diff -rq $$work/head_rtl $$work/head_open | tee $$work/head_open.diff | wc -l)" -eq 1 && \
	grep -q "hsd_clock_gate.v differ" $$work/head_open.diff && \
	echo "equivalence-release: $(RELEASE_BASE) with BLOCK_ID = $$block_id, against rtl/ on $$(git rev-parse --short HEAD) with open clock gates" && \
	RELEASE_TOP=$(TOP) RELEASE_LANES=$(LANES) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIBS)" \
	    tools/equivalence_release.sh $$work/rel21_rtl $$work/head_open $$work
