rtl/top/fp_booth_digits.sv
rtl/top/fp_booth_sum.sv
rtl/top/fp_from_int.sv
rtl/top/fp_mul.sv
rtl/top/fp_add.sv
rtl/top/fp_recip.sv
rtl/top/otb_node_fp.sv
tests/unit/fp/fp_reference.sv
tests/unit/fp/tb_fp_units.sv
