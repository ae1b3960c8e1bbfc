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

# Tile bench: spare monitors, up framing check, ring port and FLUSH_COUNT around flush and reset, at
# the least and the largest accepted REMAP_REACH. The last line of each run, other than the
# simulator's own lines that begin with '- ', must be BENCH PASS.
TILE_TB_BUILD := $(TB_BUILD)/tile
TILE_TB_FILES := $(filter rtl/common/% rtl/tile/%,$(TB_RTL)) tb/tdr_tile_tb.sv
TILE_TB_REACHES := 4 8
# one run per entry, its plusargs joined by commas; the entries with +verilator+rand+reset+2 start
# from random register values
TILE_TB_RUNS := \
  +test=spare_flush,+seed=1 \
  +test=spare_flush,+seed=2,+spare=random \
  +test=frame_flush,+seed=1 \
  +test=frame_flush,+seed=2 \
  +test=timing,+seed=1 \
  +test=timing,+seed=2,+stall \
  +test=ring_reset,+seed=1 \
  +test=ring_reset,+seed=2,+verilator+rand+reset+2,+verilator+seed+2 \
  +test=flush_reset,+seed=1 \
  +test=flush_reset,+seed=2,+verilator+rand+reset+2,+verilator+seed+3

# $(call tile_bench_build,OBJ_DIR,REMAP_REACH,FILES)
tile_bench_build = verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tdr_tile_tb \
  -GREMAP_REACH=$(2) -Mdir $(1) $(TB_CELLS) $(3)

# $(call tile_bench_run,BINARY,LOG_DIR): runs the entry in shell variable run, its plusargs in args
# and its output in the file named by log
tile_bench_run = args=$$(echo $$run | tr ',' ' '); \
	  log=$(2)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $(1) $$args > $$log 2>&1

# $(call tile_bench_runs,BINARY,LOG_DIR,RUNS): one line PASS or FAIL a run, and fails if any run fails
tile_bench_runs = failed=0; \
	for run in $(3); do \
	  $(call tile_bench_run,$(1),$(2)); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$args"; \
	  else \
	    echo "FAIL  $$args ($$log)"; \
	    grep "^BENCH FAIL" $$log | head -n 10 | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

.PHONY: sim-tile sim-tile-bad $(addprefix sim-tile-reach-,$(TILE_TB_REACHES))

$(TILE_TB_BUILD)/reach-%/obj/Vtdr_tile_tb: $(TILE_TB_FILES) design.json
	mkdir -p $(TILE_TB_BUILD)/reach-$*
	$(call tile_bench_build,$(TILE_TB_BUILD)/reach-$*/obj,$*,$(TILE_TB_FILES))

$(addprefix sim-tile-reach-,$(TILE_TB_REACHES)): sim-tile-reach-%: $(TILE_TB_BUILD)/reach-%/obj/Vtdr_tile_tb
	@echo "REMAP_REACH $*"; $(call tile_bench_runs,$<,$(TILE_TB_BUILD)/reach-$*,$(TILE_TB_RUNS))

# every run at each reach; all reaches run, and the target fails if any run failed
sim-tile:
	@failed=0; for reach in $(TILE_TB_REACHES); do \
	  $(MAKE) --no-print-directory sim-tile-reach-$$reach || failed=1; \
	done; test $$failed -eq 0

# The FLUSH_COUNT runs on a copy of the RTL whose register of dropped beats is not cleared by the
# tile's reset must fail: the copy lacks one line, and each run must end on its bench's own verdict
# BENCH FAIL after a failure of FLUSH_COUNT (a crash or a run cut short does not count).
TILE_TB_BAD := $(TILE_TB_BUILD)/bad
TILE_TB_BAD_LINE := dropped_beats <= 8'd0;
TILE_TB_BAD_FILES := $(patsubst rtl/tile/tdr_tile.sv,$(TILE_TB_BAD)/tdr_tile.sv,$(TILE_TB_FILES))

$(TILE_TB_BAD)/tdr_tile.sv: rtl/tile/tdr_tile.sv tb/tb.mk
	mkdir -p $(TILE_TB_BAD)
	test $$(grep -c -F "$(TILE_TB_BAD_LINE)" $<) -eq 1
	grep -v -F "$(TILE_TB_BAD_LINE)" $< > $@

$(TILE_TB_BAD)/obj/Vtdr_tile_tb: $(TILE_TB_BAD_FILES) design.json
	mkdir -p $(TILE_TB_BAD)
	$(call tile_bench_build,$(TILE_TB_BAD)/obj,8,$(TILE_TB_BAD_FILES))

sim-tile-bad: $(TILE_TB_BAD)/obj/Vtdr_tile_tb
	@failed=0; \
	for run in $(filter +test=flush_reset%,$(TILE_TB_RUNS)); do \
	  $(call tile_bench_run,$<,$(TILE_TB_BAD)); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL flush_reset: [0-9]* failures$$' && \
	     grep -q '^BENCH FAIL flush_reset cycle [0-9]* FLUSH_COUNT' $$log; then \
	    echo "FAILS, as it must, on the bad copy: $$args"; \
	    grep '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; \
	  else \
	    echo "NOT CAUGHT on the bad copy: $$args ($$log)"; \
	    grep -v '^- ' $$log | tail -n 3 | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
