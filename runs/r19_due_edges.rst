.. ============================================================================
.. r19_due_edges.rst : backlog by due edges, layout of the mended RTL
.. ============================================================================

=================================================
r19 Due edges and the layout of the latency mend
=================================================

1 Runs
======

r19 is the layout of the RTL of commit 40f6b89 (the arbiter's bank wait
limited to heads up to 69 ahead), built from rtl/ in one flow by the flow of
r18 (commit bcd5f94 with the ECO step of 6b15689), unchanged. The RTL and the
flow are those of main. r18's figures are the comparison, and r17's (release
2.1) the floor. The record run was made on commit 21fbaba (section 6).

2 Backlog of an earlier hold
============================

On the RTL of 40f6b89 two bench runs still failed in Verilator::

   reorder_wrap, edge 456: unblocked seq 0x10b (MWr ... RO, group 1,
     port 0) took 13 edges from ingress to the release register
   order_random, edge 13095: unblocked seq 0x03f (MsgD ... RO, group 3,
     port 3) took 13 edges from ingress to the release register

Header 0x10b was taken at edge 443. The 30 headers before it had all been
taken by edge 441, and from edge 443 to 456 the release register was loaded
with two of them at every edge, behind a release ready stall before 0x10b
arrived. No drain of two a cycle could have loaded it earlier. Header 0x03f
was loaded behind older headers that waited for flags, four of them still in
the block after it.

The interface's backlog item (design review Z1) covered both, but as written
(every older header still in the block at the transfer was itself
unblocked) it passed a hold on along a stream that never empties, and the
latency runs lost their power to fail release 2.1 (run record r18). The
item is now a due edge (Emuwren-ORD interface, Latency and throughput): a
drain that loads the release register in sequence order, one or two headers
at every edge at which it is empty or its headers are transferred, each no
earlier than 10 edges after its ingress, and a header held by a condition
other than the rate, bank and due items no earlier than its own load, must
load the header 10 edges after its ingress. The model never takes the load
edge of a header that the arbiter or the bank order delayed, so such a delay
excuses nothing behind it.

The checker runs that drain one step per edge, pausing at an older header
that has not reached the release register until its holds are known, and
judges each header when the drain loads it (commit d95cec7). Results in
Verilator:

================================  =========================  ==========================
Run                               RTL on main (40f6b89)      release 2.1 (a89feca)
================================  =========================  ==========================
reorder_wrap, latency_ports       PASS, worst 11, 2,163      FAIL, 17 errors, 14 and 15
                                  measured                   edges
completion_chain,                 PASS, worst 10, 3,456      FAIL, 13 and 14 edges
latency_two_ports                 measured
window_full,                      PASS, worst 10, 1,968      FAIL, 13 edges (claimed
latency_claimed_pairs             measured                   writes)
ordering_stalls, order_random     PASS, worst 11, 139        not run
                                  measured
workload                          PASS, worst 10, 5,753      not run
                                  measured, 2.0000 a cycle
================================  =========================  ==========================

The spread streams keep 501, 193 and 179 of 900 headers to measure, the
two-port streams 384 to 436 of 900, and every claimed stream header. The
other seven runs pass on main as well. A probe that modelled the readys
stalls alone had passed reorder_wrap but not order_random, and one that
excused a header behind any held header loaded more than 9 edges after its
ingress passed release 2.1 in two of the three runs, so neither was kept.

Where flags wait, the block lets younger headers pass them while the model
drains in order, so those headers are due late and are not measured:
ordering_stalls loads 6,374 of 10,152 headers before their due edge and
measures 139. The item promises less there than the block delivers.

The fault ``latency_bank_previous`` named the wait limit of 72 that commit
40f6b89 changed to 70, so it no longer applied; its context is corrected
(commit a43a653). With the new checker the three latency faults each fail
the bench in Verilator: ``latency_pick_by_port`` in reorder_wrap and
completion_chain (15 edges), ``latency_bank_previous`` in completion_chain
(14) and reorder_wrap (13), ``latency_claimed_pair`` in window_full (13).

3 Layout
========

The ECO stage found mode_a at SS at -1.6 ps setup and -13.0 ps hold at FF
after routing, and closed both in two rounds; the revision step put four
repeaters before far loads of the revision buffers (none in r18). The
figures of r19 against r18 are listed below (sign-off extraction for slack,
the router's for the clock tree).

============================  ===============  ===============
Figure                        r18              r19
============================  ===============  ===============
synthesized cells             58,482           58,981
standard-cell area            8,318.5 um2      8,370.9 um2
setup, worst (mode_a, SS)     +27.5 ps         +29.2 ps
hold, worst (FF)              +8.1 ps          +8.1 ps
lane 1 read bits 0 and 1      +92.0, +129.0    +73.8, +131.7
hold buffers                  2,530            2,388
SLVT share                    8.1%             8.9%
skew, SS                      79.4 ps          66.3 ps
insertion, SS                 331.8 ps         330.2 ps
clock transition, SS          94.0 ps (over)   66.8 ps
IR drop, VDD and VSS          1.25%, 1.19%     1.29%, 1.25%
============================  ===============  ===============

Against r17 (release 2.1) the standard-cell area is 1.1% larger (the
arbiter's map, pick and wait; the arbiter has 1,770 cells), lane 1's read
bit 0 has 19.8 ps less (+73.8 against +93.6 ps at SS), the hold buffers are 484 more and the IR drop on
both rails is a little higher, each within its limit. The worst setup path
is a reorder-buffer macro's read data into ``u_rob.data_word[97]``, and the
worst hold a macro's write data in bank 5.

The clock transition of r18 (94.0 ps at three inputs of one BUFx16f net) is
gone. The tree was built by the same flow on the new placement, and its worst
transition at SS is 66.8 ps at ``u_clock_switch.por_age[2]$_DFF_P_/CLK``, so
no flow change was made. The flow still has no step that acts on such a
driver, and the project's clock tree check remains the guard.

4 Record run
============

``make signoff SIGNOFF_RECORD=1`` on the layout r19, eight jobs, started on
commit 21fbaba (the fault patch of commit a43a653 was in the tree before the
faults check read it, and applied), 117 minutes::

   PASS  lock, size, structure, placement, design, crossings, equiv, lvs,
         grid, rtl, parasitics, electrical 19/19, slack 54/54, corners,
         bench 17/17, macros, routing, coverage, power, ir, gatesim 24/24,
         drc, mutants, exceptions, constrained, clocks 15/15, sdc, goals
   FAIL  faults       26 of 28 items passed
         fail pair_lock_lane1_write: no item of bench went from pass to fail
         fail pair_limit_lane1_old: no item of bench went from pass to fail
   SIGNOFF FAIL emuwren_ord (not signed off): 28 passed; failed: faults

Its figures are in ``runs/signoff.csv``: setup +29.189 ps, hold +8.114 ps,
power 90.58 mW (SRAMs 59.50, flops 11.83, combinational 13.68, clock tree
5.57 mW by ``make power-split``), 58,965 cells in the command's synthesis.
The project checks after it passed: clock tree on the router's and on the
sign-off extraction (skew 68.7 ps, insertion 332.4 ps and transition
65.4 ps at SS on the latter), SLVT share and utilization, 2,388 hold
buffers, scan shift of 32 chains, reset, the clock switch on the RTL and
routed at SS and FF, pin order, power sources, clock-gate enables in every
mode at SS and FF and their planted failure, revision cells and their three
planted changes, the hand-off views and the package constraints with their
two broken copies. The mutants check keeps one survivor in control logic,
93 (the clock switch's ``g5_seen`` at 1), the mutant 94 of earlier runs,
which no input within the interface's 20 ns hold of ``clk_sel`` reaches
(run record r16).

The two faults break the execution of two claimed writes in one drain cycle:
a lane 1 ORDER_CTRL write that sees LOCK as it was before lane 0's locking
write, and a lane 1 WINDOW_LIM write merged into the limit as it was before
lane 0's. No bench run then drained two such writes together, so neither
was caught.

Two directed cases were then added to latency_claimed_pairs (commit
b3df80b), in mode A and mode B: a WINDOW_LIM write on lane 0 beside a lane 1
WINDOW_LIM write with byte 0 disabled, and a locking ORDER_CTRL write on
lane 0 beside a lane 1 write of bits 1:0, each read back, LOCK then cleared
by ``rst_n``. In Verilator the bench passes on the RTL and fails on each
fault::

   locking ORDER_CTRL write on lane 0, bits 1:0 on lane 1, in mode A:
     ORDER_CTRL read 0x80000002, expected 0x80000000
   WINDOW_LIM 22 on lane 0, bytes 3:1 on lane 1, in mode A: WINDOW_LIM read
     0x00000020, expected 0x00000016

The sign-off command was then run once more on the same layout with the
record flag (``signoff run signoff/emuwren_ord.toml -D build=build -j 8
--record`` on commit d430e2d, the command of ``make signoff`` without the
project checks, which had passed on this layout in the run above)::

   PASS  lock, size, structure, placement, design, crossings, lvs, equiv,
         parasitics, electrical 19/19, grid, slack 54/54, corners, rtl,
         power, routing, bench 17/17, macros, coverage, ir, gatesim 24/24,
         drc, mutants, exceptions, clocks 15/15, constrained, sdc, goals

Its faults check had judged the first eight faults (each caught) when the
work was landed, and then went on one fault at
a time; the two faults above had not yet been judged by the command. The
faults check stays listed in ``signoff/pending``, and ``runs/signoff.csv``
keeps the figures of the record run above.

5 Not run
=========

- Release 2.1 was run in Verilator on the three runs with the latency
  inputs only.
- The proofs against release 2.0 do not apply to this RTL and were not run.
- No release run was made, since the record run did not pass.
