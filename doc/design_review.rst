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
window limit held in every case worked. The fixes of rows R to U are part of
Emuwren-ORD specification and Emuwren-ORD interface, and each V row gives
what was done with it. Rows V1 to V9 come from a review of
the ORDER_CTRL change and its change plan, made from the requirements and the
two documents alone. Rows W1 to W14 come from a review of the lock and metal
revision change of release 1.3 and its metal-change plan, made from the two
documents and the change list alone, without the RTL or the netlist. Rows
X1 to X6 come from a review of the power plan of release 2.0 (Emuwren-ORD
specification, section 11.5), made from the requirements, the specification
and the plan's RTL change by reading alone, which hunted for gated registers
that miss a load or take a wrong one. Rows Y1 to Y11 come from a review of
the ID and revision cells of release 2.1 (Emuwren-ORD specification, section
15), made from the requirements, the plan, the specification and the
interface's register map, with the kit's cell views, before the layout.
Rows Z1 to Z6 come from a review of the latency change (the pick of the two
oldest heads, the bank order by the previous header of each bank and two
claimed writes in one cycle), made from the requirements, the specification
and the interface alone after the RTL was changed and before the layout of
run r18 was signed off.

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
   * - V1
     - ORDER_CTRL is 0. In one commit cycle lane 0 executes a CfgWr0 to
       register 10 with data 0x1 and byte 0 enabled, and lane 1 carries a
       memory write with RO set, or a CfgRd0 of register 10. Lane 1 takes the
       merged write data, so the write enters as an RO-clear flag and the read
       returns 1, even with both ORDER_CTRL registers held at 0, where release
       1.1 keeps RO and returns 0. The proof of the change plan therefore fails
       on a correct change and passes one that lacks the lane 1 bypass. It
       cannot see the clock, reset or write of the registers it holds, and the
       chain hops of step 3 differ unless scan_en is held at 0.
     - serious
     - The bypass is kept, since it gives the exact point. The proof against
       release 1.1 holds both registers at 0 with scan_en and test_mode at 0,
       and must find the four lane 1 transfer registers unequal through a
       register 10 write on lane 0 and nothing else. A second proof also holds
       bit 3 of lane 0's register number at 0, which keeps lane 0 off
       register 10, and must prove every point equal. The sign-off equivalence and RTL checks prove
       the changed netlist against the changed RTL without constraints.
     - make equiv-order, sign-off equiv and rtl checks
   * - V2
     - The lane 1 AND terms take ORDER_CTRL from the register instead of the
       merged write data. A write of 0x1 to register 10 on lane 0 and an RO
       write W of group 2 on lane 1 commit together while an earlier write E
       of group 2 is unacknowledged. W leaves before E's acknowledge, though
       under the new value it is a flag. No run of the verification plan
       writes register 10, the reference model does not know it, and the proof
       of V1 passes such a design.
     - serious
     - Add register 10 and the exact point to the reference model. Add a
       directed run for the cases of this review, both lanes and every class,
       which also checks the 12-edge bound of unblocked headers after a write
       that clears a bit, because a header ordered too strictly shows only as
       latency.
     - directed run order_ctrl on the RTL and the changed netlist, reference
       model self-test
   * - V3
     - Step 3 clocks each new flip-flop from the nearest leaf net of ck_core.
       That net can be the output of a window entry gate, which opens only on
       an insert into that entry. ORDER_CTRL then misses a write executed in a
       cycle without such an insert. After a write of 0x3 a rst_n leaves it at
       3 against a reset value of 0, because no insert opens the gate during
       reset and every flop resets synchronously.
       The net can also be one of the gates' own tree, which clocks the flop
       early by the gate and the tree below it. Spare flip-flops are joined to
       the nearest ck_core clock buffer by the same rule.
     - serious
     - Each new flip-flop takes the nearest leaf whose tree reaches the
       ck_core root through buffers and inverters alone, which the change
       stage checks by tracing it. Spare flip-flops have their clock tied low,
       and a metal-only change joins them to such a leaf.
     - clock tree script on the changed layout, four-state reset simulation,
       order_ctrl with rst_n while both bits are set
   * - V4
     - Step 3 picks the nearest leaf and chain flop of each new flip-flop
       before step 4 places it. A cell added to the database sits unplaced at
       the origin, so the nearest leaf is at the south-west corner of the
       ingress region. Step 4 then places the flop at the centre of pins that
       span that leaf and the configuration unit, and its clock wire and scan
       hops cross the block.
     - minor
     - Fixed: the new cells are placed at the mean of their pins first, and
       the leaf and the chain hop are chosen from that place.
     - run record of the change stage (location, leaf and chain of each new
       flip-flop)
   * - V5
     - The change plan keeps the changed RTL in rtl/ and rebuilds release 1.1
       by taking the change back out of a copy. A make from a clean checkout
       then builds the frozen database from the changed RTL unless every
       target takes that reverse step, and CI times and proves a layout of
       release 1.2 built from scratch, which is never shipped. The
       requirements keep the frozen RTL and scripts as they are, with the
       change as a patch in eco/ that make applies to a copy.
     - serious
     - Not taken. rtl/ holds the design as released in 1.2, which the
       testbench, the sign-off RTL check and the parent read. The change
       stands as a patch in eco/, and the flow takes it back out of a copy to
       build the release 1.1 layout, whose RTL it compares file by file with
       the release commit. The flow scripts of release 1.1 are unchanged, and
       the rebuilt layout equals r10 byte for byte. CI places that layout,
       which is the base of the shipped one.
     - make from a clean checkout (r10 rebuilt byte for byte), sign-off
       configuration of the change
   * - V6
     - ORDER_CTRL is 1 and a write E of group 2 is released and not yet
       acknowledged. In one commit cycle lane 0 executes a CfgWr0 to register
       10 without the inline bit, whose header dword 3 holds 0, and lane 1
       carries a write W with RO set. The lane table gives lane 1 the merged
       data of any ORDER_CTRL write on lane 0, so W is ordered with STRICT_RO
       clear and leaves before E's acknowledge, although the UR write wrote
       nothing. A CfgRd0 of register 10 on lane 1 returns 0 against the exact
       value 1.
     - serious
     - The RTL already takes lane 0's value only from a claimed CfgWr0 with
       its inline bit set, so a UR write changes nothing. The lane table of
       the specification now says so.
     - order_ctrl (UR write to register 10 on lane 0, RO write and register 10
       read on lane 1)
   * - V7
     - Read as the whole transitive fan-in, the rule of step 1 names every
       window entry, the tracker and the egress as changed registers, because
       the transfer stage that ORDER_CTRL feeds loads them. Step 2 then copies
       the window and step 4 places it again with every other cell locked,
       where the pick loop had 27.0 ps to spare.
     - minor
     - Fixed as proposed: combinational fan-in, and the stage stops unless
       the set equals the expected ten registers.
     - run record of the change stage (changed registers and cone size)
   * - V8
     - Step 6 routes the changed nets and then repairs setup, hold and slew.
       A hold buffer that the repair adds on the lane 1 bypass net is not
       routed after it, and the extraction that judged the repair does not
       contain it, so DRC and LVS report an open.
     - minor
     - Fixed: every repair is routed in the same session, and each round
       starts with a new sign-off extraction. The stage ends at the first
       round that finds nothing under the margins.
     - sign-off configuration of the change (DRC, LVS, timing on the final
       extraction)
   * - V9
     - Section 13.1 of the specification cites its section 3.4 for the rule
       that two claimed writes never execute in one cycle, which the drain
       section does not state (section 6 does, as the lane 1 re-read). Section
       13.2 cites integration notes section 4 for the arrival figures, which is
       Resets. The figures are in Modes and constraints.
     - minor
     - Fixed as proposed.
     - document review
   * - W1
     - The list was read as moving one of three loads of lane 0's local bit,
       while the text said all three loads of the register 10 write move. Two
       loads would then keep the unlocked select: with LOCK set, a locked
       write on lane 0 still reorders an RO header on lane 1, and a lane 1
       read of register 10 returns the written bits.
     - serious
     - The text was wrong, the list right. LOCK is ORed into one input of the
       OR5 that forms lane 0's active-low register 10 write, so every load of
       that write sees it. The specification (section 14.3) now says so.
     - sign-off equiv and rtl checks, make equiv-metal (rtl proof), order_ctrl
       (locked writes beside lane 1 headers and reads)
   * - W2
     - The proof against release 1.2 holds LOCK at 0, so it never compares
       LOCK's set and reset, the LOCK side of the two gating spares or lane 0
       bit 31, and the three registers named as different escape it.
     - serious
     - A second proof compares the changed netlist with the synthesis of
       ``rtl/``, with the spare flop named as the LOCK register, and must
       prove every point equal. A planted error in LOCK's next-state spare
       must fail it, and one in the lane 1 bypass spare must fail the proof
       against release 1.2.
     - make equiv-metal (rtl), make equiv-metal-bad, sign-off equiv and rtl
       checks
   * - W3
     - Tap nets chosen by random vectors can match a rare condition (a
       claimed register 10 write) by chance, for example an access to
       register 10 rather than a claimed inline write.
     - serious
     - The random states were biased towards claimed writes and reads of
       registers 0 and 10 on both lanes, with commit conditions held true, so
       that every changed register differed hundreds of times. The choice
       rests on the proofs, not on the simulation.
     - make equiv-metal (rtl), sign-off equiv and rtl checks
   * - W4
     - If the write-hit net shared every claimed write, an all-ones write to
       another register would set LOCK. If the byte terms came from another
       pipeline stage, a neighbouring header's bits would decide it.
     - serious
     - Proved against the synthesis of ``rtl/``, where LOCK's set term takes
       the register 10 write alone. The testbench writes register 10 under all
       16 byte-enable patterns with bit 31 set only where byte enable 3 is
       clear, and with all ones under three byte enables, and checks that LOCK
       stays clear.
     - make equiv-metal (rtl), sign-off rtl check, order_ctrl (lock_not_set)
   * - W5
     - If a read select on bits 104, 264, 127 or 287 did not check for a
       claimed CfgRd0 on its lane, released memory writes would carry bit 8
       or bit 31 set, and a locked write's completion would carry bit 31.
     - serious
     - Proved against the synthesis of ``rtl/`` with every point equal, and
       the checker compares every released word with the reference model.
     - make equiv-metal (rtl), order_ctrl, order_random
   * - W6
     - Six cells differed between the list and the specification's table, so
       the counts by region disagreed.
     - minor
     - The table is now written from the list: 12 spares in the band and 8 in
       the configuration unit.
     - document review
   * - W7
     - The list named only D and QN of the spare flop. Applied as written,
       its clock, scan enable and scan input stay tied low.
     - minor
     - The list now names CLK, SE, SI and the cut scan link, and the stage
       stops unless they are the ones its nearest-leaf search finds.
     - change stage (fails on a list with another leaf)
   * - W8
     - The spare's QN drives the next flop's SI, so the chain inverts once
       more after the spare and grows by one flop. The QN to SI hop is a hold
       path in shift.
     - minor
     - The chain listing grows by the spare, and the shift simulation follows
       the netlist's inversions. Hold of the hop is timed in shift mode.
     - check-scan-shift, shift mode timing on the sign-off extraction
   * - W9
     - A leaf behind an odd number of inverters would clock LOCK on the
       falling edge, and a gated leaf would stop LOCK's reset.
     - minor
     - The spare takes the leaf of its nearest scan flop, a rising-edge flop
       on a leaf traced to the ck_core root without a gate, so both share the
       edge. The stage reports the spare's clock arrival against the leaf's.
     - change stage timing report, check-clock-tree
   * - W10
     - LOCK clears only through its D logic, so the tapped reset must be the
       active-high synchronous core reset, a locking write in a reset cycle
       must leave LOCK clear, and STRICT_RO and STRICT_IDO must still clear in
       the reset cycle.
     - serious
     - The reset net was proved equal to the core reset register's output,
       and the gating spare sits on the input of the write enable that
       excludes reset, so reset acts in the same cycle. The reset simulation
       runs on the final netlist.
     - make equiv-metal (rtl), check-reset, order_ctrl (LOCK set before a
       mid-traffic rst_n, then read as 0 and written again)
   * - W11
     - The gating spare on lane 0's register 10 write sat on the select of
       the lane 1 bypass, next to the worst setup path, and repair may not
       size cells.
     - serious
     - A trial showed -28 ps with the spare on the OR5 output. It was moved
       to the OR5 input with 347 ps of slack, and the ORDER_CTRL write gate to
       the AO21 input with 237 ps. Every mode is timed on the sign-off
       extraction before the stage ends.
     - change stage timing, sign-off slack check
   * - W12
     - New short paths (LOCK's QN to its own D, QN to the next SI) may miss
       hold, and a repair cell needs a rewire that the list lacks.
     - minor
     - Timed at FF in every mode on the sign-off extraction. No repair was
       needed.
     - change stage timing, sign-off slack check
   * - W13
     - Layers named untouched after the run only record what the run did,
       and routing from scratch can touch more layers than the new wires
       need.
     - minor
     - The layer comparison fails on any change outside the metal and via
       layers, the frozen table names the untouched ones, and the sign-off
       command proves them unchanged.
     - make check-layers, sign-off frozen check
   * - W14
     - Software written for release 1.2 that writes all ones to ORDER_CTRL
       now locks it until a core reset, and software that compares ID exactly
       rejects release 1.3.
     - minor
     - The integration notes tell software to write bit 31 as 0 unless a lock
       is meant, and to mask ID bits 11:8.
     - document review
   * - X1
     - The planned gate of each bank's request word takes its enable from the
       arbiter's lane-bank registers west of the macro row, a long-wire stage
       to the far banks, and on the gate tree its clock pin rises about
       100 ps before the flops that launch the enable. A late enable at bank
       7 stops the gated clock for one write: request_valid still sets, the
       macro is written with the old word, the written bit of the new
       sequence number never sets, and the drain waits on it forever.
     - serious
     - The request-word gates were taken out of the plan and the RTL (1.4 mW
       of 22.8 mW planned). Every remaining gate's enable is timed against
       the gate's own clock at SS and FF in every mode.
     - make check-gate-timing, make check-gate-enables
   * - X2
     - On the gate tree the request words would lose the common clock path
       with their macro, whose gate hangs beside a leaf. The whole skew
       between the two trees, plus the derate on both branches, would then
       count against the macro inputs' 50 ps of hold on 1,280 write-data
       pins, which had 11.8 ps of slack in r09, and the hold buffers could
       pass the 4,000 limit.
     - serious
     - As X1. Each macro gate takes the place of its former SRAM clock
       buffer, fed from the same point, so the macro keeps its common path
       with the flops around its leaf.
     - make check-hold-buffers, sign-off slack check at FF
   * - X3
     - The saving of the skid gates was taken from the duty of load[2], while
       the gate opens on an arrival with slot 1 or 2 taken.
     - minor
     - The census measures the gate's own enable on the workload (0.2% of
       cycles), and the plan takes its saving from that figure.
     - register census of the 2.0 RTL
   * - X4
     - The plan said the request flop closes the macro gates during reset,
       but reset sets the sweep, so the gates are open through reset and
       row 0 is written in every reset cycle, as in release 1.3.
     - minor
     - Text fixed. A directed run checks that every macro's gated clock
       runs through reset and that the sweep writes reach every macro.
     - make check-gate-enables
   * - X5
     - The plan said the gate's latch holds its enable while the clock is
       low. The latch is transparent then. No pulse is cut for other reasons:
       the gated clock stays low while ck_core is low, and the enables cannot
       change during the pause.
     - minor
     - Text fixed.
     - document review, make check-clock-switch
   * - X6
     - Section 8 still counts 38 clock gates, and the plan's 2.1 mW of macro
       leakage reads as the block's.
     - minor
     - The counts of section 8 and the clock tree section are restated from
       the 2.0 layout, and the plan names the block's leakage beside the
       macros'.
     - document review
   * - Y1
     - Nothing but the router fixes a bit's net. It may join the tie to the
       buffer through V2 and M3, and a neighbour may take the M2 tracks over
       the three cells, so that a step finds no free M2 track and the router
       moves neighbours on other layers, as in run r12 (12 masks). A
       rehearsal of bit 0 alone says nothing of bits 1 to 3.
     - serious
     - The final DEF is held to the shape that a step needs: each bit's net
       on M1, M2 and V1 alone, inside its row of three cells, for all four
       bits. The rehearsal steps bit 0 (METAL_REV 1), compares every layer
       and every other net's wiring with the base, and fails on a change
       outside M1, V1 and M2; it changed M2 and V1 alone. Bits 1 to 3 were
       not stepped. A fixed pre-route was not made, because the router's
       own route already has that shape.
     - make check-revision-cells (with a planted M3 branch), make
       revision-step
   * - Y2
     - Timing takes the ties as constants, so at METAL_REV 0 the arcs that a
       0 masks, such as the ID select through the term of ID bit 8 into
       ``u_rob.xfer_word[104]`` and ``[264]``, are never timed or repaired.
       A step enables them on a layout where no cell may be sized. Timing
       the stepped net alone times a constant.
     - serious
     - The rehearsal times every path through the stepped bit's read-mux
       cells at SS and FF in every mode on the sign-off extraction, and
       runs the sign-off slack check on the stepped copy. A copy stepped to
       METAL_REV F, which would time all four bits' arcs before a step is
       needed, was not made in release 2.1 and is listed open.
     - make revision-step (revision-timing, sign-off slack check)
   * - Y3
     - At METAL_REV 0 the four buffers all drive 0, so a bit wired to
       another ID bit or another lane's bit passes every run and proof at 0,
       and a proof of a stepped netlist against ``rtl/`` shares the error.
     - serious
     - ``rtl/`` at METAL_REV 3, 5 and 8 (a checked copy) is proved against
       release 2.0's RTL with ID set to 0x4F520302, 0x4F520502 and
       0x4F520802, which gives each bit its own pattern. A copy with bits 1
       and 2 crossed passes at 0 and fails at 3 and 5 at
       ``xfer_word[105]``, ``[106]``, ``[265]`` and ``[266]``. The testbench
       cannot set METAL_REV, since the bench takes no parameter.
     - make equiv-release, equiv-release-bad
   * - Y4
     - Section 15.1 says that only ID changes, but only the 2.1 netlist is
       proved against the 2.1 RTL. An edit of the read mux that also drops
       lane 1's view of a same-cycle locking write would pass.
     - serious
     - ``rtl/`` is proved against release 2.0's RTL with its ID edited to
       0x4F520002 by a checked one-line edit, every point equal and none
       undecided. Planted errors in the function, the clock gates and the
       revision cells each fail at their place. The lane 1 LOCK faults are
       also caught by a random run.
     - make equiv-release, equiv-release-bad, sign-off faults check
   * - Y5
     - RTL simulation replaces the wrapper by its behavioural model, so the
       wrapper itself is never simulated, and its HIGH 1 branch is never
       synthesized in release 2.1. The kit's Liberty marks the tie outputs
       open drain and open source, which a simulator that honours that
       could read as floating.
     - minor
     - The HIGH 1 branch is synthesized and proved in the METAL_REV 3, 5
       and 8 proofs (row Y3). The gate-level runs of the testbench read ID
       on both lanes through the kit cells' Liberty functions and compare
       every bit.
     - make equiv-release, sign-off gatesim check
   * - Y6
     - A step that routes only the net that gains the buffer leaves the old
       wire on the buffer's input and shorts the two ties. The unused tie's
       output may have no net at all.
     - minor
     - The step removes the wiring of the net that lost the buffer before
       routing. Synthesis keeps a net on each tie output (the layout has
       them), and LVS runs on the stepped copy.
     - make revision-step (LVS)
   * - Y7
     - A layer comparison alone passes a stepped net rerouted across the
       unit on M2, or a neighbour's M2 wire moved. Steps 3, 4 and 6 are
       never seen to fail.
     - minor
     - The rehearsal also compares every other net's wiring with the base,
       runs DRC on the whole layout, and shows each of its own checks fail
       on a planted copy.
     - make revision-step
   * - Y8
     - The buffer's name records its tie. After a step, ``g_low.u_bit`` sits
       on the tie-high net, and a synthesis of ``rtl/`` at METAL_REV 1 names
       it ``g_high.u_bit``.
     - minor
     - The names of the base stay after a metal step, as every cell's does.
       The project's checks find the tie from the connectivity, never from
       the name, and section 15.2 says so.
     - make check-revision-cells on the stepped copy
   * - Y9
     - Section 15.5 does not say which hand-off views a step changes.
     - minor
     - Section 15.5 lists them: GDS, DEF, netlist and SPEF change, and the
       LEF, timing models, SDC and pin table stay.
     - document review
   * - Y10
     - The interface said that the base revision counts layouts built from
       the RTL, while release 2.0 was built from the RTL and reads base
       revision 1. Software that follows row W14 and compares bits 7:0 with
       1 rejects every 2.1 part.
     - minor
     - The interface gives the base revision by release and says what such
       software sees, and the integration notes tell software to identify
       the block by bits 31:16.
     - document review
   * - Y11
     - Base revision 2 moves the register 0 term from read data bit 0 to
       bit 1, where lane 1's bits 0 and 1 carried the worst setup path in
       run r11 (+11.4 ps), and no r15 figure is given for them.
     - minor
     - The run record of release 2.1 gives the setup slack of
       ``u_rob.xfer_word[96]``, ``[97]``, ``[256]`` and ``[257]`` against
       r15's.
     - sign-off slack check, run record of release 2.1
   * - Z1
     - Every condition of the latency list held from a header's ingress on,
       so a hold that ended just before it left a backlog ahead of it. Behind
       a map commit whose completion waits for an acknowledge, headers arrive
       two a cycle, and the first taken after the completion leaves about 60
       edges later; a flag hold that frees 30 writes gives 17.
     - serious
     - The interface's list requires a header to be due 10 edges after its
       ingress: a drain that loads two headers a cycle in sequence order
       must load it then. The drain loads a header held in the window in its
       turn and again when it reached the release register, and a header
       held by the group map, the readys or the window limit no earlier than
       it reached the release register. A backlog counts only while it
       lasts. The testbench's checker applies the item.
     - testbench, every run
   * - Z2
     - Sections 13.1 and 14.3 said that two claimed writes never execute in
       one cycle, and the LOCK logic of 14.3 rests on it. A locking write on
       lane 1 beside a write on lane 0, or a write on lane 1 beside a
       locking one on lane 0, then goes wrong.
     - serious
     - The RTL executes lane 0's write and then lane 1's on what lane 0
       left, with LOCK after lane 0 holding lane 1's bits (section 6).
       Section 13.1 is corrected; section 14.3 describes release 1.3's spare
       logic, which kept one write a cycle. The message model steps both
       lane orders with their own data.
     - faults pair_lock_lane1_write, order_lock_*, message model
   * - Z3
     - Takes outside the 64-bit map were not specified. A take 80 ahead of
       the pointer would alias a bit 16 ahead, which then lets a later
       header of that bank go in front of the older one (13 edges).
     - serious
     - The map and the wait on the previous header of a bank were removed
       (section 3.2), since they also held in-range heads for headers that
       had not reached a port. A bank now takes a second write in the next
       cycle, so the older header is taken a cycle after the younger.
     - section 3.2, testbench latency_two_ports, faults latency_bank_closed
       and latency_bank_read_soon
   * - Z4
     - After a duplicate on two ports, the second copy waits three cycles for
       its bank, and the next header of its port takes 13 edges although it
       meets the list.
     - minor
     - A duplicate is a root-port error. The interface says that the headers
       behind the second copy may wait up to three more edges and are then
       not held to the bound. Since the bank rule of section 3.2 the second
       copy waits one cycle, or until the drain's read of the bank.
     - document review
   * - Z5
     - The unit table gave r05's 1,216 cells for the new arbiter, which adds a
       64-bit map and its selects.
     - minor
     - Section 2.1 gives the synthesis of the latest run: 1,059 cells for
       the arbiter in run r20, without the map, 57,603 in all. The outline
       is unchanged.
     - run r18
   * - Z6
     - The proofs against releases 2.0 and 1.3 cannot pass, since the pick
       and the claimed-write execution differ.
     - minor
     - They apply up to commit 5dac933 and are no longer in CI or sign-off.
       The placed netlist is still proved equal to rtl/ in CI.
     - make equiv-place
