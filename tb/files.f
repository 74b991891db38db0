tb/models/fakeram_256x128.sv
tb/ddp_tb_pkg.sv
tb/ddp_tb.sv
