# Release 1.1's signed layouts, the start of release 1.2's ECO
#
# The RTL on main is release 1.2's, so main's own stages would synthesize it
# and implement both levels anew. The ECO's start is therefore built by
# release 1.1's own flow, from its commit, in a work tree of its own inside the
# build folder (START_DIR/src, whose flow writes START_DIR/src/build), and the
# partition's and the top's layouts after the swap stage are checked against
# the checksums of runs P15 and T17 (flow/start-1.1/layouts.sha256). Nothing
# of main reaches those stages. The thread count is pinned at P15's and T17's,
# since detailed routing repeats exactly only at a fixed count. The stamps of
# release 1.1's flow carry a finished start from one call to the next.

START_COMMIT := 03dd2b62d8e7b600c2445c894955e744d7d867f8
START_DIR := $(FLOW_BUILD)/start-1.1
START_SRC := $(START_DIR)/src
START_BUILD := $(START_SRC)/build
START_THREADS := 14
START_SUMS := flow/start-1.1/layouts.sha256
# Release 1.1's make, with none of this call's settings passed on
START_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_THREADS -u FLOW_BUILD -u PARTITION_FLOW_VIEW_SOURCE \
  make --no-print-directory -C $(START_SRC) THREADS=$(START_THREADS) FLOW_THREADS=$(START_THREADS) FLOW_BUILD=build

START_PARTITION := $(START_BUILD)/fc_partition
START_TOP := $(START_BUILD)/tomah_fc

.PHONY: start-1.1 start-1.1-src start-1.1-partition start-1.1-top
start-1.1: start-1.1-top
	@cd $(START_BUILD) && sha256sum --strict -c $(CURDIR)/$(START_SUMS) > ../../checksums.txt 2>&1 \
	  || { cat ../../checksums.txt; echo "start: the rebuilt layouts differ from P15's and T17's"; exit 1; }
	@sed 's/^/start: /' $(START_DIR)/checksums.txt
	@echo "start: release 1.1's layouts at $(START_COMMIT) equal P15's and T17's"

# The work tree at release 1.1's commit; the call stops when the checkout lacks it
start-1.1-src:
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null \
	  || { echo "start: release 1.1's commit $(START_COMMIT) is not in this checkout; fetch the full history (git fetch --unshallow) and call again"; exit 1; }
	@if [ -d $(START_SRC) ] && [ "$$(git -C $(START_SRC) rev-parse HEAD 2>/dev/null)" = $(START_COMMIT) ] \
	    && git -C $(START_SRC) diff --quiet HEAD; then \
	  echo "start: work tree $(START_SRC) at $(START_COMMIT)"; \
	else \
	  rm -rf $(START_SRC); git worktree prune; mkdir -p $(START_DIR); \
	  git worktree add --detach $(START_SRC) $(START_COMMIT) > /dev/null 2>&1 \
	    || { echo "start: git worktree add $(START_SRC) $(START_COMMIT) failed"; exit 1; }; \
	  echo "start: work tree $(START_SRC) made at $(START_COMMIT)"; \
	fi

# The partition through the swap stage and both sets of its views, which the
# top's stages read, as in release 1.1's make signoff
start-1.1-partition: start-1.1-src
	$(START_MAKE) fc_partition-swap
	$(START_MAKE) -j 3 fc_partition-flow-views
	$(START_MAKE) -j 3 fc_partition-views

start-1.1-top: start-1.1-partition
	$(START_MAKE) tomah_fc-swap
