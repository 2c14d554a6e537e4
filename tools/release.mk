# ============================================================================
# release.mk   Equivalence of the head's RTL with release 3.0's
# ============================================================================

# Kept apart from tools.mk, whose content the flow's stages hash. Release
# 3.0's RTL is the RTL of its commit, read from the repository's history,
# so this does not run in CI.

RELEASE_BASE    := d1d4e64
RELEASE_WORK    ?= build/equiv_release
RELEASE_OPEN    := tests/formal/hsd_clock_gate_open.v

.PHONY: equivalence-release

# One difference is intended: the ID register of release 3.0's copy takes
# the head's BLOCK_ID, and that edit must change exactly one line. Both
# copies read every hsd_clock_gate as always open, and that wrapper must be
# the one file in which each differs from its own RTL.
equivalence-release:
	work=$$(realpath -m $(RELEASE_WORK)) && rm -rf $$work && mkdir -p $$work/old_rtl $$work/old_open $$work/head_rtl $$work/head_open && \
	old_files=$$(git show $(RELEASE_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') && \
	for file in $$old_files; do git show $(RELEASE_BASE):$$file > $$work/old_rtl/$$(basename $$file); done && \
	cp $$work/old_rtl/*.v $$work/old_open/ && \
	block_id=$$(grep -oE "BLOCK_ID +=  *32'h[0-9A-Fa-f_]+" rtl/hsd_regbank.v | grep -oE "32'h[0-9A-Fa-f_]+") && \
	sed -i -E "s/(localparam +\[31:0\] +BLOCK_ID +=  *)32'h[0-9A-Fa-f_]+;/\1$$block_id;/" $$work/old_open/hsd_regbank.v && \
	test "$$(diff $$work/old_rtl/hsd_regbank.v $$work/old_open/hsd_regbank.v | grep -c '^[<>]')" -eq 2 && \
	cp $(RELEASE_OPEN) $$work/old_open/hsd_clock_gate.v && \
	test "$$(diff -rq $$work/old_rtl $$work/old_open | tee $$work/old_open.diff | wc -l)" -eq 2 && \
	grep -q "hsd_clock_gate.v differ" $$work/old_open.diff && \
	cp $(RTL_FILES) $$work/head_rtl/ && cp $(RTL_FILES) $$work/head_open/ && \
	cp $(RELEASE_OPEN) $$work/head_open/hsd_clock_gate.v && \
	test "$$(diff -rq $$work/head_rtl $$work/head_open | tee $$work/head_open.diff | wc -l)" -eq 1 && \
	grep -q "hsd_clock_gate.v differ" $$work/head_open.diff && \
	echo "equivalence-release: $(RELEASE_BASE) with BLOCK_ID = $$block_id, against rtl/ on $$(git rev-parse --short HEAD), both with open clock gates" && \
	RELEASE_TOP=$(TOP) RELEASE_LANES=$(LANES) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIBS)" \
	    tools/equivalence_release.sh $$work/old_open $$work/head_open $$work
