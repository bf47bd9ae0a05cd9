# ltm_top on ASAP7, with the eight slices as hardened macros
export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
VIEW_DIR ?= $(PROJECT_DIR)/build/views

export PLATFORM = asap7
export DESIGN_NAME = ltm_top
export NUM_CORES = 8

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(VIEW_DIR)/ltm_slice.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/ltm_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/ltm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/ltm_slice_fast.lib
# For reports only: the flow itself repairs at the slow and fast corners
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEW_DIR)/ltm_slice_typical.lib
# The slices' layout comes from the slice's final GDS, whose register-file and SRAM models are empty.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ltm_slice/results/asap7/ltm_slice/clockfix/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin.
# The platform bars every xp cell. The top frees the HB delay cells among them: its tree balances the top's
# registers against the slices' internal latency, about 800 ps at the slow corner, and a hold miss that
# OCV leaves on that latency took up to ten BUFx2.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* \
  NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
# The top's own units only. The slice's Liberty cell stands for ltm_slice, which the frontend then
# reads as a black box.
TOP_UNITS = ltm_top ltm_reg_port ltm_top_regs ltm_time_dist ltm_station ltm_packer ltm_sync
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_FLOW_DIR)/synth.tcl
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/ltm_top_func.sdc
export TOP_ASYNC_SDC = $(PROJECT_DIR)/constraints/ltm_top_async.sdc
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock .*-name clk .*-period ([0-9.]+).*/\1/p' $(TOP_FUNC_SDC))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units keep their hierarchy, so the floorplan can find each station's and the head's cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
# No rows in the channels between columns or in the west margin, whose width need not hold a
# strap of each rail
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 0.54
export PRE_PDN_TCL = $(TOP_FLOW_DIR)/m6_reservation.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/release_regions.tcl
export PLACE_DENSITY = 0.60

# Timing-driven placement loses the region of every cell that its repair touches, which spread each
# station over the whole spine, so placement is driven by wire length and timing is repaired after.
export GPL_TIMING_DRIVEN = 0

# Clock tree
# The slice views come from the slice's own tree, so the tree builder counts each slice's internal
# latency from its Liberty view when it balances the top's registers against the slices' clock pins.
# Port budgets follow the tree, so the SDC is read again before repair.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
# The stations' registers lie in a thin strip along the spine. With the tree builder's own cluster limits,
# run top-I's leaves drove about 31 registers over up to 193 um (HPWL), and 123 clock pins missed sign-off's
# clock slew limit (184.7 ps against 60). Leaves of at most 16 sinks within 40 um gave 429 leaves of at
# most 79 um and no register clock pin over 60 ps at the tree stage (run top-J, slow corner, placement wires).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The flow repairs slew on estimated wires, and a long station wire from a weak gate read 0.45 ns
# against 0.32 at sign-off.
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
