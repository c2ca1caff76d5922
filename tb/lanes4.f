// ============================================================================
// lanes4.f : the bench at four lanes per partition
// ============================================================================

+define+ULC_LANES=4
-f tb/bench.f
