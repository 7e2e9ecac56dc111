.. ============================================================================
.. r13_power_recovery.rst : release 2.0 from rtl/ with SRAM and skid gates
.. ============================================================================

==================================================
r13 Release 2.0: power recovery, laid out anew
==================================================

1 Run
=====

r13 is the first layout of release 2.0; r14 follows a register split that
the rtl check needed (section 11), and r15, r14 with a corrected ECO stage, is
the layout that release 2.0 hands off (section 12). Each is built in one flow
from rtl/, which
holds the ORDER_CTRL change of release 1.2, the LOCK and ID change of release
1.3 and the two power changes of Emuwren-ORD specification, section 11.5: a
clock gate in front of each SRAM macro and one on each ingress port's third
skid slot. There are no reverse patches and no change stages. The flow runs
from synthesis to the ECO stage's GDS in about six minutes on four threads
(about 13 with the ECO stage of r15). Sections 2 to 10 give r13; their
figures come from the sign-off command's extraction where it gives
them, and from the project's checks on the router's extraction otherwise.

2 Measurements of r12
=====================

Four scripts measured the layout of release 1.3 (r12) before any change. The
excerpts are committed beside this record.

- ``scripts/power_split.py`` on the power table of r12's release run
  (``runs/power_r12.txt``): 110.0 mW, of which the macros take 79.9 mW. Each
  macro's Liberty charges 1.345 pJ on each clock edge, enabled or not, so the
  16 clock pins draw 43.1 mW. The fixed per-macro figures of the limits add
  33.6 mW. Flops draw 12.5 mW, combinational cells 12.6 mW (6.8 mW of it in
  repair and port buffers) and the tree's 624 cells 5.0 mW, 3.6 mW of it in
  its 364 leaf buffers.
- ``scripts/register_census.py`` on the RTL of release 1.3
  (``runs/census_r12.txt``): 12,908 register bits, 6,238 behind the 38 clock
  gates, 3,933 behind load enables and 2,737 free-running. The enable groups
  without a gate that idle most are the banks' request words (8 x 160 bits,
  duty 0.227) and the ports' third skid slots (4 x 160 bits, duty 0.000).
- The same script counts the SRAM accesses: every macro is accessed on 52.3%
  of the 3,875 cycles of the workload, one write and one read for each of the
  7,025 headers, but clocked on all of them, 4.41 edges a header.
- The clock-tree table of ``power_split.py`` gives the tree's cells by kind
  and master with their power (``runs/power_r12.txt``).

3 Plan, review and RTL
======================

The plan of specification section 11.5 took three steps from these figures.
A review of it by reading found two serious faults in the request-word gates
(design review rows X1 and X2: an enable across a long-wire stage against the
gate tree's early clock, and write data that would lose its common clock path
with the macro), so that step was dropped. The RTL changes are commits
f1d975e (macro gates) and d94e924 (skid gates).

=================================  ==========  ===========  ==========================
Change                             Planned     Measured     Basis of the measured
=================================  ==========  ===========  ==========================
macro clock gates (16)             20.5 mW     20.5 mW      SRAM part 79.9 to 59.4 mW
third skid slot gates (4)          0.85 mW     0.7 mW       flops of the port units
request-word gates (8)             1.4 mW      dropped      review rows X1 and X2
whole block                        22.8 mW     21.3 mW      110.0 to 88.7 mW
=================================  ==========  ===========  ==========================

The macros now see 2.31 clock edges a header (``runs/census_r13.txt``), and
their gates are open on 52.4% of the cycles against the 52.3% that access
them. The rest of the block's change is in the layout: fewer repair buffers
and a smaller synthesized netlist.

The census after the change (``runs/census_r13.txt``) counts 6,878 bits
behind 42 register gates and 3,293 behind load enables, against 6,238 and
3,933 before. The skid gates' enable is high on 0.2% of the workload's
cycles.

4 Synthesis and outline
=======================

Synthesis now runs with the area goal (``tools/synth.tcl``), which also
builds for balance and keeps the smaller netlist that meets the clock. With
the balanced goal alone the 2.0 RTL gave 22,358.6 um2, 19.2 um2 over release
1.3's, from the 20 new gate cells (5.2 um2), the read window and the
synthesis' own variation. Two other trials were made. A read window without
the drain's wait gave 22,359.2 um2, and one gate a bank in place of one a
macro gave 22,332.3 um2 but would run each bank's clock between two pin
channels.

==================  ========  ==========  ========  ==========
Unit                r12       r12 area    r13       r13 area
                    cells     (um2)       cells     (um2)
==================  ========  ==========  ========  ==========
ingress ports (4)   6,746     1,041.5     7,132     1,048.9
arbiter             1,059     196.7       1,053     197.0
reorder buffer      9,350     15,130.9    9,393     15,140.9
configuration       699       101.3       702       101.4
window              34,983    5,259.9     34,556    5,221.6
visibility          1,082     149.4       1,093     150.1
egress              1,649     264.5       1,646     264.5
top level           2,128     195.1       2,083     192.7
all                 57,696    22,339.4    57,658    22,316.9
standard cells                8,294.6               8,272.1
==================  ========  ==========  ========  ==========

The r12 column is the synthesis of release 1.3's RTL by the same script
version at the balanced goal, as r12 was built (the run table gives 57,680
cells for it, counted by the sign-off command). The standard-cell area is
the whole less the 14,044.8 um2 of the macros, and falls by 22.5 um2
(0.27%). The outline, recomputed by ``flow/floorplan.py`` from the new
netlist, is the same as r12's: core 334.80 x 131.76 um, die 339.12 x
136.08 um (2.492:1, 46,147 um2), 53.9% at the start. The M7 straps, and with
them the IR source points, are therefore unchanged (``make
check-power-sources``).

5 Spares and clock gates in the layout
======================================

Before the tree, ``flow/spares.tcl`` places 63 clusters of ten spare cells,
each with its tie cell, on a grid over the 10th to 90th percentile of each
unit's cells, in proportion to the unit's cells and at least two a unit:
37 in the window, 10 in the band, and two each in the four ports, the
arbiter, the configuration unit, the visibility tracker and egress. The
picture ``runs/spares_r13.png`` frames them.

Each macro's gate takes the place of the SRAM clock buffer at its channel
mouth and is clocked from beside the nearest ungated leaf, or a level
higher for the upper 256x32 of a stack, as the buffer was. The ports' gates
were first hung from the gate tree, whose hub lies at the centroid of the
gates. Three trials decided the rest.

=====  ==========================================  ==========================================
Trial  Change                                      Result
=====  ==========================================  ==========================================
t1     port gates on the gate tree, macro gates    gated slot flops 60 ps later than their
       ICGx5                                       neighbours at FF (244 against 186 ps),
                                                   1,099 hold ends on ``rp*_data`` at FF
                                                   (-36.6 ps), mode_a setup 6.3 ps after
                                                   the ECO's hold buffers
t2     port gates clocked where the nearest        mode_a setup 12.0 ps after the ECO, but
       ungated leaf's driver is                    82.7 ps of clock transition at the four
                                                   upper 256x32 pins at SS
t3     macro gates ICGx8DC                         transition 59.2 ps, setup 24.7 ps after
                                                   the ECO, every project check passes
=====  ==========================================  ==========================================

The gate enables at SS and FF in every mode (``make check-gate-timing``,
router's extraction) are listed below. The switch's gates are held by case
analysis in shift and take no enable timing there.

==========  ===========  ===========  ==========================================
Mode        setup, SS    hold, FF     worst gate
==========  ===========  ===========  ==========================================
mode_a      +55.4 ps     +51.2 ps     egress skid gate (``rel1_ready``), switch
mode_b      +169.7 ps    +51.2 ps     as mode_a
shift       +5,585.6 ps  +81.8 ps     port 2 skid gate, port 1 skid gate
==========  ===========  ===========  ==========================================

6 Targets against r12
=====================

Every figure of the sign-off command's partial run on the r13 layout
(slack, clocks, electrical, power) and of ``make project-checks``, against
r12's release run:

======================================  ==================  ==================
Figure                                  r12                 r13
======================================  ==================  ==================
cells in the layout                     68,801              68,634
registers                               12,899              12,899
worst setup, SS (mode_a)                +10.2 ps            +35.4 ps
worst setup, SS (mode_b, shift)         +193.6, +404.6 ps   +183.9, +413.8 ps
worst hold, FF (every mode)             +5.2 ps             +5.3 ps
ck_core skew, SS and FF                 44.5, 35.3 ps       55.6, 37.7 ps
insertion, SS                           313.6 ps            325.6 ps
clock transition, SS                    65.9 ps             59.2 ps
mode A/B difference, SS and FF          0.7, 0.6 ps         0.7, 0.6 ps
power on the workload, TT               110.0 mW            88.7 mW
IR drop, VDD and VSS                    1.66%, 1.64%        1.42%, 1.18%
SLVT share                              7.0%                6.5%
hold buffers                            1,847               2,030
global-route overflow                   n/r                 0 short (277 over adjusted)
router markers                          0                   0
scan chains, flops                      32, 12,880          32, 12,880
spare cells                             600                 630
======================================  ==================  ==================

The worst slack of each class in mode_a is listed below
(``scripts/slack_by_class.py`` on the sign-off command's timing tables). The
class "gated in 2.0" holds the macros and the third skid slots.

==================  =====  =====  ======  ======  ==================================================================
mode_a              r12    r13    r12     r13     worst path of r13 at SS (setup) or FF (hold)
class               setup  setup  hold    hold
                    SS     SS     FF      FF
==================  =====  =====  ======  ======  ==================================================================
gated in 2.0        \-     54.5   \-      5.3     setup ``rp2_valid`` to ``g_port[2].u_port.slot_word[2][149]``;
                                                  hold ``g_bank[6]``'s ``request_word[80]`` to its 256x128
                                                  ``wd_in[80]``
ORDER_CTRL          10.2   61.0   11.2    20.0    ``u_rob.commit_seq[1]`` to ``u_rob.xfer_word[256]``
switch              356.6  350.2  11.7    10.6    ``u_g5_grant_sync.q`` to ``u_g5_ack_sync.first``
release ready       127.8  68.9   33.0    25.4    ``rel1_ready`` to the egress skid gate's ENA
acknowledges        30.6   36.7   9.7     9.2     ``u_egress.ack_data[14]`` to ``u_visibility.apply_amount[4]``
ingress ports       29.3   35.4   8.1     7.9     ``rp2_valid`` to ``g_port[2].u_port.slot_word[1][77]``
reorder-buffer      82.7   95.7   5.2     5.3     ``u_rob.launch_seq[1]`` to bank 1's 256x32 ``addr_in[4]``
writes
reorder-buffer      19.7   85.2   7.6     8.0     ``u_rob.commit_seq[1]`` to ``u_rob.xfer_word[261]``
reads
pick and column     19.4   36.7   6.7     6.8     ``u_window.g_entry[10].word[141]`` to
clear                                             ``u_window.g_row[31].depend_row[19]``
other               111.8  252.3  6.7     9.2     ``u_egress.skid_valid[0]`` to ``u_egress.g_lane[0].port_q[104]``
==================  =====  =====  ======  ======  ==================================================================

Lane 1's read data bit 0 (``xfer_word[256]``), the worst path since release
1.2, has 61.0 ps of setup. Its cause was the change stage of release 1.2,
which copied the ORDER_CTRL cones into a placed layout and could only size
cells. Laid out from the RTL, the read-data select is placed with its
registers. The worst hold, 5.3 ps, is a macro write-data input, whose 50 ps
hold time takes most of the hold buffers.

Skew at SS rose from 44.5 to 55.6 ps and insertion from 313.6 to 325.6 ps.
The latest sinks are window entries whose 165 flops the placement spreads
over the bit-sliced window, so that their gated subtrees reach up to nine
leaves, and the earliest are the bank logic under the macro row.

7 Power
=======

Power by class on the workload at TT, from the sign-off command's power
check (``scripts/power_split.py``):

====================  ========  ========  ==========
Class                 r12       r13       Change
====================  ========  ========  ==========
SRAM macros           79.9 mW   59.4 mW   -20.5 mW
flops                 12.5 mW   11.8 mW   -0.7 mW
combinational cells   12.6 mW   12.9 mW   +0.3 mW
clock tree            5.0 mW    4.6 mW    -0.4 mW
total                 110.0 mW  88.7 mW   -21.3 mW
leakage (included)    2.15 mW   2.15 mW
====================  ========  ========  ==========

The macros' clock pins now draw 22.6 mW against 43.1 mW, and the fixed
33.6 mW of the limits stays. The flops of the four ports fell from 2.99 to
2.24 mW with their third slots gated. The combinational cells rose with the
hold buffers (2,030 against 1,847) and the tree fell with the SRAM buffers,
whose places the gates took. The budget becomes the measured 88.7 mW plus
2%, 90.5 mW (specification, section 11.1).

8 Pictures
==========

``runs/placement_r13.png`` shows the placement by unit with the 58 clock
gates of the core framed, ``runs/routed_r13.png`` the routed layout,
``runs/congestion_r13.png`` the wire demand, and ``runs/spares_r13.png`` the
spare clusters.

9 Not done
==========

- The request-word gates were not laid out; their saving is left to a later
  release with a clock tree that hangs them beside their macros' gates.
- The ID is unchanged (0x4F520101), so software cannot tell release 2.0 from
  release 1.3 by reading it.
- On r13's RTL two mutants of the new draw survived, because the command's
  prover could not model the skid array; on the RTL of r14 one was proved
  equivalent and the other set aside by rule, and 30 of 30 are caught.

10 Record and release runs
==========================

The record run (``make signoff SIGNOFF_RECORD=1``, four jobs) ran on the
r13 layout of commit 41f7355 for 3 hours 20 minutes and ended in SIGNOFF
FAIL: 28 checks passed (power, goals, slack, clocks, IR, DRC, LVS, faults 19
of 19, mutants, bench, gatesim and the rest), and the rtl check could not
read the RTL.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 512 s
         error run: read_slang: these cells are in no Liberty file and no
         [[macro]]: $mem_v2

The skid slots of each port were one unpacked array. Release 2.0 writes
its third element on the gated clock, in a process of its own, and a reader
that maps the array to a memory can then no longer turn it into flops: it
has writes on two clocks. Synthesis, the bench and the census read it as
flops, so only this check saw it. The third slot is now a register of its
own (``last_word``), which changes no function. The proof against release
1.3 pairs it with the third element of release 1.3's array by name. The
figures of the record run are not committed in ``runs/signoff.csv``, which
still holds r12's, since the layout is built again from the changed RTL.

No release run was made on r13. The clocks check's audit of the port
registers took 66 minutes a mode in this four-job run (45 in r12's); with
eight jobs the whole record run of r15 took 64 minutes and its release run
73 (sections 12 and 13).

11 r14, the layout of the split skid register
=============================================

r14 is built by the same flow from the RTL of commit 464bbd1, whose third
skid slot is a register of its own. Synthesis gives the same 57,658 cells
and 22,316.9 um2 under new register names, so the placer takes them in
another order, and the layout differs. It left routing with 2.5 ps of setup
in mode_a at SS on the banks' read-select flops, which the ECO stage's 5 ps
margin took only to 6.0 ps. The stage now repairs setup to 15 ps in up to
three rounds a mode (commit 2d09151): 20.9 ps of setup and 8.0 ps of hold
on the router's extraction after the ECO stage.

The sign-off command's rtl and equiv checks pass on r14 (6 of 6 each), and
so does every project check, as listed below against r13. A partial
sign-off run (rtl, equiv, slack, electrical, power) found slack met in every
mode with a worst setup of +5.5 ps in mode_a at SS, on a 256x128 macro's
read data (``g_bank[3]``'s ``rd_out[52]`` to ``u_rob.data_word[52]``), and
+5.3 ps of hold at FF. That is less setup than r12's +10.2 ps: the router's
extraction, which the ECO stage repairs on, gave this path 20.9 ps. The
electrical check failed on three pins in every mode and corner, the inputs
of two buffers that the ECO stage's setup repair added, with up to 364 ps
of transition against 320 ps.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 633 s
         fail slew/mode_a/SS: 3 pins over; worst rebuffer20020/A 0.3641 ns
         (at most 0.32), rebuffer20000/A 0.3545 ns (at most 0.32)

Both are open for r14: the macro read path is to be repaired on the sign-off
command's extraction, as the metal change stage of release 1.3 judged its
timing, and the two buffers' inputs by the ECO stage's slew repair after its
last routing.

======================================  ==================  ==================
Figure                                  r13                 r14
======================================  ==================  ==================
cells in the layout                     68,634              68,883
ck_core skew, SS and FF                 55.6, 37.7 ps       57.7, 44.1 ps
insertion, SS and FF                    325.6, 212.9 ps     311.7, 203.8 ps
clock transition, SS                    59.2 ps             60.9 ps
mode A/B difference, SS and FF          0.7, 0.6 ps         0.7, 0.6 ps
SLVT share                              6.5%                8.9%
hold buffers                            2,030               2,274
global-route overflow                   0 short (277)       0 short (240)
scan chains, flops                      32, 12,880          32, 12,880
gate enables, clock switch, reset,      pass                pass
pin order, IR source points
worst setup, SS (mode_a), sign-off      +35.4 ps            +5.5 ps
worst hold, FF, sign-off                +5.3 ps             +5.3 ps
electrical, sign-off                    19 of 19            10 of 19 (3 pins)
======================================  ==================  ==================


12 r15, the release 2.0 layout
==============================

r15 is r14's routed layout (the same synthesis, placement, tree and routing)
with the ECO stage of commit 70bae74. Two causes lay behind r14's misses.

- The ECO stage timed its rounds on the router's own extraction. With the
  same rules file and per-cut resistances it read the routed layout more
  kindly than the sign-off command's extraction (OpenRCX): 20.9 against
  5.7 ps on the macro read path above, and slews of 350, 264 and 362 ps
  against 364, 355 and 350 ps at the ends of three long wires. The nets'
  total resistance and capacitance agreed within 5%; their distribution
  along the wire did not.
- The three long wires, about 230 um each, run from a BUFx12f at the west
  end of the macro row to two setup-repair inverters beside
  ``u_rob.data_word``. The stage's ``repair_design`` does not cut a routed
  net for length, so nothing mended them.

The stage now writes a DEF each round, extracts it in OpenROAD exactly as
the sign-off command does (``flow/extract.tcl``; on r14 its SPEF equals the
command's byte for byte after the header) and times on that SPEF. Each
signal pin whose slew comes within 10% of its limit starts a round and gets
a BUFx12f repeater halfway along its wire (before the load pin, or after the
driver for an output pin). The first trial stopped with an error where no
slew table could be read, and the second where a pin on the list was a
driver's output; both are handled in the script.

.. code-block:: text

   mode_a routed           setup slow  -0.7 ps  hold fast -14.4 ps
   mode_a round 1: 2 setup ends under 15 ps, 835 hold ends under 8 ps,
                   6 pins within 10% of their slew limit (6 repeaters)
   mode_a round 2: 4 setup ends, 5 hold ends, 3 pins (hold-buffer outputs)
   mode_a round 3: 0 setup ends, 1 hold end, 1 pin
   mode_a after round 3    setup slow  15.5 ps  hold fast   8.0 ps
   mode_b: 20 hold ends, 2 rounds; shift: 1 hold end, 1 round

The routed layout before the stage had -0.7 ps on the sign-off extraction,
where the router's extraction had read +2.5 ps.

Whole sign-off run
------------------

``make signoff SIGNOFF_RECORD=1`` on commit a47d727, eight jobs, 64
minutes for the command, the project checks, the package and the proof
against release 1.3: **SIGNOFF PASS**, 29 checks passed, not applicable
frozen (nothing frozen), antenna (the kit has no rules), rebuilt (listed),
levels (no netlist) and record (written, not compared). Its figures are in
``runs/signoff.csv``. ``make project-checks``, ``check-clock-tree-signoff``,
``check-package-sdc`` (and its two bad copies), ``equiv-release`` and
``equiv-release-bad`` passed in the same run.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1143 s
   PASS  electrical   19 of 19 items passed, 1140 s
   PASS  power        5 of 5 items passed, 1343 s
   PASS  ir           2 of 2 items passed, 1510 s
   PASS  clocks       ... 2381 s
   PASS  faults       19 of 19 items passed, 1227 s
   figures: ... power_mw=89.529 period_ns=1 setup_slack_ns=0.024304
            hold_slack_ns=0.008042 ...
   SIGNOFF PASS emuwren_ord: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

Targets against r12
-------------------

======================================  ==================  ==================
Figure                                  r12                 r15
======================================  ==================  ==================
synthesized cells (sign-off count)      57,680              57,642
cells in the layout                     68,801              68,977
worst setup, SS (mode_a)                +10.2 ps            +24.3 ps
worst setup, SS (mode_b, shift)         +193.6, +404.6 ps   +178.3, +409.1 ps
worst hold, FF (every mode)             +5.2 ps             +8.0 ps
ck_core skew, SS and FF                 44.5, 35.3 ps       57.8, 44.1 ps
insertion, SS and FF                    313.6 ps            311.8, 203.8 ps
clock transition, SS                    65.9 ps             60.6 ps
mode A/B difference, SS and FF          0.7, 0.6 ps         0.7, 0.6 ps
power on the workload, TT               110.0 mW            89.5 mW
IR drop, VDD and VSS                    1.66%, 1.64%        1.23%, 1.18%
SLVT share                              7.0%                8.9%
hold buffers                            1,847               2,353
global-route overflow                   n/r                 0 short (240 over adjusted)
router markers                          0                   0
scan chains, flops                      32, 12,880          32, 12,880
spare cells                             600                 630
bench: release rate, latency            2.00, 10 edges      2.00, 10 edges
coverage, lines and branches            99.3%, 99.0%        99.3%, 99.0%
mutants, all and control                30 of 30, 19 of 20  30 of 30, 19 of 20
======================================  ==================  ==================

The sign-off command's own clocks check gives 50.2 ps of skew at SS, and
``check-clock-tree-signoff`` 55.3 ps on its parasitics (57.8 ps on the
router's). The worst slack of each class in mode_a is listed below
(``scripts/slack_by_class.py`` on the run's timing tables; "gated in 2.0"
with the macros, their gates and the third skid slots as the changed class).

==================  =====  =====  ======  ======  ==================================================================
mode_a              r12    r15    r12     r15     worst path of r15 at SS (setup) or FF (hold)
class               setup  setup  hold    hold
                    SS     SS     FF      FF
==================  =====  =====  ======  ======  ==================================================================
gated in 2.0        \-     28.3   \-      8.1     setup ``rp2_valid`` to ``g_port[2].u_port.last_word[122]``;
                                                  hold ``g_bank[2]``'s ``request_word[4]`` to its 256x128
                                                  ``wd_in[4]``
ORDER_CTRL          10.2   84.4   11.2    20.0    ``u_rob.commit_seq[7]`` to ``u_rob.xfer_word[256]``
switch              356.6  356.9  11.7    12.0    ``u_g5_grant_sync.q`` to ``u_g5_ack_sync.first``
release ready       127.8  131.7  33.0    21.6    ``rel1_ready`` to ``u_egress.egress_room``
acknowledges        30.6   75.0   9.7     8.7     ``u_egress.ack_data[15]`` to ``u_visibility.apply_amount[6]``
ingress ports       29.3   47.5   8.1     8.0     ``rp3_valid`` to ``g_port[3].u_port.slot_word[1][3]``
reorder-buffer      82.7   54.7   5.2     8.1     ``u_rob.launch_seq[1]`` to bank 6's 256x128 ``addr_in[2]``
writes
reorder-buffer      19.7   24.3   7.6     8.1     ``u_rob.launch_seq[1]`` to ``u_rob.g_bank[5].u_bank.selected[1]``
reads
pick and column     19.4   42.6   6.7     8.1     ``u_window.g_entry[20].word[143]`` to ``u_window.write_group[7]``
clear
other               111.8  272.8  6.7     9.6     ``u_egress.skid_valid[0]`` to ``u_egress.g_lane[1].port_q[137]``
==================  =====  =====  ======  ======  ==================================================================

The worst setup, +24.3 ps, is a bank's read-select flop fed by the
launch sequence; the macro read path of r14 (``g_bank[3]``'s ``rd_out[52]``
to ``u_rob.data_word[52]``) now has +57.0 ps. Lane 1's read data bit 0
(``xfer_word[256]``), the worst path since release 1.2, has +84.4 ps. The
worst hold, +8.0 ps, is a scan hop between two ingress ports.

Power by class on the workload at TT (``scripts/power_split.py`` on the
run's power check):

====================  ========  ========  ========  ==========
Class                 r12       r13       r15       r15 - r12
====================  ========  ========  ========  ==========
SRAM macros           79.9 mW   59.4 mW   59.4 mW   -20.5 mW
flops                 12.5 mW   11.8 mW   11.8 mW   -0.7 mW
combinational cells   12.6 mW   12.9 mW   12.8 mW   +0.2 mW
clock tree            5.0 mW    4.6 mW    5.5 mW    +0.5 mW
total                 110.0 mW  88.7 mW   89.5 mW   -20.5 mW
leakage (included)    2.15 mW   2.15 mW   2.17 mW
====================  ========  ========  ========  ==========

The tree of r14 and r15 has 445 leaf buffers (4.04 mW) against 364 in r12,
from the placement of the new register names: that is the 0.9 mW by which
r15 exceeds r13. The budget becomes the measured 89.5 mW plus 2%,
91.3 mW (specification, section 11.1).

Pictures of r15: ``runs/placement_r15.png`` (placement by unit, gates
framed), ``runs/routed_r15.png``, ``runs/congestion_r15.png`` and
``runs/spares_r15.png``, drawn by ``make pictures`` and reduced with
ImageMagick.

13 Release run
==============

``make signoff SIGNOFF_RELEASE=1`` ran once, uninterrupted, on a clean clone
of commit a368061 (the layout of a47d727 with r15's ``runs/signoff.csv``),
with an empty build folder, the locked limits beside it and an empty HOME,
eight jobs. It built the layout from rtl/ (its final DEF equals r15's byte
for byte), ran the whole sign-off command and then the project checks, the
clock tree on the sign-off parasitics, the package and its constraints
check, and the proof against release 1.3 with its three planted errors. It
exited 0 after 4,399 s.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   N/A   levels       no macro is a hardened block
   PASS  goals        4 of 4 items passed
   PASS  faults       19 of 19 items passed
   PASS  record       17 of 17 items passed
   figures: bench_unblocked_latency_cycles=10 bench_release_per_cycle=2
            synth_cells=57642 die_area_um2=46147 core_area_um2=44113
            cell_area_um2=10469 wire_length_um=9.025e+05 power_mw=89.529
            period_ns=1 setup_slack_ns=0.024304 hold_slack_ns=0.008042
            timed_endpoints=95841 exceptions=15 excepted_endpoints=26
            max_delays_ns=0.5
   SIGNOFF PASS emuwren_ord: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

The command refuses ``--release`` and ``--record`` in one run ("CI and
releases compare figures with the record; write it in a run of your own"),
so the record run of section 12 came first, on a47d727, and the release run
on the commit that holds its figures.
