# ============================================================================
# router_options.tcl : laypnr's own repair and routing options
# ============================================================================

# laypnr's hold repair also pads ends that meet the margin narrowly. In the
# ECO of run r09 two ends under the margin took 1,525 buffers. With this
# option only the ends under the margin are repaired.
set hold_options [list -hold_missed_only]

# laypnr's setup repair also repairs hold, whatever the hold margin, and its
# finish cannot be left out for it. A cap of no hold buffers keeps it to
# sizing.
set setup_only_options [list -max_buffer_percent 0]
