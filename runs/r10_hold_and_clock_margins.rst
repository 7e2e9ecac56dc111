.. ============================================================================
.. r10_hold_and_clock_margins.rst : hold buffers, scan enable, clock margins
.. ============================================================================

==================================================
r10 Hold buffers, scan enable timing, clock margins
==================================================

1 Run
=====

r10 is the layout of release 1.1: the ORFS flow and the ECO stage of commit
cf9bbf8 on the RTL and outline of release 1.0 (commit 4a4d165). It recovers
the hold buffers of r09, times ``scan_en`` in shift and widens the clock
tree's margins. The flow took about 4 minutes from the synthesized netlist to
the ECO's GDS on four threads, and gave the same database byte for byte when
run twice from the same inputs. Trials t1 to t10 ran the flow in variants of their own while the
changes were made. The figures come from the scripts named in each table and
from the sign-off command's run on r10 (section 7).

2 Hold buffers of r09
=====================

``make check-hold-buffers`` counts the cells named ``hold*`` in the final
database, and follows each chain of them to the pins it ends on. On r09 it
fails (limit 4,000, specification section 11.2):

.. code-block:: text

   layout cells                79068
   hold buffers                12021
   driving a hold buffer        5894
   by end pin                   ends  buffers
     SRAM input                  849     3820
     flop D                      531      625
     flop SE                       3        2
     flop SI                    3504     4251
     logic input                1820     3323
   FAIL hold buffers: 12021, limit 4000

The repair logs of r09 give where they came from: 14 at placement, 2,746
after the tree, 7,553 at global routing and 1,708 in the ECO stage. The ECO
stage found 2 ends under its margin in mode_a and 1 in shift, and put 1,525
and 183 buffers in, because the router's hold repair also pads ends that
already meet the margin by a little.

The scan hops were read from the r09 databases after the tree and after
global routing, with the fast corner alone loaded, the flow's constraints
and the flow's parasitics. For each scan input the table gives the leaf
buffers that clock the launching and the capturing flop, and the hold
buffers on the hop after global routing, by the capture flop's late clock
arrival less the launch flop's.

==============================  =====  ============  =============
Hop                             Hops   Hold buffers  Buffers a hop
==============================  =====  ============  =============
one leaf                        5,074  7             0.00
two leaves, capture -30 to -10  402    29            0.07
two leaves, capture -10 to 0    3,445  407           0.12
two leaves, capture 0 to 10     3,440  1,644         0.48
two leaves, capture 10 to 30    398    515           1.29
from a scan input port          118    87            0.74
==============================  =====  ============  =============

A hop inside one leaf shares the whole clock path but the leaf wire and needs
no buffer. Between leaves the 5% derates apply to both branches below their
common point, so even a hop whose capture clock comes 10 ps early needed
buffers. The stitch after placement had cut the flops into slices by x, with
no regard to the tree built later, so 60% of the hops crossed leaves.

The repair sessions time the flow's constraints (mode_a clocks, ``scan_en``
free) with the slow and fast corners loaded. ``ck_core`` is generated at the
test clock mux and divides by one, so its source latency is common to launch
and capture. The hold slack of every scan input was the same to 0.01 ps with
both corners loaded and with the fast corner alone, after the tree and after
global routing, so the repair did not mix the corners' latencies. The flow's
hold margin of 10 ps came on top of the constraints' 10 ps of hold
uncertainty, and the ECO's 5 ps on top of the same 10 ps.

The SRAM inputs took 3,821 buffers at global routing. The global-route
estimate put the SRAMs' clock 90 ps late at FF (92.5 ps on the channel wire
of bank 5's 256x128, against 15.7 ps extracted after routing), so that the
50 ps hold time of every SRAM input seemed to need four or five buffers. The
flops' clock arrivals read 9.2 ps later on average at global routing than
extracted, with 4.5 ps of spread, against -1.5 ps and 2.2 ps after the tree.

3 Fixes
=======

The fixes are listed below, each with the trial that first showed it.

===============================================================  =====  ==========================
Change                                                           Trial  Script
===============================================================  =====  ==========================
chains keep their flops and are reordered by clock leaf after    t1     ``flow/scan_reorder.tcl``
the tree, up the west half of the slice and down the east half
hold repaired only at ends under the margin                      t1     ``tools/hooks/``
                                                                        ``router_options.tcl``
flow hold margin 5 ps (was 10), ECO hold margin 8 ps (was 5)     t1     ``flow/config.mk``,
                                                                        ``flow/orfs.mk``
setup alone at global routing, hold again on the extracted       t4     ``flow/hooks/``
layout in the ECO stage (up to 5,000 ends)                              ``pre_global_route.tcl``,
                                                                        ``flow/eco.tcl``
slew repair after the ECO's hold buffers, 10% margin             t9     ``flow/eco.tcl``
chain head traced from the ``scan_in`` port, flops sorted by     r10    ``flow/scan_reorder.tcl``
name before the reorder
===============================================================  =====  ==========================

After the reorder 11,387 of the 12,845 hops share a leaf (89%), against
5,074 (39%) in r09. The router's
setup repair ends with hold rounds whatever hold margin it is given; a cap of
no hold buffers (``-max_buffer_percent 0``) keeps it to about 100 buffers.
The slew repair followed the sign-off command's electrical check on t9,
which found one ECO hold buffer, an HB1xp67 before an SRAM input 45 um up its
channel, at 327.9 ps of transition at SS against the 320 ps limit. The ECO
hold margin went from 5 to 8 ps at the same time, since the sign-off command
read t9's worst hold at +2.5 ps where the router read +5.1 ps.

The first whole sign-off run on the release candidate failed one item of the
sdc check: ``scan_en`` had an input delay in shift but no port limit, since
the locked limits name only ``scan_in`` and ``scan_out``. The sign-off
configuration now gives ``scan_en`` the same 40% of the scan clock. The flow
then ran the tree step again after a change of comments, and the scan shift
simulation failed 6 of 32 chains (``loop at net``): the reorder had taken
each chain's head from the first flop of its own listing, which the earlier
run had rewritten. The head is now traced from the ``scan_in`` port, and the
flops are sorted by name before they are ordered, so that a run from the
placed database gives the same chains whatever the listing's order.

4 Clock margins
===============

The latest sink and the largest transition of r09 were read again on the
sign-off command's own SS parasitics (from a sign-off run on the r09 layout).
The two extractions agree on the flops and differ on the SRAM clock wires,
which climbed their channels 84 um on M5 or M7 under a wide rule to pins at
the far end. The sign-off extraction prices that wire at 1.75 kohm and the
router's at 0.45 kohm.

=====================================  =================  ==================
r09 at SS, mode_a                      Router extraction  Sign-off extraction
=====================================  =================  ==================
latest sink                            345.2 ps           347.9 ps
skew                                   55.9 ps            56.6 ps
largest transition on the tree         79.7 ps            104.1 ps (SRAM clock
                                                          pin, 7 pins over 80)
=====================================  =================  ==================

The latest sink of r09 was a window register behind its clock gate: 97 ps
from ``pclk_g6`` to the test clock mux output, then the gates' feeder, hub,
group buffer, the gate and two levels under it. The largest transitions were
at the far leaf inputs of the window's gated trees, whose root nets ran 190
to 240 um of wire, a quarter of it on M4, to seven leaves.

The changes and what each gave are listed below. Insertion and transition
are from ``make check-clock-tree`` or the same dump in a trial, at SS.

=====  ========================================================  ==========  ==========  =======
Trial  Change                                                    Insertion   Transition  Setup
=====  ========================================================  ==========  ==========  =======
r09    release 1.0                                               345.2 ps    79.7 ps     +28.1
t1     SLVT tree buffers, core clock gates and switch cluster    293.7 ps    78.1 ps     +37.3
t3     trunk nets over 150 um on the wide rule (0.16 um on M6    297.7 ps    90.8 ps     +9.7
       and M7): routed partly on M4 and M5 at least width
t4     every clock-rule net held to M6 and M7 by the router's    295.0 ps    95.3 ps     +53.4
       layer range: 263 um of wire after detours
t5     tree builder with at most 60 um between buffers           309.4 ps    62.8 ps     +35.9
t6     the same with 100 um                                      299.1 ps    73.0 ps     +47.6
t7     macro columns flipped, SRAM pins at the channel mouth,    331.7 ps    78.8 ps     +1.5
       60 um between buffers: a root net of 172 um
t8     the same with 100 um                                      303.0 ps    81.3 ps     +64.8
t9     t8 and a repeater for loads over 75 um from the driver    314.2 ps    66.0 ps     +19.1
t10    t9 with 150 um between buffers                            316.0 ps    66.2 ps     +17.0
=====  ========================================================  ==========  ==========  =======

Setup is the router's worst slack at SS in mode_a after the ECO stage (t5
and t6 before it, since a full disk stopped those runs after routing). The wide rule
of t2 and t3 also left two spacing faults on M7 until its spacing was raised
to the kit's 72 nm for wide wires. t9 was kept: SLVT clock cells, the
flipped macro columns, the 75 um reach and 100 um between buffers. Its
largest transition is at the clock switch's own flops, which the tree does
not drive.

5 Scan enable
=============

The shift constraints hold ``test_mode`` at 1 and give ``scan_en`` an input
delay of 0 to 4,000 ps from the mean ``ck_core`` arrival, so that both of its
edges reach every SE pin under setup and hold at SS and FF, and the capture
paths are timed at the scan clock's 10 ns. The budget is derived in
Emuwren-ORD specification, section 8, and the parent's side in the
integration notes, sections 3 and 10.

On the r09 layout the change added 12,915 timed endpoints (the 12,877 SE pins
of the scan flops and the SE pins of the 38 clock gates; 82,825 before,
95,740 after), left mode_a and mode_b byte for byte the same in their
effective constraints and reports, and met every new end: ``scan_en`` hold
+49.7 ps at FF, capture hold +17.3 ps. A plain OpenSTA session on the shift
SDC of the package had left 6,952 endpoints behind the clock gates untimed
while ``scan_en`` was held at 1, and leaves none now. On r10 the worst
``scan_en`` hold is +24.0 ps and the worst capture hold +6.7 ps at FF, and
setup has over 5 ns.

Two checks had to follow. The sign-off command's sdc check wants a port
limit for every input delay, and the locked limits name only ``scan_in`` and
``scan_out``, so the sign-off configuration gives ``scan_en`` 40% of the scan
clock in shift. The package constraints check expected ``scan_en`` held at 1
in shift and now expects it free.

6 Before and after
==================

The figures of r09 and r10 are listed below.

=====================================  ==================  ==================  ==========================
Figure                                 r09                 r10                 Source
=====================================  ==================  ==================  ==========================
hold buffers                           12,021              1,630               ``make check-hold-buffers``
hold buffers on scan inputs            4,251               245
hold buffers on SRAM inputs            3,820               517
hold buffers on D, SE, logic inputs    3,950               868
hold buffers driving a hold buffer     5,894               92
layout cells                           79,068              67,872
cell area with macros                  25,238.1 um2        24,376.8 um2
cell area by the sign-off command      11,193 um2          10,332 um2          size check
utilisation                            57.4%               55.5%               ``make check-cell-mix``
SLVT share                             5.7%                7.0%
power at TT, workload                  111.6 mW            109.9 mW            power check
SRAM macros                            79.6 mW             79.9 mW
sequential cells                       12.5 mW             12.5 mW
combinational cells                    14.1 mW             12.6 mW
clock tree                             5.5 mW              5.0 mW
leakage, included                      2.1 mW              2.1 mW
worst setup, SS                        +36.5 ps            +19.4 ps            slack check
worst hold, FF                         +10.1 ps            +5.2 ps             slack check
=====================================  ==================  ==================  ==========================

The clock tree of r10 on both extractions is listed below (mode_a, SS). The
largest transition of all is at the clock switch's own flops, which its
test mux drives on ``pclk_g6`` and which the tree does not reach; the
largest on the ``ck_core`` tree is given beside it.

=====================================  ==================  ==================
r10 at SS, mode_a                      Router extraction   Sign-off extraction
=====================================  ==================  ==================
latest sink                            313.6 ps            314.8 ps
skew                                   44.5 ps             44.0 ps
largest transition, every clock pin    65.9 ps             66.8 ps
largest transition, ``ck_core`` tree   60.5 ps             60.2 ps
largest transition at an SRAM          32.2 ps             55.6 ps
=====================================  ==================  ==================

Both margins are met on both extractions: 35 ps of insertion against the
15 ps asked, and 8 ps of transition against 5. The sign-off command's clocks
check read the port registers within 20.8 ps of their mean at SS (limit
50 ps) and every clock pin at 48.9 ps or less at TT (limit 60 ps).

7 Sign-off
==========

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=8`` ran the whole sign-off
command on r10 in the working build (60 minutes 41 seconds) and ended in
SIGNOFF PASS. It wrote ``runs/signoff.csv``, which commit cf9bbf8 holds.

The release run of release 1.1 was ``make signoff SIGNOFF_RELEASE=1
SIGNOFF_JOBS=8`` on a clean clone of cf9bbf8 with an empty build folder and
the locked limits beside it. It ran once, uninterrupted, in 3,355 s (56
minutes) and exited 0. Its layout is byte for byte that of the working build.
The command's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          31 of 31 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emuwren_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks, the clock tree on the sign-off parasitics, the hand-off
package and its constraints checks that follow all passed. The IR check read
11.6 mV (1.66%) on VDD and 11.5 mV (1.64%) on VSS at the upper 256x32 of
bank 3, and the clocks check the port registers within 20.8 ps of their mean
at SS and every clock pin at 48.9 ps or less at TT. The DRC deck ran on 96 of
the die's 476 windows.

8 Open
======

* Setup has 19.4 ps of slack against 36.5 in r09, and hold 5.2 ps against
  10.1, since the flow now repairs hold only at ends under its margin.
* The ECO stage still judges timing on the router's extraction, which read
  the worst hold 2 to 3 ps better than the sign-off command on t9 and r10.
* The DRC draws of r09 beyond the release run's 96 windows were not repeated
  on r10.
