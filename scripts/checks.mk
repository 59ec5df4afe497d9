FLOW_HOME ?= /opt/orfs/flow
OWN ?= build/own
OWN_RESULTS := build/flow/results/asap7/dem/base
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_PLACED_ODB ?= $(OWN_RESULTS)/3_place.odb
OWN_SDC ?= constraints/dem.sdc
OWN_MODE ?= func
# where the stage databases of OWN_ODB lie, if not beside it
OWN_STAGES ?=
OWN_CHECKS := scan-shift reset-x clock-tree hold-buffers utilization slvt-share
OWN_REPORTS := $(foreach check,$(OWN_CHECKS),$(OWN)/$(subst -,_,$(check)).rpt)

OWN_ENV = OWN_DIR=$(CURDIR)/$(OWN) OWN_ODB=$(abspath $(OWN_ODB)) OWN_PLACED_ODB=$(abspath $(OWN_PLACED_ODB)) \
	OWN_SDC=$(abspath $(OWN_SDC)) DEM_MODE=$(OWN_MODE) OWN_STAGES=$(if $(OWN_STAGES),$(abspath $(OWN_STAGES)))
OWN_OPENROAD = $(OWN_ENV) openroad -no_init -exit -no_splash
OWN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(OWN)/flow NUM_CORES=4 $(OWN_ENV) run

# cell models from the kit's typical Liberty, all three thresholds
OWN_LIBERTY := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))
OWN_SIMULATION = cells.v netlist/dem.v netlist/clock_gates.v $(CURDIR)/rtl/macros/*.sv

.PHONY: own-checks own-netlist $(OWN_CHECKS)

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks:"; cat $(OWN_REPORTS); \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# a check passes when its report holds a PASS line and no FAIL line
define own_verdict
	@test -s $(OWN)/$(1).rpt || echo "FAIL $(1): no figure, see $(OWN)/$(1).log" > $(OWN)/$(1).rpt
	@cat $(OWN)/$(1).rpt
	@grep -q '^PASS' $(OWN)/$(1).rpt && ! grep -q '^FAIL' $(OWN)/$(1).rpt
endef

$(OWN)/cells.v:
	@mkdir -p $(OWN)
	yosys -q -p "read_liberty -ignore_miss_func $(OWN_LIBERTY); write_verilog -noattr $@"

own-netlist:
	@rm -rf $(OWN)/netlist
	@mkdir -p $(OWN)/netlist
	@$(OWN_OPENROAD) scripts/write_netlist.tcl > $(OWN)/netlist.log 2>&1

scan-shift: $(OWN)/cells.v
	@rm -f $(OWN)/scan_shift.rpt
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-netlist
	-@$(OWN_OPENROAD) scripts/scan_chains.tcl > $(OWN)/scan_shift.log 2>&1
	-@cd $(OWN) && iverilog -g2012 -o scan_shift.vvp -s scan_shift_tb -I netlist $(CURDIR)/scripts/scan_shift_tb.sv \
	  $(OWN_SIMULATION) >> scan_shift.log 2>&1 && vvp -n scan_shift.vvp >> scan_shift.log 2>&1
	@sed -n 's/^RESULT //p' $(OWN)/scan_shift.log | grep . >> $(OWN)/scan_shift.rpt || \
	  echo "FAIL scan_shift: no simulation result, see $(OWN)/scan_shift.log" >> $(OWN)/scan_shift.rpt
	$(call own_verdict,scan_shift)

reset-x: $(OWN)/cells.v
	@rm -f $(OWN)/reset_x.rpt
	@test -f $(OWN_ODB) || echo "FAIL reset_x: no database $(OWN_ODB)" > $(OWN)/reset_x.rpt
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-netlist
	-@cd $(OWN) && iverilog -g2012 -o reset_x.vvp -s reset_x_tb $(CURDIR)/scripts/reset_x_tb.sv \
	  $(OWN_SIMULATION) > reset_x.log 2>&1 && vvp -n reset_x.vvp >> reset_x.log 2>&1
	@sed -n 's/^RESULT //p' $(OWN)/reset_x.log | grep . >> $(OWN)/reset_x.rpt || \
	  echo "FAIL reset_x: no simulation result, see $(OWN)/reset_x.log" >> $(OWN)/reset_x.rpt
	$(call own_verdict,reset_x)

# one session a corner, since figures from several corners loaded together mix
clock-tree hold-buffers:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/$(subst -,_,$@).rpt $(OWN)/$(subst -,_,$@).log
	-@for corner in SS TT FF; do \
	  $(OWN_ORFS) OWN_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/scripts/$(subst -,_,$@).tcl \
	    RUN_LOG_NAME_STEM=$(subst -,_,$@)_$$corner >> $(OWN)/$(subst -,_,$@).log 2>&1 || \
	  echo "FAIL $(subst -,_,$@): the $$corner session stopped, see $(OWN)/flow/logs" >> $(OWN)/$(subst -,_,$@).rpt; \
	done
	$(call own_verdict,$(subst -,_,$@))

utilization slvt-share:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/$(subst -,_,$@).rpt
	-@$(OWN_OPENROAD) scripts/$(subst -,_,$@).tcl > $(OWN)/$(subst -,_,$@).log 2>&1
	$(call own_verdict,$(subst -,_,$@))
