-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/clock_gate.sv
rtl/state_bank.sv
rtl/state_banks.sv
rtl/waveform_table.sv
rtl/charge_table.sv
rtl/pixel_lane.sv
rtl/pixel_datapath.sv
rtl/frame_scheduler.sv
rtl/window_table.sv
rtl/target_fetch.sv
rtl/pixel_pipeline.sv
tb/unit/pixel_pipeline_tb.sv
