rtl/vsu_pkg.sv
rtl/vsu_allocator.sv
rtl/vsu_apb_slave.sv
rtl/vsu_batch_writer.sv
rtl/vsu_bin_mask.sv
rtl/vsu_clock_gate.sv
rtl/vsu_input_fifo.sv
rtl/vsu_input_stage.sv
rtl/vsu_issue.sv
rtl/vsu_merger.sv
rtl/vsu_output_fifo.sv
rtl/vsu_partition.sv
rtl/vsu_probe_side.sv
rtl/vsu_probe_window.sv
rtl/vsu_registers.sv
rtl/vsu_reset_sync.sv
rtl/vsu_sync.sv
rtl/vsu_table_bank.sv
rtl/vsu_top.sv
rtl/vsu_triangle_buffer.sv
rtl/vsu_vertex_buffer.sv
rtl/vsu_vertex_hash.sv
rtl/vsu_vertex_table.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_64x64.sv
tb/vsu_model.sv
tb/vsu_tb.sv
