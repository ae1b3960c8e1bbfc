# Testbench: the bench through the sign-off command, single runs, the four-state reset check and the
# tile bench

TB_BUILD := $(BUILD)/tb
TB_JOBS := 3

ifeq ($(origin four_state_sim),undefined)
include tools/sim.mk
endif

TB_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the kit's cell models, for the cells that the RTL instantiates behind its wrappers
TB_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: sim xcheck xcheck-bad

# every run, as sign-off judges it
sim:
	signoff run signoff/tdr_top.toml --only design,bench --out $(TB_BUILD)/signoff

# one run by name (make sim-workload), built as sign-off builds the bench
$(TB_BUILD)/obj/Vtdr_tb: $(TB_FILES) design.json
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tdr_tb \
	  -Mdir $(TB_BUILD)/obj $(TB_CELLS) $(TB_FILES)

sim-%: $(TB_BUILD)/obj/Vtdr_tb
	$< $$(python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  print(next(r for r in runs if r.split()[0] == "+test=$*"))') +period_ns=0.889

# no control output unknown after each reset, in four states
$(TB_BUILD)/xcheck.f: design.json tb/tdr_reset_xcheck_tb.sv tb/tb.mk
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_CELLS) $(TB_RTL) tb/tdr_reset_xcheck_tb.sv > $@

xcheck: $(TB_BUILD)/xcheck.f
	$(call four_state_sim,$<,tdr_reset_xcheck_tb,)

# the same check with the resets left out must fail
xcheck-bad: $(TB_BUILD)/xcheck.f
	! $(call four_state_sim,$<,tdr_reset_xcheck_tb,+skip_reset)

# Tile bench: spare monitors, up framing check and ring port around flush and reset. The last line of
# each run, other than the simulator's own lines that begin with '- ', must be BENCH PASS.
TILE_TB_BUILD := $(TB_BUILD)/tile
TILE_TB_FILES := $(filter rtl/common/% rtl/tile/%,$(TB_RTL)) tb/tdr_tile_tb.sv
# one run per entry, its plusargs joined by commas; the last starts from random register values
TILE_TB_RUNS := \
  +test=spare_flush,+seed=1 \
  +test=spare_flush,+seed=2,+spare=random \
  +test=frame_flush,+seed=1 \
  +test=frame_flush,+seed=2 \
  +test=timing,+seed=1 \
  +test=timing,+seed=2,+stall \
  +test=ring_reset,+seed=1 \
  +test=ring_reset,+seed=2,+verilator+rand+reset+2,+verilator+seed+2

.PHONY: sim-tile

$(TILE_TB_BUILD)/obj/Vtdr_tile_tb: $(TILE_TB_FILES) design.json
	mkdir -p $(TILE_TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tdr_tile_tb \
	  -Mdir $(TILE_TB_BUILD)/obj $(TB_CELLS) $(TILE_TB_FILES)

sim-tile: $(TILE_TB_BUILD)/obj/Vtdr_tile_tb
	@failed=0; \
	for run in $(TILE_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(TILE_TB_BUILD)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $< $$args > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$args"; \
	  else \
	    echo "FAIL  $$args ($$log)"; \
	    grep "^BENCH FAIL" $$log | head -n 10 | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
