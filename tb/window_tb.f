model/tcon_model_pkg.sv
tb/tcon_tb_pkg.sv
tb/host_driver.sv
tb/panel_monitor.sv
tb/window_tb.sv
