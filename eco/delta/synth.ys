read_slang eco/delta/kit_cells.sv eco/delta/dem_delta_input.sv eco/delta/dem_lock_delta.sv
hierarchy -top dem_lock_delta
synth -top dem_lock_delta -flatten
# registers keep their names, which the edit list maps to the patched RTL's
splitnets
rename -wire t:$_*DFF*
dfflibmap -liberty build/eco/delta/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *ASYNC* -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
abc -D 1176 -liberty build/eco/delta/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib -liberty build/eco/delta/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib -liberty build/eco/delta/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib -liberty build/eco/delta/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib -dont_use *x1p* -dont_use *xp* -dont_use *ASYNC*
rename -hide w:*
opt_clean -purge
stat
write_verilog -noattr -noexpr build/eco/delta/dem_lock_delta.v
