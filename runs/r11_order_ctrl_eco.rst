.. ============================================================================
.. r11_order_ctrl_eco.rst : ORDER_CTRL change on the routed release 1.1 layout
.. ============================================================================

==================================================
r11 ORDER_CTRL change on the released layout
==================================================

1 Run
=====

r11 is the layout of release 1.2. It is the r10 layout of release 1.1 with
the ORDER_CTRL change (Emuwren-ORD specification, section 13) made on the
routed database, and 600 spare cells added. The base is rebuilt from rtl/
with the change taken back out (``flow/base_rtl.sh``), by the flow of release
1.1, and ``make check-base`` finds its database, DEF, netlist and SPEF equal
to those of the release 1.1 run of commit cf9bbf8, byte for byte. The change
stage (``flow/order.mk``) then runs in three steps, each a script on the
database before it.

1. ``flow/order_cones.py`` compares the synthesis of the changed RTL with
   the base's and finds the changed registers. ``flow/order_netlist.tcl``
   copies their cones into the base netlist, clocks and chains the new
   flops, and writes that netlist.
2. ``flow/order_eco.tcl`` brings the netlist into the routed database,
   places the spares, legalizes the new cells with every other cell locked,
   and routes the changed nets.
3. ``flow/order_repair.tcl`` repairs on the sign-off command's extraction, a
   round each time, until a round finds nothing under the margins.

The stage took 35 minutes on four threads, 30 of them in three extractions
by the sign-off command, and gave the same database byte for byte when run
again from the same inputs in another build folder.

2 Changed registers and cones
=============================

Synthesis of the changed RTL with the release script gives a netlist whose
gates differ from the base's throughout, but whose registers keep their
names. A register is changed when its combinational fan-in reaches a
register that the base lacks. The set found is the expected one, and the
stage stops on any other (a run with only the two new registers expected
failed as it should).

.. code-block:: text

   registers added      2
   registers changed    8
   cells copied         216
   cone inputs          163
     added    u_config.order_ctrl[0]$_DFFE_PP_  82 cells
     added    u_config.order_ctrl[1]$_DFFE_PP_  81 cells
     changed  u_rob.xfer_attr[42]$_DFF_P_  2 cells
     changed  u_rob.xfer_attr[43]$_DFF_P_  2 cells
     changed  u_rob.xfer_attr[89]$_DFF_P_  16 cells
     changed  u_rob.xfer_attr[90]$_DFF_P_  16 cells
     changed  u_rob.xfer_word[256]$_DFF_P_  157 cells
     changed  u_rob.xfer_word[257]$_DFF_P_  149 cells
     changed  u_rob.xfer_word[96]$_DFF_P_  28 cells
     changed  u_rob.xfer_word[97]$_DFF_P_  27 cells

The cone of a lane 1 read bit holds the whole lane 1 read mux, because a
read of every register passes through it. Each new flop was placed at the
mean of its pins first, then clocked from the nearest leaf whose tree
reaches the ``ck_core`` root through buffers and inverters alone, and put
into the chain ahead of the nearest flop on that leaf, with that flop's scan
enable:

.. code-block:: text

   u_config.order_ctrl[0]: clock clknet_leaf_94__2626_, scan in ahead of u_rob.g_bank[6].u_bank.request_word[43], 1.0 um away
   u_config.order_ctrl[1]: clock clknet_leaf_109__2626_, scan in ahead of u_rob.g_bank[4].u_bank.request_word[156], 0.1 um away

Both leaves lie in the slice of chain 11, which grows from 402 to 404 flops.
The chain listing of the base gains the two flops.

3 What failed first
===================

**Copied cones placed and routed as they stood.** The first trial put all
216 copied cells into the database and removed the 34 base cells that fed
only the old D pins. The band under the macro row had no free sites near
the cones' inputs, and the legalizer moved 78 new cells up to 46 um. The
router's incremental detailed route then left 16,046 violations after four
passes, and the count grew with each further call (55,279 after a second
call). Destroying every signal wire and routing all again from the stored
guides gave 1,554,673 violations on the first pass.

The cause was the session, not the edit. With the base alone, 50 nets of
``u_rob`` whose wires were removed routed with 301 violations, growing in
every pass, in a session without constraints, and with 4 falling to 0 in a
session that had read the corners and the mode's SDC. The change stage now
loads both before it routes. The copied cones then routed clean, but timing
read -448.8 ps at SS on the router's extraction (a lane 1 read bit through
16 levels of copied gates with drives sized for the new netlist's wires),
and the timing repair reached -243.5 ps, leaving the last ends aside.

**Lane 1 value on the commit path.** The first RTL took lane 1's ORDER_CTRL
value through the execute term of the write (the commit compare of the
drain). Lane 1 is never committed without lane 0, so the value now comes
from lane 0's word alone (claimed, a CfgWr0 with the inline bit, register
10). This took the copied order_ctrl cones from 83 to 82 and 81 cells and the
attribute cones from 67 to 16, and the worst cone path from -482 to -449 ps.

**Fix: only the gates that the change needs.** The netlist with the copied
cones is brought into the database by the router's netlist update, which
pairs registers by name and keeps every gate of the base whose net its
solver proves equal to a net of the copy (71 nets proved equal, none left
undecided). 48 cells come and 3 go:

.. code-block:: text

   netlist update: 48 cells added, 3 removed, 113 nets with other pins
   spare cells: 600 in 60 clusters with a tie cell each, against 67910 layout cells
   nets routed again: 175
   mode_a slow, router extraction: setup -61.6 ps, hold 24.6 ps
   mode_a fast, router extraction: setup 235.0 ps, hold 8.1 ps

The router's detailed route closed in six passes (336, 64, 19, 4, 3, 0
violations).

4 Repair on the sign-off extraction
===================================

Each round extracts the layout with the sign-off command's parasitics check
in a folder of its own, then repairs mode_a, mode_b and shift in turn on
those parasitics, with margins of 5 ps of setup and 2 ps of hold. Cells of
the base are sized in place and never moved, and only new and resized cells
move in legalisation. Every repair is routed in its own session.

.. code-block:: text

   round 1
   mode_a sign-off extraction  setup slow    -43.2 ps  hold slow     20.3 ps  setup fast    247.2 ps  hold fast     -2.7 ps
   mode_a: 4 setup ends under 5 ps
   mode_a: 292 hold ends under 2 ps
   mode_a: setup and hold repaired, 602 nets routed again
   mode_b sign-off extraction  setup slow    189.8 ps  hold slow     24.2 ps  setup fast    361.8 ps  hold fast      1.7 ps
   mode_b: 37 hold ends under 2 ps
   shift sign-off extraction   setup slow    404.6 ps  hold slow     24.4 ps  setup fast    451.9 ps  hold fast      5.3 ps
   round 2
   mode_a sign-off extraction  setup slow     10.9 ps  hold slow     24.4 ps  setup fast    248.0 ps  hold fast     -0.2 ps
   mode_a: 2 hold ends under 2 ps
   mode_b: 2 hold ends under 2 ps
   round 3
   mode_a sign-off extraction  setup slow     10.9 ps  hold slow     24.4 ps  setup fast    248.0 ps  hold fast      2.4 ps
   mode_b sign-off extraction  setup slow    186.4 ps  hold slow     24.4 ps  setup fast    362.6 ps  hold fast      2.0 ps
   mode_b: 1 hold ends under 2 ps
   shift: nothing under the margins

The 292 hold ends of round 1 were root-port inputs of the ingress. Their
port delays count from the register nearest the mean ``ck_core`` arrival,
which the SDC picks in each session. The two new sinks and the rerouted
leaves moved the mean by 0.03 ps, and the pick went from
``u_rob.g_bank[6].u_bank.request_word[144]`` to ``[5]...request_word[106]``,
whose early arrival at FF is 9 ps lower, though both lie within 0.06 ps of
the mean. The hold of those inputs fell by that amount. The repair added
217 hold buffers in the first two rounds, 183 of them in mode_a's first, and
7 buffers for slew. It also turned 111 input port buffers into delay cells,
most of them at the root-port inputs. The third
round's one end under 2 ps (at 1.99 ps) was repaired and not extracted
again. The sign-off run below judged the result.

5 Frozen figures
================

The sign-off configuration compares the layout with r10's DEF in a
``[frozen]`` table that keeps the ports, pins, pin order, outline, clock
tree and placement. Its exceptions are named there with their reasons. The
frozen check of the record run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 62 changes
         note: placement: frozen.except allows 6 changes

The figures of the table are listed below.

==============  ======  ===============================================================
Figure          r11     What they are
==============  ======  ===============================================================
cells added     932     48 of the netlist update, 217 hold and 7 slew buffers, 600
                        spares and 60 tie cells
cells removed   3       ``u_rob._4832_``, ``u_rob._6968_``, ``u_rob._6977_``
cells resized   129     111 input port buffers that the hold repair made delay cells,
                        7 hold buffers, 8 gates taken to SLVT and 3 sized up by the
                        setup repair
cells moved     3       ``hold21349``, ``hold21406``, ``u_rob.data_word[31]``, each
                        resized and legalized again
nets rerouted   1,062
==============  ======  ===============================================================

The clock tree keeps every cell and place. Its 62 changes are the two new
flops and the 60 spare flops, which the check counts as sinks though their
clock pins are tied low.

6 Spare cells
=============

600 spare cells stand in 60 clusters of ten with a tie cell each, 165 cells
in each of four regions, on a grid over the 10th to 90th percentile of each
region's cells. Inputs, and the clock pin of the flop, are tied low, the
outputs are open, and each cell and tie net is marked so that no repair
sizes or removes it.

=========================  ===========  ============
Cell                       Per cluster  In the layout
=========================  ===========  ============
INVx2                      2            120
BUFx2                      1            60
NAND2x1                    2            120
NOR2x1                     1            60
AOI21x1                    1            60
OAI21x1                    1            60
AO22x1 (a 2:1 multiplexer  1            60
with one of the INVx2)
SDFHx1                     1            60
TIELOx1                    1            60
=========================  ===========  ============

The regions are the window (``u_window``), the band under the macro row
(``u_rob.g_bank``), the configuration unit (``u_config``) and the ingress
(``g_port``, ``u_arbiter``). The configuration unit's cells lie in a small
area, so its 15 clusters stand close together. A spare flop reaches a clock
in a metal-only change by cutting its tie and joining its clock pin to the
nearest ungated ``ck_core`` leaf net, which the change stage's leaf trace
finds. The flops are in no chain. The picture shows the change's cells and
the spares framed, every other cell grey:

.. image:: change_spares_r11.png

7 Before and after
==================

The figures below are from the sign-off command's whole run with
``--record`` on each layout (r10: the release run of release 1.1; r11: the
record run of this layout), and from the project checks that ``make
signoff`` runs.

======================================  ==================  ==================
Figure                                  r10                 r11
======================================  ==================  ==================
layout cells                            67,872              68,801
synthesized cells (sign-off count)      58,097              57,378 (changed RTL)
cell area (sign-off)                    10,332 um2          10,422 um2
utilisation                             55.5%               55.7%
hold buffers (``check-hold-buffers``)   1,630               1,847
SLVT share                              7.0% (4,781)        7.0% (4,790)
power at TT, workload                   109.9 mW            110.0 mW
SRAM, sequential, combinational         79.9 / 12.5 /       79.9 / 12.5 /
                                        12.6 mW             12.7 mW
clock, leakage                          5.0 / 2.1 mW        5.0 / 2.1 mW
static IR drop, VDD / VSS               11.6 / 11.5 mV      11.6 / 11.5 mV
worst setup, every mode and corner      +19.4 ps            +11.4 ps
worst hold, every mode and corner       +5.2 ps             +5.2 ps
port-register skew, SS                  20.8 ps             20.9 ps
clock-pin slew, TT                      48.9 ps             48.9 ps
wire length                             908,632 um          911,303 um
======================================  ==================  ==================

The clock tree of r11 at SS is listed below, on the router's extraction
(``make check-clock-tree``) and on the sign-off command's
(``make check-clock-tree-signoff``). Every figure equals r10's, and the
transition of the switch's own flops in shift reads 67.1 ps on the sign-off
extraction. The targets built in release 1.1 are 335 ps of insertion and
75 ps of transition.

===========================  ==========  ====================
SS                           Router      Sign-off extraction
===========================  ==========  ====================
insertion                    313.6 ps    314.8 ps
skew                         44.5 ps     44.0 ps
largest transition           65.9 ps     66.8 ps (67.1 ps in shift)
mode A/B difference          0.7 ps      0.7 ps
===========================  ==========  ====================

The worst slack of each class is listed below for mode_a, by the endpoint's
and startpoint's names in the sign-off command's timing tables
(``scripts/slack_by_class.py``; r10 from a slack run of its own on the r10
layout). The class "ORDER_CTRL change" holds the ten changed registers in
both layouts. The worst setup path of r10, +19.4 ps, is
``u_window.g_entry[4].word[143]`` to ``u_window.write_pick[0]`` in the pick
and column clear, and it is unchanged in r11. The worst of r11, +11.4 ps, is
``u_rob.data_seq[1]`` to ``u_rob.xfer_word[256]``, lane 1's read data bit 0,
which now also passes the ORDER_CTRL read.

==================  =====  =====  ======  ======  ==================================================================
mode_a              r10    r11    r10     r11     worst path of r11 at SS (setup) or FF (hold)
class               setup  setup  hold    hold
                    SS     SS     FF      FF
==================  =====  =====  ======  ======  ==================================================================
ORDER_CTRL change   62.9   11.4   11.2    11.2    ``u_rob.data_seq[1]`` to ``u_rob.xfer_word[256]``
switch              356.6  356.6  11.7    11.7    ``u_clock_switch.g5_grant`` to ``u_g5_grant_sync.first``
release ready       126.6  127.7  32.9    32.9    ``rel1_ready`` to ``u_egress.egress_room``
acknowledges        30.6   30.6   9.6     9.7     ``u_egress.ack_data[2]`` to ``u_visibility.apply_amount[4]``
ingress ports       45.1   29.3   8.1     8.1     ``g_port[1].u_port.slot_word[0][131]`` to
                                                  ``g_port[0].u_port.slot_word[1][106]``
reorder-buffer      84.3   82.8   5.2     5.2     ``u_rob.launch_seq[1]`` to bank 7's 256x32 ``addr_in[6]``
writes
reorder-buffer      76.0   21.8   7.8     7.6     ``u_rob.data_seq[1]`` to ``u_rob.xfer_word[258]``
reads
pick and column     19.4   19.4   6.7     6.7     ``u_window.g_entry[4].word[143]`` to ``u_window.write_pick[0]``
clear
other               295.5  295.5  6.7     6.7     ``u_egress.skid_valid[0]`` to ``u_egress.g_lane[0].port_q[113]``
==================  =====  =====  ======  ======  ==================================================================

The lane 1 read bits lost 50 to 54 ps of setup, because the netlist update
put the ORDER_CTRL term in front of the existing read mux, and the ingress
port ends lost 16 ps where their inputs now take the hold buffers of section
4. mode_b and shift keep more than 180 ps of setup everywhere, and their hold
equals mode_a's.

8 Checks
========

Every check that ``make signoff`` runs passed on r11 in the record run
(SIGNOFF PASS, 30 passed, N/A antenna, rebuilt, levels and record):

.. code-block:: text

   PASS  frozen       7 of 7     PASS  equiv        6 of 6     PASS  rtl          6 of 6
   PASS  lvs          7 of 7     PASS  slack       54 of 54    PASS  electrical  19 of 19
   PASS  bench       17 of 17    PASS  coverage     3 of 3     PASS  mutants      2 of 2
   PASS  gatesim     24 of 24    PASS  drc          3 of 3     PASS  ir           2 of 2
   PASS  clocks      15 of 15    PASS  faults       8 of 8     PASS  sdc         31 of 31

The project checks passed as well: scan shift of all 32 chains (12,879
flops), the clock-switch simulation (shortest phase 498 ps at SS and 499 ps
at FF, longest switch 9.01 ns), the reset simulation, the pin order, the IR
source points, the hold buffers and the package constraints in all three
modes. ``make check-views-frozen`` found the LEF and the pin table equal to
those written from r10.

``make equiv-order`` compared the r11 netlist with r10's in the team's equivalence tool, with
both ORDER_CTRL flops replaced by ties (Q at 0) and ``scan_en`` and
``test_mode`` at 0. Of 53,450 compare points, exactly the four lane 1
registers ``u_rob.xfer_attr[89]``, ``[90]`` and ``u_rob.xfer_word[256]``,
``[257]`` differ, and none is undecided. The counterexample has lane 0 holding
a claimed CfgWr0 to register 10 with its data inline and byte 0 enabled,
which release 1.1 ignored and which release 1.2 applies to lane 1 in the same
cycle, as intended. With those four registers cut, every other point is
proved equal, and with bit 3 of lane 0's register number also held at 0 every
point is proved equal. The 60 spare flops have no partner and are not
compare points. ``make equiv-order-bad`` fails as it should on a copy with
two inputs of one window gate swapped.

The sign-off DRC draws 96 of the die's 476 windows of 10 um. The change's
cells, its repair cells, the resized and moved cells and the spares lie in
89 windows, which were found by placing each cell of the r11 DEF that is new
or changed against r10 on the sign-off command's window grid (34 columns by
14 rows), and each drawn window by the centre of its shapes on GDS layer 18,
which only the cells inside the window carry. That placed 91 to 96 distinct
windows for each draw of 96, so the counts below can be short by a few. The draws of the record run and of
``--only drc --seed`` 1 to 16, each in a folder of its own, checked them as
follows, each with no violation (``drc_violations`` 0):

===========  ==================  =====================  ======================
Draw         Changed windows     New changed windows    Die windows checked
             in the draw                                so far (of 476)
===========  ==================  =====================  ======================
record run   32                  32                     94
seed 1       34                  23                     142
seed 2       41                  14                     172
seed 3       37                  3                      182
seed 4       31                  2                      196
seed 5       39                  2                      202
seed 6       35                  3                      210
seed 7       33                  2                      214
seed 8       36                  1                      216
seed 9       39                  3                      221
seed 10      36                  0                      222
seed 11      41                  0                      222
seed 12      34                  1                      223
seed 13      31                  0                      224
seed 14      40                  0                      224
seed 15      38                  0                      225
seed 16      35                  1                      226
===========  ==================  =====================  ======================

87 of the 89 windows were checked. The two left are edge windows with few
wires, which the draw seldom takes: the north-west corner (column 0, row 13,
the input buffer ``input218`` made a delay cell) and the east edge (column
33, row 3, ``hold21953`` and ``input106``).

9 Not done
==========

- Timing is met with less setup margin than r10: +11.4 ps against +19.4 ps
  at SS, on lane 1's read data. Hold is +5.2 ps as before.
- The repair judged hold at 2 ps on the sign-off extraction, and the last
  round's one repair at 1.99 ps was not extracted again before the sign-off
  run, which then found hold met.
- Two of the 89 windows that hold changed or spare cells were not drawn by
  the sign-off DRC in 17 draws: the edge windows of ``input218`` and of
  ``hold21953`` and ``input106``, all delay cells of the hold repair.
- The reference register of the port delays moved (integration notes,
  section 3), because the registers nearest the mean arrival lie within a
  fraction of a picosecond of each other. The mean arrival itself is
  unchanged to 0.1 ps.
- The protocol models were not extended to ORDER_CTRL and were not rerun.
- The equivalence proof against release 1.1 cannot hold the change to
  "no register 10 write": the four lane 1 registers differ by design, and the
  second proof covers them only with lane 0 kept off registers 8 to 15.
- The router's incremental detailed route needed the constraints loaded to
  converge (section 3). Why it diverges without them was not traced.

10 Release run
==============

``make signoff SIGNOFF_RELEASE=1`` ran once, uninterrupted, on a clean clone
of commit 288b606 with an empty build folder and the locked limits beside
it, on eight cores. It rebuilt the release 1.1 base (``make check-base``:
database, DEF, netlist and SPEF equal to the release 1.1 run's), ran the
change stage and the whole sign-off command with the release bars, then the
project checks, the hand-off package, the proofs against release 1.1 and the
LEF and pin table check. It took 5,735 s (96 minutes) and exited 0. Its
changed layout equals the r11 layout of the record run byte for byte (DEF and
netlist).

.. code-block:: text

   PASS  lock         2 of 2     PASS  size         2 of 2     PASS  structure    7 of 7
   PASS  placement    4 of 4     PASS  grid         7 of 7     PASS  design      14 of 14
   PASS  crossings    9 of 9     PASS  frozen       7 of 7     PASS  equiv        6 of 6
   PASS  lvs          7 of 7     PASS  coverage     3 of 3     PASS  rtl          6 of 6
   PASS  bench       17 of 17    PASS  parasitics   3 of 3     PASS  electrical  19 of 19
   PASS  corners     14 of 14    PASS  slack       54 of 54    PASS  routing      5 of 5
   PASS  power        5 of 5     PASS  macros      11 of 11    PASS  ir           2 of 2
   PASS  gatesim     24 of 24    PASS  drc          3 of 3     PASS  mutants      2 of 2
   PASS  exceptions   3 of 3     PASS  clocks      15 of 15    PASS  constrained 26 of 26
   PASS  sdc         31 of 31    PASS  goals        3 of 3     PASS  faults       8 of 8
   PASS  record      17 of 17
   N/A   rebuilt, antenna, levels
   SIGNOFF PASS emuwren_ord: 31 passed; not applicable: antenna, rebuilt, levels

After it: SLVT 7.0% (4,790 of 68,801), utilisation 55.7%, hold buffers
1,847, scan shift of 32 chains and 12,879 flops, the reset and clock-switch
simulations, the pin order, the IR source points, the clock tree on both
extractions (insertion 314.8 ps, transition 66.8 ps and 67.1 ps in shift on
the sign-off extraction), the package constraints in all three modes and
their two failing copies, ``equiv-order`` (four proofs as expected),
``equiv-order-bad`` and ``check-views-frozen`` all passed.
