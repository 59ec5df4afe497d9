HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_THREADS ?= 2
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
PYTHON_EXE ?= python3
HANDOFF_TOLERANCE ?= 5

HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_ODB=$(abspath $(HANDOFF))/dem.odb HANDOFF_SDC=$(CURDIR)/constraints/dem.sdc
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_WORK))/flow NUM_CORES=$(HANDOFF_THREADS) $(HANDOFF_ENV) run

HANDOFF_STA = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)

.PHONY: handoff handoff-hold handoff-views handoff-check handoff-damaged

# views and reports of the final database, each session with one corner loaded; every part runs,
# and the target fails if any of them failed
handoff:
	@start=$$(date +%s); status=0; \
	if $(MAKE) --no-print-directory handoff-views; then \
	  $(MAKE) --no-print-directory handoff-check || status=1; \
	  $(MAKE) --no-print-directory handoff-damaged || status=1; \
	else status=1; fi; \
	$(MAKE) --no-print-directory handoff-hold || status=1; \
	echo "handoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# the kit has one set of extraction rules, so the three corners share one extraction
handoff-views:
	@for file in odb v spef; do test -f $(HANDOFF_RESULTS)/6_final.$$file || { echo "handoff: no $(HANDOFF_RESULTS)/6_final.$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/dem.odb
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/dem.v
	for corner in ss tt ff; do cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/dem_$$corner.spef || exit 1; done
	$(HANDOFF_ORFS) DEM_MODE=func HANDOFF_STEP=constraints HANDOFF_CORNER=SS RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=constraints_func_SS
	$(HANDOFF_ORFS) DEM_MODE=shift HANDOFF_STEP=constraints HANDOFF_CORNER=SS RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=constraints_shift_SS
	for corner in TT FF; do \
	  $(HANDOFF_ORFS) DEM_MODE=func HANDOFF_STEP=constraints HANDOFF_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=constraints_func_$$corner || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ORFS) DEM_MODE=func HANDOFF_STEP=abstract HANDOFF_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/dem.gds

# hold-buffer area by cause, one session a corner
handoff-hold:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/hold_buffers*
	ln -f $(HANDOFF)/dem.odb $(HANDOFF_WORK)/dem.odb
	ln -f $(HANDOFF)/dem_ss.spef $(HANDOFF_WORK)/dem.spef
	-for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ORFS) OWN_DIR=$(abspath $(HANDOFF_WORK)) OWN_ODB=$(abspath $(HANDOFF_WORK))/dem.odb \
	    OWN_SDC=$(CURDIR)/constraints/dem.sdc OWN_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl \
	    RUN_LOG_NAME_STEM=hold_buffers_$$corner || echo "FAIL hold_buffers: the $$corner session stopped" >> $(HANDOFF_WORK)/hold_buffers.rpt; \
	done
	@{ for corner in $(HANDOFF_CORNERS); do \
	    echo "$$corner"; cat $(HANDOFF_WORK)/hold_buffers_$$corner.txt 2>/dev/null || echo "FAIL no table for $$corner"; echo; \
	  done; cat $(HANDOFF_WORK)/hold_buffers.rpt; } > $(HANDOFF)/hold_buffers.rpt
	@cat $(HANDOFF)/hold_buffers.rpt
	@test $$(grep -c '^PASS' $(HANDOFF)/hold_buffers.rpt) -eq 3 && ! grep -q '^FAIL' $(HANDOFF)/hold_buffers.rpt

# every view read back once by another tool
handoff-check:
	-$(PYTHON_EXE) scripts/handoff_layout.py $(HANDOFF)/dem.lef $(HANDOFF)/dem.gds $(HANDOFF_WORK)/pins.tsv \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(HANDOFF)/layout_check.rpt 2>&1
	@cat $(HANDOFF)/layout_check.rpt
	rm -f $(HANDOFF)/timing_check.rpt
	for corner in ss tt ff; do \
	  $(HANDOFF_STA) HANDOFF_CORNER=$$corner HANDOFF_ROLE=flat sta -no_splash -exit scripts/handoff_timing.tcl \
	    > $(HANDOFF_WORK)/flat_$$corner.log 2>&1; \
	  $(HANDOFF_STA) HANDOFF_CORNER=$$corner HANDOFF_ROLE=abstract HANDOFF_LIB=$(HANDOFF)/dem_$$corner.lib \
	    sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/abstract_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/abstract_$$corner.log >> $(HANDOFF)/timing_check.rpt || \
	    echo "FAIL timing $$corner: no result, see $(HANDOFF_WORK)/flat_$$corner.log and abstract_$$corner.log" >> $(HANDOFF)/timing_check.rpt; \
	done
	@cat $(HANDOFF)/timing_check.rpt
	@grep -q '^PASS' $(HANDOFF)/layout_check.rpt && test $$(grep -c '^PASS' $(HANDOFF)/timing_check.rpt) -eq 3 && \
	  ! grep -q '^FAIL' $(HANDOFF)/layout_check.rpt $(HANDOFF)/timing_check.rpt

# each read-back seen to fail on a damaged copy: one pin moved by an M5 track in the LEF, and
# every scalar value of the SS abstract (setup, hold and clock tree) scaled by 1.1
HANDOFF_DAMAGED = $(HANDOFF_WORK)/damaged

handoff-damaged:
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	awk '/^  PIN smp_valid/ {pin = 1} pin && /^ *RECT / {$$2 += 0.048; $$4 += 0.048; pin = 0} {print}' $(HANDOFF)/dem.lef > $(HANDOFF_DAMAGED)/dem.lef
	for view in dem_ss dem_ss_early; do \
	  awk '/values\("-?[0-9.]+"\)/ {match($$0, /-?[0-9.]+/); value = substr($$0, RSTART, RLENGTH) * 1.1; \
	    sub(/-?[0-9.]+/, sprintf("%.5f", value))} {print}' $(HANDOFF)/$$view.lib > $(HANDOFF_DAMAGED)/$$view.lib || exit 1; \
	done
	diff $(HANDOFF)/dem.lef $(HANDOFF_DAMAGED)/dem.lef | head -4
	diff $(HANDOFF)/dem_ss.lib $(HANDOFF_DAMAGED)/dem_ss.lib | head -4
	-$(PYTHON_EXE) scripts/handoff_layout.py $(HANDOFF_DAMAGED)/dem.lef $(HANDOFF)/dem.gds $(HANDOFF_WORK)/pins.tsv \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(HANDOFF_DAMAGED)/layout_check.rpt 2>&1
	-$(HANDOFF_STA) HANDOFF_CORNER=ss HANDOFF_ROLE=abstract HANDOFF_LIB=$(HANDOFF_DAMAGED)/dem_ss.lib \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_DAMAGED)/timing_check.log 2>&1
	@grep -E '^(PASS|FAIL)' $(HANDOFF_DAMAGED)/layout_check.rpt $(HANDOFF_DAMAGED)/timing_check.log | cut -c1-400
	@grep -q '^FAIL layout: smp_valid' $(HANDOFF_DAMAGED)/layout_check.rpt && grep -q '^FAIL timing' $(HANDOFF_DAMAGED)/timing_check.log && \
	  echo "handoff-damaged: both read-backs reject their damaged view"
