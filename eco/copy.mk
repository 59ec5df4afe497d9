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
	files="$$(ls $(CURDIR)/$(ECO_COPY)/rtl/*.sv | LC_ALL=C sort) $$(ls $(CURDIR)/$(ECO_COPY)/rtl/macros/*.sv | LC_ALL=C sort)"; \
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
