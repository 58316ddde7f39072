../../../rtl/slice/slc_emit.sv
../../../rtl/slice/slc_walk.sv
../../../rtl/slice/slc_moments.sv
../../../rtl/slice/slc_chain.sv
../../../rtl/slice/slc_collar.sv
../../../rtl/lib/mem_64x256.sv
../../../rtl/lib/mem_256x128.sv
../../../models/fakeram7_64x256.sv
../../../models/fakeram_256x128.sv
tb_emit.sv
