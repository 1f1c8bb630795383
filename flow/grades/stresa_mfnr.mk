# ============================================================================
# stresa_mfnr.mk
# Speed-grade settings of the 1.1 GHz product
# ============================================================================

GRADE_BUILD := build

# ----------------------------------------------------------------------------
# Clock and synthesis
# ----------------------------------------------------------------------------

export CORE_PERIOD_PS         = 909
export ABC_CLOCK_PERIOD_IN_PS = 909

# ----------------------------------------------------------------------------
# Threshold budget and ECO floors
# ----------------------------------------------------------------------------

export SLVT_RECOVER_TARGET    = 0.22
export SLVT_ECO_LIMIT         = 0.245
export ECO_SETUP_FLOOR        = 20.0
export ECO_RECOVER_FLOOR      = 40.0

# 1 runs the routed ECO's setup swaps again after its clock moves and repair.
export ECO_SETUP_AFTER_REPAIR = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# 1 gives the drain's output stage a clock branch of its own from the port.
export CTS_DRAIN_BRANCH       = 1

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# Stages after scan stitching depend on the thread count, so the release
# databases are built at this count only.
export NUM_CORES              = 12
