FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/dem/base
REPORTS := $(BUILD)/reports/asap7/dem/base

# the platform sets its own list, so the flow's is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis maps to LVT and RVT only; setup repair and the clock tree take SLVT where they need it
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS_BASE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)
ORFS := $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE)'

PLACED := $(RESULTS)/3_place.odb
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

.PHONY: inputs synthesized synth floorplan place flow-ci ci-checks early check-floorplan ci clean cts route final signoff handoff

# the flow goes by file dates, so a stage whose inputs changed in content is removed first
SYNTH_INPUTS := rtl flow/config.mk constraints/dem.sdc
LAYOUT_INPUTS := flow constraints
input_hash = $$(find $(1) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16)

inputs:
	@mkdir -p $(BUILD)
	@hash=$(call input_hash,$(SYNTH_INPUTS)); \
	if [ "$$(cat $(BUILD)/synth.inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo "synthesis inputs changed: removing every stage"; \
	  rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects; \
	fi; \
	echo $$hash > $(BUILD)/synth.inputs
	@hash=$(call input_hash,$(LAYOUT_INPUTS)); \
	if [ "$$(cat $(BUILD)/layout.inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo "layout inputs changed: removing the stages from floorplan on"; \
	  rm -rf $(RESULTS)/[2-6]_* $(BUILD)/logs/asap7/dem/base/[2-6]_*; \
	fi; \
	echo $$hash > $(BUILD)/layout.inputs

synth: inputs
	$(ORFS_BASE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	UNIT_STAGE=1_synth $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_unit.tcl RUN_LOG_NAME_STEM=1_synth_units

# a later stage never synthesizes on its own, since only the synth target maps without SLVT
synthesized: inputs
	@test -f $(RESULTS)/1_synth.odb || $(MAKE) --no-print-directory synth

floorplan: synthesized
	$(ORFS) floorplan

place: synthesized
	$(ORFS) place
	UNIT_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_unit.tcl RUN_LOG_NAME_STEM=3_place_units
	IMAGE_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_dump.tcl RUN_LOG_NAME_STEM=3_place_image
	klayout -zz -r flow/scripts/layout_image.py -rd boxes=$(REPORTS)/3_place_layout.tsv -rd png=$(REPORTS)/3_place.png

# through global placement, then the constraint, macro and supply checks
flow-ci: synthesized
	@start=$$(date +%s); \
	$(ORFS) $(CURDIR)/$(GLOBAL_PLACED) && \
	$(MAKE) --no-print-directory ci-checks && \
	echo "flow-ci: $$(( $$(date +%s) - start )) s"

ci-checks:
	CI_SDC=$(CURDIR)/constraints/dem.sdc DEM_MODE=flow CI_LAYOUT=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_flow
	CI_SDC=$(CURDIR)/constraints/dem.sdc DEM_MODE=func CI_LAYOUT=0 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	CI_SDC=$(CURDIR)/constraints/dem.sdc DEM_MODE=shift CI_LAYOUT=0 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift

EARLY_ODB ?= $(PLACED)
early:
	test -f $(EARLY_ODB)
	signoff run signoff/dem.toml --early $(EARLY_ODB) --out $(BUILD)/early -j $(NUM_CORES)

CHECK_ODB ?= $(CURDIR)/$(PLACED)
check-floorplan:
	test -f $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

ci:
	cd model && python3 tables.py --check && python3 check_model.py && python3 check_byte_order.py
	python3 model/make_cases.py && git diff --exit-code --stat tests/cases
	signoff run signoff/dem.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci
	CHECK_LOCK_TRIALS=2 CHECK_LOCK_JOBS=6 $(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_OUT=build/signoff-eco-ci
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early EARLY_ODB=$(GLOBAL_PLACED)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CURDIR)/$(GLOBAL_PLACED)

cts: synthesized
	$(ORFS) cts

route: synthesized
	$(ORFS) route

final: synthesized
	$(ORFS) $(CURDIR)/$(RESULTS)/6_1_fill.odb $(CURDIR)/$(RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slvt_recovery.tcl RUN_LOG_NAME_STEM=6_0_slvt_recovery
	$(ORFS) finish
	IMAGE_STAGE=6_final $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_dump.tcl RUN_LOG_NAME_STEM=6_final_image
	klayout -zz -r flow/scripts/layout_image.py -rd boxes=$(REPORTS)/6_final_layout.tsv -rd png=$(REPORTS)/6_final.png

SIGNOFF_OUT ?= build/signoff/dem
SIGNOFF_ECO_OUT ?= build/signoff/dem_eco
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# a clean rebuild of release 1.0 to GDS with its sign-off, own checks and hand-off views; then
# release 1.1, the lock detector ECO on that database, with its own sign-off, own checks and views
signoff:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects build/eco
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	signoff run signoff/dem.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory own-checks || status=1; \
	else echo "own-checks: scripts/checks.mk is missing"; status=1; fi; \
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# release 1.1 on the release 1.0 database that the targets above built
signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-copy && \
	$(MAKE) --no-print-directory eco-synth && \
	$(MAKE) --no-print-directory eco-delta && \
	$(MAKE) --no-print-directory eco-db ECO_NETLIST=build/eco/delta/dem_lock_delta.v ECO_BINDINGS=build/eco/delta/bindings.txt || status=1; \
	signoff run signoff/dem_eco.toml --out $(SIGNOFF_ECO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN=build/own_eco OWN_ODB=build/eco/flow/results/asap7/dem/eco/6_final.odb \
	  OWN_STAGES=$(RESULTS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/eco/flow/results/asap7/dem/eco || status=1; \
	$(MAKE) --no-print-directory handoff-compare COMPARE_FIRST=build/handoff_1.0 COMPARE_SECOND=build/handoff || status=1; \
	exit $$status

# hand-off views of the final database, the hold-buffer report and their read-back
include scripts/handoff.mk

-include scripts/checks.mk

# release 1.1: the patched copy and its checks, the change as new logic, and the ECO stage on the
# 1.0 database
-include eco/copy.mk
-include eco/delta.mk
-include scripts/eco_db.mk

clean:
	rm -rf $(BUILD)
