model/bch_model_pkg.sv
model/format_model_pkg.sv
