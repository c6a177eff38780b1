# Cayambe-ACQ flow settings, by stage

# design and kit
DESIGN = cayambe_acq
LANES = 16
RTL_DIR ?= rtl
BUILD = build/$(DESIGN)
KIT_BUILD = build/kit
THREADS = 4
SC_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.lef
LIB_SLOW = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LEF_KIT = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LIB_KIT = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF = $(KIT_BUILD)/$(SRAM).lef
SRAM_LIB = $(KIT_BUILD)/$(SRAM)_TT_1p8V_25C.lib
SRAM_ANTENNA_GATE_AREA = 0.06
DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*dly* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah* sky130_fd_sc_hd__ha_* sky130_fd_sc_hd__a2111* sky130_fd_sc_hd__o2111*
TIE_CELL = sky130_fd_sc_hd__conb_1
# cells kept a site apart from their neighbours, since their implant broke npc.2 beside some
# cells (conb_1 from the closing notes, and2_0 in run 06's DRC)
PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
PNR_DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*dly* sky130_fd_sc_hd__a2111* sky130_fd_sc_hd__o2111* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1
PORT_DRIVER = sky130_fd_sc_hd__buf_2

# synth
SYNTH_KEEP_MODULES = acq_corr_lane acq_corr_group acq_fft_path acq_sync acq_reset_sync acq_async_fifo acq_clock_gate acq_sram
SYNTH_CLOCK_PS = 12715
SYNTH_LOAD_FF = 10
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp

# floorplan
SITE = unithd
CORE_UTILISATION = 46
# core width and height in um, fixed at the release 1.0 RTL freeze from the utilisation above and
# kept since: the chip's floorplan holds this outline, and the SRAM row needs its width
FROZEN_CORE = 2923.76 1950.24
ASPECT = 1.5
DIE_MARGIN = 5.52
CORE_MIN_WIDTH = 2890
MACRO_WEST_MARGIN = 10
MACRO_EAST_MARGIN_MIN = 20
MACRO_GAP_MIN = 40
BAND_SOUTH = 80
CHANNEL = 650
BAND_NORTH = 300
SRAM_ROUTE_GRID = 6.9
SRAM_TOP_OFFSET = 0.8
MACRO_HALO = 2.72
SRAM_PIN_EDGE_ROWS = 2
GAP_BLOCKAGE = soft
ROW_MIN_WIDTH = 14
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
PIN_ORDER = flow/pin_order.txt
MACRO_PLAN = flow/macro_plan.txt
PIN_LAYER_HORIZONTAL_EDGE = met2
PIN_LAYER_VERTICAL_EDGE = met3
SIGNAL_LAYERS = li1-met4
CLOCK_LAYERS = met3-met4
SYNC_MODULES = acq_sync acq_reset_sync acq_async_fifo

# scan: one clock a chain, scan_in[k] to scan_out[k]
SCAN_CHAIN_CLOCKS = acq_clk acq_clk acq_clk acq_clk acq_clk acq_clk hclk smp_clk

# pdn
RAIL_LAYER = met1
STRAP_MET4_PITCH = 27.14
STRAP_MET4_WIDTH = 1.6
STRAP_MET5_PITCH = 27.2
STRAP_MET5_WIDTH = 1.6

# place
PLACE_DENSITY = 0.55
PLACE_CONGESTION = 1
SDC_FUNC = flow/constraints/$(DESIGN)_func.sdc
