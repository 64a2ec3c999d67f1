# Faulty technology set-up for the set-up check
# A copy of the generated set-up with a short don't-use list and three planted faults: a hold buffer that the
# kit lacks, a power layer that the kit lacks, and an SLVT cap over the specification's 32%.

set tech(kit) /opt/orfs/flow/platforms/asap7
set tech(lef) {build/tech/lef/asap7_tech.lef build/tech/lef/asap7sc7p5t_L.lef build/tech/lef/asap7sc7p5t_SL.lef}
set tech(macro_lef) build/tech/lef/fakeram_256x64.lef
set tech(lib,SS) {build/tech/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib build/tech/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib}
set tech(macro_lib,SS) build/tech/lib/fakeram_256x64_SS.lib
set tech(lib,TT) {build/tech/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib build/tech/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib}
set tech(macro_lib,TT) build/tech/lib/fakeram_256x64_TT.lib
set tech(lib,FF) {build/tech/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib build/tech/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib}
set tech(macro_lib,FF) build/tech/lib/fakeram_256x64_FF.lib
set tech(typical_only) fakeram_256x64
set tech(seq_lib) build/tech/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tech(synth_libs) {build/tech/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib build/tech/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib build/tech/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib}
set tech(gds) {build/tech/asap7sc7p5t_L.gds build/tech/asap7sc7p5t_SL.gds}
set tech(lyt) build/tech/asap7.lyt
set tech(dont_use) {DFFASRHQNx1_ASAP7_75t_L DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L INVxp33_ASAP7_75t_L INVxp67_ASAP7_75t_L}
set tech(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tech(clock_root) BUFx16f_ASAP7_75t_SL
set tech(clock_tree) BUFx12f_ASAP7_75t_SL
set tech(clock_leaf) BUFx8_ASAP7_75t_SL
set tech(clock_gate) ICGx1_ASAP7_75t_L
set tech(clock_gate_root) ICGx4_ASAP7_75t_SL
set tech(clock_gate_inner) ICGx2_ASAP7_75t_SL
# Add a hold buffer
set tech(hold_buffers) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB5xp67_ASAP7_75t_L}
set tech(port_buffer) BUFx4_ASAP7_75t_L
# Loosen the SLVT cap
set tech(slvt_cap) 0.40
set tech(site) asap7sc7p5t
set tech(tap) TAPCELL_ASAP7_75t_L
set tech(tie_hi) {TIEHIx1_ASAP7_75t_L H}
set tech(tie_lo) {TIELOx1_ASAP7_75t_L L}
set tech(fill) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set tech(signal_layers,wfbp_part) {M2 M6}
set tech(signal_layers,wfbp_top) {M2 M7}
set tech(clock_layers,wfbp_part) {M5 M6}
set tech(clock_layers,wfbp_top) {M5 M7}
# Add a layer
set tech(power_layers) {M8 M10}
