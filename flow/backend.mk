# ----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, ECO, GDS and views
# ----------------------------------------------------------------------------

KLAYOUT := klayout -zz

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

.PHONY: cts grt route eco1 eco finish views

cts: place
	$(call run_stage,cts,flow/cts.tcl flow/shift_hold.tcl flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/place.stamp,\
	    ( $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/shift_hold.tcl ))
	@grep "^clock clk" $(FLOW_DIR)/logs/cts.log | tail -3
	@head -4 $(FLOW_DIR)/reports/cts.rpt

# Global route and repair on the global routes, saved apart from the
# detailed route so that a change to the later steps starts from grt.odb
grt: cts
	$(call run_stage,grt,flow/global_route.tcl flow/route_settings.tcl flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/cts.stamp,$(OPENROAD) flow/global_route.tcl)
	@grep "^grt:" $(FLOW_DIR)/logs/grt.log

route: grt
	$(call run_stage,route,flow/route.tcl flow/route_settings.tcl flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/grt.stamp,$(OPENROAD) flow/route.tcl)
	@grep "^route:" $(FLOW_DIR)/logs/route.log
	@head -4 $(FLOW_DIR)/reports/route.rpt

# Up to two ECO rounds, the second on the first round's extraction. A
# round above ECO_ROUNDS passes its input on unchanged. One round by
# default: the second has no sign-off run yet (run record route_27).
ECO_ROUNDS ?= 1

.PHONY: eco-rounds
eco-rounds:
	@mkdir -p $(FLOW_DIR)
	@echo $(ECO_ROUNDS) | cmp -s - $(FLOW_DIR)/eco_rounds.setting || echo $(ECO_ROUNDS) > $(FLOW_DIR)/eco_rounds.setting

eco1: route eco-rounds
	$(call run_stage,eco1,flow/eco.tcl flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/eco_rounds.setting $(FLOW_DIR)/route.stamp,\
	    ECO_INPUT=route ECO_OUTPUT=eco1 $(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(FLOW_DIR)/logs/eco1.log

eco: eco1
	$(call run_stage,eco,flow/eco.tcl flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/eco1.stamp,\
	    ECO_INPUT=eco1 ECO_OUTPUT=eco $(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(FLOW_DIR)/logs/eco.log

finish: eco
	$(call run_stage,finish,flow/finish.tcl flow/stream_gds.py $(COMMON) $(FLOW_DIR)/eco.stamp,$(OPENROAD) flow/finish.tcl)
	@grep "^finish:\|^stream_gds:" $(FLOW_DIR)/logs/finish.log

# One session for each corner, since a timing model written with several
# corners loaded takes the slow corner's arcs
VIEW_CORNERS = slow fast typical

views: finish
	$(call run_stage,views,flow/views.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/finish.stamp,\
	    for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done)
	@ls $(FLOW_DIR)/views
