export DESIGN_NAME = carrier_recovery
export DESIGN_NICKNAME = carrier_recovery
export PLATFORM = asap7
export FLOW_VARIANT = base

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/carrier_recovery_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# setup and placement are judged at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
