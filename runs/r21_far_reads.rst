.. ============================================================================
.. r21_far_reads.rst : speculative reads past a full request flop
.. ============================================================================

==============================================================
r21 Speculative reads past a full request flop
==============================================================

1 Runs
======

r21 is the layout of the RTL of commit 2fa8a80, built from rtl/ in one flow
by the flow of commit dbbe710, which r20 used as well. It carries the drain
change of section 2 together with the latency and ingress changes that r20
laid out. r20 (RTL of 14774bd) is the comparison. The sign-off command was
run on the layout as a whole run on commit 8bf7826 (section 4).

2 Drain stall behind far-written headers
========================================

The drain's bitmap of written entries covers the commit pointer to the
pointer plus 63, so a header written 64 or more ahead of the pointer is read
speculatively when the drain reaches it. In the RTL of 14774bd a speculative
read was launched only while its bank's request flop was empty. When one
port wrote headers eight sequence numbers behind the drain, the request
flop of the bank that lane 1 was about to read held the word eight ahead of
that read in every cycle, so lane 1 launched nothing and the drain moved one
header a cycle until it passed the far-written headers. Unblocked headers
behind them took 13 and 14 edges.

A read can miss only when its own word has not reached the macro, that is
while the word sits in a lane register or in the bank's request flop. Each
bank now compares the sequence number in its request flop with the one that
the drain reads there (row and lap of the launch pointer, or of the next row
for a bank before the launch pointer's), and only that match holds a
speculative read back. A request flop that holds another word is written in
the cycle after the read. The head's own write cannot starve, because the
reads in flight reach at most five sequence numbers past the commit pointer
and so never meet the head's bank with another number (Emuwren-ORD
specification, section 3.4).

The directed run latency_far_writes (commit 8bf7826) offers this input in
mode A and mode B: port 3 holds 0 to 99 back while port 1 sends 100 to 107,
then port 3 sends 0 to 167 one a cycle, so that from 108 on it writes eight
numbers behind the drain. It requires 100 to 107 to leave two a cycle behind
99 and holds 0 to 99 and 114 to 167 to 10 edges, since each of them is taken
alone by one port and alone in its bank. It shares the completion_chain
simulation, so the bench's unblocked latency figure includes it.

The run alone in Verilator, seed 1, on the RTL of 14774bd and of 2fa8a80::

   14774bd  NOTE eight headers written far ahead, then one port in mode A: 99 took
              10 edges, 100 and 107 left 1 and 8 edges after it, 114 took 14 edges
            FIGURE unblocked_latency_cycles 14
            BENCH FAIL
   2fa8a80  NOTE ... in mode A: 99 took 10 edges, 100 and 107 left 0 and 4 edges
              after it, 114 took 10 edges
            NOTE ... in mode B: the same
            FIGURE unblocked_latency_cycles 10
            BENCH PASS

The fault ``latency_far_read`` puts back the read rule of 14774bd on the RTL
on main, and the run fails with it in the same way (114 at 14 edges, seq
0x092 to 0x095 at 13 and 14 edges, 100 to 107 one a cycle).

All twelve bench entries on the RTL and testbench of commit 8bf7826,
Verilator, seed 1, pass:

=========================================  ==============================
Entry                                      Result
=========================================  ==============================
workload                                   PASS, worst 10, 2.0000 a cycle
ordering_stalls, order_random              PASS, worst 11
flags_messages                             PASS, worst 10
ack_withheld                               PASS, worst 10
config_remap, order_ctrl                   PASS, worst 11
reorder_wrap, latency_ports                PASS, worst 11
window_full, latency_claimed_pairs,        PASS, worst 10
bank_forced_write
completion_chain, latency_two_ports,       PASS, worst 12
latency_far_writes
mode_switch                                PASS, worst 11
resets                                     PASS, worst 11
reset_random                               PASS, worst 11
range_underflow and the ingress runs       PASS, worst 11
=========================================  ==============================

A random variant, runs of 8 to 120 consecutive numbers on two or three
ports, was tried as well. It left 24 or 25 of 900 headers unblocked, under
the 5% share that the latency runs ask for, and is not in the bench.

3 Layout
========

The flow and its settings are those of r20. The ECO stage ended each mode
after three rounds::

   mode_a after round 3  setup slow 30.7 ps  hold slow 24.3 ps  setup fast 242.4 ps  hold fast 8.2 ps
   mode_b after round 3  setup slow 210.4 ps hold slow 24.3 ps  setup fast 356.9 ps  hold fast 8.1 ps
   shift after round 3   setup slow 403.1 ps hold slow 24.3 ps  setup fast 451.6 ps  hold fast 8.2 ps

The figures of r21 against r20 are listed below (sign-off extraction for
slack, the router's for the clock tree unless marked).

============================  ===============  ===============
Figure                        r20              r21
============================  ===============  ===============
synthesized cells (flow)      57,603           57,971
standard-cell area            8,266.8 um2      8,260.5 um2
arbiter cells                 1,059            1,048
setup, worst (mode_a, SS)     +25.5 ps         +30.8 ps
hold, worst (FF)              +8.1 ps          +8.2 ps
lane 1 read bits 0 and 1      +81.5, +129.7    +164.3, +208.9
hold buffers                  2,216            2,174
SLVT share                    10.2%            8.6%
skew, SS                      56.9 ps          72.6 ps
insertion, SS                 319.9 ps         333.4 ps
clock transition, SS          77.7 ps          71.8 ps
IR drop, VDD and VSS          1.37%, 1.22%     1.28%, 1.19%
global route overflow         209 tracks,      236 tracks,
                              0 short          0 short
============================  ===============  ===============

The worst setup path moved from the arbiter's bank closure to the window's
pick (``u_window.g_entry[30].attr[2]`` to ``u_window.write_pick[1]``). The
launch path that the new compare lengthens, from ``u_rob.launch_seq[2]``
through the read selects to the macros' enable and address pins, has +46.7
ps at worst (``u_rob.g_bank[4].u_bank.u_high.u_macro/ce_in``). The skew at SS rose by 15.7 ps and the
insertion by 13.5 ps, both within their limits of 80 and 350 ps and the
insertion within the 335 ps that the tree is built to. The clock transition
at SS is 71.8 ps on the router's extraction and 76.0 ps on the sign-off one
(77.7 and 78.9 ps in r20), at ``clkbuf_repeat_3/A``, whose driver
``clkbuf_leaf_1__2695_`` the ECO stage lists as already the strongest tree
buffer. The cause of the skew and insertion rise was not traced.

4 Sign-off run
==============

The sign-off command's layout checks were first run on their own on r21
(``--only`` with every check that does not simulate the bench, six jobs)::

   SIGNOFF PARTIAL emuwren_ord (not signed off): 22 passed

The project checks (``make project-checks``) passed on the same layout.

A whole run was then made on commit 8bf7826, eight jobs (``signoff run
signoff/emuwren_ord.toml -D build=build -j 8 --out build/signoff/emuwren_ord
--record``, started 18:31, ended 21:13)::

   PASS  lock, size, structure, placement, design, grid, equiv, crossings,
         lvs, parasitics, electrical 19/19, slack 54/54, corners 14/14, rtl,
         macros, bench 17/17, coverage, routing, power, gatesim 24/24, ir,
         drc, mutants, clocks 15/15, constrained 26/26, exceptions,
         sdc 31/31, goals 4/4
   N/A   frozen, antenna, rebuilt, levels, record
   ERROR faults       30 of 31 items passed, 6057 s
           error bank_read_over_write: patch exited with 1: 1 out of 1 hunk
           FAILED
   SIGNOFF FAIL emuwren_ord (not signed off): 28 passed; failed: faults

The bench passed 17 of 17 with a release rate of 2.0000 a cycle and a worst
unblocked latency of 12 edges (the header of latency_two_ports in mode B of
run record r20, section 2); latency_far_writes measured 10 edges in both
modes. Coverage is 99.3% of lines and 99.0% of branches, and the mutants
check caught 30 of 30 and 19 of 20 in control logic (survivor 93). The
faults check caught 30 faults, latency_far_read among them (seq 0xe32 at 14
edges). The patch of ``bank_read_over_write`` no longer applied, because
the line it changes now names ``request_read`` in place of ``bank_busy``;
the patch was made again against the RTL on main, and every fault patch was
then seen to apply. The faults check of that fault alone, from a copy of the
configuration in build/ that lists only it, caught it::

   PASS  faults       1 of 1 items passed, 2104 s
     caught by bench:run/test=ordering_stalls,order_random: %Error:
     ord_rob_bank.sv:170: Assertion failed in
     emuwren_ord_tb.dut.u_rob.g_bank[2].u_bank.request_not_overwritten The run wrote its figures to ``runs/signoff.csv``
(synthesized cells 57,955, cell area 10,424.6 um2, wire length 908,868 um,
power 88.67 mW, setup +30.8 ps, hold +8.2 ps, 95,813 timed endpoints).

The project's clock tree check on the sign-off extraction of that run
(``make check-clock-tree-signoff``) passed with skew 73.6 ps, insertion
334.6 ps and clock transition 76.0 ps at SS. The hand-off package and its
constraints check (``make views check-package-sdc check-package-sdc-bad``)
passed, the broken copies failing as intended. The clock-gate assertions,
the equivalence of the placed netlist with the RTL, the floorplan check and
the revision cells on the placed DEF, the parts of ``make ci`` outside the
sign-off command, passed on the same build.

5 Not run
=========

- The RTL of 14774bd was run in Verilator only, on latency_far_writes and
  its bench entry.
- The message model and the reference model were not run on this RTL; the
  change is below the message model's level (the drain's read launch).
- The proofs against release 2.0 do not apply to this RTL and were not run.
- latency_far_writes was run with seed 1 alone. It holds 0 to 99 and 114 to
  167 to 10 edges, so a later change that lets a bank conflict add an edge
  there would fail it though the interface allows 12.
- The random input of runs on two or three ports was tried and not kept
  (section 2), so no random run of the bench shows the stall of 14774bd,
  in which unblocked headers took 13 and 14 edges behind a backlog of
  headers written far ahead of the pointer.
- No whole sign-off run has been made with the remade patch of
  ``bank_read_over_write``.
