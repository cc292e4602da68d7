# ============================================================================
# rc_corners.mk  Capacitance factors of the RC corners
# ============================================================================

# Sign-off scales its nominal extraction by these, with resistance as
# extracted. The layout stages read this file as well as make, so keep to
# plain "RC_FACTOR_corner := value" lines.
RC_FACTOR_slow := 1.12
RC_FACTOR_typ  := 1.00
RC_FACTOR_fast := 0.88
