# Top-level tool command lines: synthesis by gatesyn, layout by laypnr

ifndef TOOLS_TOP_MK
TOOLS_TOP_MK = 1

TOP_SYNTH_TOOL = gatesyn
TOP_LAYOUT_TOOL = laypnr

# Synthesis of the spine, the tiles black boxes from their RTL ports; registers kept by name, equal
# ones too, so the reset pipeline's per-tile stages and every synchronizer stage survive.
define top_synthesis
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_SYNTH_TOOL) --run-record $(@D)/run.json tools/synth_top.tcl tdr_top $(@D) $(TOP_SDC) \
	    $(TOP_THREADS) "$(TOP_SLOW_LIBS)" "$(TOP_SYNTH_DONT_USE)" "$(TOP_BLOCKS)" $(TOP_RTL) \
	    > $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }
endef

# Limits of the layout tool's own tree builder: 30 ps of skew and 55 ps of slew at the registers
export TOP_CTS_TOOL_OPTIONS = -max_skew 30 -max_slew 55

# The layout's steps that need laypnr's own commands
export TOP_TOOL_HOOKS = $(CURDIR)/tools/top_hooks.tcl

# One layout stage: $(call top_layout,SCRIPT,LOG)
top_layout = mkdir -p $(TOP_BUILD)/logs $(TOP_RESULTS) && \
    $(TOP_LAYOUT_TOOL) -threads $(TOP_THREADS) -no_splash -exit $(TOP_FLOW)/$(1) \
    > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

endif
