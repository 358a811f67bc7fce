# ==========================================================================
# config.mk : ORFS settings of the rdo top level
# ==========================================================================

export RDO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export RDO_FLOW := $(RDO_ROOT)/flow/rdo

export DESIGN_NAME     = rdo
export DESIGN_NICKNAME = rdo
export PLATFORM        = asap7

# ==========================================================================
# Sources and lane views
# ==========================================================================

export SDC_FILE = $(RDO_ROOT)/constraints/rdo_func.sdc

# The SDC's own path for the post-tree reread, and scan_en left free so that
# hold repair covers the shift paths.
export RDO_SDC          = $(SDC_FILE)
export RDO_SCAN_EN_FREE = 1

# The lane is a hardened macro and a black box in synthesis, and every stage
# after synthesis needs its views: the lane's own hand-off views, extracted
# from its routed database (make lane-views).
RDO_LANE_VIEWS ?= $(RDO_ROOT)/build/rdo_lane/views
export RDO_LANE_VIEWS
export ADDITIONAL_LEFS = $(wildcard $(RDO_LANE_VIEWS)/rdo_lane.lef)
export ADDITIONAL_GDS  = $(wildcard $(RDO_LANE_VIEWS)/rdo_lane.gds)

# With the lane's Liberty view, the lane is taken from it and its RTL stays
# out. Without it, the lane's RTL is read as a black box, whose body the
# front end still checks, so the SRAM macros inside get their Liberty views.
RDO_SOURCES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RDO_ROOT)/designs/rdo.json)
RDO_LANE_SLOW := $(wildcard $(RDO_LANE_VIEWS)/rdo_lane_slow.lib)
ifneq ($(RDO_LANE_SLOW),)
export VERILOG_FILES   = $(addprefix $(RDO_ROOT)/,$(filter-out rtl/rdo_lane%.sv rtl/rdo_sram_%.sv,$(RDO_SOURCES)))
export ADDITIONAL_LIBS = $(RDO_LANE_SLOW)
else
export VERILOG_FILES   = $(addprefix $(RDO_ROOT)/,$(RDO_SOURCES))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
endif

# ==========================================================================
# Technology
# ==========================================================================

export ASAP7_USE_VT          = LVT RVT SLVT
# The top's own layer set-up: C of M2 to M7 as OpenRCX extracted it on a
# routed top (flow/tech/tech_setup.tcl)
export LAYER_PARASITICS_FILE = $(RDO_ROOT)/build/tech/layer_rc_top.tcl

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RDO_LANE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(RDO_LANE_VIEWS)/rdo_lane_fast.lib)

# Typical Liberty, for the hand-off view that is written at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(RDO_LANE_VIEWS)/rdo_lane_typical.lib)

# ==========================================================================
# Synthesis
# ==========================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES        = rdo_lane
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909
export SYNTH_CANONICALIZE_TCL  = $(RDO_FLOW)/synth_canonicalize.tcl

# LANES keeps the RTL's default unless RDO_LANES is given.
ifneq ($(RDO_LANES),)
export VERILOG_TOP_PARAMS = LANES $(RDO_LANES)
endif

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline follows from the lane's LEF and the lane count, so the
# floorplan hook sets DIE_AREA and CORE_AREA itself. Every pin is placed by
# the footprint hook, which also keeps the flow's pin placer out.
export PRE_FLOORPLAN_TCL    = $(RDO_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(RDO_FLOW)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(RDO_FLOW)/keepouts.tcl
export FOOTPRINT_TCL        = $(RDO_FLOW)/pins.tcl
export PDN_TCL              = $(RDO_FLOW)/pdn.tcl
export FASTROUTE_TCL        = $(RDO_FLOW)/fastroute.tcl

# Scan flops for all but the two reset synchronizers
export RDO_SCAN_EXCLUDE = u_*reset_sync*

# The grid reads where the SRAM block sits inside the lane from this.
RDO_LANE_ODB ?= $(RDO_ROOT)/build/rdo_lane/results/asap7/rdo_lane/base/2_floorplan.odb
export RDO_LANE_ODB

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# The flow's macro placer still runs over the locked lanes and counts this
# halo around each. The platform's 10 um would leave no room in 10 um
# channels.
export MACRO_PLACE_HALO   = 2 2

# ==========================================================================
# Placement
# ==========================================================================

# The top's cells fill about 35% of the band. At a target density of 0.55
# the stream-out and decision logic packed into two spots of the band (x of
# 200 to 240 um and 340 to 360 um), where the global route of the clocked
# database kept 55 to 170 horizontal gcells overflowed by 1 or 2 after 20
# to 25 extra passes (run T5). A target of 0.45 spreads them over the band.
export PLACE_DENSITY = 0.45

# Repair buffers on the wires to the lower row can land over a lane, up to
# 95 um from a channel, beyond the legalizer's default reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1800 400}

# The top's own chains are stitched by clock and location once the flops
# are placed, ahead of repair.
export POST_GLOBAL_PLACE_TCL = $(RDO_FLOW)/scan_stitch.tcl

# The core reset synchronizer is fixed at the north ports that it gates,
# and the lower lanes' per-lane registers in the channel above their pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RDO_FLOW)/pre_place.tcl

# Slew and capacitance are repaired 20% inside the Liberty limits, as in
# the lane: T21, repaired to the limits themselves, ended its routed ECO
# with 286 slew pins over 0.32 ns at SS on extracted parasitics.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Setup repair at the end of placement
export POST_DETAIL_PLACE_TCL = $(RDO_FLOW)/post_detail_place.tcl
export RDO_SCAN_BUFFER       = BUFx2_ASAP7_75t_L

# Lockup latch on each chain hop from the band into the lower row
# (scan_stitch.tcl), open while the clock is low
export RDO_LOCKUP_LATCH      = DLLx1_ASAP7_75t_L

# Timing-driven global placement stops in its rebuffering with RSZ-2008
# ("wire step options empty") on an input port buffer, so placement is
# routability-driven only and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0

# ==========================================================================
# Clock tree
# ==========================================================================

export CTS_BUF_LIST           = $(shell cat $(RDO_ROOT)/build/tech/clock_buffers.txt)

# Tree buffers are kept out of the lanes, which have no rows. CTS_ARGS
# replaces the flow's own arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
	-buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RDO_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(RDO_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ==========================================================================
# Routing
# ==========================================================================

# No -grid_origin: the router keeps its gcells at the die origin and the
# option only shifts the guides that it writes, so every guide of T7 to T14
# lay 0.51 um north of the gcell that the router had counted.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# M7 capacity over the lanes, which the router halves by itself, and
# buffers at the output ports
export PRE_GLOBAL_ROUTE_TCL = $(RDO_FLOW)/pre_grt_stage.tcl

# The global router's M8 (no capacity, see fastroute.tcl) is taken away
# again before detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(RDO_FLOW)/pre_detail_route.tcl

# The clock-slew, timing and slew ECO on the routed database is a stage of
# its own (top-eco in top.mk, flow/rdo/eco_stage_top.tcl), run before the
# fillers go in, with at most two rounds.
export RDO_ECO_ROUNDS = 2

# Detailed routing stops after 20 iterations, so that a stage that does not
# converge still ends with a database; the lane's router stopped improving
# after its 12th iteration (run L7). Violations that remain are listed by
# sign-off.
export DETAILED_ROUTE_END_ITERATION = 20

# ==========================================================================
# Reports
# ==========================================================================

export SKIP_REPORT_METRICS = 1
