# TSV data router: top-level make file
BUILD ?= build

.PHONY: all ci model sim tile top signoff clean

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

# Every level from a clean checkout to GDS, then the sign-off command and the project's own checks
signoff:
	$(MAKE) tile-final tile-views tile-eco
	signoff run signoff/tdr_tile.toml -j 8
	$(MAKE) top-final
	signoff run signoff/tdr_top.toml -j 8
	$(MAKE) check-scripts

clean:
	rm -rf $(BUILD)/*
