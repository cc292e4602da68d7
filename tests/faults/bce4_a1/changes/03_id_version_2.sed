# ID still reads version 2
/^cell spare_20_mux2_1_0 /d
/^pin _70914_ /d
