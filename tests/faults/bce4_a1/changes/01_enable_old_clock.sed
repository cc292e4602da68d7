# IRQ_ENABLE[4] flop left on its old unit clock
s/^\(cell spare_35_flop_1\) CLK=[^ ]*/\1/
