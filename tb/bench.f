tb/otb_model_pkg.sv
tb/otb_tb.sv
