# Top-level tool command lines: synthesis by gatesyn, layout by laypnr

ifndef TOOLS_TOP_MK
TOOLS_TOP_MK = 1

TOP_SYNTH_TOOL = gatesyn
TOP_LAYOUT_TOOL = laypnr

# Synthesis of the spine with the tiles as library cells from their Liberty view. The tile's view
# goes last, because the first Liberty file sets the units.
define top_synthesis
	mkdir -p $(@D)
	$(TOP_SYNTH_TOOL) --top tdr_top \
	    $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) --lib $(TOP_TILE_SLOW_LIB) \
	    --lef $(TOP_TECH_LEF) --lef $(TOP_CELL_LEF) --lef $(TOP_TILE_LEF) \
	    --sdc $(TOP_SDC) --sdc-dir /opt/signoff \
	    --same-polarity --registers keep --threads $(TOP_THREADS) \
	    --stat $(@D)/cells.rpt -o $@ $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
endef

# One layout stage: $(call top_layout,SCRIPT,LOG)
top_layout = mkdir -p $(TOP_BUILD)/logs $(TOP_RESULTS) && \
    $(TOP_LAYOUT_TOOL) -threads $(TOP_THREADS) -no_splash -exit $(TOP_FLOW)/$(1) \
    > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

endif
