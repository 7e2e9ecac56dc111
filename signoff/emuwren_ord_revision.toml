# ============================================================================
# emuwren_ord_revision.toml : frozen table of a METAL_REV step
# ============================================================================

include = "signoff/emuwren_ord.toml"
name    = "emuwren_ord-revision"

# ----------------------------------------------------------------------------
# Frozen against the copy of the routed layout that the step started from
# ----------------------------------------------------------------------------
# A step of the revision cells moves one buffer input between two ties in
# metal (Emuwren-ORD specification, section 15.5). Cells, fill, ports, pins,
# outline and clock tree stay, and so does every layer but M1, V1 and M2.
# M1 is left out of the list because a new V1 lands on an M1 pin, which the
# check counts as a change of M1.
[frozen]
start  = "$build/revision/base/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a METAL_REV step changes M1, V1 and M2 alone"
