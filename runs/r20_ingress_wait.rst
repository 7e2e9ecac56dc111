.. ============================================================================
.. r20_ingress_wait.rst : bank wait removed, due-edge drain, new layout
.. ============================================================================

==============================================================
r20 Ingress without the bank wait, and the due-edge drain
==============================================================

1 Runs
======

r20 is the layout of the RTL of commit 14774bd, built from rtl/ in one flow
by the flow of commit dbbe710. Two trial layouts of the same RTL came first
(section 4). r19 (RTL of 40f6b89) is the comparison, and r17 (release 2.1)
the floor. The sign-off command was run on commit 977760a and as a whole
run on commit 871f1dc (section 5).

2 Root ports stopped by the bank wait
=====================================

In the RTL of 40f6b89 a port head 8 to 69 ahead of the commit pointer waited
while the header eight before it, the previous one of its bank, had not been
taken. Emuwren-ORD interface, Sequence order, stores every header 0 to 2,047
ahead of the head. Four new runs (commit 14a7cc0) fail on that RTL in
Verilator::

   ingress_gap: 23 of 60 headers taken at ingress within 34 cycles
     (rpN_valid 1110, rpN_ready 0001), first missing seq 0x02a
   ingress_gap_switch: rp1_valid still high, the group cannot be quiesced
     for the switch
   ingress_two_valids: 6 of 16 headers taken at ingress within 16 cycles
     (rpN_valid 1100, rpN_ready 0011)
   ingress_backlog: rp0 held seq 0x12e ... for over 32 edges with 91
     headers in the block (72 stalls, worst wait 119 edges)

ingress_backlog fails the RTL of 40f6b89 in its bench entry and alone with
seeds 2 to 5, but passes alone with seed 1, so its power rests on the
stimulus that the entry gives it. ingress_gap allows 34 cycles and the RTL on
main takes 30.

The waited-for header had not reached any port, sat behind a valid that its
root port did not raise, or had been taken 62 or more ahead of the pointer
and so set no bit of the map. The wait, the map and the heads' distances to
the arbiter are gone.

The wait existed because a younger header of a port that runs ahead closed
its bank for three cycles in front of an older one arriving a cycle later
(run record r18). Without it, and with the bank still closed while its
request flop or a lane register held a word, latency_two_ports failed at 13
edges, as in r18's first trial. The bank now stays open while it holds one
word, and a full request flop with a word behind it in a lane register is
written in that cycle, the drain launching no read of that bank then. That
trial passed the ingress runs but latency_two_ports took 16 edges: each such
forced write cost the drain a cycle, and at two headers a cycle in and out
the cycle was never made up. The reorder buffer now tells the arbiter which
banks a read of a stored word may take in the next cycle (launch pointer
plus 0 to 3, written bit set), and those banks take no second write
(Emuwren-ORD specification, section 3.2). The forced write remains for the
case after a retry, and the bank's assertion ``request_not_overwritten``
guards the request flop.

All twelve bench entries on the RTL and testbench of commit 14a7cc0 plus the
checker of section 3, Verilator, seed 1:

=========================================  ==============================
Entry                                      Result
=========================================  ==============================
workload                                   PASS, worst 10, 5,753 measured,
                                           2.0000 a cycle
ordering_stalls, order_random              PASS, worst 11, 132 measured
flags_messages                             PASS, worst 10, 71 measured
ack_withheld                               PASS, worst 10, 1,456 measured
config_remap, order_ctrl                   PASS, worst 11, 695 measured
reorder_wrap, latency_ports                PASS, worst 11, 1,852 measured
window_full, latency_claimed_pairs         PASS, worst 10, 1,994 measured
completion_chain, latency_two_ports        PASS, worst 12, 1,842 measured
mode_switch                                PASS, worst 11, 1,280 measured
resets                                     PASS, worst 11, 182 measured
reset_random                               PASS, worst 11, 48 measured
range_underflow and the ingress runs       PASS, worst 11, 208 measured
=========================================  ==============================

The ingress runs take 60 headers in 30 cycles, 12 in 13 cycles and 16 in 5
cycles, and the longest wait of an offered in-range header in
ingress_backlog is 8 edges. One header of latency_two_ports (seq 0x25a, port
1, mode B) takes 12 edges, the bound. A younger header of bank 0 on port 3
(0x260) took the bank one cycle before 0x258 reached the front of port 1,
the drain's coming read of 0x250 then kept the bank closed for two cycles,
and 0x25a waited behind 0x258 in its port. Arbitration
and bank conflicts may add two edges (Emuwren-ORD interface, Latency and
throughput). The port-1-or-3 streams measure fewer headers than on r19
(1,842 against 3,456 in that entry), since the ports now take headers that
the wait used to hold back, and more of them reach the block early enough to
fail the rate item.

Faults: ``latency_bank_previous`` no longer applies and is replaced by
``latency_bank_closed`` (the old closure), ``latency_bank_read_soon`` (a
second write into a bank about to be read, the 16-edge trial) and
``bank_read_over_write`` (the read not held for the forced write). In
Verilator the first two fail the bench (latency_two_ports at 13 and 16
edges). No bench entry caught the third, since the forced write occurs only
after a retry: a directed run, bank_forced_write (commit bee0350), offers a GROUP_MAP write, the header after it and two
younger headers of that header's bank together at offsets 0 to 15 cycles
after the map write, so that the re-read behind the map write meets a full
request flop with a second word behind it. With the fault the bank's
assertion fails and, with assertions off, nine headers are never released::

   BENCH ERROR run bank_forced_write, edge 10622, 11137.000 ns: traffic did
     not drain within 2000 cycles

The forced write occurs at one offset in each of its two lead counts, so a
change of the map commit's latency by more than six cycles would let the run
pass without reaching it; nothing at the ports shows that it was reached.

3 Due-edge drain
================

Emuwren-ORD interface, Latency and throughput, now says how the due-edge
drain treats a header held in the window: one that fails only the
wait-for-older, flag-count or held-write items is loaded in its turn and
again at the edge at which it reached the release register, and one held by
the group map, the readys or the window limit loads only from that edge. The
checker applies it (commit f5c36ab). On the RTL of 40f6b89, seed 1, the
measured headers rose in config_remap,order_ctrl from 655 to 693 and in
flags_messages from 59 to 71, with the worst latency unchanged, and seeds 2
to 21 of every entry passed with a worst of 11 edges. ordering_stalls,order_random
still measures 139 of 10,152: a diagnostic build (not kept) found that 9,698
of the 10,115 headers it judges see a release ready low, an open GROUP_MAP
completion or the window at its limit, and only 2 are held by the due item
alone. The small count comes from the run's input, not from the drain.

4 Layout
========

The first layout of this RTL missed the clock transition limit: two SRAM
clock gates at 83.8 and 90.6 ps at SS, each on a leaf net with four SRAM
gates, whose drivers the ECO stage could not strengthen further. A gate whose
leaf net already clocks two SRAM gates now starts a level higher behind a
feeder, as a gate with a long climb does. The second trial started the ECO
stage at -44.7 ps of setup: the post-tree hook had taken 38 data buffers of
the tree's masters (16 in r19) for tree cells and put long-net repeaters,
typed as clock nets, before their far loads. A tree cell must now drive a
clock net (commit dbbe710): 25 long tree nets and 37 repeaters, against 52
and 64. The ECO stage then ended each mode after three rounds::

   mode_a after round 3  setup slow 25.1 ps  hold slow 23.5 ps  setup fast 239.9 ps  hold fast 8.1 ps
   mode_b after round 3  setup slow 178.4 ps hold slow 23.5 ps  setup fast 354.9 ps  hold fast 8.1 ps
   shift after round 3   setup slow 414.4 ps hold slow 23.5 ps  setup fast 455.5 ps  hold fast 8.1 ps

The figures of r20 against r19 are listed below (sign-off extraction for
slack, the router's for the clock tree unless marked).

============================  ===============  ===============
Figure                        r19              r20
============================  ===============  ===============
synthesized cells (flow)      58,981           57,603
standard-cell area            8,370.9 um2      8,266.8 um2
arbiter cells                 1,770            1,059
setup, worst (mode_a, SS)     +29.2 ps         +25.5 ps
hold, worst (FF)              +8.1 ps          +8.1 ps
lane 1 read bits 0 and 1      +73.8, +131.7    +81.5, +129.7
hold buffers                  2,388            2,216
SLVT share                    8.9%             10.2%
skew, SS                      66.3 ps          56.9 ps
insertion, SS                 330.2 ps         319.9 ps
clock transition, SS          66.8 ps          77.7 ps
clock transition, SS, sign-   65.4 ps          78.9 ps
off extraction
IR drop, VDD and VSS          1.29%, 1.25%     1.37%, 1.22%
global route overflow         n/r              209 tracks, 0 short
============================  ===============  ===============

The standard-cell area is now 0.34% below release 1.3's synthesis (8,294.6
um2), since the map of taken sequence numbers and its selects are gone. The
worst setup path is new: from ``u_rob.launch_seq[0]`` through the banks that
a read may take in the next cycle, the arbiter's bank closure and pick, into
the skid of port 3 (``g_port[3].u_port.last_word[143]``), at the ECO stage's
margin of 25 ps. The clock transition at SS is 11 ps worse than r19's, at
``clkbuf_leaf_55__2695_/A``, a leaf input 40 um west of its BUFx16f driver
``clkbuf_6_1__f__2695_``, whose net carries eleven leaves and two SRAM gates.
It is within the limit of 80 ps but above the 75 ps that the tree is built
to, and the ECO stage lists the driver as already the strongest tree buffer.
The flow has no step that splits such a net. The SLVT share rose by 1.3
points, within its limit of 25%, and its cause was not traced. Hold buffers
fell by 172.

5 Sign-off run
==============

``make signoff SIGNOFF_RECORD=1`` was started on commit dbbe710, eight
jobs. Every check up to the faults check passed (lock, size, placement,
structure, design, grid, crossings, lvs, electrical, parasitics, corners,
slack 54/54, rtl, macros, routing, power, bench 17/17, ir, coverage,
gatesim 24/24, drc, mutants, exceptions, clocks, constrained, sdc, goals).
The run was stopped in its faults check when the directed run
bank_forced_write was added for the fault that no entry caught (section 2);
its 12 judged faults were each caught. The project checks were then run on
their own on the same layout (``make -k project-checks
check-clock-tree-signoff views check-package-sdc check-package-sdc-bad``, 4.5
minutes) and all passed: clock tree on the router's extraction (skew 56.9 ps,
insertion 319.9 ps, transition 77.7 ps at SS) and on the sign-off one (56.8,
321.6 and 78.9 ps), mode difference 0.7 ps, SLVT 10.2% of 68,357 cells,
utilization 55.6%, 2,216 hold buffers, scan shift of 32 chains and 12,876
flops, reset in both modes, the clock switch on the RTL and routed at SS
and FF, 1,088 port bits in the pin order and its two planted swaps, the
power sources, the enables of 60 clock gates in every mode at SS and FF and
their planted failure, the revision cells and their three planted changes,
the hand-off views and the package constraints with their two broken
copies.

The sign-off command was then run on commit 977760a (``signoff run
signoff/emuwren_ord.toml -D build=build -j 12 --out build/signoff/emuwren_ord
--record``)::

   PASS  lock, size, design, structure, placement, grid, equiv, crossings,
         lvs, electrical 19/19, parasitics, slack 54/54, corners, rtl,
         macros, routing, coverage, bench 17/17, gatesim 24/24, drc, power,
         mutants, ir, exceptions, clocks 15/15, constrained, sdc 31/31, goals
   N/A   levels

Worst slack from its reports: setup +25.5 ps (mode_a, SS), hold +8.1 ps
(FF); lane 1 read bits 0 and 1 +81.5 and +129.7 ps at SS; IR drop 9.59 mV
(1.37%) on VDD and 8.51 mV (1.22%) on VSS. The bench printed a release rate
of 2.0000 a cycle and unblocked latencies of 10 (four entries), 11 (seven)
and 12 (one). The mutants check keeps survivor 93 as before.

In the faults check, twelve fault builds ran at once, each compile of up to
4.6 GB, and the kernel killed the run for lack of memory after the first 12
faults had been judged (each caught, all of the ORDER_CTRL group). The run
wrote no report.json, so ``runs/signoff.csv`` keeps r19's figures, and the
command's power and cell figures of r20 are not known. The faults check
stays in ``signoff/pending``.

The eight faults that the run had not reached and that this change concerns
(latency_pick_by_port, latency_bank_closed, latency_bank_read_soon,
latency_claimed_pair, bank_read_over_write, pair_lock_lane1_write,
pair_limit_lane1_old, pair_status_lane1_ignored) were then judged by the
faults check alone, eight jobs, with a configuration in build/ that lists
only those eight and is otherwise the project's::

   PASS  faults       8 of 8 items passed, 1882 s
   SIGNOFF PARTIAL emuwren_ord_faults8 (not signed off): 1 passed

The other ten faults (ORDER_CTRL LOCK reads and writes, STRICT_IDO, the ID
and revision cells) were caught in r19's record run and were not judged on
this bench.

A whole run was then made on commit 871f1dc, eight jobs (``signoff run
signoff/emuwren_ord.toml -D build=build -j 8 --out build/signoff/emuwren_ord
--record``, started 06:49, ended 10:30)::

   PASS  lock, size, structure, placement, design, crossings, equiv, lvs,
         grid, parasitics, electrical 19/19, slack 54/54, corners 14/14,
         rtl, macros, power, ir, routing, bench 17/17, coverage,
         gatesim 24/24, drc, mutants, exceptions, clocks 15/15,
         constrained 26/26, sdc 31/31, goals
   N/A   rebuilt, frozen, antenna, levels, record
   FAIL  faults       30 of 31 items passed, 7499 s
           fail pending/*: nothing fails under the pending row
           emuwren_ord:faults: remove the row
   SIGNOFF FAIL emuwren_ord (not signed off): 28 passed; failed: faults

Each of the 30 faults failed the bench (caught), and the clean copy of the
bench passed 17 of 17. The one failed item is the pending row of the faults
check, which the command fails once nothing fails under it; the row was then
removed. The run wrote its figures to ``runs/signoff.csv``: synthesized
cells 57,587, cell area 10,393.2 um2, wire length 911,050 um, power
88.82 mW, setup +25.5 ps, hold +8.1 ps, 95,813 timed endpoints. Power by
class (``make power-split POWER_RUN=build/signoff/emuwren_ord``): SRAMs
59.40 mW, flops 11.65 mW, combinational cells 12.97 mW, clock tree 4.80 mW,
of which leakage 2.18 mW; within the budget of 91.3 mW. The faults check
took 2 h 5 min, each fault's bench on one job for 22 to 26 minutes. No
whole run has been made since the row was removed, so no run has printed
SIGNOFF PASS on r20.

6 Not run
=========

- Release 2.1 and the RTL of 40f6b89 were run in Verilator only, on the
  runs named above.
- The proofs against release 2.0 do not apply to this RTL and were not run.
- The message model was not run on this RTL, since the change is below its
  level (ingress arbiter and bank writes).
- The first sign-off run of this layout (``make signoff SIGNOFF_RECORD=1``
  on commit dbbe710) passed every check before the faults check and was
  stopped in it, when bank_forced_write was added; its project checks were
  run on their own on the same layout (section 5).
- Seeds other than 1 were run only on the RTL of 40f6b89, for the checker
  change.
- No whole sign-off run has been made with the faults check's pending row
  removed (about 3 h 40 min on eight jobs).
