ECO := build/eco
ECO_COPY := $(ECO)/copy
ECO_PATCH := eco/lock_detector.patch
ECO_SOURCES := rtl tb model tests doc design.json
ECO_DESIGN := $(ECO)/design.json
ECO_THREADS ?= 4

.PHONY: eco-copy eco-tree eco-cases eco-model eco-design eco-bench eco-synth timing-excerpts

# the patched copy, its cases regenerated and unchanged, its model checks and its design description
eco-copy:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-tree && \
	$(MAKE) --no-print-directory eco-cases && \
	$(MAKE) --no-print-directory eco-model && \
	$(MAKE) --no-print-directory eco-design && \
	echo "eco-copy: $$(( $$(date +%s) - start )) s"

# committed sources with the patch applied. A copy whose content is unchanged is kept as it was,
# because the synthesis below goes by file dates.
eco-tree:
	@test -f $(ECO_PATCH) || { echo "eco-tree: no $(ECO_PATCH)"; exit 1; }
	rm -rf $(ECO_COPY).new
	mkdir -p $(ECO_COPY).new
	git archive HEAD $(ECO_SOURCES) | tar -x -C $(ECO_COPY).new
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_COPY).new -i $(abspath $(ECO_PATCH))
	@if [ -d $(ECO_COPY) ] && diff -r -q -x __pycache__ $(ECO_COPY) $(ECO_COPY).new > /dev/null; then \
	  rm -rf $(ECO_COPY).new; echo "eco-tree: $(ECO_COPY) is unchanged"; \
	else \
	  rm -rf $(ECO_COPY); mv $(ECO_COPY).new $(ECO_COPY); echo "eco-tree: $(ECO_COPY) written"; \
	fi

# the case generator of the copy must give exactly the cases that the patch carries
eco-cases:
	rm -rf $(ECO)/cases_patched
	cp -r $(ECO_COPY)/tests/cases $(ECO)/cases_patched
	python3 $(ECO_COPY)/model/make_cases.py
	diff -r -q $(ECO)/cases_patched $(ECO_COPY)/tests/cases

# every model check of the copy, including any that the patch adds
eco-model:
	cd $(ECO_COPY)/model && python3 tables.py --check
	cd $(ECO_COPY)/model && for check in check_*.py; do \
	  echo "$$check"; python3 $$check || { echo "eco-model: $$check failed"; exit 1; }; \
	done

eco-design:
	python3 eco/copy_design.py $(ECO_COPY) $(ECO_DESIGN)

ECO_BENCH_OUT ?= build/signoff-eco-bench

# sources, bench and lock of the copy, in a folder of its own
eco-bench:
	@start=$$(date +%s); \
	signoff run signoff/dem_eco.toml --only lock,design,bench -j $(ECO_THREADS) --out $(ECO_BENCH_OUT); \
	status=$$?; echo "eco-bench: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# synthesis of the copy with the release 1.0 settings, in a work folder of its own
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH)/results/asap7/dem/base

eco-synth: eco-tree
	@mkdir -p $(ECO_SYNTH)
	@hash=$(call input_hash,$(ECO_COPY)/rtl flow/config.mk constraints/dem.sdc); \
	if [ "$$(cat $(ECO_SYNTH)/synth.inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo "eco-synth: inputs changed, synthesizing again"; \
	  rm -rf $(ECO_SYNTH)/results $(ECO_SYNTH)/logs $(ECO_SYNTH)/reports $(ECO_SYNTH)/objects; \
	fi; \
	echo $$hash > $(ECO_SYNTH)/synth.inputs
	@start=$$(date +%s); \
	files="$$(ls $(CURDIR)/$(ECO_COPY)/rtl/*.sv | LC_ALL=C sort | xargs) $$(ls $(CURDIR)/$(ECO_COPY)/rtl/macros/*.sv | LC_ALL=C sort | xargs)"; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  RTL_FILES="$$files" synth && \
	test -s $(ECO_SYNTH_RESULTS)/1_2_yosys.v && \
	echo "eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v, $$(( $$(date +%s) - start )) s"

# worst setup paths at SS and hold paths at FF of a final database, with the paths through the
# cells and nets named in EXCERPT_MARK (a prefix such as eco_, or a file with one name a line)
EXCERPT_ODB ?= $(RESULTS)/6_final.odb
EXCERPT_SPEF ?= $(basename $(EXCERPT_ODB)).spef
EXCERPT_MARK ?= eco_
EXCERPT_PATHS ?= 3
EXCERPT_OUT ?= $(ECO)/timing_excerpts.rst
EXCERPT_WORK = $(ECO)/excerpts

timing-excerpts:
	@for file in $(EXCERPT_ODB) $(EXCERPT_SPEF); do test -f $$file || { echo "timing-excerpts: no $$file"; exit 1; }; done
	rm -rf $(EXCERPT_WORK)
	mkdir -p $(EXCERPT_WORK)
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(EXCERPT_WORK))/flow NUM_CORES=$(ECO_THREADS) \
	    EXCERPT_ODB=$(abspath $(EXCERPT_ODB)) EXCERPT_SPEF=$(abspath $(EXCERPT_SPEF)) EXCERPT_CORNER=$$corner \
	    EXCERPT_MARK=$(if $(wildcard $(EXCERPT_MARK)),$(abspath $(EXCERPT_MARK)),$(EXCERPT_MARK)) EXCERPT_PATHS=$(EXCERPT_PATHS) EXCERPT_SDC=$(CURDIR)/constraints/dem.sdc \
	    EXCERPT_TEXT=$(abspath $(EXCERPT_WORK))/excerpt_$$corner.rst DEM_MODE=func \
	    RUN_SCRIPT=$(CURDIR)/scripts/timing_excerpts.tcl RUN_LOG_NAME_STEM=timing_excerpts_$$corner run || exit 1; \
	done
	cat $(EXCERPT_WORK)/excerpt_SS.rst $(EXCERPT_WORK)/excerpt_FF.rst > $(EXCERPT_OUT)
	@echo "timing-excerpts: $(EXCERPT_OUT), $$(wc -l < $(EXCERPT_OUT)) lines"

# hand-off views of the ECO database against release 1.0's: every Liberty arc within 1 ps and the
# LEF unchanged, so that the chip need not be integrated again
COMPARE_FIRST ?= build/handoff_1.0
COMPARE_SECOND ?= $(HANDOFF)
COMPARE_DAMAGED = $(ECO)/compare_damaged

.PHONY: handoff-compare handoff-compare-damaged

handoff-compare:
	python3 scripts/liberty_compare.py $(COMPARE_FIRST) $(COMPARE_SECOND)

# the comparison must reject a copy of the first set whose first clock-to-output value at SS is 2 ps later
handoff-compare-damaged:
	rm -rf $(COMPARE_DAMAGED)
	mkdir -p $(COMPARE_DAMAGED)
	cp $(COMPARE_FIRST)/dem*.lib $(COMPARE_FIRST)/dem.lef $(COMPARE_DAMAGED)/
	awk '/time_unit/ { step = ($$0 ~ /ps/) ? 2 : 0.002 } \
	  !done && /cell_rise/ { armed = 1 } \
	  armed && /values/ { inside = 1 } \
	  inside && match($$0, /"-?[0-9.]+(e-?[0-9]+)?/) { value = substr($$0, RSTART + 1, RLENGTH - 1); \
	    $$0 = substr($$0, 1, RSTART) sprintf("%.6g", value + step) substr($$0, RSTART + RLENGTH); inside = 0; armed = 0; done = 1 } \
	  { print }' $(COMPARE_FIRST)/dem_ss.lib > $(COMPARE_DAMAGED)/dem_ss.lib
	-diff $(COMPARE_FIRST)/dem_ss.lib $(COMPARE_DAMAGED)/dem_ss.lib
	-python3 scripts/liberty_compare.py $(COMPARE_FIRST) $(COMPARE_DAMAGED) > $(COMPARE_DAMAGED)/compare.log
	@cat $(COMPARE_DAMAGED)/compare.log
	@grep -q '^FAIL' $(COMPARE_DAMAGED)/compare.log && grep -q 'differs by 2.00 ps' $(COMPARE_DAMAGED)/compare.log && \
	  echo "handoff-compare-damaged: the comparison rejects the damaged set"
