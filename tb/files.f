tb/saury_ref_pkg.sv
tb/saury_ttd_tb.sv
