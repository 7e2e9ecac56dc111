.. ============================================================================
.. design_review.rst : review findings, fixes and coverage
.. ============================================================================

==========================
Emuwren-ORD design review
==========================

1 Findings
==========

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Every finding below was shown with a failing case.
Rows R1 to R13 come from the review of the first plan, and rows S1 to S5 were
found in the revised plan before the RTL was written. Rows T1 to T10 were
found while the RTL and the flow were built, each with a failing case from
simulation, synthesis, placement or the protocol models, and record the
changes to the architecture that followed. Rows U1 to U3 come from a review
of those changes, made like the review of the plan from the requirements and
the specification alone, through the clock switch and por_n, the write mask
timing, the group map commit, the window limit and the status clear. The
window limit held in every case worked. All fixes are part of Emuwren-ORD
specification and Emuwren-ORD interface.

The table gives each failing case, its severity, the fix or the reason for
none, and the testbench run or flow record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read R0 leaves on rel0 and write W (RO set) on rel1. The bridge stalls
       rel1, W's column has cleared, and the next read R1 from W's requester
       goes out on rel0 ahead of W.
     - serious
     - The release ports are the two lanes of one ordered transfer, taken
       together when both readys are high.
     - ordering_stalls
   * - R2
     - A registered release ready repeats a header or halves the release
       rate to one per cycle.
     - serious
     - The release readys drive the release register load enables directly,
       timed at 420 ps (mode_a) and 535 ps (mode_b).
     - workload (2.00 headers per cycle), sign-off timing
   * - R3
     - A chain of completions with one transaction ID leaves at one per
       cycle, and its sixth member arrives 13 edges after entry.
     - none
     - Not adopted. The 12-edge bound is for unblocked headers, and a
       dependent leaves after its predecessor's pick. The rate is specified.
     - completion_chain
   * - R4
     - A message is counted but never acknowledged, so the next flag waits
       forever and the window fills.
     - serious
     - Only memory writes are counted.
     - flags_messages
   * - R5
     - A group-map change moves a requester with an unacknowledged write to
       another group, and its IDO flag leaves before the write is visible.
     - serious
     - A GROUP_MAP write stalls the drain. Its completion waits for every
       older posted request and is a flag on all groups, and the new map
       applies after it is picked.
     - config_remap
   * - R6
     - por_n clears both gate enables and stops ck_core, or opens pclk_g6
       before pclk_g5 closes and makes short pulses.
     - serious
     - por_n forces the select to pclk_g6 through the interlock. Its minimum
       length covers the interlock and the core reset.
     - mode_switch, reset_random, clock-switch pulse simulation, four-state
       reset simulation
   * - R7
     - rst_n alone in mid-traffic restarts the head at 0 while a root port
       continues at 1,530, and the drain waits forever.
     - serious
     - rst_n is shared with the root ports and the bridge. An underflowing
       acknowledge is dropped and reported.
     - resets, range_underflow
   * - R8
     - With acknowledges delayed, the 1,024th write of one group wraps the
       10-bit count and a flag leaves early.
     - serious
     - A registered near-full bit at 1,020 holds the group's writes.
     - ack_withheld
   * - R9
     - Software writes 0 to the window limit, and the write's own
       completion can never enter the window.
     - minor
     - The limit reads and acts as 2 below 2 and as the depth above it.
     - config_remap
   * - R10
     - The window, tracker and egress at 68% density in a 75 x 128 um
       region, against 54% for the block.
     - serious
     - The window also takes the band under the last two bank pairs, about
       12,000 um2 in all.
     - run r05 (densities 52.9% at most, pick loop +27.0 ps)
   * - R11
     - Twelve macro columns and four pin channels leave the middle 256x32
       stacks without a reachable pin face.
     - serious
     - Six channels, ordered 128, 128 | 32, 32 | 128, 128 for each four banks.
     - floorplan script, CI floorplan check, global route (not yet run)
   * - R12
     - A tree root at the sink centroid puts the rp0 register 416 um from the
       source pin, and insertion reaches 353 ps against 350.
     - minor
     - The tree is rooted at the switch cluster in the middle of the south
       edge.
     - insertion delay script at every corner and mode (not yet run)
   * - R13
     - The unit table understates ingress and tracker registers, so the
       depth and chain length are wrong.
     - minor
     - Unit table corrected. Depth and chain length follow the first
       synthesis.
     - runs r01 and r05
   * - S1
     - A slow link holds the head at 100 while another delivers sequence
       2,148. The reorder buffer dropped it as too far ahead, though it is a
       legal header.
     - serious
     - Headers 2,048 to 3,071 ahead wait in their port. Only headers 3,072
       or more away count as behind and are dropped.
     - reorder_wrap, window_full, range_underflow
   * - S2
     - por_n alone restarts the block while the root ports and the bridge
       carry on, with the deadlock of R7.
     - serious
     - por_n also goes to the root ports and the bridge, with the same effect
       as rst_n.
     - resets, reset_random
   * - S3
     - A read or AtomicOp from the consumer passes the producer's write
       before that write is visible, and returns stale data.
     - serious
     - Every non-posted request is a flag.
     - flags_messages
   * - S4
     - A CfgWr0 to the block has no data, because payload stays in the root
       port.
     - serious
     - The data dword travels in header dword 3 with the inline bit. A write
       without it completes with UR.
     - config_remap, window_full
   * - S5
     - An IDO completion could be grouped by its requester ID or its completer
       ID, and the two wait on different counts.
     - serious
     - Completions are grouped by completer ID and requests by requester ID.
     - flags_messages, completion_chain
   * - T1
     - por_n asserted just after a grant to pclk_g5, with the cross-coupled
       enable pair or with a por_n that opens pclk_g6 once the returned
       enable reads low. The grant still in the pclk_g5 synchroniser opens
       that gate after pclk_g6 and gives pulses of 33 to 50 ps.
     - serious
     - A four-phase handshake run from the pclk_g6 side. por_n drops the grant
       and holds the pclk_g6 enable low for eight pclk_g6 cycles.
     - clock-switch pulse simulation with por_n in every phase, resets
   * - T2
     - With the switch state left unreset, ck_core stays unknown in the
       four-state simulation.
     - serious
     - Every flop on the pclk_g6 side is reset by por_n. The pclk_g5 side is
       one synchroniser that flushes within two cycles.
     - four-state reset simulation
   * - T3
     - clk_sel goes to 1 and back to 0 within one handshake. ck_core stops for
       about 10 ns, and a rst_n of its 8 ns minimum in that gap is never
       captured.
     - minor
     - clk_sel must hold each new value for at least 20 ns.
     - interface rule, clock-switch simulation
   * - T4
     - Read F waits on an older write D, and W is a younger RO write in F's
       scope. D is picked at t - 1, F starts to wait at t, and a one-cycle-late
       write mask lets W leave at t and raise the count that F waits on. The
       exact mask in the ready bits misses 1.0 GHz by 224 ps.
     - serious
     - Registered scopes of the flags that waited in the last cycle, and a
       cancel beside the pick for flags that start to wait. A cancelled pick
       is not replaced.
     - flags_messages (writes held by a waiting flag)
   * - T5
     - A GROUP_MAP write with IDO set leaves in one pick with an older write
       W of requester A while all counts are zero. W is counted under the old
       map and A's next IDO flag finds its new group empty.
     - serious
     - The map-commit completion waits for every older posted entry,
       whatever its attributes.
     - message model, config_remap
   * - T6
     - The clock switch's flops at the end of scan chain 12 put a pclk_g5
       path on scan_out (mode_b -476.8 ps), and at its head a ck_core path on
       their scan input (mode_a -253.8 ps).
     - serious
     - The 19 switch flops are on no chain. Scan does not observe them.
     - runs r02 to r04, scan shift simulation
   * - T7
     - At the planned depth of 38 the design is 65,868 cells against 48,000,
       with about 1,280 cells an entry against 930.
     - serious
     - The depth is set to 32, the legal value nearest 48,000 cells, which
       gives 57,044. The remaining 19% stays open.
     - runs r01, r02 and r05
   * - T8
     - WINDOW_LIM is written to 2 while headers stream behind the write. Its
       completion and seven more headers enter the window, which the plan said
       could not happen.
     - minor
     - None in the RTL, because the drain holds credit three stages ahead of
       the window. The interface states the exception.
     - window_full
   * - T9
     - A STATUS clear is taken, then an underflow, then a STATUS read. The
       clear executes after the underflow and the read returns 0, where the
       interface promised the event.
     - minor
     - The interface gives bounds for STATUS and counter reads, and the
       reference model checks them.
     - reference model self-test, range_underflow
   * - T10
     - STATUS is written with byte 0 disabled while both bits are set. Read
       literally, the byte-merge rule wrote the current value back as ones to
       clear and cleared both bits, where the RTL cleared nothing.
     - minor
     - The interface states that a byte whose enable is clear is not written,
       so in STATUS it clears nothing, as PCIe byte enables mean.
     - range_underflow
   * - U1
     - clk_sel is held at 1 while por_n is low and falls about 2 ns after
       por_n rises. The two pass separate synchronisers, so the switch first
       opens pclk_g5 and reaches pclk_g6 up to 20 ns after the change, where
       the interface promised 15 ns.
     - minor
     - None in the RTL. No phase is short and the core is still in reset.
       The interface counts the value of clk_sel at the rise of por_n as a
       new value, to be held for 20 ns.
     - clock-switch pulse simulation (por_n in every phase of a switch); the
       late change itself is not simulated
   * - U2
     - An IDO write P is picked and cancelled at the edge at which a doorbell
       write N of the same requester arrives. Read literally, the
       specification gave N no bit on P, so P and N could leave in one
       transfer. The same holds for a GROUP_MAP completion and an IDO read.
     - serious
     - None in the RTL, whose arrival compare, column clear and live set all
       take the pick after the cancel, as a directed case with a copy of the
       window that takes the pick before the cancel showed (it fails). The
       specification now states the rule and the pipeline model's difference.
     - flags_messages, config_remap (arrival swept through the cancel cycle)
   * - U3
     - STATUS is written with data 0x3 and byte enables 1110. The byte-merge
       sentence and the sentence after it disagreed on whether a bit clears.
     - minor
     - The interface states that a STATUS bit clears only when its data bit
       and its byte enable are both 1, which the RTL and the reference model
       do.
     - range_underflow
