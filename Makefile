SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# flow through placement
FLOW_DIR ?= build/flow
OPENROAD := openroad -no_init -exit

# The platform sets DONT_USE_CELLS with '=', so the list only holds when given on make's command line. DFFHQx4 and
# DFFLQx4 have no scan twin, and RVT is loaded for the clock gate and the port driver model alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)"
SYNTH_RESULTS := $(FLOW_DIR)/results/asap7/bpu/base

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/bpu.sdc
SETUP := flow/setup.tcl

# A stage reruns when the checksum of its inputs changes. The key file is rewritten only then, and the database
# depends on the key, not on the dates of the inputs.
define key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/synth.key: $(RTL) flow/config.mk flow/bpu_clock_gate.v FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v

# stages in order, each reading the database of the one before
$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.key
$(FLOW_DIR)/taps.key: $(FLOW_DIR)/floorplan.key
$(FLOW_DIR)/grid.key: $(FLOW_DIR)/taps.key
$(FLOW_DIR)/scan.key: $(FLOW_DIR)/grid.key
$(FLOW_DIR)/place.key: $(FLOW_DIR)/scan.key $(SDC)
$(FLOW_DIR)/repair.key: $(FLOW_DIR)/place.key $(SDC)
$(FLOW_DIR)/detail.key: $(FLOW_DIR)/repair.key
$(FLOW_DIR)/report.key: $(FLOW_DIR)/detail.key $(SDC)
$(FLOW_DIR)/%.key: flow/%.tcl $(SETUP) FORCE
	$(key)

$(FLOW_DIR)/floorplan.odb: | $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/taps.odb: | $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/grid.odb: | $(FLOW_DIR)/taps.odb
$(FLOW_DIR)/scan.odb: | $(FLOW_DIR)/grid.odb
$(FLOW_DIR)/place.odb: | $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/repair.odb: | $(FLOW_DIR)/place.odb
$(FLOW_DIR)/detail.odb: | $(FLOW_DIR)/repair.odb
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.key
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/logs/$*.log

# placed timing at SS in func and bist
$(FLOW_DIR)/reports/timing.done: $(FLOW_DIR)/report.key | $(FLOW_DIR)/detail.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for mode in func bist; do \
	  SIGNOFF_MODE=$$mode FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_$$mode.log; \
	done
	touch $@

.PHONY: synth floorplan taps grid scan place repair detail flow-report flow
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
taps: $(FLOW_DIR)/taps.odb
grid: $(FLOW_DIR)/grid.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
repair: $(FLOW_DIR)/repair.odb
detail: $(FLOW_DIR)/detail.odb
flow-report: $(FLOW_DIR)/reports/timing.done
flow: flow-report check-floorplan

# floorplan and scan targets on the placed database, and once on a copy with one macro turned
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/detail.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan-bad: $(FLOW_DIR)/detail.odb
	ODB=$< TURNED=$(FLOW_DIR)/turned.odb $(OPENROAD) scripts/turn_macro.tcl
	if ODB=$(FLOW_DIR)/turned.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	fi

# CI: the flow through global placement, its gate in the modes the flow can time, and the early sign-off run
.PHONY: flow-ci
flow-ci:
	$(MAKE) --no-print-directory FLOW_DIR=build/flow_ci place
	for mode in func bist flow; do \
	  SIGNOFF_MODE=$$mode FLOW_DIR=build/flow_ci $(OPENROAD) flow/gate.tcl 2>&1 | tee build/flow_ci/logs/gate_$$mode.log; \
	done
	ODB=build/flow_ci/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/flow_ci/logs/check_floorplan.log
	signoff run signoff/bpu.toml --early build/flow_ci/place.odb
