# ============================================================================
# bce4_survivors.mk  Simulator command line of bce4's survivor runs
# ============================================================================

# Every register starts at 0, as in release 1.0's survivor runs. From
# poppy's four-state start a register without a reset stays X, and the
# checks then fail at cycle 0 on the X rather than on the mutant.
# $(call SIM_ZERO_START,FILE_LIST,TOP,SEED)
SIM_ZERO_START = $(SIM) --x-initial 0 --threads $(THREADS) --build-threads $(THREADS)
