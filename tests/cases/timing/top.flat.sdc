# ============================================================================
# top.flat.sdc
# Partition exceptions of the small test top, for flat timing
# ============================================================================

# The test partition crosses no clock domain, so it adds no exception.
