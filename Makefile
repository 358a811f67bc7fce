# ==========================================================================
# Makefile : technology set-up, lane flow and sign-off entry points
# ==========================================================================
FLOW_HOME ?= /opt/orfs/flow
ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
TECH      := $(BUILD)/tech
VT_LIST   := LVT RVT SLVT
TOOLS     := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
STAGE     := python3 flow/scripts/stage.py

.PHONY: tech lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-finish lane-views lane-early

# ==========================================================================
# Technology set-up
# ==========================================================================
# Rebuilt from the installed kit at every run. Files whose content is
# unchanged keep their dates.
tech:
	tclsh flow/tech/tech_setup.tcl $(FLOW_HOME)/platforms/asap7 $(TECH) "$(VT_LIST)"

# ==========================================================================
# Lane
# ==========================================================================
LANE_WORK    := $(BUILD)/rdo_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/rdo_lane/base
LANE_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rdo_lane.json'))['files']))")
LANE_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(ROOT)/flow/rdo_lane/config.mk WORK_HOME=$(LANE_WORK)
LANE_COMMON  := flow/rdo_lane/config.mk constraints/rdo_lane_func.sdc $(TECH)/layer_rc.tcl

# One ORFS stage, run only when the content hash of its inputs has changed:
# stage, ORFS target, previous stage, don't-use list, further inputs,
# threads, and an optional shell command that completes the stage. The do-
# targets keep ORFS from judging earlier stages again by date. Placement
# stages use 4 threads, the clock tree, routing and finish 8.
define lane_stage
	$(STAGE) begin $(1) --design rdo_lane --work $(LANE_WORK) --previous "$(3)" \
	    --salt "$(TOOLS) $$(cat $(TECH)/$(4))" $(LANE_COMMON) $(TECH)/$(4) $(5) || \
	{ test $$? -eq 3 && \
	  $(LANE_ORFS) NUM_CORES=$(6) DONT_USE_CELLS="$$(cat $(TECH)/$(4))" $(2) && \
	  $(if $(7),$(7) && ) \
	  $(STAGE) end $(1) --design rdo_lane --work $(LANE_WORK); }
endef

# Utilization, SLVT share and slow-corner paths of a stage's database. ORFS
# 'run' pipes through tee, so success is judged by the report's own mark.
define lane_report
	rm -f $(LANE_WORK)/reports/asap7/rdo_lane/base/$(1)_rdo_report.ok
	RDO_STAGE=$(1) RDO_VT_CAP=$(TECH)/vt_cap.txt $(LANE_ORFS) NUM_CORES=4 run \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_rdo_report
	test -f $(LANE_WORK)/reports/asap7/rdo_lane/base/$(1)_rdo_report.ok
endef

lane-synth: tech
	$(call lane_stage,synth,synth,,dont_use_synth.txt,flow/rdo_lane/synth.mk $(LANE_RTL),4)
	python3 flow/scripts/synth_report.py $(LANE_WORK)/reports/asap7/rdo_lane/base/synth_stat.txt

lane-floorplan: lane-synth
	$(call lane_stage,floorplan,do-floorplan,synth,dont_use.txt,flow/rdo_lane/floorplan.mk flow/scripts/scan_swap.tcl flow/rdo_lane/macros.tcl flow/rdo_lane/pins.tcl flow/rdo_lane/pdn.tcl,4)

lane-place: lane-floorplan
	$(call lane_stage,place,do-place,floorplan,dont_use.txt,flow/rdo_lane/place.mk flow/rdo_lane/keepout_rows.tcl flow/rdo_lane/post_global_place.tcl flow/rdo_lane/keepout_clear.tcl flow/rdo_lane/post_detail_place.tcl flow/scripts/scan_stitch.tcl,4)
	$(call lane_report,3_place)

lane-cts: lane-place
	$(call lane_stage,cts,do-cts,place,dont_use.txt,flow/rdo_lane/cts.mk flow/rdo_lane/pre_cts.tcl flow/rdo_lane/keepout_rows.tcl flow/rdo_lane/keepout_clear.tcl flow/rdo_lane/post_cts.tcl flow/scripts/post_cts.tcl $(TECH)/clock_buffers.txt,8)
	$(call lane_report,4_cts)

# Global route and its repair, judged before detailed routing
lane-grt: lane-cts
	$(call lane_stage,grt,do-5_1_grt,cts,dont_use.txt,flow/rdo_lane/finish.mk flow/rdo_lane/pre_grt.tcl flow/rdo_lane/channel_clear.tcl flow/rdo_lane/keepout_clear.tcl,8)

# Detailed routing. The router's database is kept as 5_2_drt.odb, so that
# the ECO stage after it can run again without routing again.
lane-route: lane-grt
	$(call lane_stage,drt,do-5_2_route,grt,dont_use.txt,flow/rdo_lane/finish.mk,8,mv $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_drt.odb)

# Timing and slew ECO on the routed database (scripted stage), then the
# fillers. The ECO writes 5_2_route.odb, which the fill step reads, and the
# mark 5_2_eco.ok when it ends. A run that stops on pins without access
# point lists them and leaves the mark 5_2_eco.retry; the stage then runs
# again from the router's database, at most four runs in all
# (flow/scripts/eco_route.tcl).
LANE_ECO_INPUTS := flow/rdo_lane/finish.mk flow/scripts/eco_stage.tcl flow/scripts/eco_route.tcl \
                   flow/rdo_lane/pre_fill.tcl
LANE_ECO_RUN     = $(LANE_ORFS) NUM_CORES=8 DONT_USE_CELLS="$$(cat $(TECH)/dont_use.txt)" run \
                   RUN_SCRIPT=$(ROOT)/flow/scripts/eco_stage.tcl

lane-eco: lane-route
	$(STAGE) begin eco --design rdo_lane --work $(LANE_WORK) --previous drt \
	    --salt "$(TOOLS) $$(cat $(TECH)/dont_use.txt)" $(LANE_COMMON) $(TECH)/dont_use.txt $(LANE_ECO_INPUTS) || \
	{ test $$? -eq 3 && \
	  for try in 1 2 3 4; do \
	      $(LANE_ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_$$try; \
	      test -f $(LANE_RESULTS)/5_2_eco.retry || break; \
	  done; \
	  test -f $(LANE_RESULTS)/5_2_eco.ok && \
	  $(LANE_ORFS) NUM_CORES=8 do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(STAGE) end eco --design rdo_lane --work $(LANE_WORK); }

lane-finish: lane-eco
	$(call lane_stage,finish,do-finish do-gds,eco,dont_use.txt,flow/rdo_lane/finish.mk flow/rdo_lane/final_report.tcl,8)

# Hand-off views for the top, one session per corner, from the routed and
# extracted lane. RDO_VIEWS takes the clock's driver out of the SDC. They
# are written again only when the content hash of their sources changes:
# the lane's finish stamp, the scripts and the lane's set-up. The hash is
# kept in the folder, and every top stage reads the views.
LANE_VIEWS := $(LANE_WORK)/views
LANE_VIEW_SOURCES := $(LANE_WORK)/stamps/finish.json flow/scripts/views.tcl flow/scripts/abstract_cover.tcl $(LANE_COMMON)

lane-views: lane-finish
	@want=$$(cat $(LANE_VIEW_SOURCES) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(LANE_VIEWS)/sources.sha256 2>/dev/null)" = "$$want" ] && \
	   ( for corner in slow typical fast; do test -f $(LANE_VIEWS)/rdo_lane_$$corner.ok || exit 1; done ); then \
	    echo "lane-views: sources unchanged, views kept"; exit 0; fi; \
	mkdir -p $(LANE_VIEWS) && rm -f $(LANE_VIEWS)/sources.sha256 && \
	for corner in slow typical fast; do \
	    rm -f $(LANE_VIEWS)/rdo_lane_$$corner.ok; \
	    RDO_VIEWS=1 RDO_VIEWS_DIR=$(LANE_VIEWS) $(LANE_ORFS) NUM_CORES=4 CORNERS=$$corner run \
	        RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	    test -f $(LANE_VIEWS)/rdo_lane_$$corner.ok || exit 1; \
	done; \
	echo $$want > $(LANE_VIEWS)/sources.sha256

# Constraints and taps of the placed lane, judged before routing
lane-early: lane-place
	signoff run signoff/rdo_lane.toml -j 4 --early $(LANE_RESULTS)/3_place.odb --out $(LANE_WORK)/early

# ==========================================================================
# Top
# ==========================================================================
include flow/rdo/top.mk

# ==========================================================================
# Continuous integration and sign-off
# ==========================================================================
.PHONY: ci signoff signoff-lane signoff-top checks-lane checks-top

# Function checks of both levels, the lane through placement with its
# floorplan check, and the early sign-off of both levels
ci:
	flow/ci.sh

LANE_FINAL := $(LANE_RESULTS)/6_final
TOP_FINAL  := $(BUILD)/rdo/results/asap7/rdo/base/6_final

signoff-lane: lane-views
	signoff run signoff/rdo_lane.toml -j 8

checks-lane: lane-finish
	RDO_ODB=$(LANE_FINAL).odb openroad -exit -no_init scripts/vt_share.tcl
	RDO_ODB=$(LANE_FINAL).odb openroad -exit -no_init scripts/rc_compare.tcl
	RDO_PRE_ODB=$(LANE_RESULTS)/5_1_grt.odb RDO_ODB=$(LANE_FINAL).odb openroad -exit -no_init scripts/slack_correlation.tcl
	python3 scripts/stage_margins.py flow/margins.csv $(LANE_WORK)/logs/asap7/rdo_lane/base
	scripts/scan_shift.sh $(LANE_FINAL).v
	scripts/xprop_reset.sh all

signoff-top: signoff-lane top-views
	signoff run signoff/rdo.toml -j 8

checks-top: top-finish
	RDO_ODB=$(TOP_FINAL).odb openroad -exit -no_init scripts/vt_share.tcl
	scripts/scan_shift.sh $(TOP_FINAL).v $(LANE_FINAL).v
	RDO_MODE=func RDO_CORNER=SS sta -exit scripts/flat_timing.tcl
	RDO_MODE=func RDO_CORNER=FF sta -exit scripts/flat_timing.tcl
	RDO_MODE=shift RDO_CORNER=SS sta -exit scripts/flat_timing.tcl
	RDO_MODE=shift RDO_CORNER=FF sta -exit scripts/flat_timing.tcl

# Every level from a clean build to GDS, the sign-off command at each
# level, and the project's own checks
signoff:
	$(MAKE) -k signoff-lane checks-lane signoff-top checks-top
