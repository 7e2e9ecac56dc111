# ============================================================================
# emuwren_ord.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/emuwren_ord.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
# The layout is the flow's, after the ECO stage on the routed database.
[vars]
build  = "build"
layout = "build/orfs/results/asap7/emuwren_ord/eco/6_final"

[files]
synth = "$build/flow/synth/synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------------
# Release 2.0 recovers at least 5% of the 110.0 mW of release 1.3 on the
# workload (Emuwren-ORD specification, section 11.1).
[[goal]]
figure = "power_mw"
max = 104.5

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The block is fed where the I/O die's M8 straps, taken 50 um apart at
# y = 20, 70 and 120 um, cross the block's M7 supply straps (10.8 um pitch).
# The two lists are written by scripts/power_sources.py from the final DEF,
# and make check-power-sources fails when they no longer match it.
[power]
mode = "mode_a"
sources.VDD = [["M7", 3.832, 20.0], ["M7", 3.832, 70.0], ["M7", 3.832, 120.0], ["M7", 14.632, 20.0], ["M7", 14.632, 70.0], ["M7", 14.632, 120.0], ["M7", 25.432, 20.0], ["M7", 25.432, 70.0], ["M7", 25.432, 120.0], ["M7", 36.232, 20.0], ["M7", 36.232, 70.0], ["M7", 36.232, 120.0], ["M7", 47.032, 20.0], ["M7", 47.032, 70.0], ["M7", 47.032, 120.0], ["M7", 57.832, 20.0], ["M7", 57.832, 70.0], ["M7", 57.832, 120.0], ["M7", 68.632, 20.0], ["M7", 68.632, 70.0], ["M7", 68.632, 120.0], ["M7", 79.432, 20.0], ["M7", 79.432, 70.0], ["M7", 79.432, 120.0], ["M7", 90.232, 20.0], ["M7", 90.232, 70.0], ["M7", 90.232, 120.0], ["M7", 101.032, 20.0], ["M7", 101.032, 70.0], ["M7", 101.032, 120.0], ["M7", 111.832, 20.0], ["M7", 111.832, 70.0], ["M7", 111.832, 120.0], ["M7", 122.632, 20.0], ["M7", 122.632, 70.0], ["M7", 122.632, 120.0], ["M7", 133.432, 20.0], ["M7", 133.432, 70.0], ["M7", 133.432, 120.0], ["M7", 144.232, 20.0], ["M7", 144.232, 70.0], ["M7", 144.232, 120.0], ["M7", 155.032, 20.0], ["M7", 155.032, 70.0], ["M7", 155.032, 120.0], ["M7", 165.832, 20.0], ["M7", 165.832, 70.0], ["M7", 165.832, 120.0], ["M7", 176.632, 20.0], ["M7", 176.632, 70.0], ["M7", 176.632, 120.0], ["M7", 187.432, 20.0], ["M7", 187.432, 70.0], ["M7", 187.432, 120.0], ["M7", 198.232, 20.0], ["M7", 198.232, 70.0], ["M7", 198.232, 120.0], ["M7", 209.032, 20.0], ["M7", 209.032, 70.0], ["M7", 209.032, 120.0], ["M7", 219.832, 20.0], ["M7", 219.832, 70.0], ["M7", 219.832, 120.0], ["M7", 230.632, 20.0], ["M7", 230.632, 70.0], ["M7", 230.632, 120.0], ["M7", 241.432, 20.0], ["M7", 241.432, 70.0], ["M7", 241.432, 120.0], ["M7", 252.232, 20.0], ["M7", 252.232, 70.0], ["M7", 252.232, 120.0], ["M7", 263.032, 20.0], ["M7", 263.032, 70.0], ["M7", 263.032, 120.0], ["M7", 273.832, 20.0], ["M7", 273.832, 70.0], ["M7", 273.832, 120.0], ["M7", 284.632, 20.0], ["M7", 284.632, 70.0], ["M7", 284.632, 120.0], ["M7", 295.432, 20.0], ["M7", 295.432, 70.0], ["M7", 295.432, 120.0], ["M7", 306.232, 20.0], ["M7", 306.232, 70.0], ["M7", 306.232, 120.0], ["M7", 317.032, 20.0], ["M7", 317.032, 70.0], ["M7", 317.032, 120.0], ["M7", 327.832, 20.0], ["M7", 327.832, 70.0], ["M7", 327.832, 120.0]]
sources.VSS = [["M7", 3.160, 20.0], ["M7", 3.160, 70.0], ["M7", 3.160, 120.0], ["M7", 13.960, 20.0], ["M7", 13.960, 70.0], ["M7", 13.960, 120.0], ["M7", 24.760, 20.0], ["M7", 24.760, 70.0], ["M7", 24.760, 120.0], ["M7", 35.560, 20.0], ["M7", 35.560, 70.0], ["M7", 35.560, 120.0], ["M7", 46.360, 20.0], ["M7", 46.360, 70.0], ["M7", 46.360, 120.0], ["M7", 57.160, 20.0], ["M7", 57.160, 70.0], ["M7", 57.160, 120.0], ["M7", 67.960, 20.0], ["M7", 67.960, 70.0], ["M7", 67.960, 120.0], ["M7", 78.760, 20.0], ["M7", 78.760, 70.0], ["M7", 78.760, 120.0], ["M7", 89.560, 20.0], ["M7", 89.560, 70.0], ["M7", 89.560, 120.0], ["M7", 100.360, 20.0], ["M7", 100.360, 70.0], ["M7", 100.360, 120.0], ["M7", 111.160, 20.0], ["M7", 111.160, 70.0], ["M7", 111.160, 120.0], ["M7", 121.960, 20.0], ["M7", 121.960, 70.0], ["M7", 121.960, 120.0], ["M7", 132.760, 20.0], ["M7", 132.760, 70.0], ["M7", 132.760, 120.0], ["M7", 143.560, 20.0], ["M7", 143.560, 70.0], ["M7", 143.560, 120.0], ["M7", 154.360, 20.0], ["M7", 154.360, 70.0], ["M7", 154.360, 120.0], ["M7", 165.160, 20.0], ["M7", 165.160, 70.0], ["M7", 165.160, 120.0], ["M7", 175.960, 20.0], ["M7", 175.960, 70.0], ["M7", 175.960, 120.0], ["M7", 186.760, 20.0], ["M7", 186.760, 70.0], ["M7", 186.760, 120.0], ["M7", 197.560, 20.0], ["M7", 197.560, 70.0], ["M7", 197.560, 120.0], ["M7", 208.360, 20.0], ["M7", 208.360, 70.0], ["M7", 208.360, 120.0], ["M7", 219.160, 20.0], ["M7", 219.160, 70.0], ["M7", 219.160, 120.0], ["M7", 229.960, 20.0], ["M7", 229.960, 70.0], ["M7", 229.960, 120.0], ["M7", 240.760, 20.0], ["M7", 240.760, 70.0], ["M7", 240.760, 120.0], ["M7", 251.560, 20.0], ["M7", 251.560, 70.0], ["M7", 251.560, 120.0], ["M7", 262.360, 20.0], ["M7", 262.360, 70.0], ["M7", 262.360, 120.0], ["M7", 273.160, 20.0], ["M7", 273.160, 70.0], ["M7", 273.160, 120.0], ["M7", 283.960, 20.0], ["M7", 283.960, 70.0], ["M7", 283.960, 120.0], ["M7", 294.760, 20.0], ["M7", 294.760, 70.0], ["M7", 294.760, 120.0], ["M7", 305.560, 20.0], ["M7", 305.560, 70.0], ["M7", 305.560, 120.0], ["M7", 316.360, 20.0], ["M7", 316.360, 70.0], ["M7", 316.360, 120.0], ["M7", 327.160, 20.0], ["M7", 327.160, 70.0], ["M7", 327.160, 120.0]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "mode_a"
sdc  = ["constraints/emuwren_ord.sdc"]

[[mode]]
name = "mode_b"
sdc  = ["constraints/emuwren_ord.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emuwren_ord.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# The revision cell is the block's own cell: the kit's tie cells behind it
# have no function to simulate in RTL, so its bit is modelled directly.
[sim]
models = ["sim/ord_revision_cell.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["clk_sel"]
to     = ["u_clock_switch.u_select_sync.first"]
reason = "mode select from the system, taken into the pclk_g6 side of the switch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_switch.g5_grant", "u_clock_switch.u_g5_grant_sync.q"]
reason = "clock switch handshake between the pclk_g6 and pclk_g5 sides"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "por_n"]
to     = ["u_core_reset.u_sync.first", "u_clock_switch.u_por_sync.u_sync.first"]
reason = "asynchronous resets, each taken into its domain by a reset synchroniser"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is timed in shift against the scan clock, with the budget of the
# other scan ports (Emuwren-ORD specification, section 8).
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rp0_data[141]", "rp1_data[141]", "rp2_data[141]", "rp3_data[141]"]
reason = "word bit 141 is reserved at every port, and ingress replaces it with its own local-request mark"

# ----------------------------------------------------------------------------
# Faults of the ORDER_CTRL change
# ----------------------------------------------------------------------------
# Each is a one-bit mutant of the changed logic that the bench must catch.
[[fault]]
patch = "tests/faults/order_byte_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lane0_new.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lane1_old.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_read_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_register_number.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_reset_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_ro_on_ido.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_strict_ro_ignored.patch"
fails = "bench"


# ----------------------------------------------------------------------------
# Faults of LOCK and ID
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/order_lock_lane1_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_lane1_locking.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_cleared_by_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_byte_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_bits_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_lane1_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_lane1_read_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_lane0_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_lock_reset_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_id_revision_old.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_id_revision_next.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of the revision cells
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/order_id_revision_tie.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_id_lane0_revision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_id_lane1_revision.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of the latency bound
# ----------------------------------------------------------------------------
# Each puts back one cause of an unblocked header taking more than 12 edges.
[[fault]]
patch = "tests/faults/latency_pick_by_port.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/latency_bank_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/latency_bank_read_soon.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/latency_claimed_pair.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/latency_far_read.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of the bank write order
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/bank_read_over_write.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of two claimed writes in one cycle
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/pair_lock_lane1_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_limit_lane1_old.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_status_lane1_ignored.patch"
fails = "bench"
