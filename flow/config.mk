KANAB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(KANAB_ROOT)/build

export DESIGN_NAME = kanab_fec
export DESIGN_NICKNAME = kanab_fec
export PLATFORM = sky130hd

include $(KANAB_ROOT)/flow/kit.mk

# SYNTHESIS
# The netlist comes from the synthesis step of tools/tools.mk.
export VERILOG_FILES = $(sort $(wildcard $(KANAB_ROOT)/rtl/*.sv)) $(wildcard $(KANAB_ROOT)/rtl/sky130/*.sv)
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/kanab_fec/synth/kanab_fec.v
export SDC_FILE = $(KANAB_ROOT)/constraints/func.sdc

# The constraints leave scan_en free in this flow, so that hold repair also
# covers the shift paths; sign-off holds it in each mode.
export TEST_PINS_FREE = 1

# LIBRARIES AND MACROS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_KIT_DIR)/gds/$(SRAM_MASTER).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# SCAN
# Every flop becomes its scan twin after the floorplan. The 16 chains are
# stitched by location after the first global placement, where the scan
# enable and the reset nets also get their buffer trees.
export POST_FLOORPLAN_TCL = $(KANAB_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KANAB_ROOT)/flow/first_placement.tcl
export RESET_TREE_CELL = sky130_fd_sc_hd__buf_8
export RESET_TREE_INVERTER = sky130_fd_sc_hd__inv_8
export RESET_TREE_MIN_PINS = 32

# FLOORPLAN
# Outline and margins are derived in doc/floorplan.rst.
export DIE_AREA = 0 0 3008.8 2315.68
export CORE_AREA = 20.24 21.76 2988.16 2295.68
export MACRO_PLACEMENT_TCL = $(KANAB_ROOT)/flow/floorplan.tcl
export SRAM_HALO = 10 10
export MACRO_PLACE_HALO = $(SRAM_HALO)
export POST_MACRO_PLACE_TCL = $(KANAB_ROOT)/flow/post_macro_place.tcl
export TAPCELL_TCL = $(KANAB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(KANAB_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(KANAB_ROOT)/flow/post_pdn.tcl

# Bank placement, read by the floorplan and pin scripts
export SRAM_MASTER
export CHANNEL_BANKS = *chan*
export EXTRINSIC_BANKS = *xtr*
export SRAM_CHANNEL = 60
export SRAM_EAST_CHANNEL = 40
export SRAM_WEST_STRIP = 128.8
export SRAM_TOP_OFFSET = 0.8

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(KANAB_ROOT)/flow/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
# The bank registers are fixed beside their SRAM pins and the channels are
# closed, so the band holds all other logic at a higher density.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(KANAB_ROOT)/flow/bank_registers.tcl
export PLACE_DENSITY = 0.70
export PRE_DETAIL_PLACE_TCL = $(KANAB_ROOT)/flow/detail_place.tcl

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree is built, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KANAB_ROOT)/flow/clock_tree.tcl
# The tree is built of clock inverters alone. With the scan flops in place
# the builder kept to one family of cells on its own, and its pick of
# buffers (buf_1, then clkbuf) gave 5.0 to 5.4 ns of insertion, against 3.7
# to 3.8 ns with inverters.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export POST_CTS_TCL = $(KANAB_ROOT)/flow/post_cts.tcl
export SRAM_CLOCK_REACH = 150
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15
# The repairs after the tree and after global routing leave 0.3 ns of setup
# in hand (flow/post_cts.tcl, flow/global_route.tcl).
# The outer engines' state-metric loops close through a nine-bit ripple
# adder with launch and capture on different leaves of the lane's gated tree,
# and their slack moved by 0.18 ns when only one SRAM clock pin's driver
# changed. Set for every stage, the margin also changed the netlist before
# placement, and that placement overflowed at global route.
export POST_CTS_SETUP_MARGIN = 0.3

# ROUTING
# Repair aims 30% below the 0.5 ns slew bound of the constraints, because the
# extracted wires come out slower than the global route's estimate.
export SLEW_MARGIN = 30
# Repair also aims 20% below each pin's capacitance limit. The SRAM outputs
# allow 27.56 fF, and sign-off's extraction gave such a net 19% more than the
# flow's (27.86 against 23.5 fF on CB4's dout0[6]).
export CAP_MARGIN = 20
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(KANAB_ROOT)/flow/global_route.tcl
