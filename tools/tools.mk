# Command lines of synthesis, layout, simulation and equivalence checking

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis of a hardened block
# $(call synthesize,TOP,OUT_DIR,SDC,THREADS,LIBS,DONT_USE,FILES)
synthesize = $(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7) > $(2).log 2>&1

# Word-level reference of the RTL for equivalence, without the outputs that the netlist copy lacks
# $(call equivalence_reference,TOP,OUT_FILE,LIBS,REMOVED_PORTS,FILES)
equivalence_reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) -o $(2) --findings $(2).found $(5) > $(2).log 2>&1

# Proof of a netlist against that reference; the job file and its inputs lie below RUN_DIR
# $(call equivalence_check,RUN_DIR,JOB)
equivalence_check = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config $(2) > check.log 2>&1

# Equivalence job: registers paired by name, with the inputs held that the comparison fixes
# $(call equivalence_job,TOP,REFERENCE,NETLIST,LIBS,HINTS,CONSTANTS,SECONDS,JOB_FILE)
equivalence_job = { \
  echo "input_paths:"; \
  echo "  - ['$(2)', '$(2).boxes']"; \
  echo "  - ['$(3)', '$(2).boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  for lib in $(4); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {$(6)}"; \
  echo "hints: ['$(5)']"; \
  echo "budget_wall_s: $(7)"; \
  echo "threads: 6"; \
  } > $(8)

# Hold repair of the tile's ECO pads only the ends that miss the margin
TILE_ECO_HOLD_OPTIONS = -hold_missed_only

# Layout flow on the router; its own scripts run in the same executable
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)
# $(call layout_script,SCRIPT,LOG,THREADS)
layout_script = $(LAYOUT_EXE) -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# Fails where reading the constraints warned, as for a name that matches nothing; the script marks
# where the reading starts and ends
layout_log_constraints = ! sed -n '/^Reading constraints/,/^Constraints read/p' $(1) | grep '^\[WARNING'
