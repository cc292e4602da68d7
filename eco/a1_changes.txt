# ============================================================================
# a1_changes.txt  Logical changes of bce4_a1 on bce4's spare cells
# ============================================================================
# Names as in the DEF. 'cell' lines give the pins of a spare cell that join
# a net, 'pin' lines move a pin of a placed cell off its net (a cut).
# Spare group 35 sits beside the interrupt registers, group 20 beside the
# read multiplexer.

# ----------------------------------------------------------------------------
# Burst event (assoc_done & assoc_replaced), active low
# ----------------------------------------------------------------------------
cell spare_20_nand2_2_0 A=u_assoc.assoc_done B=u_assoc.assoc_replaced Y=a1_track_event_n

# ----------------------------------------------------------------------------
# TRACK status, IRQ_STATUS[4] on scan_q_34
# ----------------------------------------------------------------------------
# The clear term is tapped on _23618_ (wstrb[0] and wdata[4]) and _34444_
# (the IRQ_STATUS write select), both after the hold buffers of the crossing.
cell spare_35_flop_0 CLK=clknet_leaf_10__00627_ D=a1_track_next
cell spare_35_o21ai_1_0 A1=_23618_ A2=_34444_ B1=scan_q_34 Y=a1_track_keep_n
cell spare_35_nand2_2_0 A=a1_track_keep_n B=a1_track_event_n Y=a1_track_next

# ----------------------------------------------------------------------------
# TRACK enable, IRQ_ENABLE[4] on scan_q_35
# ----------------------------------------------------------------------------
# net11425 is wdata[4] after its hold buffers, _08777_ the IRQ_ENABLE write
# select with wstrb[0].
cell spare_35_flop_1 CLK=clknet_leaf_10__00627_ D=a1_enable_next Q_N=a1_enable_low
cell spare_35_mux2_1_0 S=_08777_ A0=scan_q_35 A1=net11425 X=a1_enable_next

# ----------------------------------------------------------------------------
# irq_next over five bits
# ----------------------------------------------------------------------------
cell spare_35_inv_2_0 A=_08635_ Y=a1_irq_pair
cell spare_35_a21oi_1_0 A1=scan_q_34 A2=scan_q_35 B1=a1_irq_pair Y=a1_irq_quiet
pin _46166_ B a1_irq_quiet

# ----------------------------------------------------------------------------
# Unit clock gate enable
# ----------------------------------------------------------------------------
cell spare_35_nand2_2_1 A=net4071 B=a1_track_event_n Y=a1_unit_busy
cell spare_35_inv_2_1 A=a1_unit_busy Y=a1_unit_idle
pin _46278_ B a1_unit_idle

# ----------------------------------------------------------------------------
# Read data bit 4, words 3 and 4
# ----------------------------------------------------------------------------
# net3989 selects word 3 and _01455_ is low except at word 4, both within
# the low 16 words that _04064_ qualifies further on.
cell spare_20_o21ai_1_0 A1=a1_enable_low A2=_01455_ B1=_32991_ Y=a1_read4_other
cell spare_20_a21oi_1_0 A1=scan_q_34 A2=net3989 B1=a1_read4_other Y=a1_read4
pin _70522_ B a1_read4

# ----------------------------------------------------------------------------
# ID version 3, read data bit 8 of word 0
# ----------------------------------------------------------------------------
# A1 of the multiplexer stays on the tie net, so word 0 forces the term low.
cell spare_20_mux2_1_0 S=_32657_ A0=_33380_ X=a1_read8
pin _70914_ A a1_read8
