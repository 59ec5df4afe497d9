# the lock detector change as a mapped netlist of new logic and the bindings of its ports to the
# 1.0 database, for the ECO stage
ECO_DELTA := build/eco/delta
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

$(ECO_DELTA)/bindings.txt: eco/delta/bindings.py $(RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO_DELTA)
	python3 eco/delta/bindings.py $(RESULTS)/1_2_yosys.v > $@

eco-delta: $(ECO_DELTA)/dem_lock_delta.v $(ECO_DELTA)/bindings.txt
