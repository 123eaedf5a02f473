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
        WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=12 DONT_USE_CELLS="$(DONT_USE)"
SYNTH_RESULTS := $(FLOW_DIR)/results/asap7/bpu/base

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/bpu.sdc
SETUP := flow/setup.tcl
CORNERS := flow/corners.tcl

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
$(FLOW_DIR)/stitch.key: $(FLOW_DIR)/place.key $(SDC)
$(FLOW_DIR)/repair.key: $(FLOW_DIR)/stitch.key $(SDC) $(CORNERS)
$(FLOW_DIR)/detail.key: $(FLOW_DIR)/repair.key
$(FLOW_DIR)/cts.key: $(FLOW_DIR)/detail.key $(SDC) $(CORNERS)
$(FLOW_DIR)/grt.key: $(FLOW_DIR)/cts.key $(SDC) $(CORNERS)
$(FLOW_DIR)/route.key: $(FLOW_DIR)/grt.key $(CORNERS)
$(FLOW_DIR)/eco.key: $(FLOW_DIR)/route.key $(SDC) $(CORNERS)
$(FLOW_DIR)/vt.key: $(FLOW_DIR)/eco.key $(SDC) $(CORNERS)
$(FLOW_DIR)/final.key: $(FLOW_DIR)/vt.key $(CORNERS)
$(FLOW_DIR)/report.key: $(FLOW_DIR)/detail.key $(SDC)
$(FLOW_DIR)/%.key: flow/%.tcl $(SETUP) FORCE
	$(key)

$(FLOW_DIR)/floorplan.odb: | $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/taps.odb: | $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/grid.odb: | $(FLOW_DIR)/taps.odb
$(FLOW_DIR)/scan.odb: | $(FLOW_DIR)/grid.odb
$(FLOW_DIR)/place.odb: | $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/stitch.odb: | $(FLOW_DIR)/place.odb
$(FLOW_DIR)/repair.odb: | $(FLOW_DIR)/stitch.odb
$(FLOW_DIR)/detail.odb: | $(FLOW_DIR)/repair.odb
$(FLOW_DIR)/cts.odb: | $(FLOW_DIR)/detail.odb
$(FLOW_DIR)/grt.odb: | $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/route.odb: | $(FLOW_DIR)/grt.odb
$(FLOW_DIR)/eco.odb: | $(FLOW_DIR)/route.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/slvt.txt | $(FLOW_DIR)/eco.odb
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

# layout stream, kit cells merged; the fakeram and fakeregfile views have no layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(FLOW_DIR)/klayout.lyt:
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(abspath $(FLOW_DIR))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bpu -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# SLVT swaps on the extracted routed layout, made in the final stage
$(FLOW_DIR)/slvt.txt: $(FLOW_DIR)/vt.key | $(FLOW_DIR)/eco.odb
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/vt.tcl 2>&1 | tee $(FLOW_DIR)/logs/vt.log

# small pictures of the placed and the routed block
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb $(FLOW_DIR)/klayout.lyt flow/def.tcl flow/image.py
	STAGE=$* FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/def.tcl
	klayout -zz -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd in_file=$(FLOW_DIR)/$*_view.def -rd out_file=$@ -r flow/image.py

# timing of a stage in every mode at SS and FF
$(FLOW_DIR)/reports/%_timing.done: $(FLOW_DIR)/%.odb $(SDC) flow/timing.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for mode in func bist shift; do \
	  STAGE=$* SIGNOFF_MODE=$$mode FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/timing_$*_$$mode.log; \
	done
	touch $@

.PHONY: synth floorplan taps grid scan place stitch repair detail cts grt route eco final gds flow-report flow
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
taps: $(FLOW_DIR)/taps.odb
grid: $(FLOW_DIR)/grid.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
repair: $(FLOW_DIR)/repair.odb
detail: $(FLOW_DIR)/detail.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
flow-report: $(FLOW_DIR)/reports/timing.done
flow: flow-report check-floorplan gds $(FLOW_DIR)/detail.png $(FLOW_DIR)/final.png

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
	$(MAKE) --no-print-directory FLOW_DIR=build/flow_ci stitch
	signoff run signoff/bpu.toml --early build/flow_ci/stitch.odb

# own checks
OWN_DIR := build/own
CHECK_DB ?= $(FLOW_DIR)/final.odb
OWN_CHECKS := scan-shift reset-x vt-share scan-chains check-floorplan-routed views-check loop-report
OWN_OPENROAD := timeout 600 $(OPENROAD)

# $(call fails,COMMAND,LOG,MESSAGE) passes only when COMMAND fails and its output holds MESSAGE.
define fails
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the check passed a bad input"; exit 1; fi
	@cat $(2)
	@grep -q -- '$(3)' $(2) || { echo "$@: the check failed without '$(3)'"; exit 1; }
	@echo "$@: failed as expected with '$(3)'"
endef

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed on $(CHECK_DB)"

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))

# scan shift through every chain of the netlist written from CHECK_DB
scan-shift:
	scripts/scan_shift.sh $(CHECK_DB) $(OWN_DIR)/scan_shift

scan-shift-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/scan_enable_cut.odb $(OWN_OPENROAD) tests/cases/scan_enable_cut.tcl
	$(call fails,scripts/scan_shift.sh $(OWN_DIR)/bad/scan_enable_cut.odb $(OWN_DIR)/bad/scan_shift,$(OWN_DIR)/bad/scan_shift.log,chain 5: pattern never seen)
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/write_enable_on_scan_flop.odb $(OWN_OPENROAD) tests/cases/write_enable_on_scan_flop.tcl
	$(call fails,scripts/scan_shift.sh $(OWN_DIR)/bad/write_enable_on_scan_flop.odb $(OWN_DIR)/bad/scan_shift_write_enable,$(OWN_DIR)/bad/scan_shift_write_enable.log,macro u_ftq.u_fetch_even.u_mem pin wen_in is)

# load, capture and unload of the netlist written from CHECK_DB, against the synthesis beside it, and once with
# two history flops' functional inputs swapped
.PHONY: scan-capture scan-capture-bad
CHECK_SYNTH ?= $(dir $(CHECK_DB))synth.v

scan-capture:
	scripts/scan_capture.sh $(CHECK_DB) $(OWN_DIR)/scan_capture $(CHECK_SYNTH)

scan-capture-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/capture_data_swap.odb $(OWN_OPENROAD) tests/cases/capture_data_swap.tcl
	$(call fails,scripts/scan_capture.sh $(OWN_DIR)/bad/capture_data_swap.odb $(OWN_DIR)/bad/scan_capture $(CHECK_SYNTH),$(OWN_DIR)/bad/scan_capture.log,flop u_history.history.10.* missed in)

# four-state RTL simulation from both resets with idle inputs
CHECK_RTL ?= rtl

reset-x:
	scripts/reset_x.sh $(CHECK_RTL) $(OWN_DIR)/reset_x

reset-x-bad:
	@mkdir -p $(OWN_DIR)/bad/rtl
	cp $(CHECK_RTL)/*.v $(OWN_DIR)/bad/rtl/
	sed -f tests/cases/ahb_error_unreset.sed $(CHECK_RTL)/bpu_ahb.v > $(OWN_DIR)/bad/rtl/bpu_ahb.v
	! cmp -s $(CHECK_RTL)/bpu_ahb.v $(OWN_DIR)/bad/rtl/bpu_ahb.v
	$(call fails,scripts/reset_x.sh $(OWN_DIR)/bad/rtl $(OWN_DIR)/bad/reset_x,$(OWN_DIR)/bad/reset_x.log,hreadyout is)

# threshold-voltage share
vt-share:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) $(OWN_OPENROAD) scripts/check_vt.tcl || { echo "$@: failed, status $$?"; exit 1; }

vt-share-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/vt_all_slvt.odb $(OWN_OPENROAD) tests/cases/vt_all_slvt.tcl
	$(call fails,env ODB=$(OWN_DIR)/bad/vt_all_slvt.odb $(OWN_OPENROAD) scripts/check_vt.tcl,$(OWN_DIR)/bad/vt_share.log,SLVT share .* is over 35%)

# scan chain count, balance, ends and lockup latches
scan-chains:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt ODB=$(CHECK_DB) $(OWN_OPENROAD) scripts/check_scan_chains.tcl \
	  || { echo "$@: failed, status $$?"; exit 1; }

scan-chains-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/scan_chain_bypass.odb $(OWN_OPENROAD) tests/cases/scan_chain_bypass.tcl
	$(call fails,env SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt ODB=$(OWN_DIR)/bad/scan_chain_bypass.odb $(OWN_OPENROAD) scripts/check_scan_chains.tcl,$(OWN_DIR)/bad/scan_chains.log,chain lengths differ)

# floorplan targets on the routed database, with no signal wiring below M6 in the keep-out
check-floorplan-routed:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ROUTED=1 ODB=$(CHECK_DB) SYNTH_ODB=$(FLOW_DIR)/synth.odb $(OWN_OPENROAD) scripts/check_floorplan.tcl \
	  || { echo "$@: failed, status $$?"; exit 1; }

check-floorplan-routed-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/wire_in_keepout.odb $(OWN_OPENROAD) tests/cases/wire_in_keepout.tcl
	$(call fails,env ROUTED=1 ODB=$(OWN_DIR)/bad/wire_in_keepout.odb SYNTH_ODB=$(FLOW_DIR)/synth.odb $(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_DIR)/bad/check_floorplan_routed.log,signal nets in the keep-out below M6 .*MISS)

# next-block loop through the BTB banks at SS in func mode, with the parasitics of the sign-off run
LOOP_SPEF ?= build/signoff/bpu/parasitics/SS.spef

.PHONY: loop-report loop-report-bad
loop-report:
	@mkdir -p $(OWN_DIR)
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) SPEF=$(LOOP_SPEF) $(OWN_OPENROAD) scripts/loop_path.tcl 2>&1 | tee $(OWN_DIR)/loop_report.log \
	  || { echo "$@: failed, status $$?"; exit 1; }

loop-report-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/loop_slow_address_drivers.odb $(OWN_OPENROAD) tests/cases/loop_slow_address_drivers.tcl
	$(call fails,env ODB=$(OWN_DIR)/bad/loop_slow_address_drivers.odb SPEF=$(LOOP_SPEF) $(OWN_OPENROAD) scripts/loop_path.tcl,$(OWN_DIR)/bad/loop_path.log,loop slack -[0-9.]* ps is negative)

# Hand-off views of the final database, one corner or one mode a session. The views never rebuild a stage, so
# the database and its stream must be there already.
VIEWS_DIR := build/views
VIEW_SDC ?= constraints/bpu.sdc
VIEW_MODES ?= func bist shift capture

.PHONY: views scan-doc
views:
	@test -f $(FLOW_DIR)/final.odb || { echo "$@: no database $(FLOW_DIR)/final.odb, run the flow first"; exit 1; }
	@test -f $(FLOW_DIR)/final.gds || { echo "$@: no stream $(FLOW_DIR)/final.gds, run the flow first"; exit 1; }
	@test -f $(VIEW_SDC) || { echo "$@: no constraints $(VIEW_SDC)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FLOW_DIR=$(FLOW_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$$corner.log; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) FLOW_DIR=$(FLOW_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$$mode.log; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/bpu.gds
	cp $(VIEW_SDC) $(VIEWS_DIR)/bpu.sdc

# the same views of the release's final database, the spares included
.PHONY: release-views
release-views:
	$(MAKE) --no-print-directory views FLOW_DIR=$(RELEASE_DIR) VIEWS_DIR=$(RELEASE_DIR)/views

# Views read back against CHECK_DB and the RTL. The bad inputs are a timing model whose setup arc is 50 ps off and
# release 1.0's abstract, which obstructs the keep-out on every layer.
views-check:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) VIEWS_DIR=$(VIEWS_DIR) $(OWN_OPENROAD) scripts/check_views.tcl || { echo "$@: failed, status $$?"; exit 1; }

views-check-bad:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	@test -f $(VIEWS_DIR)/bpu_SS.lib || { echo "$@: no views in $(VIEWS_DIR)"; exit 1; }
	@rm -rf $(OWN_DIR)/bad/views
	@mkdir -p $(OWN_DIR)/bad/views
	ln -s $(abspath $(wildcard $(VIEWS_DIR)/bpu*)) $(OWN_DIR)/bad/views/
	rm $(OWN_DIR)/bad/views/bpu_SS.lib
	LIB=$(VIEWS_DIR)/bpu_SS.lib BAD=$(OWN_DIR)/bad/views/bpu_SS.lib $(OWN_OPENROAD) tests/cases/views_setup_shift.tcl
	$(call fails,env ODB=$(CHECK_DB) VIEWS_DIR=$(OWN_DIR)/bad/views $(OWN_OPENROAD) scripts/check_views.tcl,$(OWN_DIR)/bad/check_views.log,SS setup dec_redirect_valid rise (clk) .*MISS)
	@rm -rf $(OWN_DIR)/bad/views_lef
	@mkdir -p $(OWN_DIR)/bad/views_lef
	ln -s $(abspath $(filter-out %/bpu.lef,$(wildcard $(VIEWS_DIR)/bpu*))) $(OWN_DIR)/bad/views_lef/
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/views_lef/bpu.lef $(OWN_OPENROAD) tests/cases/views_lef_full_obstruction.tcl
	$(call fails,env ODB=$(CHECK_DB) VIEWS_DIR=$(OWN_DIR)/bad/views_lef $(OWN_OPENROAD) scripts/check_views.tcl,$(OWN_DIR)/bad/check_views_lef.log,LEF M1 over the keep-out *obstructed.*MISS)

# figures of the integration notes: slack by path class, of the BIST select's paths and by port group in every mode
# at SS and FF, then the port reference and insertion delays from an ideal edge at the clock pins, each corner in a
# session of its own
INTEGRATION_SPEF_DIR ?= build/signoff/bpu/parasitics

INTEGRATION_SDC ?= constraints/bpu.sdc

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(OWN_DIR)/integration
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	@test -f $(INTEGRATION_SDC) || { echo "$@: no constraints $(INTEGRATION_SDC)"; exit 1; }
	rm -f $(OWN_DIR)/integration/*.log
	for corner in SS FF; do \
	  for mode in func bist shift capture; do \
	    ODB=$(CHECK_DB) SPEF=$(INTEGRATION_SPEF_DIR)/$$corner.spef SDC=$(INTEGRATION_SDC) CORNER=$$corner MODE=$$mode \
	      $(OWN_OPENROAD) scripts/integration_figures.tcl > $(OWN_DIR)/integration/$${mode}_$$corner.log 2>&1; \
	  done; \
	  ODB=$(CHECK_DB) SPEF=$(INTEGRATION_SPEF_DIR)/$$corner.spef SDC=$(INTEGRATION_SDC) CORNER=$$corner MODE=func INSERTION=1 \
	    $(OWN_OPENROAD) scripts/integration_figures.tcl > $(OWN_DIR)/integration/insertion_$$corner.log 2>&1; \
	done
	grep -h '^figure' $(OWN_DIR)/integration/*.log | tee $(OWN_DIR)/integration_figures.txt

# scan-chain description for integration, generated from the chains as traced in the final database
scan-doc:
	@mkdir -p $(OWN_DIR)
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) OUT=$(OWN_DIR)/scan_chains.txt $(OWN_OPENROAD) scripts/scan_order.tcl
	python3 scripts/scan_doc.py $(CHECK_DB) $(OWN_DIR)/scan_chains.txt doc/scan_chains.rst doc/scan_chain_order.txt

# Continuous integration: sign-off of the sources (the faults item shows the bench failing on each planted
# fault), the flow through global placement and the checks that the placed database can answer, each own check also
# seen to fail on its bad input.
CI_DIR := build/flow_ci

.PHONY: ci
ci:
	signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci -j 8
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory FLOW_DIR=$(CI_DIR) CHECK_DB=$(CI_DIR)/stitch.odb OWN_DIR=build/own_ci \
	  scan-chains scan-chains-bad scan-shift reset-x reset-x-bad vt-share-bad
	ODB=$(CI_DIR)/place.odb TURNED=$(CI_DIR)/turned.odb $(OPENROAD) scripts/turn_macro.tcl
	if ODB=$(CI_DIR)/turned.odb $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(CI_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan passed a turned macro"; exit 1; \
	fi
	@echo "ci: all checks passed"

# Sign-off from a clean checkout: the flow, the spare stages, the release's views, the sign-off command on its
# configuration and the own checks on its database. The command fails on a miss that signoff/pending does not list,
# and a miss of an own check passes only when signoff/pending lists it under its own name.
RELEASE_DIR := build/spare
RELEASE_CONFIG := bpu
RELEASE_CHECKS := $(OWN_CHECKS) scan-capture spares
RELEASE_SIGNOFF_DIR = build/signoff/$(RELEASE_CONFIG)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a change that moves them.
SIGNOFF_ARGS ?=
RELEASE_CHECK_VARS = CHECK_DB=$(RELEASE_DIR)/final.odb VIEWS_DIR=$(RELEASE_DIR)/views CHECK_SYNTH=$(FLOW_DIR)/synth.v \
                     LOOP_SPEF=$(RELEASE_SIGNOFF_DIR)/parasitics/SS.spef INTEGRATION_SPEF_DIR=$(RELEASE_SIGNOFF_DIR)/parasitics

.PHONY: signoff release-checks release-checks-bad
signoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.png
	$(MAKE) --no-print-directory release-views
	@status=0; \
	signoff run signoff/$(RELEASE_CONFIG).toml --out $(RELEASE_SIGNOFF_DIR) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	$(MAKE) --no-print-directory ir-corners || status=1; \
	exit $$status

release-checks:
	@failed=""; \
	for check in $(RELEASE_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $(RELEASE_CHECK_VARS) $$check; then \
	    if grep -q "^$$check " signoff/pending 2>/dev/null; then \
	      echo "own check $$check failed, listed in signoff/pending"; \
	    else \
	      echo "own check $$check failed and is not pending"; failed="$$failed $$check"; \
	    fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed on $(RELEASE_DIR)/final.odb"

# each own check of the release on its bad input
release-checks-bad:
	$(MAKE) --no-print-directory $(RELEASE_CHECK_VARS) $(addsuffix -bad,$(RELEASE_CHECKS))

# Static IR drop of each rail with the power corner at SS and at FF, beside sign-off's own analysis at TT, each
# figure read against 21 mV. These runs judge 3% of their own corner's supply (18.9 mV at SS), so their verdict is
# printed but not taken, and a missing or unreadable report fails the target.
.PHONY: ir-corners
ir-corners:
	rm -rf $(RELEASE_SIGNOFF_DIR)_ir_SS $(RELEASE_SIGNOFF_DIR)_ir_FF
	for corner in SS FF; do \
	  signoff run signoff/$(RELEASE_CONFIG)_ir.toml -D corner=$$corner --only power,ir --out $(RELEASE_SIGNOFF_DIR)_ir_$$corner -j 4 \
	    || echo "ir-corners: the run at $$corner ended with status $$?, a verdict on 3% of its own supply, not taken"; \
	done
	python3 scripts/ir_corners.py $(RELEASE_SIGNOFF_DIR)/report.json $(RELEASE_SIGNOFF_DIR)_ir_SS/report.json \
	  $(RELEASE_SIGNOFF_DIR)_ir_FF/report.json > $(RELEASE_SIGNOFF_DIR)_ir_corners.txt \
	  || { cat $(RELEASE_SIGNOFF_DIR)_ir_corners.txt; exit 1; }
	cat $(RELEASE_SIGNOFF_DIR)_ir_corners.txt

# Spare cells placed and tied on the flow's final database, their tie nets routed with every other wire held
SPARE_DIR := build/spare

.PHONY: spare-insert spare-route spare-final spare-flow
$(SPARE_DIR)/insert.key: $(FLOW_DIR)/final.key eco/spare/insert.tcl eco/spare/groups.py eco/common.tcl FORCE
	$(key)

$(SPARE_DIR)/insert.odb: $(SPARE_DIR)/insert.key | $(FLOW_DIR)/final.odb
	@mkdir -p $(SPARE_DIR)/logs
	SPARE_DIR=$(SPARE_DIR) BASE_DIR=$(FLOW_DIR) $(OPENROAD) eco/spare/insert.tcl 2>&1 | tee $(SPARE_DIR)/logs/insert.log

# The ECO route stage routes the tie nets. It reads the stage before it as repair.odb and holds every other wire as
# its reference database, the flow's final one, has it.
$(SPARE_DIR)/route.key: $(SPARE_DIR)/insert.key eco/route.tcl eco/common.tcl eco/route_nets.tcl FORCE
	$(key)

$(SPARE_DIR)/route.odb: $(SPARE_DIR)/route.key | $(SPARE_DIR)/insert.odb
	ln -sf insert.odb $(SPARE_DIR)/repair.odb
	ECO_DIR=$(SPARE_DIR) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) eco/route.tcl 2>&1 | tee $(SPARE_DIR)/logs/route.log

$(SPARE_DIR)/final.key: $(SPARE_DIR)/route.key eco/spare/final.tcl eco/final.tcl FORCE
	$(key)

$(SPARE_DIR)/final.odb: $(SPARE_DIR)/final.key | $(SPARE_DIR)/route.odb
	ECO_DIR=$(SPARE_DIR) $(OPENROAD) eco/spare/final.tcl 2>&1 | tee $(SPARE_DIR)/logs/final.log

spare-insert: $(SPARE_DIR)/insert.odb
spare-route: $(SPARE_DIR)/route.odb
spare-final: $(SPARE_DIR)/final.odb
spare-flow: $(SPARE_DIR)/final.gds $(SPARE_DIR)/final.png

# spares by type and group, and the distance from every logic cell to the nearest of each type, on CHECK_DB and
# once with the group nearest the west edge's middle deleted
.PHONY: spares spares-bad spare-doc
spares:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) $(OWN_OPENROAD) scripts/check_spares.tcl || { echo "$@: failed, status $$?"; exit 1; }

spares-bad:
	@mkdir -p $(OWN_DIR)/bad
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) BAD=$(OWN_DIR)/bad/spare_group_deleted.odb $(OWN_OPENROAD) tests/cases/spare_group_deleted.tcl
	$(call fails,env ODB=$(OWN_DIR)/bad/spare_group_deleted.odb $(OWN_OPENROAD) scripts/check_spares.tcl,$(OWN_DIR)/bad/check_spares.log,um from the nearest .* over 25 um)

# group locations for integration, generated from the final database
spare-doc:
	@test -f $(CHECK_DB) || { echo "$@: no database $(CHECK_DB)"; exit 1; }
	ODB=$(CHECK_DB) GROUPS_OUT=doc/spare_groups.txt $(OWN_OPENROAD) scripts/check_spares.tcl

# layout stream and picture of each release's final database
RELEASE_DIRS := $(SPARE_DIR)

$(addsuffix /klayout.lyt,$(RELEASE_DIRS)):
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(abspath $(@D))

$(addsuffix /final.gds,$(RELEASE_DIRS)): %/final.gds: %/final.odb %/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bpu -rd in_def=$*/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $*/logs/gds.log

$(addsuffix /final.png,$(RELEASE_DIRS)): %/final.png: %/final.odb %/klayout.lyt flow/def.tcl flow/image.py
	STAGE=final FLOW_DIR=$* $(OPENROAD) flow/def.tcl
	klayout -zz -rd tech_file=$*/klayout.lyt -rd in_file=$*/final_view.def -rd out_file=$@ -r flow/image.py
