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

# Keep DFFHQx4 out of synthesis, so that every flop maps to DFFHQN, which has an SDFH
# scan twin. The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: libs synth floorplan place ci-place check-slvt check-slvt-bad check-place check-place-bad \
	check-floorplan check-floorplan-bad clean-flow

# Library set
libs: $(LIBSET)

$(LIBSET): flow/scripts/libset.py
	$(PYTHON) flow/scripts/libset.py --out build/libs

# Synthesis and outline
synth: $(LIBSET)
	$(ORFS) synth
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) flow/floorplan.py --report $(REPORTS)/synth_stat.txt --lefs build/libs/lefs.txt \
		--out $(OBJECTS)/floorplan.tcl

# Floorplan, macros, pins, scan swap, taps and power grid
floorplan: synth
	$(ORFS) floorplan

# Placement through detailed placement and repair
place: floorplan
	$(ORFS) place
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan

# Placement through global placement, for CI
ci-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/3_3_place_gp.odb

# Checks
check-slvt:
	$(PYTHON) scripts/slvt_count.py $(RESULTS)/1_2_yosys.v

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

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --report $(REPORTS)/synth_stat.txt \
		--pins flow/pins --config flow/config.mk

check-floorplan-bad:
	@echo "check-floorplan-bad: expecting check_floorplan to fail on tests/cases/floorplan_bad_east.txt and floorplan_bad_config.mk"
	@if $(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --report $(REPORTS)/synth_stat.txt \
		--pins flow/pins --order east=tests/cases/floorplan_bad_east.txt --config tests/cases/floorplan_bad_config.mk; then \
		echo "check-floorplan-bad: FAIL, the faulty pins and settings passed"; exit 1; \
	else echo "check-floorplan-bad: PASS, check_floorplan failed as expected"; fi

clean-flow:
	rm -rf $(WORK)/*/asap7/falcon_rpl/$(FLOW_VARIANT)

# Landing checks: function, placement through global placement, early sign-off, targets
.PHONY: ci
ci:
	$(PYTHON) scripts/ci_steps.py

# Layout picture of the latest database for the README
LAYOUT_ODB ?= $(RESULTS)/3_place.odb
.PHONY: picture
picture:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=doc/images/layout.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init scripts/layout_picture.tcl
