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

clean:
	rm -rf $(BUILD)/*
