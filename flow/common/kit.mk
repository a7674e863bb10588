# ASAP7 views used by synthesis and layout

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT

# $(1) corner (SS, TT, FF)
kit_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

export SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIBS)
export TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIBS)
export FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIBS)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS
export RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Cells kept out of synthesis and repair. DFFHQx4 and DFFLQx4 have no scan twin, the
# scan flops come in by the swap after the floorplan, and the xp sizes crowd the pins.
export DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
