# ----------------------------------------------------------------------------
# Makefile  Flow, checks and views of manatee_evb
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

export TMPDIR      := /tmp
export FLOW_DIR    ?= build/flow
export DESIGN_JSON ?= design.json

OPENROAD := openroad -exit -no_init
YOSYS    := yosys -q
TECH_DIR := $(FLOW_DIR)/tech
RTL_DIR  := $(dir $(DESIGN_JSON))
RTL_FILES = $(addprefix $(RTL_DIR),$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs' content differs from its stamp,
# or when its database is missing. Each stamp is an input of the next stage,
# so a change anywhere upstream reaches every stage after it.
# $(call run_stage,NAME,INPUTS,COMMAND)
define run_stage
	@mkdir -p $(FLOW_DIR)
	@hash=$$(cat $(2) | sha256sum | cut -c1-16); \
	stamp=$(FLOW_DIR)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(FLOW_DIR)/$(1).done ]; then \
	    echo "$(1): inputs unchanged ($$hash)"; \
	else \
	    rm -f $$stamp $(FLOW_DIR)/$(1).done; \
	    echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	    mkdir -p $(FLOW_DIR)/logs; \
	    $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	    echo $$hash > $$stamp; touch $(FLOW_DIR)/$(1).done; \
	fi
endef

PDK_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
            $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
            $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

COMMON      = flow/settings.tcl flow/common.tcl $(FLOW_DIR)/tech.stamp
CONSTRAINTS = constraints/manatee_evb_func.sdc constraints/manatee_evb_shift.sdc

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: tech synth floorplan pdn place

tech:
	$(call run_stage,tech,flow/make_tech.tcl flow/layer_rc.tcl $(PDK_VIEWS),tclsh flow/make_tech.tcl $(TECH_DIR))

synth: tech
	$(call run_stage,synth,flow/synth.tcl $(COMMON) $(DESIGN_JSON) $(RTL_FILES),mkdir -p $(FLOW_DIR)/reports && $(YOSYS) -l $(FLOW_DIR)/synth.log -c flow/synth.tcl && tclsh flow/cell_count.tcl $(FLOW_DIR)/synth_stat.txt | tee $(FLOW_DIR)/reports/synth_cells.txt)
	@cat $(FLOW_DIR)/reports/synth_cells.txt

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/scan_swap.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/synth.stamp,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,flow/pdn.tcl $(COMMON) $(FLOW_DIR)/floorplan.stamp,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,flow/place.tcl flow/scan_stitch.tcl flow/scan_check.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/pdn.stamp,$(OPENROAD) flow/place.tcl)
	@grep "^tns\|^wns\|^worst slack" $(FLOW_DIR)/reports/place.rpt

# Later stages (cts, route, eco, gds and the hand-off views) follow the same
# pattern: a script under flow/ and a run_stage line whose inputs end with
# the stamp of the stage before.

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: ci-flow check-floorplan check-floorplan-fails

# CI: the flow through global placement, then constraints, macros, supplies
# and the floorplan and scan targets on the placed database
ci-flow: place
	for mode in flow func shift; do \
	    CI_MODE=$$mode $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_DIR)/logs/ci_checks_$$mode.log | grep "^PASS\|^FAIL\|ci_checks"; \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails scan-check-fails

check-floorplan:
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# The check must fail on a database and settings that break the targets
check-floorplan-fails:
	CHECK_DB=$(FLOW_DIR)/place.odb BAD_DB=$(FLOW_DIR)/bad.odb \
	    $(OPENROAD) tests/cases/break_floorplan.tcl > $(FLOW_DIR)/logs/bad_floorplan.log 2>&1
	@if CHECK_DB=$(FLOW_DIR)/bad.odb CHECK_SETTINGS=tests/cases/bad_floorplan_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_bad.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a bad floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_DIR)/logs/check_bad.log
	@echo "check-floorplan-fails: the check failed the bad floorplan, as it must"
	@if CHECK_DB=$(FLOW_DIR)/place.odb CHECK_PENDING=tests/cases/bad_pending \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_bad_pending.log 2>&1; then \
	    echo "check-floorplan-fails: the check took a utilization above its listed figure"; exit 1; \
	fi
	@grep "^FAIL starting utilization" $(FLOW_DIR)/logs/check_bad_pending.log
	@echo "check-floorplan-fails: the check failed a utilization above its listed figure, as it must"

# ----------------------------------------------------------------------------
# Pictures and housekeeping
# ----------------------------------------------------------------------------

.PHONY: picture routed-picture readme-picture clean-flow

picture: place
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@ls -l $(FLOW_DIR)/place.png

# The README's picture: the placed layout, reduced to 800 pixels and 64 colours
routed-picture: finish
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1
	@ls -l $(FLOW_DIR)/final.png

readme-picture: routed-picture
	convert $(FLOW_DIR)/final.png -resize 800x -colors 64 doc/images/layout.png

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Sign-off and verification
# ----------------------------------------------------------------------------

SIGNOFF     := signoff run signoff/manatee_evb.toml
SIGNOFF_OUT := build/signoff
JOBS        ?= 8

.PHONY: bench mutants early test signoff queue-model

bench:
	$(SIGNOFF) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants

early: place
	$(SIGNOFF) --early $(FLOW_DIR)/place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/early

# CI: function checks, the flow through global placement with its checks,
# and the early sign-off on the placed database
test:
	scripts/run_checks.sh

# The full flow to GDS and the views, the full sign-off run, and the
# project's own checks on the same layout, each with its failing case. Every
# step runs, and any failure fails the target.
OWN_CHECKS = scan-sim scan-sim-fails check-clock check-clock-fails reset-xcheck reset-xcheck-fails correlation correlation-fails

signoff:
	$(MAKE) views
	@status=0; \
	$(SIGNOFF) -j $(JOBS) --record --out $(SIGNOFF_OUT)/full || status=1; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check CHECK_SPEF_DIR=$(SIGNOFF_OUT)/full/parasitics || { echo "=== $$check: FAILED"; status=1; }; \
	done; \
	exit $$status

queue-model:
	python3 model/queue_model.py

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-fails scan-check-fails

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS  ?= $(FLOW_DIR)/reports/scan_chains.txt

# Shift a pattern through every chain of the gate netlist
scan-sim:
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) SIM_DIR=$(FLOW_DIR)/scan_sim scripts/scan_shift_sim.sh

# The simulation must fail chain 2, and only chain 2, of a netlist in which
# two flops of chain 2 have their scan inputs swapped
scan-sim-fails:
	@mkdir -p $(FLOW_DIR)/logs
	tests/cases/break_scan_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLOW_DIR)/scan_bad.v
	@if NETLIST=$(FLOW_DIR)/scan_bad.v CHAINS=$(SCAN_CHAINS) SIM_DIR=$(FLOW_DIR)/scan_sim_bad \
	    scripts/scan_shift_sim.sh > $(FLOW_DIR)/logs/scan_sim_bad.log 2>&1; then \
	    echo "scan-sim-fails: the simulation passed a broken chain"; exit 1; \
	fi
	@grep "^PASS chain\|^FAIL chain" $(FLOW_DIR)/logs/scan_sim_bad.log
	@if ! grep -q "^FAIL chain 2" $(FLOW_DIR)/logs/scan_sim_bad.log || \
	    [ $$(grep -c "^PASS chain" $(FLOW_DIR)/logs/scan_sim_bad.log) -ne 3 ]; then \
	    echo "scan-sim-fails: the simulation did not fail chain 2 alone"; exit 1; \
	fi
	@echo "scan-sim-fails: the simulation failed the broken chain, as it must"

# The chain checks must fail on a placed database whose chains are broken,
# and on one whose chains start or end on the wrong flops
scan-check-fails:
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) tests/cases/break_scan_chains.tcl \
	    > $(FLOW_DIR)/logs/scan_check_bad.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/scan_check_bad.log; exit 1; }
	@grep "^scan chains failed\|^break_scan_chains" $(FLOW_DIR)/logs/scan_check_bad.log
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) tests/cases/break_scan_ends.tcl \
	    > $(FLOW_DIR)/logs/scan_ends_bad.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/scan_ends_bad.log; exit 1; }
	@grep "^scan chains failed\|^break_scan_ends" $(FLOW_DIR)/logs/scan_ends_bad.log

# ----------------------------------------------------------------------------
# Own checks on the layout
# ----------------------------------------------------------------------------

.PHONY: check-clock check-clock-fails reset-xcheck reset-xcheck-fails correlation correlation-fails

CHECK_DB             ?= $(FLOW_DIR)/final.odb
CHECK_SPEF_DIR       ?=
CORRELATION_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
XCHECK_NETLISTS      ?= $(FLOW_DIR)/synth.v $(FLOW_DIR)/views/manatee_evb.v

check-clock:
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; for corner in slow fast; do \
	    CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) \
	        $(OPENROAD) scripts/check_clock.tcl > $(FLOW_DIR)/logs/check_clock_$$corner.log 2>&1 || status=1; \
	    grep "^PASS\|^FAIL\|^NOTE\|^check_clock" $(FLOW_DIR)/logs/check_clock_$$corner.log || status=1; \
	done; exit $$status

# The fast corner meets the skew target, so a failure there is the limit's
check-clock-fails:
	@mkdir -p $(FLOW_DIR)/logs
	@if CHECK_CORNER=fast CHECK_DB=$(CHECK_DB) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_LIMITS=tests/cases/tight_clock_limits.tcl \
	    $(OPENROAD) scripts/check_clock.tcl > $(FLOW_DIR)/logs/check_clock_bad.log 2>&1; then \
	    echo "check-clock-fails: the check passed a skew limit of 0.05 ns"; exit 1; \
	fi
	@grep "^FAIL .* clk: skew" $(FLOW_DIR)/logs/check_clock_bad.log
	@echo "check-clock-fails: the check failed the tight skew limit, as it must"

reset-xcheck:
	@status=0; for netlist in $(XCHECK_NETLISTS); do \
	    XCHECK_NETLIST=$$netlist XCHECK_DIR=$(FLOW_DIR)/reset_xcheck/$$(basename $$netlist .v) scripts/reset_xcheck.sh || status=1; \
	done; exit $$status

reset-xcheck-fails:
	@mkdir -p $(FLOW_DIR)/reset_xcheck/unreset
	tclsh tests/cases/unreset_out_valid.tcl $(FLOW_DIR)/synth.v $(FLOW_DIR)/reset_xcheck/unreset/unreset.v
	@if XCHECK_NETLIST=$(FLOW_DIR)/reset_xcheck/unreset/unreset.v XCHECK_DIR=$(FLOW_DIR)/reset_xcheck/unreset \
	    scripts/reset_xcheck.sh > $(FLOW_DIR)/reset_xcheck/unreset/check.log 2>&1; then \
	    echo "reset-xcheck-fails: the check passed an out_valid register without reset"; exit 1; \
	fi
	@grep "^FAIL out_valid unknown" $(FLOW_DIR)/reset_xcheck/unreset/check.log
	@echo "reset-xcheck-fails: the check failed the netlist without reset, as it must"

correlation:
	CORRELATION_DB=$(CHECK_DB) CORRELATION_SPEF_DIR=$(CORRELATION_SPEF_DIR) scripts/correlation.sh

# Extraction at the slow corner with every capacitance half as large again
correlation-fails:
	@mkdir -p $(FLOW_DIR)/correlation_bad/spef
	tclsh tests/cases/doctor_spef.tcl $(CORRELATION_SPEF_DIR)/ss_100C_1v60.spef $(FLOW_DIR)/correlation_bad/spef/ss_100C_1v60.spef 1.5
	@if CORRELATION_CORNERS=slow CORRELATION_DB=$(CHECK_DB) CORRELATION_SPEF_DIR=$(FLOW_DIR)/correlation_bad/spef \
	    CORRELATION_OUT=$(FLOW_DIR)/correlation_bad scripts/correlation.sh > $(FLOW_DIR)/correlation_bad/check.log 2>&1; then \
	    echo "correlation-fails: the check passed a doctored extraction"; exit 1; \
	fi
	@grep "^FAIL .*R and C within" $(FLOW_DIR)/correlation_bad/check.log
	@echo "correlation-fails: the check failed the doctored extraction, as it must"

include flow/backend.mk
include model/murphi/model.mk
