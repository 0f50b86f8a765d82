-DFUNCTIONAL
rtl/nvc_pkg.sv
model/bch_model_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/sram_2p_256x32.sv
rtl/bch_chien.sv
rtl/bch_correct.sv
tb/unit/chien_correct_tb.sv
