# TSV data router: top-level make file
BUILD ?= build

.PHONY: all ci model sim tile top signoff handoff check-handoff clean help

all: tile top

# The landing checks (README: test command)
ci:
	bash scripts/ci.sh

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/common/common.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
-include scripts/scripts.mk

# Every level from a clean checkout to GDS, then the sign-off command and the project's own checks.
# Each step runs even when one before it fails, so that one call gives every result; the target fails
# if any of them did. Each run writes its figures to runs/signoff.csv. The top's run takes four
# threads, which keeps its checks within the machine's memory (runs/top_closure.rst).
SIGNOFF_FAILED = $(BUILD)/signoff.failed
signoff:
	mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) tile-final tile-views tile-eco
	signoff run signoff/tdr_tile.toml -j 8 --record || echo tdr_tile >> $(SIGNOFF_FAILED)
	$(MAKE) top-final
	signoff run signoff/tdr_top.toml -j 4 --record || echo tdr_top >> $(SIGNOFF_FAILED)
	$(MAKE) -k check-scripts || echo check-scripts >> $(SIGNOFF_FAILED)
	@if test -e $(SIGNOFF_FAILED); then echo "failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi

# Hand-off views of both levels from the final layouts as they stand, and their read-back. The file
# is a make of its own, so that a missing layout stops it and none is rebuilt.
handoff check-handoff:
	$(MAKE) --no-print-directory -f flow/handoff/handoff.mk BUILD=$(BUILD) $@

clean:
	rm -rf $(BUILD)/*

help:
	@echo "make ci                  landing checks: sign-off's function checks at both levels, the tile's flow to"
	@echo "                         placement with equivalence and early sign-off, the top's synthesis, reset check,"
	@echo "                         tile bench"
	@echo "make sim-tile            tile bench at REMAP_REACH 4 and 8: monitors and framing around a flush, ring port"
	@echo "                         in reset, FLUSH_COUNT across a reset"
	@echo "make sim-tile-bad        the tile bench's FLUSH_COUNT runs must fail on RTL whose dropped-beat register"
	@echo "                         is not cleared by reset"
	@echo "make model               ordering models of both directions"
	@echo "make tile-eco            tile: synthesis, layout, hold ECO, GDS and views (build/tile/eco), scan_en in shift"
	@echo "make top-final           top on the tile's views: layout, ECO, trims, rerouted stretches, final DEF and GDS,"
	@echo "                         scan_en in shift"
	@echo "make signoff             every level from synthesis, the sign-off command at both levels with --record,"
	@echo "                         then the project's checks (make check-scripts); fails if any step did"
	@echo "make check-scripts       SLVT share, combined drop, clock levels, flat timing, scan shift, reset check"
	@echo "make handoff             hand-off views of both levels into build/handoff, then their read-back"
	@echo "make ir-handoff          drop per tile and rail at 1.25 times the workload's power, with the drop map"
	@echo "make report-pins         die, core, tile places and pin groups from the final DEFs"
	@echo "make report-insertion-delay  clock insertion delay at SS, TT and FF from the top's sign-off run"
	@echo "make report-worst-paths  worst setup and hold paths of the top's sign-off run"
