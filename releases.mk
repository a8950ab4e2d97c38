# EARLIER RELEASES
# Release 1.2 was a metal-only change on the layout of release 1.1. Since its change was folded into the
# RTL, this tree builds neither the 1.1 layout nor the patch, so 1.2 is rebuilt only at its own commit:
# its own make release-1.2 runs in a git worktree of that commit inside the build folder. Its final DEF is
# the start against which sign-off's frozen check compares the ports, pins, pin order and outline of this
# tree's layout, and it is used only once its digests equal those of the release's run record. A
# mismatch stops the build.
R12_COMMIT = cc7f831
R12_TREE = build/release-1.2
R12_DIGESTS = runs/r12_digests.txt
R12_FINAL = $(R12_TREE)/build/flow-1.2
# The worktree's make must not see this make's variables.
CLEAN_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u LDC_CLK_PERIOD $(MAKE) --no-print-directory

.PHONY: start-1.2 release-1.2

$(R12_TREE)/built.txt:
	rm -rf $(R12_TREE)
	git worktree prune
	git worktree add --detach $(R12_TREE) $(R12_COMMIT)
	$(CLEAN_MAKE) -C $(R12_TREE) release-1.2 THREADS=8 > $(R12_TREE).log 2>&1 || (tail -20 $(R12_TREE).log; exit 1)
	git -C $(R12_TREE) rev-parse HEAD > $@

start-1.2: $(R12_TREE)/built.txt
	cd $(R12_FINAL) && sha256sum ldc_final.def ldc_final.gds > digests.txt
	diff $(R12_DIGESTS) $(R12_FINAL)/digests.txt
	@echo "the 1.2 start gives the release's digests"

release-1.2: start-1.2

# Release 1.3 is the start of release 1.4's frozen check: 1.4 keeps its outline, ports, pin shapes and pin
# order. Its own make eco runs in a worktree of its commit inside the build folder, and its final DEF is
# used only once its DEF and GDS digests equal those of its run record. A mismatch stops the build.
R13_COMMIT = 5d05d2c
R13_TREE = build/release-1.3
R13_DIGESTS = runs/r13_digests.txt
R13_FINAL = $(R13_TREE)/build/flow

.PHONY: start-1.3

$(R13_TREE)/built.txt:
	rm -rf $(R13_TREE)
	git worktree prune
	git worktree add --detach $(R13_TREE) $(R13_COMMIT)
	$(CLEAN_MAKE) -C $(R13_TREE) eco THREADS=8 > $(R13_TREE).log 2>&1 || (tail -20 $(R13_TREE).log; exit 1)
	git -C $(R13_TREE) rev-parse HEAD > $@

start-1.3: $(R13_TREE)/built.txt
	cd $(R13_FINAL) && sha256sum ldc_final.def ldc_final.gds > digests.txt
	diff $(R13_DIGESTS) $(R13_FINAL)/digests.txt
	@echo "the 1.3 start gives the release's digests"
