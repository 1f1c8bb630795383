# ============================================================================
# stresa_mfnr_1200.mk
# Speed-grade settings of the 1.2 GHz grade
# ============================================================================

GRADE_BUILD := build/stresa_mfnr_1200

# ----------------------------------------------------------------------------
# Clock and synthesis
# ----------------------------------------------------------------------------

export CORE_PERIOD_PS         = 833
export ABC_CLOCK_PERIOD_IN_PS = 833

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Overflows in percent at which global placement weights the timing-critical
# nets again. The product leaves the placer's own.
export GPL_REWEIGHT_OVERFLOW  = 64 30

# ----------------------------------------------------------------------------
# Threshold budget and ECO floors
# ----------------------------------------------------------------------------

export SLVT_RECOVER_TARGET    = 0.24
export SLVT_ECO_LIMIT         = 0.245
export ECO_SETUP_FLOOR        = 20.0
export ECO_RECOVER_FLOOR      = 60.0

# 1 runs the routed ECO's setup swaps again after its clock moves and repair.
export ECO_SETUP_AFTER_REPAIR = 1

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
export NUM_CORES              = 8
