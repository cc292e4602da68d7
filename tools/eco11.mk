# ============================================================================
# eco11.mk  Tool command lines of the release 1.1 ECO
# ============================================================================

# A module of its own, such as the local change of an ECO, from the slow cell
# library alone. The cells that synth.tcl leaves out are left out here too.
# tools.mk is an input of the release's clock and routing stages, so the
# ECO's tool lines stand in a file of their own.
# $(call SYNTH_PART,OUT_DIR,TOP,RTL_FILES)
PART_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlh* \
                 sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2

SYNTH_PART = gatesyn --top $(2) --lib $(PART_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lef $(PART_PLATFORM)/lef/sg13g2_tech.lef --lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef \
    --threads $(THREADS) --same-polarity $(foreach cell,$(PART_DONT_USE),--dont-use '$(cell)') \
    -o $(1)/$(2).v $(3) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; false; }

# Repair on the routed block's own extraction, with reroutes of the nets that
# it touches, as laypnr's repair_routed_timing does. The ECO's route stage
# sources this file.
export PNR_ROUTED_REPAIR := tools/routed_repair.tcl
