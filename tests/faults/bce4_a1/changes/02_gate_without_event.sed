# Burst event left out of the unit clock gate enable
/^cell spare_35_nand2_2_1 /d
/^cell spare_35_inv_2_1 /d
/^pin _46278_ /d
