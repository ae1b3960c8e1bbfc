# Commands that the tile's and the top's flows share. Each argument is stripped, so that a call may
# break its arguments over lines.

# The register that sign-off takes as the mean clock arrival at one corner of a routed layout
# $(call port_reference,LEFS,LIBS,DEF,SPEF,SDC,CORNER,FILE,THREADS)
port_reference = PORT_REFERENCE_LEFS="$(strip $(1))" PORT_REFERENCE_LIBS="$(strip $(2))" \
  PORT_REFERENCE_DEF=$(strip $(3)) PORT_REFERENCE_SPEF=$(strip $(4)) PORT_REFERENCE_SDC=$(strip $(5)) \
  PORT_REFERENCE_MODE=func PORT_REFERENCE_CLOCK=clk PORT_REFERENCE_CORNER=$(strip $(6)) \
  PORT_REFERENCE_FILE=$(strip $(7)) openroad -no_init -no_splash -threads $(strip $(8)) \
  -exit flow/common/port_reference.tcl > $(basename $(strip $(7))).log 2>&1 \
  || { tail -5 $(basename $(strip $(7))).log; exit 1; }

# scan_en in mode shift at one corner of a final layout, reported into DIR; fails where it is untimed
# or missed
# $(call scan_enable_check,LEFS,LIBS,ODB,SPEF,SDC,PLATFORM_DIR,CORNER,DIR,THREADS)
scan_enable_check = SCAN_ENABLE_LEFS="$(strip $(1))" SCAN_ENABLE_LIBS="$(strip $(2))" \
  SCAN_ENABLE_ODB=$(strip $(3)) SCAN_ENABLE_SDC=$(strip $(5)) SCAN_ENABLE_SPEF=$(strip $(4)) \
  SCAN_ENABLE_PLATFORM_DIR=$(strip $(6)) SCAN_ENABLE_CORNER=$(strip $(7)) \
  SCAN_ENABLE_REPORT=$(strip $(8))/shift_$(strip $(7)).rpt \
  $(call layout_script,flow/common/scan_enable.tcl,$(strip $(8))/shift_$(strip $(7)).log,$(strip $(9))) \
  || { tail -3 $(strip $(8))/shift_$(strip $(7)).log; exit 1; }
