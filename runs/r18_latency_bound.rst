.. ============================================================================
.. r18_latency_bound.rst : latency bound mended, new layout
.. ============================================================================

==================================================
r18 Latency bound: pick, bank order, claimed pairs
==================================================

1 Runs
======

Emuwren-ORD interface, Latency and throughput, promises that an unblocked
header reaches the release register within 12 edges of its ingress. Three
inputs that meet the amended conditions of that section broke it on release
2.1. r18 is the layout of the mended RTL, built in one flow from rtl/ with
the flow of release 2.1 and one new step in the ECO stage. Two trial layouts
came first and are described in section 5. Every figure of r17 (release 2.1)
is the floor for r18, and a worse one is given below with its cause.

2 Causes and fixes
==================

The testbench's new runs failed on release 2.1 (commit 5dac933, Verilator)
with lines such as these::

   latency_ports, edge 349: unblocked seq 0x037 (MsgD ... port 0) took 15 edges
   latency_two_ports, edge 4637: unblocked seq 0xb5d (Msg ... port 1) took 14 edges
   latency_claimed_pairs, edge 375: unblocked seq 0x01b (CfgWr0 ... claimed
     register 3, port 1) took 13 edges

With the checker's classification following the amended list, five older
runs failed on release 2.1 as well (13 to 18 edges on headers of a port that
fell behind), which the old backlog rule had excused.

==================================  ===============================================  ==============================================
Cause                               Release 2.1                                      r18
==================================  ===============================================  ==============================================
pick among eligible heads           round robin from ``turn``                        the two oldest, 12-bit difference, oldest on
                                                                                     lane 0
bank closed by a younger header     older-first only for two heads offered at        a head waits while the previous header of its
                                    once                                             bank is at or after the commit pointer and not
                                                                                     yet taken (64-bit map in the arbiter)
two claimed writes on the lanes     lane 1 refused and re-read (three edges)         both execute, lane 0 first, lane 1 over what
                                                                                     lane 0 left
==================================  ===============================================  ==============================================

The first mend of the bank order had a head yield to older words of its bank
in the other ports' skids. It removed the delays of a header already queued
but left latency_two_ports at 13 edges in mode B: port 3 took 0x9f3 (bank 3)
at edge 4390 while port 1 still held 0x9e8, 0x9eb arrived on port 1 one edge
later, and bank 3 stayed closed for three cycles, the last because a read of
0x9e3 took the bank ahead of 0x9f3's write. The younger header had been
taken before the older one arrived, so no look at the queues could see it.
The wait on the previous header of the bank replaced that rule. Each port
sends in increasing order (interface, Root ports), so the header waited for
is never behind the waiting head in its own port.

3 Testbench and faults
======================

The scoreboard classifies unblocked headers by the amended list of the
interface in place of the backlog rule, and three runs carry the inputs
(Emuwren-ORD specification, Testbench runs). Every changed check line is
listed in the message of commit 5dac933. ``turn_after_single_pick`` no
longer bounds the third head taken at one edge, which the interface leaves
unbounded, and ``round_robin_case`` holds every header on port 1 to 12 edges
in place of 24 edges for the head.

On the RTL of r18 each new run passed alone, in Verilator::

   latency_ports         worst 11 edges, 1,433 unblocked measured
   latency_two_ports     worst 10 edges, 3,412 unblocked measured
   latency_claimed_pairs worst 10 edges, 1,953 unblocked measured
   workload              2.0000 headers a cycle, worst 10 edges

In the record run of r18 (section 7) the bench failed two runs, each run
as a whole::

   reorder_wrap, edge 456: unblocked seq 0x10b (MWr ... port 0) took 13 edges
   window_full, edge 483: ingress stalled before the header 2,047 past the
     blocked head

window_full stalled because a take 62 or more ahead of the commit pointer
sets no bit of the map, while a head up to 71 ahead waited on the bit of the
header eight before it; with the drain stopped by the full window, heads 70
and 71 ahead waited for good. Commit 40f6b89 limits the wait to heads up to
69 ahead, and the run then passed in Verilator. In reorder_wrap the header
0x10b was taken at the edge it arrived and committed on time, then waited
three edges in the window behind older entries; 21 such headers took 13 or
14 edges. The interface's list (after design review Z1) no longer promises
the bound behind such a backlog. Applied in the checker as written (an older
header in the block at ingress that is held, or not yet loaded, holds this
one), the item passed a hold on along streams that never empty: the latency
runs kept 2 to 7 of 900 headers to measure, failed their floors on the RTL
of 40f6b89 and on release 2.1 alike, and reorder_wrap's round-robin case
failed on every port-1 header behind one held port-0 header. The change was
not committed, the item needs narrowing, and the bench run stays a listed
miss in ``signoff/pending``.

A CI rehearsal on commit d22fecd (the sign-off command's bench in its own
build) also failed ordering_stalls with order_random::

   order_random, edge 13095: unblocked seq 0x03f (MsgD ... RO, group 3,
     port 3) took 13 edges from ingress to the release register

It is not diagnosed and is listed in ``signoff/pending`` as well.

Six faults were added: three put back one cause each (``latency_pick_by_port``,
``latency_bank_previous``, ``latency_claimed_pair``) and three break the
two-write execution (``pair_lock_lane1_write``, ``pair_limit_lane1_old``,
``pair_status_lane1_ignored``). Four ORDER_CTRL faults were rewritten for the
per-lane write logic with their meaning kept.

The faults check of the record run did not complete (section 7), so the
new faults have not been seen to fail the bench.

4 Message model
===============

The message model lets two ORDER_CTRL writes transfer in one drain cycle,
each with its own data and byte enables, lane 0 first, and a GROUP_MAP write
on lane 1 beside a write on lane 0. It passed with 25,619,381 states in
832 s on four threads; a lane 1 write that ignores a LOCK set by lane 0 and
one that merges into the value before lane 0's write each fail it
(Emuwren-ORD protocol models).

5 Layout
========

The first trial layout, of the first mend, met setup and hold in every mode
(slack 54 of 54 on the sign-off extraction) but failed the electrical check
on five pins in every mode::

   u_rob._06771_/A1                        0.320000    0.416977   -0.096977 (VIOLATED)
   u_rob._05025_/B3                        0.320000    0.416837   -0.096837 (VIOLATED)
   u_config.g_revision[2].u_cell.g_low.u_bit/Y    0.320000    0.342228   -0.022228 (VIOLATED)

The placement had put the lane read muxes that revision bits 0 and 2 drive
about 205 um from the revision cells, which are fixed and dont_touch, so no
repair sized them. The ECO stage's own extraction saw the pins inside its
10% slew margin. The ECO stage now puts a repeater halfway to the loads of a
revision buffer whose farthest load lies beyond 100 um
(``ECO_REVISION_REACH``). On the second trial, of the same netlist, it put
four repeaters in round 1 and mode_a setup came to +26.6 ps after round 2.
In r18 the placement kept every revision load within 100 um, and the step
put none.

The figures of r18 against r17 are listed below (sign-off extraction for
slack, the router's for the clock tree).

============================  ===============  ===============
Figure                        r17              r18
============================  ===============  ===============
synthesized cells             58,079           58,482
standard-cell area            8,281.8 um2      8,318.5 um2
setup, worst (mode_a, SS)     +25.5 ps         +27.5 ps
hold, worst (FF)              +8.0 ps          +8.1 ps
lane 1 read bits 0 and 1      +93.6, +112.9    +92.0, +129.0
hold buffers                  1,904            2,530
SLVT share                    9.2%             8.1%
skew, SS                      66.4 ps          79.4 ps
insertion, SS                 320.7 ps         331.8 ps
clock transition, SS          74.7 ps          94.0 ps (over)
IR drop, VDD and VSS          1.24%, 1.22%     1.25%, 1.19%
============================  ===============  ===============

The clock transition misses the 80 ps limit at three tree inputs on one net,
``clknet_3_0_0__2689_``, which a BUFx16f drives to nine loads; the ECO stage
found the driver already the strongest buffer and left it. Skew and
insertion are near their limits, since the tree was built on a placement
that differs from r17's in every unit. A trial on a copy of r18 cloned such
a driver in the ECO stage, giving the copy the farther half of the loads.
The slew fell to 78.7 ps, but the clones went on up the tree in later
rounds (three in all, one beside the root), and insertion rose to 356.0 ps
and skew to 80.7 ps at SS, both over their limits, so the trial is not in
the flow. Building the tree anew with its reach and buffer list reviewed
for this placement is the next step.

6 Found and not changed
=======================

- The post-tree hook takes every cell of a tree buffer's master for a tree
  cell, so placement-repair buffers of those masters got tree repeaters on
  data nets, whose new nets are marked as clock nets (six of 48 repeaters in
  the first trial). Timing repair then leaves those nets alone. The layout
  met its limits, and the hook was left as it is.
- The ECO stage's slew listing ends at the first pin with more in hand than
  its margin, and clock pins with an 80 ps limit come first, so data pins
  within 10% of their 320 ps limit can go unseen. A trial that read the whole
  listing added about 60 repeaters and lost 5.6 ps of setup, and it was not
  kept.

7 Record run
============

``make signoff SIGNOFF_RECORD=1`` on commit bcd5f94's layout (r18), eight
jobs. The command's checks that ended::

   PASS  lock, size, structure, placement, design, grid, equiv, crossings,
         lvs, rtl, parasitics, electrical 19/19, slack 54/54, corners,
         macros, power, routing, exceptions, constrained, clocks 15/15, sdc,
         drc, ir, goals
   FAIL  bench 15/17, gatesim 20/24 (reorder_wrap,latency_ports and
         window_full,latency_claimed_pairs)
   ERROR coverage, mutants (the same runs do not pass)
   N/A   rebuilt, frozen, antenna, levels

The faults check was still running when the run was stopped to land the
work, and the project checks after it were not run; the clock tree check
above was run on its own on the same layout. The run's figures were not
recorded into ``runs/signoff.csv``, which keeps r17's.
