# TSV data router: top-level make file
BUILD ?= build

.PHONY: all ci model sim tile top signoff handoff check-handoff clean

all: tile top

# The landing checks (README: test command)
ci:
	bash scripts/ci.sh

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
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
