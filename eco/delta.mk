# the lock detector change as a mapped netlist of new logic and the bindings of its ports to the
# 1.0 database, for the ECO stage
ECO_DELTA := build/eco/delta
ECO_DELTA_BASE ?= $(RESULTS)/6_final.odb
ECO_DELTA_LIBS := SEQ_LVT_SS_nldm_220123 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 \
	INVBUF_LVT_SS_nldm_220122

.PHONY: eco-delta

$(ECO_DELTA)/dem_lock_delta.v: eco/delta/dem_lock_delta.sv eco/delta/synth.ys
	@mkdir -p $(ECO_DELTA)/lib
	for lib in $(ECO_DELTA_LIBS); do \
	  file=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$lib.lib; \
	  if [ -f $$file.gz ]; then zcat $$file.gz > $(ECO_DELTA)/lib/asap7sc7p5t_$$lib.lib; else cp $$file $(ECO_DELTA)/lib/; fi; \
	done
	TMPDIR=/tmp yosys -q -l $(ECO_DELTA)/synth.log eco/delta/synth.ys

# the pins that synthesis names, then checked against the database, which may have swapped some
$(ECO_DELTA)/bindings.txt: eco/delta/bindings.py eco/delta/resolve.tcl $(RESULTS)/1_2_yosys.v $(ECO_DELTA_BASE)
	@mkdir -p $(ECO_DELTA)
	python3 eco/delta/bindings.py $(RESULTS)/1_2_yosys.v $(ECO_DELTA)/bindings_synth.txt $(ECO_DELTA)/sources.txt
	ECO_BASE_ODB=$(abspath $(ECO_DELTA_BASE)) ECO_SOURCES=$(ECO_DELTA)/sources.txt \
	  ECO_BINDINGS_IN=$(ECO_DELTA)/bindings_synth.txt ECO_BINDINGS_OUT=$@ \
	  openroad -no_init -exit -no_splash eco/delta/resolve.tcl > $(ECO_DELTA)/resolve.log 2>&1 || \
	  { tail -5 $(ECO_DELTA)/resolve.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DELTA)/resolve.log

eco-delta: $(ECO_DELTA)/dem_lock_delta.v $(ECO_DELTA)/bindings.txt
