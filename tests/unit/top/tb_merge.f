../../../rtl/top/otb_merge.sv
tb_merge.sv
