# ============================================================================
# mbist.sdc : chip top constraints in memory BIST mode
# ============================================================================

# BIST runs at speed on CLK with TEST_MODE low, while the camera, SPI and
# event ports stay live. No top-level pin holds a different value in this
# mode, since BIST_EN and the collar muxes lie inside the partitions, so the
# functional clocks, budgets and crossing bounds apply unchanged.
source flow/ccl_chip/func.sdc
