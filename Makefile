# Falcon-RPL build

NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

WORK = build/flow
RESULTS = $(WORK)/results/asap7/falcon_rpl/$(FLOW_VARIANT)
REPORTS = $(WORK)/reports/asap7/falcon_rpl/$(FLOW_VARIANT)
OBJECTS = $(WORK)/objects/asap7/falcon_rpl/$(FLOW_VARIANT)
LIBSET = build/libs/libset.mk
STAMPS = build/stamps/$(FLOW_VARIANT)
HANDOFF = build/handoff

# The timing ECO on the routed database runs in rounds, each a flow variant of its own
# that starts from the routed results of the one before. The first repairs the base
# variant's routed database, the second the first one's; both route again around the
# changed instances only (flow/scripts/eco.tcl). The narrow reroute of r13's second round
# took 2 h 21 min against 3 h 38 min for the wide one of its first round
# (runs/r13_make_signoff.rst). The first round repairs setup to the stock 10 ps margin: on
# the base of r16, a 20 ps margin made the repair chase the egress paths behind out_ready
# and end at -75.1 ps (-36.2 ps without gate cloning) from -9.2 ps, and 10 ps ended at
# +7.5 ps (runs/r16_rebuild.rst). The second repairs to 15 ps, as in r13. The last round
# is the design of record; `make eco ECO_VARIANT=eco` stops after the first.
# The third round (flow/scripts/eco_vt.tcl) only swaps RVT cells on the setup paths under
# its margin at SS to their LVT twins, which share every shape but the threshold implant,
# so it moves no cell and routes nothing, and its timing is the routed timing: the second
# round of r22 gained 13.5 ps on its estimate and lost it to a buffer that it resized on a
# placement estimate of a 45-load net (runs/r22_finished_queue.rst).
ECO_ROUNDS = eco eco2 eco3
ECO_FROM_eco = $(RESULTS)
ECO_FROM_eco2 = $(WORK)/results/asap7/falcon_rpl/eco
ECO_ARGS_eco = ECO_SETUP_ITERATIONS=400 ECO_NEIGHBOUR_UM=1.0 ECO_SKEW_MARGIN=10 \
	ECO_DROP_SCOPE=changed ECO_WIRE_SPLIT_PS=288
ECO_ARGS_eco2 = ECO_SETUP_ITERATIONS=400 ECO_NEIGHBOUR_UM=1.0 ECO_SKEW_MARGIN=10 ECO_SETUP_MARGIN=15 \
	ECO_DROP_SCOPE=changed ECO_WIRE_SPLIT_PS=288
ECO_FROM_eco3 = $(WORK)/results/asap7/falcon_rpl/eco2
ECO_ARGS_eco3 = ECO_VT_SETUP_MARGIN=10 ECO_VT_HOLD_MARGIN=10 ECO_VT_ROUNDS=8
ECO_SCRIPT_eco3 = flow/scripts/eco_vt.tcl
ECO_VARIANT = $(lastword $(ECO_ROUNDS))
ECO_RESULTS = $(WORK)/results/asap7/falcon_rpl/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/asap7/falcon_rpl/$(ECO_VARIANT)

# Each round starts by deleting its own folders, so no round may be the base variant
ifneq ($(filter $(FLOW_VARIANT),$(ECO_ROUNDS)),)
$(error FLOW_VARIANT $(FLOW_VARIANT) is an ECO round, whose rule deletes its results; use HANDOFF_RESULTS for views of it)
endif
ifeq ($(filter $(ECO_VARIANT),$(ECO_ROUNDS)),)
$(error ECO_VARIANT $(ECO_VARIANT) is none of the ECO rounds $(ECO_ROUNDS))
endif

# Keep DFFHQx4 out of synthesis, so that every flop maps to DFFHQN, which has an SDFH
# scan twin. The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_VARIANT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT
ORFS = $(ORFS_VARIANT)=$(FLOW_VARIANT)

.PHONY: libs synth floorplan place cts grt route final eco handoff signoff ci-place clean-flow \
	check-slvt check-slvt-bad check-place check-place-bad check-derate-bad check-floorplan check-floorplan-bad \
	check-clock check-clock-bad

# Stage inputs
# Synthesis reads the files that design.json lists, so a change to its bench section
# leaves the layout as it is
SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INPUTS_synth = $(SOURCES) flow/constraints/falcon_rpl.sdc flow/scripts/libset.py
INPUTS_floorplan = flow/floorplan.py flow/scripts/outline.tcl flow/scripts/post_floorplan.tcl flow/scripts/pins.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/macro_place.tcl flow/scripts/pdn.tcl $(wildcard flow/pins/*.txt)
INPUTS_place = flow/scripts/post_global_place.tcl flow/scripts/place_repair.tcl
INPUTS_cts = flow/scripts/pre_cts.tcl flow/scripts/clock_tree.tcl flow/scripts/scan_stitch.tcl flow/scripts/post_cts.tcl \
	flow/scripts/macro_clock.tcl flow/scripts/timing_summary.tcl flow/scripts/clock_latency.tcl
INPUTS_grt = flow/scripts/post_global_route.tcl flow/scripts/clock_latency.tcl
INPUTS_route =
INPUTS_fill =
INPUTS_final = flow/scripts/pre_final_report.tcl flow/scripts/post_final_report.tcl
INPUTS_eco = flow/scripts/eco.tcl flow/scripts/clock_split.tcl flow/scripts/timing_summary.tcl flow/scripts/slew_upsize.tcl \
	flow/scripts/useful_skew.tcl flow/scripts/clock_latency.tcl flow/scripts/wire_split.tcl
INPUTS_eco2 = $(INPUTS_eco)
INPUTS_eco3 = flow/scripts/eco_vt.tcl flow/scripts/timing_summary.tcl

# Settings section of flow/config.mk that follows each stage's own
NEXT_synth = Floorplan
NEXT_floorplan = Placement
NEXT_place = Clock tree
NEXT_cts = Routing
NEXT_grt = Fill cells
NEXT_route = Fill cells
NEXT_fill = Finishing
NEXT_final = End
NEXT_eco = End
NEXT_eco2 = End
NEXT_eco3 = End

# Hash each stage's inputs and its part of the settings. The stamp is rewritten only when
# the hashes change, so a stage runs again when its inputs change, not when they are touched.
$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@{ echo "$(DONT_USE)"; $(if $(ECO_ARGS_$*),echo "$(ECO_ARGS_$*)";) awk '/^# $(NEXT_$*)$$/ {exit} {print}' flow/config.mk; cat /dev/null $(INPUTS_$*); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

# Library set
libs: $(LIBSET)

$(LIBSET): flow/scripts/libset.py
	$(PYTHON) flow/scripts/libset.py --out build/libs

# Synthesis and outline
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha1 $(LIBSET)
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/1_2_yosys.v

# Floorplan, macros, pins, scan swap, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha1
	$(PYTHON) flow/floorplan.py --report $(REPORTS)/synth_stat.txt --lefs build/libs/lefs.txt \
		--out $(OBJECTS)/floorplan.tcl
	$(ORFS) do-floorplan

# Placement through detailed placement and repair
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha1
	$(ORFS) do-place
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --report $(REPORTS)/synth_stat.txt \
		--pins flow/pins --config flow/config.mk --unstitched --pending signoff/pending

# Placement through global placement, for CI. CI places without routability mode, which only
# spreads cells against a congestion that no CI check judges, and adds about 300 of the 700
# iterations. Timing-driven mode stays, because its buffers are part of the placed netlist.
ci-place: floorplan
	$(ORFS) GPL_ROUTABILITY_DRIVEN=0 $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/3_3_place_gp.odb

# Scan stitching, clock tree and repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha1
	$(ORFS) do-cts

# Global routing, which stops on overflow, so that detailed routing starts only without it
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha1
	$(ORFS) do-5_1_grt

# Detailed routing, then fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha1
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/fill.sha1
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, parasitics, GDS and the bump feeds for sign-off
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha1
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON) flow/scripts/power_sources.py --odb $(RESULTS)/6_final.odb --toml signoff/falcon_rpl.toml

# Timing ECO rounds on the routed database: setup and hold repair on extracted parasitics,
# reroute of the touched nets, fill, then the stock final report and GDS of the round
eco: $(ECO_RESULTS)/6_final.gds

define ECO_ROUND
$(WORK)/results/asap7/falcon_rpl/$(1)/6_final.gds: $(ECO_FROM_$(1))/6_final.gds $(STAMPS)/$(1).sha1
	rm -rf $(WORK)/results/asap7/falcon_rpl/$(1) $(WORK)/reports/asap7/falcon_rpl/$(1) \
		$(WORK)/logs/asap7/falcon_rpl/$(1) $(WORK)/objects/asap7/falcon_rpl/$(1)
	mkdir -p $(WORK)/results/asap7/falcon_rpl/$(1)
	$(ORFS_VARIANT)=$(1) ECO_FROM=$(ECO_FROM_$(1)) $(ECO_ARGS_$(1)) \
		RUN_SCRIPT=$(or $(ECO_SCRIPT_$(1)),flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(WORK)/results/asap7/falcon_rpl/$(1)/6_1_fill.odb
	cp $(ECO_FROM_$(1))/scan_chains.txt $(ECO_FROM_$(1))/mem.json $(ECO_FROM_$(1))/clock_period.txt \
		$(WORK)/results/asap7/falcon_rpl/$(1)/
	$(ORFS_VARIANT)=$(1) do-6_final.sdc do-6_report
	$(ORFS_VARIANT)=$(1) do-gds
	$(PYTHON) flow/scripts/power_sources.py --odb $(WORK)/results/asap7/falcon_rpl/$(1)/6_final.odb \
		--toml signoff/falcon_rpl.toml
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call ECO_ROUND,$(round))))

# Hand-off views. Each timing model and each mode's constraints are written in a session of
# their own, with one corner's Liberty loaded. The abstract and the chain summary need the
# database only.
VIEWS = abstract:layout:all model:slow:func model:fast:func sdc:slow:func sdc:slow:shift

# HANDOFF_RESULTS names another routed variant's results, for views before the ECO
HANDOFF_RESULTS ?= $(ECO_RESULTS)

handoff: $(HANDOFF)/falcon_rpl.gds $(HANDOFF)/libset.py $(HANDOFF)/integration.rst

$(HANDOFF)/libset.py: flow/scripts/libset.py
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/integration.rst: doc/integration.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/falcon_rpl.gds: $(HANDOFF_RESULTS)/6_final.gds flow/scripts/write_views.tcl flow/constraints/func.sdc \
		flow/constraints/shift.sdc flow/constraints/falcon_rpl.sdc flow/pins/east.txt
	@mkdir -p $(HANDOFF)
	@for view in $(VIEWS); do \
		set -- $$(echo $$view | tr : ' '); \
		echo "handoff: writing the $$1 view ($$2, $$3)"; \
		VIEW_KIND=$$1 VIEW_CORNER=$$2 VIEW_MODE=$$3 VIEW_RESULTS=$(HANDOFF_RESULTS) VIEW_OUT=$(HANDOFF) \
			$(OPENROAD) -no_init -no_splash -exit -threads 4 flow/scripts/write_views.tcl \
			> $(HANDOFF)/views_$$1_$$2_$$3.log 2>&1 || { tail -20 $(HANDOFF)/views_$$1_$$2_$$3.log; exit 1; }; \
	done
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/falcon_rpl.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/falcon_rpl.spef
	cp $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF)/scan_chains.txt
	cp flow/pins/east.txt $(HANDOFF)/east_pin_order.txt
	cp $(HANDOFF_RESULTS)/6_final.gds $@
	@ls -l $(HANDOFF)

# Read every view back in a fresh session and hold it to the port budgets and the floorplan
.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(PYTHON) scripts/read_views.py --views $(HANDOFF) --libs build/libs

# Copies of the views with a faulty abstract must fail the read-back: one cut short in a
# pin, and one whose supply pins lack their M8 straps
HANDOFF_BAD = $(HANDOFF)_bad
handoff-check-bad:
	@test -s $(HANDOFF)/falcon_rpl.lef || { echo "handoff-check-bad: FAIL, no abstract in $(HANDOFF)"; exit 1; }
	@for case in short unstrapped; do \
		echo "handoff-check-bad: expecting read_views to fail on the $$case abstract"; \
		rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD); \
		for view in $(HANDOFF)/*; do ln -s "$$(realpath $$view)" $(HANDOFF_BAD)/; done; \
		rm $(HANDOFF_BAD)/falcon_rpl.lef; \
		if [ $$case = short ]; then head -n 3000 $(HANDOFF)/falcon_rpl.lef; \
		else sed '/^      LAYER M8 ;$$/,/^      LAYER M9 ;$$/{/^      LAYER M9 ;$$/!d}' $(HANDOFF)/falcon_rpl.lef; \
		fi > $(HANDOFF_BAD)/falcon_rpl.lef; \
		if $(PYTHON) scripts/read_views.py --views $(HANDOFF_BAD) --libs build/libs; then \
			echo "handoff-check-bad: FAIL, the $$case abstract passed"; exit 1; \
		fi; \
	done
	@echo "handoff-check-bad: PASS, read_views failed on both faulty abstracts"

# Sign-off: the installed command and the project's own checks, each run even when an
# earlier one fails
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = check-scan-shift check-four-state check-latency check-slvt check-floorplan check-clock

CHECK_MAKE = $(MAKE) --no-print-directory

signoff: eco
	@status=0; \
	signoff run signoff/falcon_rpl.toml $(SIGNOFF_ARGS) --out build/signoff/falcon_rpl || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: running $$check"; \
		$(CHECK_MAKE) $$check SCAN_RESULTS=$(ECO_RESULTS) || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Checks
check-slvt:
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/slvt_count.py $(ECO_RESULTS)/6_final.v
	$(PYTHON) scripts/slvt_count.py $(ECO_RESULTS)/6_final.odb

check-slvt-bad:
	@echo "check-slvt-bad: expecting slvt_count to fail on tests/cases/slvt_bad.v"
	@if $(PYTHON) scripts/slvt_count.py tests/cases/slvt_bad.v; then \
		echo "check-slvt-bad: FAIL, the SLVT cell was not found"; exit 1; \
	else echo "check-slvt-bad: PASS, slvt_count failed as expected"; fi

check-place:
	$(PYTHON) scripts/check_place.py --odb $(RESULTS)/3_3_place_gp.odb --sdc flow/constraints/falcon_rpl.sdc

check-place-bad:
	@echo "check-place-bad: expecting check_place to fail on tests/cases/floorplan_bad_constraints.sdc"
	@if $(PYTHON) scripts/check_place.py --odb $(RESULTS)/3_3_place_gp.odb --sdc tests/cases/floorplan_bad_constraints.sdc; then \
		echo "check-place-bad: FAIL, the faulty constraints passed"; exit 1; \
	else echo "check-place-bad: PASS, check_place failed as expected"; fi

# The constraints without the check derates of the macros must fail the derate item alone
check-derate-bad:
	@echo "check-derate-bad: expecting check_place to fail on the constraints without the macro check derates"
	@mkdir -p build/checks
	@grep -v -- '-cell_check' flow/constraints/falcon_rpl.sdc > build/checks/derate_bad.sdc
	@{ $(PYTHON) scripts/check_place.py --odb $(RESULTS)/3_3_place_gp.odb --sdc build/checks/derate_bad.sdc; \
		echo $$? > build/checks/derate_bad.status; } | tee build/checks/derate_bad.log
	@if [ "$$(cat build/checks/derate_bad.status)" = 0 ]; then \
		echo "check-derate-bad: FAIL, the constraints without the derates passed"; exit 1; \
	elif ! grep -q '^check_place: FAIL macro derate: ' build/checks/derate_bad.log \
		|| ! grep -q '^check_place: 5 passed, 1 failed$$' build/checks/derate_bad.log; then \
		echo "check-derate-bad: FAIL, check_place failed, but not on the derate alone"; exit 1; \
	else echo "check-derate-bad: PASS, check_place failed as expected"; fi

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb --report $(REPORTS)/synth_stat.txt \
		--pins flow/pins --config flow/config.mk --chains $(ECO_RESULTS)/scan_chains.txt --pending signoff/pending

# Break the chain list by dropping the last chain and repeating a synchronizer's first
# stage at the end of chain 30
check-floorplan-bad:
	@echo "check-floorplan-bad: expecting check_floorplan to fail on tests/cases/floorplan_bad_east.txt, floorplan_bad_config.mk and a broken chain list"
	@mkdir -p build/checks
	@sed '/^chain 31 /,$$d' $(ECO_RESULTS)/scan_chains.txt > build/checks/scan_chains_bad.txt
	@grep -m 1 '_sync/meta' $(ECO_RESULTS)/scan_chains.txt >> build/checks/scan_chains_bad.txt
	@if $(PYTHON) scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb --report $(REPORTS)/synth_stat.txt \
		--pins flow/pins --pending signoff/pending --order east=tests/cases/floorplan_bad_east.txt --config tests/cases/floorplan_bad_config.mk \
		--chains build/checks/scan_chains_bad.txt; then \
		echo "check-floorplan-bad: FAIL, the faulty pins, settings and chains passed"; exit 1; \
	else echo "check-floorplan-bad: PASS, check_floorplan failed as expected"; fi

# Clock latency by region at SS and FF on the final parasitics, the hold buffers by kind,
# and the region means after the tree against those on the global routes
CLOCK_RESULTS ?= $(ECO_RESULTS)
check-clock:
	@mkdir -p build/checks
	@for corner in slow fast; do \
		echo "check-clock: reporting the $$corner corner"; \
		CLOCK_CORNER=$$corner CLOCK_RESULTS=$(CLOCK_RESULTS) CLOCK_OUT=build/checks/clock_$$corner.txt \
			$(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl \
			> build/checks/clock_$$corner.log 2>&1 || { tail -20 build/checks/clock_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_check.py build/checks/clock_slow.txt build/checks/clock_fast.txt \
		--compare $(REPORTS)/clock_latency_cts.txt $(REPORTS)/clock_latency_grt.txt

check-clock-bad:
	@echo "check-clock-bad: expecting clock_check to fail on tests/cases/clock_report_bad.txt"
	@if $(PYTHON) scripts/clock_check.py tests/cases/clock_report_bad.txt; then \
		echo "check-clock-bad: FAIL, the skewed report passed"; exit 1; \
	else echo "check-clock-bad: PASS, clock_check failed as expected"; fi

clean-flow:
	rm -rf $(WORK)/*/asap7/falcon_rpl/$(FLOW_VARIANT) $(STAMPS)

.PHONY: FORCE
FORCE:

# Simulation checks: scan shift, four-state reset and latency
include tb/checks.mk

# Landing checks: function, placement through global placement, early sign-off, targets
.PHONY: ci
ci:
	$(PYTHON) scripts/ci_steps.py

# Placement picture for the README: the design of record's cells coloured by unit, with
# its macros and pin sides. PICTURE_NOTE names the run, and is printed in the picture.
LAYOUT_ODB ?= $(ECO_RESULTS)/6_final.odb
PICTURE_NOTE ?= run r22 after its third ECO round
PICTURE_WORK ?= build/picture
.PHONY: picture picture-final
picture:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=doc/images/placement.png LAYOUT_WORK=$(PICTURE_WORK) \
		LAYOUT_NOTE="$(PICTURE_NOTE)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -threads 4 scripts/layout_picture.tcl

# The final report's routing picture of the design of record (the ECO variant, or the
# reports folder that PICTURE_REPORTS names), reduced with ImageMagick
PICTURE_REPORTS ?= $(ECO_REPORTS)
picture-final:
	convert $(PICTURE_REPORTS)/final_routing.webp.png -resize 800x -colors 64 doc/images/layout.png
