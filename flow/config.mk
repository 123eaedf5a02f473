export DESIGN_NAME = bpu
export PLATFORM = asap7

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
platform_dir := $(FLOW_HOME)/platforms/asap7

# rtl, with the kit clock gate in place of the simulation model
export VERILOG_FILES = $(filter-out %/bpu_clock_gate.v,$(sort $(wildcard $(project)/rtl/*.v))) \
                       $(project)/flow/bpu_clock_gate.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(project)/constraints/bpu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# slow corner, LVT logic
export CORNER = WC
export ASAP7_USE_VT = LVT

# macro views, and RVT views for the clock gate and the port driver model
export ADDITIONAL_LEFS = $(platform_dir)/lef/fakeram_256x64.lef \
                         $(platform_dir)/lef/fakeram7_256x34.lef \
                         $(platform_dir)/lef/fakeregfile_64x64.lef \
                         $(platform_dir)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(platform_dir)/lib/NLDM/fakeram_256x64.lib \
                         $(platform_dir)/lib/NLDM/fakeram7_256x34.lib \
                         $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib \
                         $(platform_dir)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(platform_dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Yosys's own adder mapping, then one ABC pass with the flow's area script (ABC_AREA = 1)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
