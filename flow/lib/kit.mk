# ASAP7 VIEWS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS ?= RVT LVT

kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

vt_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst SLVT,SL,$(patsubst %VT,%,$(1)))_1x_220121a.lef

export KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(call vt_lef,$(vt)))
export KIT_LIBS_SS := $(call kit_libs,SS)
export KIT_LIBS_TT := $(call kit_libs,TT)
export KIT_LIBS_FF := $(call kit_libs,FF)

# CELLS KEPT OUT
# DFFHQx4, the set/reset and falling-edge flops and the latches have no rising-edge
# scan twin, and scan flops and clock gates come only from the scan swap and the RTL.
# The weakest drives (x1p, xp) are the platform's own exclusions.
export KIT_DONT_USE := DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
