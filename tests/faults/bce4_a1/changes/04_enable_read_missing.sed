# IRQ_ENABLE[4] left out of the read data
s/ Q_N=a1_enable_low//
s/ A1=a1_enable_low//
