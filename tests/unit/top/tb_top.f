../../../models/fakeram_256x128.sv
../../../models/fakeram7_64x256.sv
../../../rtl/lib/cell_sync.sv
../../../rtl/lib/cell_rst_sync.sv
../../../rtl/lib/cell_clk_mux.sv
../../../rtl/lib/mem_256x128.sv
../../../rtl/lib/mem_64x256.sv
../../../rtl/slice/slc_collar.sv
../../../rtl/top/otb_dispatch.sv
../../../rtl/top/otb_dist.sv
../../../rtl/top/otb_merge.sv
../../../rtl/top/otb_bist_ctrl.sv
../../../rtl/top/otb_apb.sv
../../../rtl/top/otb_top.sv
stub_otb_slice.sv
stub_otb_node_fp.sv
tb_top.sv
