tb/macros/fakeregfile_32x46.sv
tb/macros/fakeregfile_64x64.sv
tb/fec_code_pkg.sv
tb/fec_power_reference.sv
tb/fec_stimulus_player.sv
tb/fec_expected_checker.sv
tb/fec_port_monitor.sv
tb/fec_tap_driver.sv
tb/pichincha_fec_tb.sv
