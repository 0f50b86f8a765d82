model/bch_model_pkg.sv
model/format_model_pkg.sv
tb/nand_die_model.sv
tb/nand_channel_model.sv
tb/axil_master.sv
tb/axis_source.sv
tb/axis_sink.sv
tb/tinamou_nvc_tb.sv
