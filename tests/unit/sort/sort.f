rtl/lib/mem_256x128.sv
rtl/lib/mem_64x256.sv
models/fakeram_256x128.sv
models/fakeram7_64x256.sv
rtl/slice/slc_collar.sv
rtl/slice/slc_load.sv
rtl/slice/slc_sort_ctrl.sv
rtl/slice/slc_read.sv
rtl/slice/slc_ptr.sv
rtl/slice/slc_scatter.sv
rtl/slice/otb_slice.sv
tests/unit/sort/slc_emit.sv
tests/unit/sort/tb_sort.sv
