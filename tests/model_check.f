model/dpd_model_pkg.sv
tests/model_check_tb.sv
