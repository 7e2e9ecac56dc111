.. ============================================================================
.. integration.rst : notes for the I/O die top level
.. ============================================================================

===============================
Emuwren-ORD integration notes
===============================

1 Placement in the die
======================

Emuwren-ORD is placed between one bonded group of four root ports on its west
side and the fabric bridge on its east side. All data interfaces are
synchronous to the root-port clock selected for the mode, ``pclk_g6`` in mode
A and ``pclk_g5`` in mode B, and the neighbours must switch with the block.
Ports, words and timing of every interface are given in Emuwren-ORD
interface, section 2.

2 Hand-off views
================

The block is delivered as the files listed below. Corners are those of the
kit's Liberty, and a mode is one of the three of section 3.

==================================  =============================================  ========  ============
File                                Content                                        Corner    Mode
==================================  =============================================  ========  ============
emuwren_ord.gds                     layout, merged with the macro layouts          \-        all
emuwren_ord.lef                     abstract with the pins of section 7; every     \-        all
                                    layer that the block uses is blocked
emuwren_ord.v                       netlist after the final ECO, scan stitched     \-        all
emuwren_ord.spef                    parasitics of the routed layout, one           all       all
                                    extraction read at every corner
emuwren_ord_mode_a.sdc              constraints, port offsets resolved at SS       SS        mode_a
emuwren_ord_mode_b.sdc              constraints, port offsets resolved at SS       SS        mode_b
emuwren_ord_shift.sdc               constraints, port offsets resolved at SS       SS        shift
emuwren_ord_mode_a_slow.lib         timing model, estimate                         SS        mode_a
emuwren_ord_mode_a_typical.lib      timing model, estimate                         TT        mode_a
emuwren_ord_mode_a_fast.lib         timing model, estimate                         FF        mode_a
emuwren_ord_mode_b_slow.lib         timing model, estimate                         SS        mode_b
emuwren_ord_mode_b_typical.lib      timing model, estimate                         TT        mode_b
emuwren_ord_mode_b_fast.lib         timing model, estimate                         FF        mode_b
emuwren_ord_pins.csv                pin table: every port bit with its side,       \-        all
                                    layer and position
emuwren_ord_clock_switch_slow.csv   clock-switch simulation of the routed switch   SS        mode_a and
                                                                                             mode_b
emuwren_ord_clock_switch_fast.csv   clock-switch simulation of the routed switch   FF        mode_a and
                                                                                             mode_b
==================================  =============================================  ========  ============

The SRAM macros of the reorder buffer have typical-only abstract views. Their
typical Liberty serves every corner, so the SRAM arcs of every timing model,
the power and the IR drop of section 6 are estimates. Each timing model is
written with one corner loaded and without the port drivers, which the parent
supplies. Shift has no timing model and is timed flat, from the netlist, the
SPEF and the shift SDC.

3 Modes and constraints
=======================

The block runs in one of the three modes listed below (Emuwren-ORD
specification, section 7.1). Each SDC holds ``test_mode`` at the value given
by case analysis, and the parent must drive it so. ``scan_en`` is held at 0
in mode_a and mode_b, and both must be 0 in operation (Emuwren-ORD
interface, section 2). The shift SDC leaves ``scan_en`` free and gives it an
input delay instead, so that it covers capture as well as shift (section 10).

=======  ========  =========  =======  =========  ===========  ================================
Mode     ck_core   Period     clk_sel  test_mode  scan_en      Use by the parent
=======  ========  =========  =======  =========  ===========  ================================
mode_a   pclk_g6   1.000 ns   0        0          0            operation at 1.0 GHz
mode_b   pclk_g5   1.250 ns   1        0          0            operation at 800 MHz
shift    scan_clk  10.000 ns  \-       1          1 in shift,  scan load, capture and unload
                                                  0 capture    at 100 MHz
=======  ========  =========  =======  =========  ===========  ================================

The parent times each functional mode with its timing model at SS, TT and FF,
or flat with the netlist, the SPEF and the mode's SDC. The port delays in the
SDC are the budgets of Emuwren-ORD specification, section 9.1, counted from
the mean ``ck_core`` arrival at the registers. The SDC gives that mean as the
clock pin of one register, the ``-reference_pin`` of every port delay, chosen
as the register whose arrival was nearest the mean at SS. The SDC was written
with the slow Liberty and the final parasitics loaded, so at TT and FF the
budgets still count from that register, whose arrival may then differ from the
mean. The reference register is given below.

In run r17, the layout of release 2.1, the reference register is
``u_window.g_entry[5].word[104]`` in mode_a and mode_b and
``u_window.g_entry[14].word[94]`` in shift. Run r15 (release 2.0) had
``u_window.g_entry[11].word[109]`` in all three modes, run r12
``u_rob.g_bank[4].u_bank.request_word[28]`` in mode_a and mode_b and
``u_window.g_entry[19].attr[5]`` in shift, run r11
``u_arbiter.lane_word[132]`` in mode_a and mode_b, and run r10
``u_window.g_entry[30].word[22]`` and ``u_window.g_entry[28].word[18]``.
The choice moves because the registers nearest the mean lie within a
fraction of a picosecond of each other. Releases 2.0 and 2.1 place every cell
anew, so their means moved too (below).

The parent balances its own clock tree to the block's mean ``ck_core``
arrival, listed below from the sign-off command's clocks check of run r17
(from the source pin, sign-off extraction), with run r15's for release 2.0.
The latest register is 323.5 ps from ``pclk_g6`` at SS, and every register
lies within 68 ps of the others (``make check-clock-tree-signoff``).

=======  ==========  ==========  ==========  ============================
Mode     SS          TT          FF          r15 (release 2.0), SS TT FF
=======  ==========  ==========  ==========  ============================
mode_a   270.7 ps    209.2 ps    176.9 ps    265.5, 204.8, 172.8 ps
mode_b   269.6 ps    208.4 ps    176.1 ps    264.5, 204.0, 172.0 ps
shift    244.3 ps    189.8 ps    161.5 ps    239.2, 185.5, 157.5 ps
=======  ==========  ==========  ==========  ============================

The clock-to-output of the block at its release, acknowledge and root-port
output pins, from the timing models of run r17 at the tables' sharpest clock
transition and a 10 fF load (``scripts/clock_to_output.py``), is given below.
Release 2.0 (run r15) had 539 and 376 ps at SS and 306 and 223 ps at FF in
mode_a.

=======  ======  ===================================================  ===================================================
Mode     Corner  Longest clock-to-output                              Shortest clock-to-output
=======  ======  ===================================================  ===================================================
mode_a   SS      538 ps (``rel1_data[74]``)                           391 ps (``rel0_data[112]``)
mode_a   FF      308 ps (``rp1_ready``)                               231 ps (``rel0_data[112]``)
mode_b   SS      537 ps (``rel1_data[74]``)                           390 ps (``rel0_data[112]``)
mode_b   FF      307 ps (``rp1_ready``)                               230 ps (``rel0_data[112]``)
=======  ======  ===================================================  ===================================================

``clk_sel``, ``por_n`` and ``rst_n`` are asynchronous and each enters a
synchroniser, so the parent needs no timing relation for them (Emuwren-ORD
specification, section 7.4).

In the repository, ``make check-package-sdc`` reads the SDC of each mode in a
plain timer session with only the package netlist and the kit's slow Liberty.
It fails on any error, on any warning while the netlist, the link or the SDC
is read, on a file that the SDC sources or reads, and on a missing clock, case
value or path of ``ck_core``. Such a session finds no unconstrained endpoint
in any of the three modes of run r17, the registers behind the 42 register gates
in shift included.

4 Resets
========

``rst_n`` and ``por_n`` must both be wired to the four root ports and to the
bridge of the group as well as to the block, and must have the same effect
there as in the block. The block restarts its expected sequence number at 0
and forgets every count and release on either reset, so the neighbours must
do the following on either of them:

* every root port restarts its bonding sequence at 0 and discards the headers
  it has handed over but not yet seen acknowledged by its own protocol,
* the bridge drops every release pair in flight and every acknowledge it has
  not yet sent.

A root port that kept its sequence across a reset of the block would deadlock
the reorder buffer, and a bridge that sent old acknowledges after it would
cancel new counts and let a flag leave early.

The reset lengths of Emuwren-ORD interface, section 5.2, are given below.

=====  ===========  ============================================
Reset  Minimum low  Notes
=====  ===========  ============================================
por_n  20 ns        also returns the clock switch to pclk_g6
rst_n  8 ns         ck_core keeps running on the selected source
=====  ===========  ============================================

After either reset the block keeps every ready low while it initialises the
reorder buffer, until the 260th edge of ``ck_core`` after the reset input
rises (Emuwren-ORD interface, section 5.3). The root ports and the bridge need
not wait for it, because the readys hold them off.

5 Mode switch
=============

The block switches its clock without a glitch and keeps its state, but the
neighbours switch at their own times, so the interfaces must be quiet. The
procedure is as follows:

1. Quiesce the group. The root ports stop sending headers, and the bridge
   takes every release and sends every acknowledge it owes. Outstanding counts
   may stay nonzero, but no transfer may be in progress.
2. Drive ``clk_sel`` to 1 for mode B or 0 for mode A, together with the same
   selection in the root ports and the bridge.
3. Hold ``clk_sel`` and keep the group quiet for at least 20 ns. The switch
   completes within 15 ns, and ``ck_core`` pauses for up to 6.5 ns of it
   (Emuwren-ORD interface, section 5.1).
4. Retrain the links at the new rate and resume traffic.

``clk_sel`` is asynchronous and is synchronised in the ``pclk_g6`` domain
only, so ``pclk_g6`` must run for a switch in either direction. While
``por_n`` is high, a change back within 20 ns gives no short pulse but can
stop ``ck_core`` for about 10 ns, and is not allowed. ``por_n`` returns the
block to ``pclk_g6`` while it is low, and may be asserted during a switch.
When ``clk_sel`` is 1 as ``por_n`` rises, the block starts on ``pclk_g6`` and
switches to ``pclk_g5`` within 15 ns, inside the initialisation that follows
the reset, so the neighbours see the readys rise in mode B. The value of
``clk_sel`` at the rise of ``por_n`` counts as a new value and must be held
for 20 ns from that rise, because the two inputs pass separate synchronisers.

The switch is checked by simulation on the RTL and on the switch cut from the
routed netlist with its delays at SS and at FF. Each seed switches 16 times
each way at random phases and asserts ``por_n`` in each phase of a switch
(Emuwren-ORD specification, section 12.4). In the repository, ``make
check-clock-switch`` runs it on the final layout and writes one table for
each corner, with a row for each seed in the columns listed below.

=================  ==============================================================
Column             Content
=================  ==============================================================
corner             slow (SS), fast (FF), or rtl
seed               seed of the random phases
shortest_high_ps   shortest high phase of ``ck_core``
shortest_low_ps    shortest low phase of ``ck_core``
longest_switch_ps  longest time from a ``clk_sel`` change to steady ``ck_core``
                   on the new source
verdict            pass when no phase is shorter than 475 ps, no pause is
                   longer than the minimum of ``rst_n`` covers, and ``ck_core``
                   runs on the selected source after every switch and reset
=================  ==============================================================

The results of the routed switch in run r17 (four seeds a corner) are given
below, with the same phases as in runs r10 to r15 and a longest switch of
9.01 ns at SS where release 2.0 had 9.03 ns, against the limits of
Emuwren-ORD interface, section 5.1.

======  ==============================================  ==============================================  ===============================================
Corner  Shortest high phase (limit 475 ps)              Shortest low phase (limit 475 ps)               Longest switch (limit 15 ns)
======  ==============================================  ==============================================  ===============================================
SS      502 ps                                          498 ps                                          9.01 ns
FF      499 ps                                          501 ps                                          9.01 ns
======  ==============================================  ==============================================  ===============================================

6 Power
=======

The block's supply pins are the M7 straps of its grid, 0.544 um wide at a
pitch of 10.8 um (Emuwren-ORD specification, section 10.4). The parent must
run its M8 supply straps across them and connect at every crossing. The IR
analysis placed its sources where the parent's M8 straps cross the M7 straps,
with the straps as listed below.

==========================  ======================================================
Quantity                    Value
==========================  ======================================================
M8 strap pitch              50 um
M8 strap positions          y = 20, 70 and 120 um, across the whole width
worst static drop per rail  8.7 mV on VDD (1.24%) and 8.6 mV on VSS (1.22%), estimate, run r17
==========================  ======================================================

The block draws 88.6 mW at TT on the workload (run r17, release 2.1; 89.5 mW
in release 2.0 and 110.0 mW in release 1.3), an estimate because 59.4 mW of it
is the SRAMs' typical view,
and its budget is 91.3 mW, about 130 mA per rail at 0.7 V. The static IR limit is 3% per rail (21 mV),
and it is the block's whole share because the block is flat (Emuwren-ORD specification, section 11.1). A parent
grid with wider spacing than assumed above leaves the drop unchecked.

7 Pins
======

The pin order matches the neighbours, as listed below. Layers are given in
Emuwren-ORD specification, section 9.2, and the position of every bit in the
pin table of the package.

=====  ========================================================
Side   Order
=====  ========================================================
west   rp0 at the north end, then rp1, rp2 and rp3 to the south
east   from north to south: rel0, ack0, rel1, ack1
south  pclk_g6, pclk_g5 and scan_clk adjacent in the middle,
       then the controls, cfg_self_id and the scan pins
=====  ========================================================

The three clock pins feed the switch cluster directly behind them. Their
wires from the clock sources should be matched and carry no buffer, because
the difference in insertion delay between modes may not exceed 25 ps
(Emuwren-ORD specification, section 11.2). The 32 pairs of scan pins lie
along the south edge, one pair below each chain's slice of the block.

8 Bridge requirements
=====================

The bridge must meet the following rules, which the block relies on:

* Drive ``rel0_ready`` and ``rel1_ready`` from one signal. The two lanes are
  one ordered transfer, and no transfer takes place while the readys differ.
* Treat the header on lane 0 as received before the header on lane 1.
* Acknowledge memory writes only, never messages, reads or completions.
* Acknowledge a write only after it is globally visible, and only after it has
  been released.
* Send each acknowledge as {count[7:0], group[3:0]}, with the group taken from
  bits 145:142 of the released word.

An acknowledge that would take a count below zero is dropped and reported in
STATUS and UNDERFLOWS.

9 Configuration
===============

Software reaches the block with CfgRd0 and CfgWr0 addressed to
``cfg_self_id``. The root port must place the data dword of a CfgWr0 in
header dword 3 and set the inline bit (word bit 140), because the block never
reads payload. A CfgWr0 without it writes nothing and completes with status
UR. The completion of a read carries its data inline in the same way, with a
payload handle of 0. ``cfg_self_id`` may change only in reset or while no
configuration request is in flight.

ORDER_CTRL (register 10, Emuwren-ORD interface, section 9.2) lets software
order every header as if its RO bit, its IDO bit or both were clear. It
resets to 0, which keeps the ordering of release 1.1. A write acts at its own
place in sequence order, so software needs no fence around it. Setting a bit
trades release rate for stricter order, and the release rate and latency
figures of the interface hold with both bits clear.

10 Test
=======

The scan interface that the parent must connect is listed below (Emuwren-ORD
specification, sections 7.1, 8 and 9.2).

================  ================================================================
Item              Value
================  ================================================================
chains            32, one for each slice of the block in x
flops on chains   12,879, every flop of ``ck_core``
chain length      402 to 404 flops (chain 11 holds the two ORDER_CTRL flops)
shift clock       ``scan_clk``, 100 MHz, also the capture clock
``test_mode``     1 through every shift and capture
``scan_en``       1 to shift, 0 to capture
clock gates       38, test enable tied to ``scan_en``, so open in shift
pins              ``scan_in[31:0]`` and ``scan_out[31:0]`` on the south edge,
                  one pair below each chain's slice
================  ================================================================

``test_mode`` selects ``scan_clk`` as ``ck_core`` and must not change between
the first shift and the last unload of a test. ``scan_en`` is timed against
``scan_clk`` like ``scan_in`` and ``scan_out``. At the block pin, each of its
edges must arrive no earlier than the mean ``ck_core`` arrival at the
registers and no later than 4,000 ps after it, with the mean taken at the
reference register of section 3 (Emuwren-ORD specification, section 8). The
shift SDC of the package carries this window as the input delay of
``scan_en``, so a parent that times shift flat with it checks both edges of
``scan_en`` and the capture paths at the 10 ns period.

The 19 flops of the clock switch are in no chain. In the functional modes they
run on the source clocks, so a chain through them would put a path between
clocks on a scan input or a scan output in mode_a or mode_b. At the end of a
chain the switch failed mode_b by 476.8 ps, and at the head it failed mode_a
by 253.8 ps (Emuwren-ORD specification, section 8). Scan therefore
does not observe the switch, which is covered by the clock-switch simulation
of section 5 instead. After any use of scan the block must be reset with
``por_n`` (Emuwren-ORD interface, section 2).

11 Release 1.2
==============

Release 1.2 adds ORDER_CTRL (section 9) as an engineering change on the
routed layout of release 1.1 (run r10), which becomes run r11. The items
below are what it changes for the parent.

==========================  =============================================================
Item                        Release 1.2 against release 1.1
==========================  =============================================================
outline, pins, LEF          unchanged, the LEF and the pin table equal release 1.1's
pin table                   unchanged
port budgets and modes      unchanged
clock tree                  no tree cell moved or changed, two flops added to two leaves
clock arrival               the mean at every mode and corner equal to release 1.1's
                            to 0.1 ps (section 3)
reference register          new, section 3
function                    register 10 (ORDER_CTRL), reset 0, release 1.1 behaviour at 0
scan                        chain 11 holds 404 flops, with the two ORDER_CTRL flops
spare cells                 600 in 60 clusters of ten with a tie cell each, for a
                            metal-only change (Emuwren-ORD specification, section 13.3)
views                       netlist, SPEF, GDS, timing models and SDC are new
==========================  =============================================================

A metal-only change later on uses the spare cells. A spare flop's clock
pin is tied low, and such a change joins it to the nearest ungated
``ck_core`` leaf net instead.

12 Release 1.3
==============

Release 1.3 adds LOCK (ORDER_CTRL bit 31) and the metal revision field of ID
(Emuwren-ORD interface, section 9.2) as a metal-only change on the spare
cells of release 1.2 (run r11), which becomes run r12. Every cell keeps its
master and place, fill included, so only metal and via masks are cut again.
The items below are what it changes for the parent.

==========================  =============================================================
Item                        Release 1.3 against release 1.2
==========================  =============================================================
outline, pins, LEF          unchanged, the LEF and the pin table equal release 1.2's
port budgets and modes      unchanged
base layers                 unchanged: no cell added, removed, moved, resized or swapped
masks                       M2 to M7 and V1 to V6 change; M1, V0, V7, M8, V8 and M9
                            are unchanged (run record r12)
clock tree                  no tree cell moved or changed, one spare flop joined to the
                            leaf ``clknet_leaf_107__2626_``
reference register          mode_a and mode_b ``u_rob.g_bank[4].u_bank.request_word[28]``,
                            shift unchanged (section 3)
function                    ORDER_CTRL bit 31 (LOCK), ID 0x4F520101
scan                        chain 9 holds 404 flops, with the LOCK flop at position 209
spare cells                 580 left, 20 used (Emuwren-ORD specification, section 14.3)
views                       netlist, SPEF, GDS, timing models and SDC are new
==========================  =============================================================

For software the change is in two registers. A write of 1 to ORDER_CTRL bit
31 with byte enable 3 set locks STRICT_RO and STRICT_IDO until the next core
reset, so software written for release 1.2 must write that bit as 0 unless a
lock is meant. A write of all ones, which release 1.2 took for bits 1:0
alone, now also locks. A locked write completes with status SC and changes
nothing. ID reads 0x4F520101, so software that identifies the block should
compare bits 31:16 and 7:0 and read METAL_REV in bits 11:8: 1 for release
1.3 and 0 for releases 1.0 to 1.2. Releases 1.1 and 1.2 both read METAL_REV
0. Whether ORDER_CTRL exists can be told by writing STRICT_RO and reading it
back, since release 1.1 reads register 10 as 0.

13 Release 2.0
==============

Release 2.0 is laid out anew from the RTL of release 1.3 with two power
changes, a clock gate in front of each SRAM macro and one on each ingress
port's third skid slot (Emuwren-ORD specification, section 11.5), laid out
as run r15. No function changes, and the RTL is proved equal to
release 1.3's. The items below are what it changes for the parent.

==========================  =============================================================
Item                        Release 2.0 against release 1.3
==========================  =============================================================
outline                     unchanged, die 339.12 x 136.08 um, recomputed from the
                            new netlist
LEF and pins                new files from the new layout; the outline, pin sides,
                            pin order and the M7 supply straps are unchanged
port budgets and modes      unchanged
timing models, SDC          new (section 2), with a new reference register and mean
                            clock arrival (section 3)
netlist, SPEF, GDS          new; every cell is placed anew
power                       89.5 mW at TT on the workload, 110.0 mW in release 1.3
                            (section 6)
IR source points            unchanged, since the M7 straps are where they were
function and registers      unchanged, including ORDER_CTRL and LOCK
ID                          0x4F520101, as release 1.3: software cannot tell the two
                            apart by reading ID
scan                        32 chains of 402 or 403, 12,880 flops, chains reordered by
                            the new clock leaves
spare cells                 630 in 63 clusters over every unit (Emuwren-ORD
                            specification, section 11.6)
==========================  =============================================================

The ID is left as in release 1.3 because the testbench that signs both
releases off checks it. A parent that must tell the releases apart needs
another means, such as the hand-off package's revision, until ID changes.

14 Release 2.1
==============

Release 2.1 gives the block an ID of its own, 0x4F520002, and makes the four
METAL_REV bits changeable in metal alone (Emuwren-ORD specification, section
15). It is laid out anew from the RTL as run r17. Pins, port budgets, modes,
registers and function are those of release 2.0, and the RTL is proved equal
to release 2.0's with only the ID changed. The items below are what it
changes for the parent.

==========================  =============================================================
Item                        Release 2.1 against release 2.0
==========================  =============================================================
outline and pins            unchanged, die 339.12 x 136.08 um; pin sides, pin order and
                            the M7 supply straps as before
port budgets and modes      unchanged
LEF                         new file from the new layout, same pins and outline
timing models, SDC          new timing models from the new layout (section 2); the SDC
                            of each mode is unchanged in content
netlist, SPEF, GDS          new; every cell is placed anew
reference register          ``u_window.g_entry[5].word[104]`` in mode_a and mode_b,
                            ``u_window.g_entry[14].word[94]`` in shift (section 3)
function and registers      unchanged, ORDER_CTRL and LOCK included
ID                          0x4F520002: base revision 2, METAL_REV 0
revision cells              twelve kit cells of the configuration unit at x = 132.3 um,
                            y = 18.9 to 20.0 um, fixed; a later metal revision moves one
                            net on M1, V1 and M2 for each bit it sets
scan                        32 chains, 12,880 flops, reordered by the new clock leaves
spare cells                 640 in 64 clusters over every unit
power and IR                section 6
==========================  =============================================================

Software that identifies the block should compare ID bits 31:16 with 0x4F52
and read the base revision in bits 7:0 and METAL_REV in bits 11:8. Software
written to the advice of section 12, which compares bits 7:0 with 1, rejects
release 2.1. The values by release are in Emuwren-ORD interface, section 9.2.
A later metal revision of this base would change the GDS, the DEF, the
netlist and the SPEF, and leave the LEF, the timing models, the SDC and the
pin table as they are.
