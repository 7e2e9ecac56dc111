.. ============================================================================
.. r12_metal_lock.rst : LOCK and ID revision as a metal-only change on r11
.. ============================================================================

==================================================
r12 LOCK and metal revision on the spares of r11
==================================================

1 Run
=====

r12 is the layout of release 1.3. It is the r11 layout of release 1.2 with
ORDER_CTRL bit 31 (LOCK) and the ID metal revision (Emuwren-ORD
specification, section 14) made in metal and via layers alone, on the spare
cells that r11 placed. Every cell of r11 keeps its master, place and
orientation, fill included.

The base is rebuilt from committed files: the release 1.1 flow on rtl/ with
both changes taken back out, then the ordering control stage on rtl/ with
the lock patch taken back out. ``make check-order-base`` finds the database,
DEF, netlist and SPEF equal to those of the release 1.2 release run
(``eco/release_1.2.sha256``), byte for byte. The metal stage
(``flow/metal.mk``) then runs in two steps.

1. ``flow/metal_eco.tcl`` applies the change list ``eco/metal_change.tsv``
   to the routed database, joins the spare flop to its clock leaf and scan
   chain, routes the changed nets and proves that no cell changed.
2. The sign-off command extracts the result (``--only parasitics``, own
   output folder), and ``flow/metal_timing.tcl`` times every mode on that
   extraction at SS and FF. The stage ends only when nothing is under 5 ps
   of setup or 2 ps of hold.

A second build of the stage from the same inputs gave the same database and
DEF, byte for byte.

2 Change list
=============

The list names 20 spares in 8 clusters (12 in the band under the macro row,
8 in the configuration unit), 7 rewires of existing load pins and 20 new
nets. Specification section 14.3 gives the functions, cells and clusters.
The rewires are:

=============  ==================================  ===  =======================  =====================
Function       Load pin moved                      Pin  From                     To
=============  ==================================  ===  =======================  =====================
strict_write   ``order.u_config._1017_`` (AO21)    A1   ``order._4405_``         ``metal_strict_write``
lane0_write    ``order.u_rob._07415_`` (OR5)       C    ``_0693_``               ``metal_lane0_local_n``
id_lane0       ``u_rob.xfer_word[104]``            D    ``u_rob._4481_``         ``metal_id_lane0``
id_lane1       ``u_rob.xfer_word[264]``            D    ``u_rob._3919_``         ``metal_id_lane1``
read0_bit31    ``u_rob.xfer_word[127]``            D    ``u_rob._4538_``         ``metal_read0_bit31``
read1_bit31    ``u_rob.xfer_word[287]``            D    ``u_rob._4124_``         ``metal_read1_bit31``
lock_flop      ``u_rob.g_bank[5].u_bank.           SI   ``..._0069_``            ``metal_lock_n``
               request_word[4]``
=============  ==================================  ===  =======================  =====================

The tapped nets were found by simulating the release 1.2 netlist and a
synthesis of rtl/ side by side, 16,384 random states a run with registers
paired by name. The states were biased so that both lanes often hold
claimed reads and writes of registers 0 and 10 with the commit conditions
true. Each changed register then differed hundreds of times, and a tap was
kept only where the patched netlist matched the synthesis on every state
for all 12,899 registers. The proofs of section 5 are what the choice rests
on. Among equal taps the one with the most slack at SS in r11 was taken, and
each spare is the nearest free one of its type, at most 10.3 um from the
centre of its pins.

The LOCK spare ``spare_25_10`` takes the clock leaf ``clknet_leaf_107__2626_``
and the scan enable ``net7446`` of its nearest scan flop on an ungated leaf,
``u_rob.g_bank[5].u_bank.request_word[4]`` at 0.97 um, and enters chain 9
ahead of it (position 209, 404 flops). Its D input is the AOI21 of LOCK's
next state, which takes the core reset ``net8830``, one of the reset tree's
copies 17 um away. Its QN is LOCK inverted, and an INVx2 gives LOCK.

The stage stops on a list that it cannot apply as written. It was seen to
stop on a list with another clock leaf:

.. code-block:: text

   metal eco: the list joins spare_25_10/CLK to clknet_leaf_94__2626_, the nearest
   ungated leaf flop u_rob.g_bank[5].u_bank.request_word[4]$_DFFE_PP_ gives clknet_leaf_107__2626_

and on a list that names the wrong master for a spare (``spare_25_9 is
AO22x1_ASAP7_75t_R, the list says NAND2x1_ASAP7_75t_R``).

3 What failed first
===================

The first trial gated lane 0's register 10 write at the output of the OR5
that forms it (``order.u_rob._04220_``, with three loads). Timed on the
sign-off extraction, mode_a missed setup by 28.4 ps at SS on
``u_rob.data_word[72]`` to ``u_rob.xfer_word[256]``: the AO22x1 drove four
loads with 82 ps of slew, where r11 had 98.9 ps of slack through that net.
The gate was moved to the OR5's input C, lane 0's local-request bit, which
arrives 347 ps before the required time.

The second trial then missed by 28.8 ps at SS on ``u_rob.data_seq[1]`` to
``u_config.order_ctrl[0]``, through the AND4 that the ORDER_CTRL write gate
had been put behind (106.9 ps of slack in r11, and a longer wire to the
spare). The gate was moved to the AO21's other input, with 236.6 ps. The
third trial met every margin, and it is r12.

Three routing schemes were tried to touch fewer layers, the last two also
on a variant of the list whose rewires moved pins of nets with no wire above
M4. All keep the detailed route's layers at M2 to M7, because a lower top
layer made the router treat every wire above it as foreign (396,726
violations in the first pass).

==========================================  ====================================================
Scheme                                      Result
==========================================  ====================================================
every changed net first, guides M2 to M3    0 violations, M2 to M7 and V1 to V6 changed (r12)
only nets that lost a pin first             0 violations, more wire on M5 to M7 for the
                                            branches of nets that gained one
every other net near the change held as     4 to 14 violations left between the new nets at
special wiring, the changed nets routed     the spares' pins; brought back into the layout
                                            and routed again, 169 nets changed
==========================================  ====================================================

In r12 the changed layers come from three sources: nets that lost a pin
keep no wire of their own (``_0693_`` had M5 and M6, ``u_rob._4481_`` M5),
the tie nets of the clusters had M4, and the router moved 22 neighbouring
nets, one of them (``net15006``) with a new via to M7.

4 Frozen figures
================

The sign-off command's frozen check compared r12 with the r11 DEF of the
release 1.2 release run (base layers, placement, ports, pins, pin order,
outline, clock tree, and the layers V0, M8, M9, V7 and V8): 13 of 13 items
passed, with ``spare_25_10`` the one exception, a new sink of a clock leaf.

==============  ======  ===========================================================
Figure          r12     Note
==============  ======  ===========================================================
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   73      51 nets whose pins changed (15 routed from scratch, 20 new),
                        and 22 neighbours that the router moved
layers          12      M2 to M7 and V1 to V6 changed, no base layer (section 6)
==============  ======  ===========================================================

The layout keeps 68,801 cells. The clock tree keeps every cell and place.
The LOCK flop joins ``clknet_leaf_107__2626_``, whose sinks arrive 290.5 to
294.0 ps after the source at SS in mode_a on the sign-off extraction, with
45.7 ps of transition at the flop's clock pin. The flop arrives at 291.7 ps.
The mean ``ck_core`` arrival of every mode and corner equals r11's to 0.01
ps. ``make check-views-frozen`` found the LEF and the pin table equal to
those written from r11.

5 Equivalence
=============

``make equiv-metal`` compared the r12 netlist with r11's in the team's
equivalence tool, with ``scan_en`` and ``test_mode`` at 0, the LOCK spare
replaced by a tie (LOCK at 0) and r11's unused copy of that spare removed.
Of 53,694 compare points exactly the three named in advance differ,
``u_rob.xfer_word[104]``, ``[264]`` and ``[287]``, and none is undecided.
With those three cut, all 53,694 points are proved equal. A second proof
compares the r12 netlist with the synthesis of rtl/, the spare flop named as
``u_config.order_lock``: all 27,702 points are proved equal, and the 59
unused spare flops are the only registers without a partner.

``make equiv-metal-bad`` planted two errors. With A1 and B1 of
``spare_27_9`` swapped, the lane 1 bypass follows LOCK alone, and the proofs
against r11 found ``u_rob.xfer_attr[89]``, ``[90]`` and
``u_rob.xfer_word[256]``, ``[257]`` unequal. With A2 and B of ``spare_25_7``
swapped, the set term acts as reset, the proofs against r11 pass (LOCK is
held), and the proof against rtl/ found ``u_config.order_lock`` unequal.

The sign-off command's equiv and rtl checks pass against rtl/ (section 8).

6 Layers and masks
==================

``scripts/compare_layers.py`` compared the GDS of r11 and r12 layer by
layer, flattened, with a tiled XOR (``make check-layers``, 152 s):

.. code-block:: text

   metal and via layers changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   masks to re-cut: 12
   metal and via pin or label layers changed: none
   base layers changed: none
   metal and via layers unchanged: V0 M1 V7 M8 V8 M9
   metal-only change: PASS

Twelve masks are cut again. M1 is unchanged in the GDS, because every new
V1 lands inside an existing M1 pin shape. The sign-off command's frozen
check counts a via's landing as a change of the layer below, so M1 is not
named in ``[frozen].layers``, which holds V0, M8, M9, V7 and V8 and which the
check proves unchanged. The script was seen to fail on the release 1.2
change, which adds cells (``--metal-only`` FAIL, base layers changed), and
to pass on a copy of the r10 GDS with one M2 shape added and one V1 cut
taken out, reporting exactly M2 and V1.

7 Before and after
==================

Every figure of the record run against r11's release run:

======================================  ==================  ==================
Figure                                  r11                 r12
======================================  ==================  ==================
cells in the layout                     68,801              68,801
cells synthesized (sign-off count)      57,378              57,680
registers                               12,898              12,899
worst setup, SS (mode_a)                +11.4 ps            +10.2 ps
worst setup, SS (mode_b, shift)         +193.5, +404.6 ps   +193.6, +404.6 ps
worst hold, FF (every mode)             +5.2 ps             +5.2 ps
ck_core skew, SS and FF                 44.5, 35.3 ps       44.5, 35.3 ps
insertion, SS (sign-off extraction)     313.6 (314.8) ps    313.6 (314.8) ps
clock transition, SS (shift)            65.9 (67.1) ps      65.9 (67.1) ps
mode A/B difference, SS and FF          0.7, 0.6 ps         0.7, 0.6 ps
power on the workload, TT               110.0 mW            110.0 mW
IR drop, VDD and VSS                    1.66%, 1.64%        1.66%, 1.64%
SLVT share                              7.0%                7.0%
hold buffers                            1,847               1,847
wire length                             911,303 um          911,697 um
vias                                    932,971             933,549
scan chains, flops                      32, 12,879          32, 12,880
======================================  ==================  ==================

The worst slack of each class is listed below for mode_a, by the endpoint's
and startpoint's names in the sign-off command's timing tables
(``scripts/slack_by_class.py``; r11 from its run record). The class "ORDER_CTRL
change" holds the ten registers of release 1.2's change in both layouts, and
the class "metal change" the registers whose D or SI cone holds a spare of
r12 (``--changed``).

==================  =====  =====  ======  ======  ==================================================================
mode_a              r11    r12    r11     r12     worst path of r12 at SS (setup) or FF (hold)
class               setup  setup  hold    hold
                    SS     SS     FF      FF
==================  =====  =====  ======  ======  ==================================================================
ORDER_CTRL change   11.4   10.2   11.2    11.2    ``u_rob.data_seq[1]`` to ``u_rob.xfer_word[256]``
metal change        \-     10.2   \-      21.3    setup as above; hold ``u_rob.xfer_word[287]`` to the SI of
                                                  ``u_rob.xfer_word[127]``
switch              356.6  356.6  11.7    11.7    ``u_clock_switch.g5_grant`` to ``u_g5_grant_sync.first``
release ready       127.7  127.8  32.9    33.0    ``rel1_ready`` to ``u_egress.egress_room``
acknowledges        30.6   30.6   9.7     9.7     ``u_egress.ack_data[2]`` to ``u_visibility.apply_amount[4]``
ingress ports       29.3   29.3   8.1     8.1     ``g_port[1].u_port.slot_word[0][131]`` to
                                                  ``g_port[0].u_port.slot_word[1][106]``
reorder-buffer      82.8   82.7   5.2     5.2     ``u_rob.launch_seq[1]`` to bank 7's 256x32 ``addr_in[6]``
writes
reorder-buffer      21.8   19.7   7.6     7.6     ``u_rob.data_seq[1]`` to ``u_rob.xfer_word[258]``
reads
pick and column     19.4   19.4   6.7     6.7     ``u_window.g_entry[4].word[143]`` to ``u_window.write_pick[0]``
clear
other               295.5  111.8  6.7     6.7     ``u_rob.data_seq[1]`` to D of ``spare_25_10`` (LOCK's next state)
==================  =====  =====  ======  ======  ==================================================================

Lane 1's read data bits lost 1.2 to 2.1 ps of setup, from the new loads on
the nets that the change taps and the moved neighbours. The worst path is
still lane 1's read bit 0. The paths through the spares keep 101.1 ps of
setup at SS and 41.4 ps of hold at FF (``flow/metal_timing.tcl``), and
the registers that the change feeds 21.3 ps of hold, on a scan path. LOCK's
own next state, from lane 0's register decode through four spares, has
111.8 ps of setup.

8 Checks
========

Every check of the sign-off command passed on r12 in the record run
(SIGNOFF PASS, 30 passed, N/A antenna, rebuilt, levels and record), in 94
minutes with the project checks after it:

.. code-block:: text

   PASS  frozen      13 of 13    PASS  equiv        6 of 6     PASS  rtl          6 of 6
   PASS  lvs          7 of 7     PASS  slack       54 of 54    PASS  electrical  19 of 19
   PASS  bench       17 of 17    PASS  coverage     3 of 3     PASS  mutants      2 of 2
   PASS  gatesim     24 of 24    PASS  drc          3 of 3     PASS  ir           2 of 2
   PASS  clocks      15 of 15    PASS  faults      19 of 19    PASS  sdc         31 of 31

The project checks passed as well: scan shift of all 32 chains at their new
lengths (12,880 flops, 840 shift cycles), the clock-switch simulation
(shortest phase 498 ps at SS and 499 ps at FF, longest switch 9.01 ns), the
reset simulation in mode_a and mode_b, the pin order, the IR source points,
the hold buffers, SLVT share and utilisation, the clock tree on both
extractions, the package constraints in all three modes and their two
failing copies, ``equiv-order`` and ``equiv-order-bad`` (release 1.2
against 1.1, unchanged), ``equiv-metal`` and ``equiv-metal-bad``
(section 5), ``check-views-frozen`` and ``check-layers`` (section 6).

The sign-off DRC draws 96 of the die's 476 windows of 10 um. The changed
wires (every segment that differs between the r11 and r12 DEFs, the 22
moved neighbours included) and the used spares lie in 59 windows
(``scripts/drc_windows.py``, which places each drawn window by the span of
its M5 and M4 wires, since a window over a macro has no cells). Each window
clip of a draw is written before the deck runs. Seeds 1 to 8 and 10 were
run in full first, and the clips of seeds 3 to 60, taken from draws stopped
at that point, chose the ten further seeds that add windows. The record
run's draw and the 19 full draws below, each in a folder of its own, checked
them:

===========  ===================  ====================  =====================
Draw         Changed windows      New changed windows   Changed windows
             in the draw                                checked so far
===========  ===================  ====================  =====================
record run   20                   20                    20
seed 1       18                   10                    30
seed 2       22                   6                     36
seed 3       17                   2                     38
seed 4       18                   2                     40
seed 5       20                   2                     42
seed 6       16                   0                     42
seed 7       18                   2                     44
seed 8       21                   0                     44
seed 10      22                   0                     44
seed 11      20                   1                     45
seed 18      22                   2                     47
seed 19      18                   1                     48
seed 27      21                   2                     50
seed 43      18                   2                     52
seed 34      18                   1                     53
seed 13      16                   1                     54
seed 35      18                   1                     55
seed 30      21                   1                     56
seed 57      11                   1                     57
===========  ===================  ====================  =====================

57 of the 59 windows were checked. Two were never drawn, by the record run
nor by any of seeds 1 to 60: column 12, row 2 (an M3 piece of ``net15006``,
a neighbour that the router moved) and column 20, row 6 (an M5 piece of
``u_rob.g_bank[6].u_bank._0231_``, another moved neighbour, over bank 6's
SRAMs). Every full draw passed with ``drc_violations`` 0. Seeds 9 and 12 were
started as well and are not counted, since their results were not kept.

9 Spares left
=============

The change used 20 of the 600 spares. The picture marks them in green among
the other spares (``runs/spares_r12.png``).

=============  ========  ====  ====
Region         Clusters  Used  Left
=============  ========  ====  ====
window         0 to 14   0     150
band           15 to 29  12    138
configuration  30 to 44  8     142
ingress        45 to 59  0     150
all            60        20    580
=============  ========  ====  ====

10 Not done
===========

- Twelve masks change. The router moved 22 neighbouring nets and used M5
  to M7 for some of them, and nets that lost a pin lost wires on M4 to M6.
  Three routing schemes were tried (section 3). Trimming only the branch
  of a wire that reached a moved pin, which would have kept the trunks,
  was not tried.
- Two of the 59 windows that hold changed wires or used spares were not
  drawn by the sign-off DRC in 61 draws: column 12, row 2 and column 20,
  row 6, each with a piece of a neighbour that the router moved.
- Setup margin is +10.2 ps, against +11.4 ps in r11, on lane 1's read
  bit 0.
- The change list was written by hand. The side-by-side simulation and the
  nearest-spare search that guided it were aids outside the repository; the
  proofs of section 5 and the sign-off checks stand for the result.
- The message model has no reset, so LOCK is never cleared in it, and it
  never reads ORDER_CTRL; read-back is left to the testbench.
- The lane 1 faults of LOCK are caught by the directed order_ctrl run only,
  not by the random run, and the random run reads the checker's LOCK state to
  decide when to pulse ``rst_n``.
- The reference register of the port delays in mode_a and mode_b moved
  again, to ``u_rob.g_bank[4].u_bank.request_word[28]``; the mean arrival
  moved by under 0.01 ps.
- The sign-off command takes twelve bench runs, so the new cases share
  simulations with the existing runs.

11 Release run
==============

``make signoff SIGNOFF_RELEASE=1`` ran once, uninterrupted, on a clean clone
of commit 62f398d with an empty build folder and the locked limits beside
it, on eight cores. It rebuilt the release 1.1 base (``make check-base``)
and the release 1.2 layout (``make check-order-base``: database, DEF,
netlist and SPEF equal to those of the release 1.2 release run), ran the
metal stage and the whole sign-off command with the release bars, then the
project checks, the hand-off package, the proofs against releases 1.1 and
1.2 and rtl/, the LEF and pin table check and the layer comparison. It took
8,153 s (136 minutes) and exited 0. Its changed layout equals the r12 layout of the
record run byte for byte (the metal stage's database). A first start on the
same commit stopped after 18 minutes, in the repair rounds of the release
1.2 stage, when the machine's disk filled with DRC window clips; the run
above started again from an empty folder after they were removed.

.. code-block:: text

   PASS  lock         2 of 2    PASS  placement    4 of 4    PASS  size         2 of 2
   PASS  design      14 of 14    PASS  structure    7 of 7    PASS  frozen      13 of 13
   PASS  lvs          7 of 7    PASS  bench       17 of 17    PASS  parasitics   3 of 3
   PASS  electrical  19 of 19    PASS  slack       54 of 54    PASS  corners     14 of 14
   PASS  grid         7 of 7    PASS  equiv        6 of 6    PASS  crossings    9 of 9
   PASS  power        5 of 5    PASS  coverage     3 of 3    PASS  rtl          6 of 6
   PASS  macros      11 of 11    PASS  ir           2 of 2    PASS  routing      5 of 5
   PASS  gatesim     24 of 24    PASS  drc          3 of 3    PASS  mutants      2 of 2
   PASS  exceptions   3 of 3    PASS  constrained 26 of 26    PASS  clocks      15 of 15
   PASS  sdc         31 of 31    PASS  goals        3 of 3    PASS  faults      19 of 19
   PASS  record      17 of 17
   N/A   rebuilt, antenna, levels
   SIGNOFF PASS emuwren_ord: 31 passed; not applicable: antenna, rebuilt, levels

After it: scan shift of 32 chains and 12,880 flops, the reset and
clock-switch simulations, the pin order, the IR source points, the hold
buffers, SLVT share and utilisation, the clock tree on both extractions, the
package constraints in all three modes and their two failing copies,
``equiv-order`` and ``equiv-order-bad``, ``equiv-metal`` (four proofs as
expected) and ``equiv-metal-bad`` (both plants failed),
``check-views-frozen`` and ``check-layers`` (12 masks, no base layer,
metal-only PASS) all passed.
