.. ============================================================================
.. r16_revision_cells.rst : release 2.1, ID and metal revision cells
.. ============================================================================

==================================================
r16 Release 2.1: ID of its own, revision cells
==================================================

1 Runs
======

Release 2.1 changes ID to 0x4F520002 and takes the four METAL_REV bits from
revision cells (Emuwren-ORD specification, section 15). r16 is its first
layout, built in one flow from rtl/ with the flow of release 2.0. r17 is the
same netlist and placement with the ECO stage of commit 9e14aab, and is the
layout that release 2.1 hands off. Every figure of r15 (release 2.0) is the
floor for r17; a worse figure is given below with its path and cause.

2 Change
========

``rtl/ord_revision_cell.sv`` instantiates a TIELOx1, a TIEHIx1 and a BUFx2 of
the kit, dont_touch, with the buffer's input on the tie that its HIGH
parameter selects; ``ord_config`` builds ID from the block code, the four
cells and base revision 2. The floorplan script fixes the twelve cells in
rows 62 to 65 at x = 132.30 um beside the configuration unit's read path, and
sets them and each bit's net dont_touch before the tie fanout split. The
router joined each tie to its buffer with one M2 wire and two V1 vias inside
the row, as the metal step needs. ``make check-revision-cells`` holds the
floorplan, placed and final DEFs to the plan, and fails on a moved cell, a
buffer on the wrong tie and an M3 branch on a bit's net (planted copies).

The design review of the specification change gave rows Y1 to Y11, four of
them serious. Each serious row names its test: the route check of the final
DEF and the rehearsal's layer and wiring checks (Y1), the rehearsal's timing
of the paths that a step enables (Y2), proofs at METAL_REV 3, 5 and 8 (Y3),
and the proof against release 2.0 (Y4). The copy stepped to METAL_REV F that
row Y2 asked for was not made.

3 Testbench
===========

The testbench lock was lifted for this release. The changed lines against
release 2.0's testbench (commit a368061) are listed below. No check was
removed or loosened, and the runs, their number and their seeds are those of
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - File
     - Lines
     - Change
     - Reason
   * - ``tb/ord_tb_pkg.sv``
     - 19
     - ``ID_VALUE`` is 0x4F520002 instead of 0x4F520101.
     - Release 2.1 reads base revision 2 with METAL_REV 0. The checker
       expects this value for every read of register 0.
   * - ``tb/emuwren_ord_tb_runs.svh``
     - 662
     - config_remap calls ``id_both_lanes`` after the reset values.
     - ID is formed separately for each drain lane, and a read of ID fell on
       drain lane 1 only by chance of timing.
   * - ``tb/emuwren_ord_tb_runs.svh``
     - 785 to 800
     - New task ``id_both_lanes``: a GROUP_MAP write of the reset map (8),
       then four reads of ID, twice, the second time with a completion ahead
       of the reads.
     - The GROUP_MAP write stops the drain until its commit is picked, and
       the drain then takes the headers behind it in pairs, so four reads of
       ID land on each drain lane at a known place.
   * - ``tb/ord_order_runs.svh``
     - 753 to 761
     - ``random_order_access`` takes ``may_lock`` and returns
       ``lock_index``.
     - The run keeps LOCK clear for part of each session and knows which
       write set it.
   * - ``tb/ord_order_runs.svh``
     - 762 to 782
     - Data bit 31 is set in 40% of writes once LOCK may be set and in 50%
       before (8% in 2.0), and byte enable 3 is cleared with it before. A
       locking write has byte enable 0 and new bits 1:0 in 70% of cases.
     - Writes with bit 31 and byte enable 3 clear reach the lane 1 read path
       with LOCK clear, and the locking write also changes STRICT_RO and
       STRICT_IDO, which lane 1 must see beside it.
   * - ``tb/ord_order_runs.svh``
     - 784 to 797
     - ORDER_CTRL writes are 70% of accesses (60%). Reads of ORDER_CTRL follow
       most writes, one read comes ahead of 20% of them, and a GROUP_MAP
       write goes ahead of 90% of locking writes and 30% of the others.
     - The lane 1 cases of LOCK need a read on drain lane 1 beside a write on
       lane 0 in one cycle, which the random run of 2.0 never met.
   * - ``tb/ord_order_runs.svh``
     - 798 to 803
     - RO and IDO are drawn for every header of an access, and the index of
       a locking write is returned.
     - An access now has up to five headers.
   * - ``tb/ord_order_runs.svh``
     - 806 to 835
     - Each phase is split into sessions: 5, 5 and 4 of 300, 300 and 250
       headers, 4,000 in all as in 2.0. Access rates are 4, 3 and 8% (3, 2
       and 6%).
     - Only a reset clears LOCK, so 2.0 set it at most three times in the
       run; with a reset at the end of each session it is set up to 14 times.
   * - ``tb/ord_order_runs.svh``
     - 837 to 860
     - The phase settings are applied at the start of each session. LOCK may
       be set from a third of the way into a session, and accesses come
       twice as often while it is set.
     - The first third keeps LOCK clear, the rest runs locked. The reset
       inside a phase changes the bridge and port settings, so they are set
       again.
   * - ``tb/ord_order_runs.svh``
     - 862 to 876
     - Before the reset pulse the run waits up to 10,000 cycles for the last
       access of the session to be released.
     - Without the wait, accesses after the locking write were still in the
       reorder buffer at the reset, and LOCK was never set in the block. The
       wait fails the run if an access never leaves.
   * - ``tb/ord_order_runs.svh``
     - 881
     - The closing note counts sessions instead of phases.
     - The run now has 14 sessions.

4 Faults, mutants, coverage and models
======================================

Each figure below is from the record run of r17 (section 8) unless another
run is named.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
testbench, twelve runs on the RTL      17 of 17 items, 2.00 headers a cycle, latency 10 edges
gate-level runs (synthesis and final)  24 of 24; the revision cells simulate through the
                                       kit cells' Liberty functions and ID reads 0x4F520002
coverage                               99.34% of lines (601 of 605), 99.05% of branches
                                       (208 of 210)
mutants                                30 of 30 caught (one proved equivalent, one set aside
                                       by the RAM-idle-pins rule and redrawn), control 19 of
                                       20; mutant 94 survives as in release 2.0
faults                                 22 patches; see below
message model                          25.6 million states, 169.7 million rules fired, 573 s
                                       on four threads, every check and cover point passes
window pipeline model                  0.9 million states, 58 s, unchanged
reference model self-test              33 cases pass
=====================================  ======================================================

The ID faults were rewritten for the new value: release 2.0's ID (base
revision 1 with METAL_REV 1) and METAL_REV 1 are each caught. Three are new:
one revision cell on the wrong tie (``order_id_revision_tie``, ID reads
0x4F520402), and METAL_REV 1 on drain lane 0 alone and on lane 1 alone. The
four lane 1 faults of LOCK, which only the directed run caught in release
2.0, now also fail the random run ``ordering_stalls,order_random`` alone,
each applied to a copy of the repository, as listed below.

==================================  ==========  ======
Fault                               Random run  Errors
==================================  ==========  ======
``order_lock_lane1_ignored``        fails       19
``order_lock_lane1_locking``        fails       5
``order_lock_lane1_read``           fails       5
``order_lock_lane1_read_enable``    fails       9
==================================  ==========  ======

A probe kept outside the project counted the cases in one random run: a
locking write on lane 0 beside a read on lane 1 five times, bit 31 written
without byte enable 3 nine times, and 31 locked writes; release 2.0's random
run had none. Five is a thin margin, and a change of the drain's timing could
lose those cases; the faults check is the guard. Every ID fault fails
config_remap, mode_switch, ordering_stalls, reset_random and resets (and
reorder_wrap, except METAL_REV 1 on lane 0 alone), reading 0x4F520101,
0x4F520102 and 0x4F520402 for the old value, the next METAL_REV and the wrong
tie. The record run's faults check
stopped before it ran, because the three new faults stood twice in the
sign-off configuration (fixed in commit 439d32c); the faults check then ran
on its own and in the release run (sections 8 and 9).

Mutant 94 sticks the clock switch's ``g5_seen`` at 1, so that the grant falls
without seeing the pclk_g5 enable. It differs only in the 5 to 7 ns in which
the grant travels to the pclk_g5 side and back, which a ``clk_sel`` change
back within about 10 ns would reach. The interface requires ``clk_sel`` to
hold for 20 ns, so no test that keeps to the interface reaches it.

The message model gained a core reset, ORDER_CTRL reads on either lane with
the same-cycle rule of lane 1, a third write so that a locked write is tried,
and the invariant that only a reset clears LOCK (Emuwren-ORD protocol
models, section 2). Four planted errors fail it: a reset that leaves LOCK
set, a lane 1 read that misses the locking write beside it, a GROUP_MAP
commit that clears LOCK, and counted messages (deadlock).

5 Equivalence
=============

``make equiv-release`` proves ``rtl/`` against the RTL of release 2.0 (commit
a368061) with its ID set to 0x4F520002 by a checked one-line edit, and
``rtl/`` at METAL_REV 3, 5 and 8 (checked copies) against the same RTL with ID
0x4F520302, 0x4F520502 and 0x4F520802, which gives every bit its own pattern.
Each proof pairs the two synthesized netlists register by register (27,762
points) and proves each netlist against its RTL (1,964 points); every point
is equal and none undecided. ``make equiv-release-bad`` fails on six planted
errors at their places: crossed request-word bits, a skid gate's enable tied
low, a macro gate enable without ``request_valid``, a revision buffer moved to
the other tie in the netlist, a revision cell on the other tie in the RTL, and
METAL_REV bits 1 and 2 crossed in the read mux, which passes at METAL_REV 0
and fails at 3 and 5 at ``xfer_word[105]``, ``[106]``, ``[265]`` and
``[266]``. The proof goes through synthesis, holds scan_en and test_mode at
0, and compares the macros at their pins.

6 Layout
========

r16 was built with release 2.0's ECO stage. Every check of the sign-off
command that was run on it passed (18, with slack), but its worst setup was
+16.7 ps at SS in mode_a, under r15's +24.3 ps:

.. code-block:: text

   u_window.write_group[5] QN -> INVx4 (38 loads) -> hold19641 HB1xp67 69.6 ps
     -> rebuffer INVx4 (38 loads) -> ... -> u_window.write_group[7] D
   slack 16.7 ps (mode_a, SS, sign-off extraction)

A hold buffer sat between the flop's inverter and a rebuffer of the same
fan-out, so the pick path carried 70 ps of delay cell. The ECO stage repaired
setup only below 15 ps. Its margin is now 25 ps, and the stage ends at
+25.0 ps on the sign-off extraction.

The project's clock check then failed at SS on the router's extraction: the
gate of bank 7's 256x128 macro saw 80.5 ps of clock transition against the
80 ps limit. The tree builder had hung four macro gates and eight leaf
buffers on one BUFx12f net 92 um wide. The ECO stage now gives a tree driver
with a load within 10% of the clock transition limit on the sign-off
extraction the strongest tree buffer: two BUFx12f became BUFx16f (bank 2's
low and bank 4's high gate drivers), and the transition fell to 74.7 ps.
Those two changes made r17 (commit 9e14aab).

7 Targets against r15
=====================

The figures of r17 below are from its record run on the sign-off
extraction, and from the project's checks on the router's extraction where
the sign-off command gives none.

======================================  ==================  ==================
Figure                                  r15 (release 2.0)   r17 (release 2.1)
======================================  ==================  ==================
synthesized cells (sign-off count)      57,642              58,079
cells in the layout                     68,977              68,528
worst setup, SS (mode_a)                +24.3 ps            +25.5 ps
worst setup, SS (mode_b, shift)         +178.3, +409.1 ps   +213.6, +398.6 ps
worst hold, FF (every mode)             +8.0 ps             +8.0 ps
ck_core skew, SS and FF                 57.8, 44.1 ps       66.4, 47.5 ps
skew, sign-off extraction, SS           55.3 ps             68.0 ps
skew, the command's clocks check        50.2 ps             60.9 ps
insertion, SS and FF                    311.8, 203.8 ps     320.7, 212.5 ps
clock transition, SS                    60.6 ps             74.7 ps (75.9 ps on the
                                                            sign-off extraction)
mode A/B difference, SS and FF          0.7, 0.6 ps         0.8, 0.6 ps
power on the workload, TT               89.5 mW             88.6 mW
IR drop, VDD and VSS                    1.23%, 1.18%        1.24%, 1.22%
SLVT share                              8.9%                9.2%
hold buffers                            2,353               1,904
outline                                 339.12 x 136.08 um  339.12 x 136.08 um
spare cells                             630 in 63 clusters  640 in 64 clusters
routing                                 0 violations        0 violations
bench: release rate, latency            2.00, 10 edges      2.00, 10 edges
======================================  ==================  ==================

Setup, hold, power, hold buffers, the outline and the spares are at r15's
figure or better. Six figures are worse, within their limits:

- Clock tree. The latest register is ``u_rob.g_bank[2].u_bank.
  request_word[52]`` at 320.7 ps, and 668 registers, most of them window
  entries, port 0 and banks 0 to 3, arrive later than r15's latest. The
  earliest are the window's free list and the drain's transfer registers
  (``u_window.free_second[8]`` at 254.4 ps). The tree was built with r15's
  settings on a placement that differs in every unit: the netlist's read mux
  differs, and the revision cells are fixed obstacles to the placer. The
  transition of 74.7 ps is the far macro gate of section 6 after its repair.
  The limits are 80 ps of skew, 350 ps of insertion and 80 ps of transition.
- Mode difference, 0.8 against 0.7 ps at SS, at ``u_rob.xfer_attr[79]``,
  through the clock OR's two pins as before.
- IR drop, 1.24% and 1.22% against 1.23% and 1.18%. The worst points are
  leaf buffers of the tree (``clkbuf_leaf_53`` at 16.3, 40.8 um on VDD,
  ``clkbuf_leaf_80`` at 96.4, 44.3 um on VSS), which the new tree placed
  elsewhere. The limit is 3%.
- SLVT share, 9.2% (6,303 cells) against 8.9% (6,132). The repairs of the
  new placement swapped 171 more cells. r16, with the 15 ps margin, had the
  same share (6,302 cells), so the 25 ps margin did not cause it. The limit
  is 25%.
- Synthesized cells, 58,079 against 57,642: the ID read mux now takes four
  live bits on both lanes, and the twelve revision cells are kept.

Lane 1's read data bits 0 and 1, which carried the worst path of release
1.3, have +93.6 and +112.9 ps at SS (``u_rob.xfer_word[256]`` and ``[257]``;
+84.4 ps on bit 0 in r15). Lane 0's bits 0 and 1 have +388.7 and +364.8 ps
(``xfer_word[96]``, ``[97]``).

The worst slack of each class in mode_a is listed below
(``scripts/slack_by_class.py`` on the record run's timing tables).

==================  =====  =====  =====  =====  ==================================================================
mode_a              r15    r17    r15    r17    worst path of r17 at SS (setup) or FF (hold)
class               setup  setup  hold   hold
                    SS     SS     FF     FF
==================  =====  =====  =====  =====  ==================================================================
ORDER_CTRL          84.4   93.6   20.0   22.0   ``u_rob.commit_seq[0]`` to ``u_rob.xfer_word[256]``
switch              356.9  350.7  12.0   11.6   ``u_g5_grant_sync.q`` to ``u_g5_ack_sync.first``
release ready       131.7  132.7  21.6   39.6   ``rel1_ready`` to ``u_egress.egress_room``
acknowledges        75.0   61.9   8.7    8.1    ``u_egress.ack_data[3]`` to ``u_visibility.apply_amount[3]``
ingress ports       47.5   63.6   8.0    8.5    ``rp2_valid`` to ``g_port[2].u_port.slot_word[1][139]``
reorder-buffer      54.7   151.2  8.1    8.1    ``u_rob.launch_seq[1]`` to bank 7's 256x32 ``ce_in``
writes
reorder-buffer      24.3   59.8   8.1    8.0    ``u_arbiter.lane_bank[7]`` to ``g_bank[7]``'s ``request_word[6]``
reads
pick and column     42.6   25.5   8.1    8.1    ``u_window.write_group[5]`` to ``u_window.write_pick[1]``
clear
other               272.8  239.2  9.6    8.4    ``u_egress.skid_valid[0]`` to ``u_egress.g_lane[1].port_q[155]``
==================  =====  =====  =====  =====  ==================================================================

The worst setup, +25.5 ps, is the window's pick path of section 6 after the
ECO stage. The worst hold, +8.0 ps, is a scan hop between the read-select
flops of banks 6 and 1, at the ECO stage's hold margin.

Power by class on the workload at TT (``scripts/power_split.py`` on the
record run) is listed below.

====================  ========  ========  ==========
Class                 r15       r17       r17 - r15
====================  ========  ========  ==========
SRAMs                 59.41     59.40     -0.01
flops                 11.84     11.59     -0.25
combinational         12.79     13.07     +0.28
clock tree            5.49      4.56      -0.93
leakage (in the above) 2.17     2.18      +0.01
total                 89.53     88.62     -0.91
====================  ========  ========  ==========

The tree draws less, with 380 leaf buffers against 445 in r15. The
combinational class draws more, 12,827 repair and port cells taking 7.12 mW.

8 Record run
============

``make signoff SIGNOFF_RECORD=1`` ran on the r17 layout of commit ad66442,
eight jobs, in 3,472 s with the project checks, the views, the package
constraints check and the proofs against release 2.0. The sign-off command
passed 28 checks and wrote 15 figures to ``runs/signoff.csv``; its faults
check stopped before running a patch, because three faults stood twice in
the configuration:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 2316 s
   PASS  mutants      2 of 2 items passed, 2483 s
   PASS  clocks       15 of 15 items passed, 2951 s
   ERROR faults       0 of 1 items passed, 0 s
           error run: each [[fault]] needs a name, or a patch, of its own
   figures: ... synth_cells=58079 ... power_mw=88.619 setup_slack_ns=0.025531
            hold_slack_ns=0.008046 ...
   SIGNOFF FAIL emuwren_ord (not signed off): 28 passed; failed: faults;
   not applicable: frozen, antenna, rebuilt, levels, record

Every project check passed in the same run, as did ``check-clock-tree-signoff``
(68.0 ps of skew at SS on the sign-off extraction), the package constraints
check and its two bad copies, and ``equiv-release`` with
``equiv-release-bad``. With the duplicates taken out (commit 439d32c),
``signoff run --only faults`` on the same layout gave:

.. code-block:: text

   PASS  faults       22 of 22 items passed, 2264 s
   SIGNOFF PARTIAL emuwren_ord (not signed off): 1 passed; not run: ...

The record run was not repeated, because the faults check adds no figure to
``runs/signoff.csv``; the release run (section 11) ran every check.

9 Metal-step rehearsal
======================

``make revision-step`` stepped METAL_REV from 0 to 1 on a copy of the r17
database in ``build/revision/``, and was not released. The step moved bit 0's
buffer input from the tie-low net to the tie-high net and routed that net
alone:

.. code-block:: text

   bit 0: u_config.g_revision[0].u_cell.g_low.u_bit/A moved from
          u_config._0024_ (tie low) to u_config._0019_ (tie high)
   base layers: 537950 cells, none added, removed, moved or resized
   nets with other wiring or pins: 2, of them 0 outside the change
     u_config._0019_: + M2 (132.597 18.981) to (132.651), two VIA12
     u_config._0024_: - M2 (132.435 19.089) to (132.651), two VIA12

The comparison of every layer of the stepped GDS with r17's found two masks
changed, M2 (one shape added, one removed) and V1 (two added, two removed);
M1, every other via and metal layer up to M9 are unchanged, inside the three
layers that section 15.5 of the specification allows. A copy with an M3
shape planted fails the comparison, and one with another net's wire taken
out fails the wiring check.

The stepped netlist was proved against a checked copy of ``rtl/`` with
METAL_REV 1: 27,762 register points paired and equal, 1,964 points of the
netlist against its RTL equal, none undecided. The unstepped netlist and a
copy with bit 1 also moved each fail that proof. ``check_revision_cells.py``
passes on the stepped DEF at METAL_REV 1 and fails on it at METAL_REV 0.

The step's nets and the paths it enables were timed on the sign-off
extraction. The stepped net carries 0.52 fF at SS, and bit 0's buffer now
drives a constant 1 into the two read-mux cells of ID bit 8, which opens
their other inputs' arcs; the worst of those paths are listed below.

======  ======  ============================  ============  ===========
Mode    Corner  End                           Setup         Hold
======  ======  ============================  ============  ===========
mode_a  SS      ``u_rob.xfer_word[104]``      +365.0 ps     +136.3 ps
mode_a  SS      ``u_rob.xfer_word[264]``      +412.3 ps     +133.4 ps
mode_a  FF      ``u_rob.xfer_word[104]``      +678.3 ps     +57.4 ps
mode_a  FF      ``u_rob.xfer_word[264]``      +702.0 ps     +56.2 ps
mode_b  SS      ``u_rob.xfer_word[104]``      +615.0 ps     +136.3 ps
shift   SS      ``u_rob.xfer_word[104]``      +9,365.0 ps   +136.3 ps
======  ======  ============================  ============  ===========

The layout's worst slacks stayed at +25.0 ps setup and +8.0 ps hold on that
extraction. The sign-off command's checks that apply to a metal-only change
ran on the stepped copy, each with ``--only`` and an output folder of its
own, with a frozen table against the copy that the step started from
(``signoff/emuwren_ord_revision.toml``: ports, clock tree, placement, base
layers, pins, pin order, outline, and every layer but M1, V1 and M2):

.. code-block:: text

   PASS  placement    4 of 4       PASS  parasitics   3 of 3
   PASS  macros       11 of 11     PASS  slack        54 of 54
   PASS  grid         7 of 7       PASS  corners      14 of 14
   PASS  routing      5 of 5       PASS  electrical   19 of 19
   PASS  structure    7 of 7       PASS  clocks       15 of 15
   PASS  crossings    9 of 9       PASS  sdc          31 of 31
   PASS  lvs          7 of 7       PASS  frozen       22 of 22
   PASS  constrained  26 of 26     PASS  exceptions   3 of 3
   PASS  power        5 of 5       PASS  ir           2 of 2
   PASS  drc          3 of 3 (default draw and seed 168)
   N/A   antenna      the kit has no antenna rules

The drc check draws 96 of the die's 476 windows of 10 um, and its default
draw misses the one window that the step changes (column 13, row 1); the
second draw (seed 168) draws it, and both passed. Equivalence and the
gate-level runs compare with the RTL and testbench at METAL_REV 0, so they
must fail on the stepped copy, and the proof above stands in for them.

Only bit 0 was stepped. The copy stepped to METAL_REV F, which would time the
arcs of all four bits before a step is needed (design review row Y2), was not
made.

10 Pictures
===========

``make pictures`` drew the r17 layout, reduced for the repository with
ImageMagick: ``placement_r17.png`` (placement by unit, every unit coloured,
the 58 clock gates of the core framed in red and the twelve revision cells
framed in cyan in the configuration unit), ``routed_r17.png``,
``congestion_r17.png`` and ``spares_r17.png`` (the 64 spare clusters framed,
every other cell grey).

11 Release run
==============

The first release run, on a clean clone of commit a89feca, was stopped by
the machine's out-of-memory killer about 25 minutes in, a few minutes into
the sign-off command, while the faults check of section 8 and the
rehearsal's checks ran beside it; it does not count. The release run was then made again, once and
uninterrupted: ``make signoff SIGNOFF_RELEASE=1`` on a clean clone of commit
a89feca with an empty build folder, the locked limits beside it, an empty
HOME and eight jobs. It rebuilt r17's final DEF byte for byte, and exited
0 after 6,028 s:

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, placement 4/4, design 14/14,
         crossings 9/9, grid 7/7, equiv 6/6, lvs 7/7, electrical 19/19,
         parasitics 3/3, corners 14/14, slack 54/54, rtl 6/6, bench 17/17,
         coverage 3/3, macros 11/11, power 5/5, gatesim 24/24, ir 2/2,
         routing 5/5, drc 3/3, mutants 2/2, exceptions 3/3, clocks 15/15,
         constrained 26/26, sdc 31/31, goals 4/4, faults 22/22, record 17/17
   N/A   frozen, antenna, rebuilt, levels
   figures: ... synth_cells=58079 power_mw=88.619 setup_slack_ns=0.025531
            hold_slack_ns=0.008046 ...
   SIGNOFF PASS emuwren_ord: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Every project check passed in the same run (the revision cells on the
floorplan, placed and final DEFs with their three planted copies, the clock
tree, cell mix, hold buffers, scan shift of 32 chains, the four-state reset
simulation, the clock switch on the RTL and at SS and FF, pin order, power
sources and gate timing), as did ``check-clock-tree-signoff``, the views, the
package constraints check with its two bad copies, ``equiv-release`` at
METAL_REV 0, 3, 5 and 8, and ``equiv-release-bad`` with its six planted
errors.

Not run or not checked in release 2.1: the copy stepped to METAL_REV F
(design review Y2); a step of bits 1 to 3; a four-state simulation of the
stepped netlist; and a repeat of the record run after its configuration was
fixed.
