# The project's own sign-off scripts, for what the sign-off command does not measure

-include tools/scripts.mk

SCRIPTS_BUILD := $(BUILD)/scripts
SCRIPTS_THREADS := 2
TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# Final files of each level, as its sign-off run leaves them
TILE_RUN ?= $(BUILD)/signoff/tdr_tile
TOP_RUN ?= $(BUILD)/signoff/tdr_top
TILE_FINAL_DEF ?= $(BUILD)/tile/eco/tdr_tile.def
TOP_FINAL_DEF ?= $(BUILD)/top/final/tdr_top.def
TILE_FINAL_NETLIST ?= $(TILE_RUN)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_RUN)/layout/final.v
# The tile views that the top was built on; tile.mk's TILE_VIEWS names the views before its hold ECO
CHECK_TILE_VIEWS ?= $(BUILD)/tile/eco/views

# Kit views by corner
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call kit_libs,CORNER)
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
tile_view = $(CHECK_TILE_VIEWS)/tdr_tile_$(if $(filter SS,$(1)),slow,fast).lib

.PHONY: check-scripts check-slvt check-ir-combined check-clock-levels check-flat-timing check-scan-shift \
  check-scan-shift-tile check-scan-shift-top
check-scripts: check-slvt check-ir-combined check-clock-levels check-flat-timing check-scan-shift xcheck

# Runs a check, keeps its log and fails with it
# $(call logged,LOG,COMMAND)
logged = mkdir -p $(dir $(1)) && ( $(2) ) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

# SLVT share, per level and over the router
SLVT_LIMIT_PCT := 28
SLVT_TILE ?= $(TILE_FINAL_DEF)
SLVT_TOP ?= $(TOP_FINAL_DEF)
check-slvt:
	@$(call logged,$(SCRIPTS_BUILD)/slvt.log,python3 scripts/check_slvt.py --limit $(SLVT_LIMIT_PCT) \
	  tdr_tile=$(SLVT_TILE) tdr_top=$(SLVT_TOP) --router tdr_top)

# Static drop of both levels added at each tile. The limit applies at 1.25 times the workload's power,
# and each level's run analyses the workload itself at the typical corner's 0.7 V.
IR_LIMIT_PCT := 3
IR_POWER_SCALE := 1.25
IR_SUPPLY_V := 0.7
# The top's run must have drawn each tile's own power, which it takes only from a passing run of the tile.
IR_TOP ?= $(TOP_RUN)/ir
IR_TILE ?= $(TILE_RUN)/ir
IR_TOP_REPORT ?= $(TOP_RUN)/report.json
IR_TILE_REPORT ?= $(TILE_RUN)/report.json
check-ir-combined:
	@$(call logged,$(SCRIPTS_BUILD)/ir_combined.log,python3 scripts/check_ir_combined.py \
	  --top-ir $(IR_TOP) --tile-ir $(IR_TILE) --rail VDD=power --rail VSS=ground --tiles $(TILES) \
	  --supply $(IR_SUPPLY_V) --scale $(IR_POWER_SCALE) --limit $(IR_LIMIT_PCT) \
	  --top-report $(IR_TOP_REPORT) --tile-report $(IR_TILE_REPORT))

# Hand-off record of the static drop (runs/ir_handoff.rst): the combined drop above, then each level's
# workload, power and drop, the bump plan and a map of the top's drop, all read from the two sign-off
# runs. It is a report, not a check of its own, and runs outside check-scripts.
IR_HANDOFF_BUILD := $(SCRIPTS_BUILD)/ir_handoff
IR_MAP_TOP_MV := 12
.PHONY: ir-handoff
ir-handoff: check-ir-combined
	@$(call logged,$(IR_HANDOFF_BUILD)/runs.log,python3 scripts/ir_handoff.py \
	  --run tdr_tile=$(TILE_RUN) --run tdr_top=$(TOP_RUN) --sources flow/top/power_sources.toml \
	  --def $(TOP_RUN)/layout/final.def --pitch $(TOP_BUMP_PITCH_UM) --pad $(TOP_BUMP_PAD_UM))
	@$(call logged,$(IR_HANDOFF_BUILD)/map.log,python3 scripts/ir_map.py --top-ir $(IR_TOP) \
	  --def $(TOP_RUN)/layout/final.def --block tdr_tile=$(TILE_RUN)/layout/final.def \
	  --sources flow/top/power_sources.toml --rail VDD=power --rail VSS=ground --supply $(IR_SUPPLY_V) \
	  --top-mv $(IR_MAP_TOP_MV) --out $(IR_HANDOFF_BUILD)/top_drop.png)

# Clock arrival at the tiles' registers, from the top's arrival at each clock pin and the tile's own tree.
# The specification sets no limit across levels, so the spread of mean arrivals is held to 5% of the
# period, the window that sign-off gives registers on port paths within one level of this kit.
CLOCK_LEVELS_LIMIT_PS := 44
CLOCK_CORNERS := SS FF
CLOCK_BUILD := $(SCRIPTS_BUILD)/clock_levels
CLOCK_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
CLOCK_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
CLOCK_TILE_SPEF ?= $(TILE_RUN)/parasitics/CORNER.spef
CLOCK_TOP_SPEF ?= $(TOP_RUN)/parasitics/CORNER.spef
CLOCK_TILE_SDC ?= constraints/tdr_tile_func.sdc
CLOCK_TOP_SDC ?= constraints/tdr_top_func.sdc
check-clock-levels:
	@mkdir -p $(CLOCK_BUILD)
	@for corner in $(CLOCK_CORNERS); do \
	  ARRIVAL_TOP=tdr_tile ARRIVAL_CLOCK=clk ARRIVAL_MODE=func ARRIVAL_CORNER=$$corner \
	  ARRIVAL_LEFS="$(KIT_LEFS)" ARRIVAL_LIBS="$(call kit_libs,$${corner})" ARRIVAL_NETLIST=$(CLOCK_TILE_NETLIST) \
	  ARRIVAL_SPEF=$(subst CORNER,$${corner},$(CLOCK_TILE_SPEF)) ARRIVAL_SDC=$(CLOCK_TILE_SDC) \
	  ARRIVAL_OUT=$(CLOCK_BUILD)/tile_$$corner.tsv \
	    $(call layout_script,scripts/clock_arrivals.tcl,$(CLOCK_BUILD)/tile_$$corner.log,$(SCRIPTS_THREADS)) \
	    || { tail -3 $(CLOCK_BUILD)/tile_$$corner.log; exit 1; }; \
	  ARRIVAL_TOP=tdr_top ARRIVAL_CLOCK=clk ARRIVAL_MODE=func ARRIVAL_CORNER=$$corner \
	  ARRIVAL_LEFS="$(KIT_LEFS) $(CHECK_TILE_VIEWS)/tdr_tile.lef" \
	  ARRIVAL_LIBS="$(call kit_libs,$${corner}) $(CHECK_TILE_VIEWS)/tdr_tile_$$(test $$corner = SS && echo slow || echo fast).lib" \
	  ARRIVAL_NETLIST=$(CLOCK_TOP_NETLIST) ARRIVAL_SPEF=$(subst CORNER,$${corner},$(CLOCK_TOP_SPEF)) \
	  ARRIVAL_SDC=$(CLOCK_TOP_SDC) ARRIVAL_BLOCK_PINS="$(addsuffix /clk,$(TILES))" ARRIVAL_OUT=$(CLOCK_BUILD)/top_$$corner.tsv \
	    $(call layout_script,scripts/clock_arrivals.tcl,$(CLOCK_BUILD)/top_$$corner.log,$(SCRIPTS_THREADS)) \
	    || { tail -3 $(CLOCK_BUILD)/top_$$corner.log; exit 1; }; \
	done
	@$(call logged,$(CLOCK_BUILD)/check.log,python3 scripts/check_clock_levels.py --limit $(CLOCK_LEVELS_LIMIT_PS) \
	  --tiles $(addsuffix /clk,$(TILES)) \
	  $(foreach corner,$(CLOCK_CORNERS),--corner $(corner) $(CLOCK_BUILD)/top_$(corner).tsv $(CLOCK_BUILD)/tile_$(corner).tsv))

# Die, core, tile places and pins of both levels from their final DEFs, for the integration notes
PINS_BUILD := $(SCRIPTS_BUILD)/pins
.PHONY: report-pins
report-pins:
	@$(call logged,$(PINS_BUILD)/tdr_top.txt,python3 scripts/pin_summary.py --block tdr_tile $(TOP_FINAL_DEF))
	@$(call logged,$(PINS_BUILD)/tdr_tile.txt,python3 scripts/pin_summary.py $(TILE_FINAL_DEF))

# Insertion delay from the clk port to the tiles' registers, the top's own and clk_axi_out, at each
# corner, for the integration notes. It reads the top's run as sign-off does, but without the derates,
# because each tile's own insertion comes from its Liberty's clock tree tables, which leave them out.
# A report, not a check.
INSERTION_BUILD := $(SCRIPTS_BUILD)/insertion_delay
INSERTION_CORNERS := SS TT FF
.PHONY: report-insertion-delay
report-insertion-delay:
	@mkdir -p $(INSERTION_BUILD)
	@for corner in $(INSERTION_CORNERS); do \
	  rm -f $(INSERTION_BUILD)/$$corner.txt; \
	  tile_lib=$(CHECK_TILE_VIEWS)/tdr_tile_$$(case $$corner in SS) echo slow;; TT) echo typical;; *) echo fast;; esac).lib; \
	  INSERTION_CORNER=$$corner INSERTION_CLOCK=clk INSERTION_OUTPUT=clk_axi_out \
	  INSERTION_BLOCKS="$(TILES)" INSERTION_BLOCK_PIN=clk INSERTION_BLOCK_LIB=$$tile_lib \
	  INSERTION_LIBS="$(call flat_libs,$${corner}) $$tile_lib" INSERTION_ODB=$(TOP_RUN)/layout/final.odb \
	  INSERTION_SPEF=$(TOP_RUN)/parasitics/$$corner.spef INSERTION_SDC=constraints/tdr_top_func.sdc \
	  INSERTION_REPORT=$(INSERTION_BUILD)/$$corner.txt \
	    openroad -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/insertion_delay.tcl \
	    > $(INSERTION_BUILD)/$$corner.log 2>&1 || { grep -h '^FAIL' $(INSERTION_BUILD)/$$corner.log || tail -3 $(INSERTION_BUILD)/$$corner.log; exit 1; }; \
	  grep -h "^$$corner " $(INSERTION_BUILD)/$$corner.log; \
	done

# Flat timing with every tile's netlist and parasitics under its instance: setup and hold at the slow
# corner, hold at the fast one, in both modes. Hops are register to register between tiles: the test bus
# up each column and the ring in func, the scan chains up each column in shift.
# It runs in OpenSTA, the sign-off command's timer, so that it differs from sign-off only in timing the
# tiles as netlists. The router's timer reads an output budget against the reference register's early
# clock latency, where OpenSTA takes the late one: 64 ps apart on one far tile's output.
FLAT_BUILD := $(SCRIPTS_BUILD)/flat_timing
FLAT_TIMER ?= sta
# The libraries that sign-off timed with: the kit's, and its run-time copies of the sequential ones,
# whose clock gates pass the clock with the test enable held high
flat_libs = $(foreach lib,$(call kit_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(TOP_RUN)/liberty$(lib),$(lib)))
FLAT_TILE_CLOCK := clk
FLAT_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
FLAT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
FLAT_TILE_SPEF ?= $(TILE_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF_FILE ?= $(TOP_RUN)/parasitics/CORNER.spef
FLAT_SDC ?= constraints/tdr_top_MODE.sdc
FLAT_HOPS_COLUMNS := u_tile0 u_tile1 u_tile1 u_tile2 u_tile2 u_tile3 u_tile4 u_tile5 u_tile5 u_tile6 u_tile6 u_tile7
FLAT_HOPS_func := $(FLAT_HOPS_COLUMNS) u_tile3 u_tile7 u_tile7 u_tile6 u_tile6 u_tile5 u_tile5 u_tile4
FLAT_HOPS_shift := $(FLAT_HOPS_COLUMNS)
FLAT_RUNS := func:SS:setup+hold func:FF:hold shift:SS:setup+hold shift:FF:hold
check-flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; checks=$$(echo $${rest#*:} | tr + ' '); \
	  hops="$(FLAT_HOPS_func)"; test $$mode = shift && hops="$(FLAT_HOPS_shift)"; \
	  FLAT_TOP=tdr_top FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECKS="$$checks" FLAT_HOPS="$$hops" \
	  FLAT_LEFS="$(KIT_LEFS)" FLAT_LIBS="$(call flat_libs,$${corner})" \
	  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)" \
	  FLAT_TOP_SPEF=$$(echo $(FLAT_TOP_SPEF_FILE) | sed s/CORNER/$$corner/) \
	  FLAT_BLOCK_SPEF=$$(echo $(FLAT_TILE_SPEF) | sed s/CORNER/$$corner/) FLAT_BLOCKS="$(TILES)" \
	  FLAT_SDC=$$(echo $(FLAT_SDC) | sed s/MODE/$$mode/) FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$$corner.rpt \
	  FLAT_TILE_CLOCK=$(FLAT_TILE_CLOCK) \
	    $(FLAT_TIMER) -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|ok)' $(FLAT_BUILD)/$${mode}_$$corner.log || tail -3 $(FLAT_BUILD)/$${mode}_$$corner.log; \
	  test $$status = 0 || failed=1; \
	done; test $$failed = 0

# Scan shift through every chain of a level's netlist, with cell models written from the kit's Liberty
SCAN_BUILD := $(SCRIPTS_BUILD)/scan
SCAN_SEED := 1
SCAN_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
SCAN_CELLS := $(SCAN_BUILD)/cells.v
$(SCAN_CELLS):
	mkdir -p $(SCAN_BUILD)
	TMPDIR=/tmp yosys -q -l $@.log -p "$(foreach lib,$(call kit_libs,SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

check-scan-shift: check-scan-shift-tile check-scan-shift-top
check-scan-shift-tile: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BUILD)/tile
	@python3 scripts/scan_setup.py --top tdr_tile --chains 16 --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/tile/bench.f \
	  $(SCAN_TILE_NETLIST)
	@$(call logged,$(SCAN_BUILD)/tile/shift.log,cd $(SCAN_BUILD)/tile && $(call scan_simulation,bench.f,$(SCAN_SEED),sim.log); \
	  status=$$?; grep -iE '^(chain|pass)|error' sim.log | head -60; test $$status = 0)
check-scan-shift-top: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BUILD)/top
	@python3 scripts/scan_setup.py --top tdr_top --chains 36 --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/top/bench.f \
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@$(call logged,$(SCAN_BUILD)/top/shift.log,cd $(SCAN_BUILD)/top && $(call scan_simulation,bench.f,$(SCAN_SEED),sim.log); \
	  status=$$?; grep -iE '^(chain|pass)|error' sim.log | head -60; test $$status = 0)

# Worst setup paths at SS and hold paths at FF in both modes, read as sign-off reads them: its
# netlist, parasitics and run-time libraries with the tile's views. A report, not a check.
WORST_BUILD := $(SCRIPTS_BUILD)/worst_paths
WORST_COUNT ?= 20
WORST_RUNS := func:SS:max func:FF:min shift:SS:max shift:FF:min
.PHONY: report-worst-paths
report-worst-paths:
	@mkdir -p $(WORST_BUILD)
	@for run in $(WORST_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
	  WORST_LIBS="$(call flat_libs,$${corner}) $(CHECK_TILE_VIEWS)/tdr_tile_$$(test $$corner = SS && echo slow || echo fast).lib" \
	  WORST_ODB=$(TOP_RUN)/layout/final.odb WORST_SPEF=$(TOP_RUN)/parasitics/$$corner.spef \
	  WORST_SDC=constraints/tdr_top_$$mode.sdc WORST_COUNT=$(WORST_COUNT) WORST_DELAYS=$$delay \
	  WORST_REPORT=$(WORST_BUILD)/$${mode}_$$corner.txt \
	    openroad -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/worst_paths.tcl \
	    > $(WORST_BUILD)/$${mode}_$$corner.log 2>&1 || { tail -3 $(WORST_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(WORST_BUILD)/$${mode}_$$corner.txt; \
	done
