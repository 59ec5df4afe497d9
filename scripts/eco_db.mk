ECO_DB ?= build/eco
ECO_BASE ?= $(RESULTS)
ECO_NETLIST ?= eco/db/test/lock_standin.v
ECO_BINDINGS ?= eco/db/test/lock_standin.bind
ECO_PREFIX ?= eco_
ECO_THREADS ?= 8

ECO_RESULTS := $(ECO_DB)/flow/results/asap7/dem/eco
ECO_REPORTS := $(ECO_DB)/flow/reports/asap7/dem/eco
ECO_SCRIPTS := eco/db
ECO_EDITS := $(ECO_DB)/edits.tcl
ECO_REGISTER_NAMES := $(ECO_DB)/register_names.txt
ECO_REPAIRS := $(ECO_DB)/repairs.tcl
ECO_VT_SWAPS := $(ECO_DB)/vt_swaps.tcl
# 1: the routing stage holds the unchanged nets as special nets; 0 keeps them regular, at about
# ten times the time an iteration (see eco/db/route.tcl)
ECO_ROUTE_HELD ?= 1
# setup of the changed paths after routing, in ps, that threshold swaps aim at
ECO_VT_TARGET ?= 25

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO_DB))/flow FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	ECO_SCRIPTS=$(CURDIR)/$(ECO_SCRIPTS) ECO_PREFIX=$(ECO_PREFIX) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	ECO_REPAIRS=$(abspath $(ECO_REPAIRS)) ECO_REGISTER_NAMES=$(abspath $(ECO_REGISTER_NAMES)) \
	ECO_VT_SWAPS=$(abspath $(ECO_VT_SWAPS)) ECO_VT_TARGET=$(ECO_VT_TARGET) ECO_ROUTE_HELD=$(ECO_ROUTE_HELD)
eco_run = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-db eco-db-report eco-scan-shift eco-route-finish FORCE

# a stage runs again when the content of its own inputs changed (the stamp), or when the stage
# before it wrote a new database
define eco_stamp
$(ECO_DB)/stamps/$(1): FORCE
	@mkdir -p $(ECO_DB)/stamps
	@hash=$$$$(cat $(2) | sha256sum | cut -c1-16); \
	test "$$$$(cat $$@ 2>/dev/null)" = "$$$$hash" || echo $$$$hash > $$@
endef

ECO_COMMON := $(ECO_SCRIPTS)/edits.tcl flow/config.mk scripts/eco_db.mk
$(eval $(call eco_stamp,base,$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.spef))
$(eval $(call eco_stamp,edits,$(ECO_NETLIST) $(ECO_BINDINGS) $(ECO_SCRIPTS)/make_edits.tcl))
$(eval $(call eco_stamp,edit,$(ECO_COMMON) $(ECO_SCRIPTS)/edit.tcl))
$(eval $(call eco_stamp,place,$(ECO_COMMON) $(ECO_SCRIPTS)/place.tcl $(ECO_SCRIPTS)/placing.tcl $(ECO_SCRIPTS)/scan.tcl))
$(eval $(call eco_stamp,repairs,$(ECO_COMMON) $(ECO_SCRIPTS)/repair_choose.tcl $(ECO_SCRIPTS)/placing.tcl flow/scripts/hold_buffers.tcl))
$(eval $(call eco_stamp,repair,$(ECO_COMMON) $(ECO_SCRIPTS)/repair_apply.tcl))
$(eval $(call eco_stamp,route,$(ECO_COMMON) $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/placing.tcl $(ECO_SCRIPTS)/held_wires.tcl $(ECO_SCRIPTS)/def_patches.py))
$(eval $(call eco_stamp,vt,$(ECO_COMMON) $(ECO_SCRIPTS)/vt_choose.tcl $(ECO_SCRIPTS)/vt_apply.tcl flow/scripts/layer_rc.tcl))
$(eval $(call eco_stamp,fill,$(ECO_COMMON) $(ECO_SCRIPTS)/fill.tcl))
$(eval $(call eco_stamp,final,flow/config.mk $(wildcard flow/scripts/*.tcl)))

# the 1.0 database as the start; the final report's SLVT swaps are already in it, so the ECO's
# final report is given an empty swap list
$(ECO_RESULTS)/eco_0_base.odb: $(ECO_DB)/stamps/base
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/eco_0_base.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco_0_base.sdc
	cp $(ECO_BASE)/6_final.def $(ECO_RESULTS)/eco_0_base.def
	cp $(ECO_BASE)/6_final.spef $(ECO_RESULTS)/eco_0_base.spef

$(ECO_EDITS): $(ECO_DB)/stamps/edits $(ECO_RESULTS)/eco_0_base.odb
	$(ECO_ORFS) ECO_BASE_ODB=$(abspath $(ECO_RESULTS))/eco_0_base.odb ECO_NETLIST=$(CURDIR)/$(ECO_NETLIST) \
	  ECO_BINDINGS=$(CURDIR)/$(ECO_BINDINGS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/make_edits.tcl RUN_LOG_NAME_STEM=eco_edits

$(ECO_RESULTS)/eco_1_edit.odb: $(ECO_DB)/stamps/edit $(ECO_EDITS) $(ECO_RESULTS)/eco_0_base.odb
	$(call eco_run,edit,eco_1_edit)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_DB)/stamps/place $(ECO_RESULTS)/eco_1_edit.odb
	$(call eco_run,place,eco_2_place)

$(ECO_REPAIRS): $(ECO_DB)/stamps/repairs $(ECO_RESULTS)/eco_2_place.odb
	$(call eco_run,repair_choose,eco_3_repair_choose)

$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_DB)/stamps/repair $(ECO_REPAIRS) $(ECO_RESULTS)/eco_2_place.odb
	$(call eco_run,repair_apply,eco_3_repair)

# routing in attempts, a session each, until one writes the routed database (see route.tcl)
$(ECO_RESULTS)/eco_4_route.odb: $(ECO_DB)/stamps/route $(ECO_RESULTS)/eco_3_repair.odb
	python3 $(ECO_SCRIPTS)/def_patches.py $(ECO_RESULTS)/eco_0_base.def $(ECO_RESULTS)/eco_0_base.patches
	rm -f $@ $(ECO_RESULTS)/eco_route_next.txt $(ECO_RESULTS)/eco_4_route_part.*
	attempt=0; while true; do \
	  $(call eco_run,route,eco_4_route_$$attempt) ECO_ROUTE_ATTEMPT=$$attempt || exit 1; \
	  if [ -f $@ ]; then break; fi; \
	  if [ ! -f $(ECO_RESULTS)/eco_route_next.txt ]; then echo "eco-db: route attempt $$attempt wrote nothing"; exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done

# the routing stage's result from the database that attempt ECO_ROUTE_ATTEMPT - 1 left, with its
# violations, when the attempts are stopped by hand
eco-route-finish:
	@test -n "$(ECO_ROUTE_ATTEMPT)" || { echo "eco-route-finish: give ECO_ROUTE_ATTEMPT, the attempt after the last"; exit 1; }
	$(call eco_run,route,eco_4_route_finish) ECO_ROUTE_ATTEMPT=$(ECO_ROUTE_ATTEMPT) ECO_ROUTE_FINISH=1

# threshold swaps of new cells on the routed database, chosen on extracted parasitics in one
# session and applied in another
$(ECO_VT_SWAPS): $(ECO_DB)/stamps/vt $(ECO_RESULTS)/eco_4_route.odb
	$(call eco_run,vt_choose,eco_4_vt_choose)

$(ECO_RESULTS)/eco_4_vt.odb: $(ECO_DB)/stamps/vt $(ECO_VT_SWAPS) $(ECO_RESULTS)/eco_4_route.odb
	$(call eco_run,vt_apply,eco_4_vt)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DB)/stamps/fill $(ECO_RESULTS)/eco_4_vt.odb $(ECO_EDITS)
	$(call eco_run,fill,eco_5_fill)
	cp $(ECO_RESULTS)/eco_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_0_base.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_DB)/stamps/final $(ECO_RESULTS)/6_1_fill.odb
	: > $(ECO_RESULTS)/6_slvt_swaps.txt
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds

eco-db: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-db-report

# figures of the change against the 1.0 database
eco-db-report:
	for stage in base eco; do $(call eco_run,timing,eco_timing_$$stage) ECO_TIMING_STAGE=$$stage || exit 1; done
	python3 $(ECO_SCRIPTS)/compare.py $(ECO_RESULTS)/eco_0_base.def $(ECO_RESULTS)/6_final.def $(ECO_PREFIX) \
	  $(ECO_REGISTER_NAMES) $(ECO_REPORTS)/eco_route.txt $(ECO_REPORTS)/eco_timing_base.txt $(ECO_REPORTS)/eco_timing_eco.txt > $(ECO_DB)/eco_report.txt
	@cat $(ECO_DB)/eco_report.txt

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift OWN=$(ECO_DB)/own OWN_ODB=$(ECO_RESULTS)/6_final.odb
