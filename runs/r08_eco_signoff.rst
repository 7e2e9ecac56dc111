.. ============================================================================
.. r08_eco_signoff.rst : port buffers, ECO stage and the whole sign-off run
.. ============================================================================

=====================================================
r08 Buffered clock pins, ECO stage, whole sign-off run
=====================================================

1 Run
=====

r08 is the ORFS flow at commit 4e4c8d4 (clock pins and scan outputs
buffered) followed by the ECO stage of commit 3187cea, judged by a whole
sign-off run at commit 4ad6e17 and by ``make project-checks``. The RTL is
that of 6a07bd5. The flow took 3 minutes 41 seconds from the synthesized
netlist to GDS on four threads, and the ECO stage with the final views and
GDS of its variant 63 seconds.

2 Port buffers
==============

r07 left four ports without a buffer. Each clock pin now passes a BUFx4f
(LVT) that stands over its pin in the bottom row, the pclk_g5 one mirrored
like its gate; the clock-switch query follows a pin through its buffer, and
the switch cluster moved up one row:

.. code-block:: text

   pre cts: pclk_g6_buffer                  BUFx4f_ASAP7_75t_L  at 164700 2160
   pre cts: pclk_g5_buffer                  BUFx4f_ASAP7_75t_L  at 166104 2160
   pre cts: scan_clk_buffer                 BUFx4f_ASAP7_75t_L  at 167562 2160
   pre cts: u_clock_switch.u_g6_gate.u_icg  ICGx1_ASAP7_75t_L   at 164646 2430
   pre cts: u_clock_switch.u_g5_gate.u_icg  ICGx1_ASAP7_75t_L   at 165618 2430

scan_out[0] was driven straight from its last flop, whose output also feeds
logic; the other 31 scan outputs had a buffer only where repair had put
one. The stitch now gives every scan output a buffer of its own. The
electrical check passes (19 of 19 items, and 19 of 20 in the check-only run,
whose one failure was the now empty pending row).

3 ECO stage
===========

The stage reads the routed and filled database and works through mode_a,
mode_b and shift in turn. From the router's own extraction (not sign-off's)
it found, at a margin of 5 ps:

.. code-block:: text

   mode_a routed          setup slow   3.4 ps  hold slow 26.1 ps  setup fast 216.0 ps  hold fast -6.2 ps
   mode_a round 1: setup and hold repaired, 3368 nets routed again
   mode_a after round 1   setup slow   6.5 ps  hold slow 29.6 ps  setup fast 216.0 ps  hold fast  9.9 ps
   mode_b routed          setup slow 185.7 ps  hold slow 29.6 ps  setup fast 330.5 ps  hold fast  9.9 ps
   shift routed           setup slow 404.5 ps  hold slow 13.5 ps  setup fast 452.3 ps  hold fast  1.7 ps
   shift round 1: hold repaired, 344 nets routed again
   shift after round 1    setup slow 404.5 ps  hold slow 29.6 ps  setup fast 452.3 ps  hold fast  9.9 ps

The shift round inserted 127 hold buffers and resized 49 cells; the router
closed the incremental routes with 0 markers after three passes. A first
trial without ``-for_timing`` on the extraction saw hold misses of -28.7 ps
in every mode, because the timer had no wires; that trial changed nothing
and is not the stage that landed.

4 Project checks
================

``make project-checks`` on the ECO layout (7 minutes):

.. code-block:: text

   PASS ck_core skew mode_a slow: 38.1 ps over 12893 pins (291.5 to 329.6), limit 80
   PASS ck_core insertion mode_a slow: 329.6 ps at u_window.g_entry[20].word[135]$_DFF_P_/CLK, limit 350
   PASS ck_core skew mode_a fast: 34.2 ps over 12893 pins (171.0 to 205.3), limit 80
   PASS mode difference mode_a to mode_b slow: -1.0 ps at u_window.g_entry[5].attr[4]$_DFF_P_/CLK, limit 25
   PASS mode difference mode_a to mode_b fast: -0.6 ps at u_rob.xfer_word[44]$_DFF_P_/CLK, limit 25
   PASS SLVT share: 5.8 % (4503 of 77996 cells), limit 25 %
   PASS utilisation: 57.4 % of 43969 um2, +3.4 points over the 54 % start, limit +10
   scan shift: PASS, 32 chains, 12877 flops, 4 s
   reset_xcheck mode_a: pass
   reset_xcheck mode_b: pass

The insertion delay rose from 321.8 ps (r06) to 329.6 ps at SS, the port
buffers' share; 20 ps remain under the limit. Register clock pins see at
most 44.6 ps of slew at TT; the largest slew in the tree is 90.8 ps at TT
on a trunk buffer's input and 90.1 ps on an egress clock gate's clock pin.
The project's clock check prints N/A for clock-path slew, because the
constraints set no clock-path limit.

Clock switch, cut from the routed netlist (61 cells) with the SDF that the
timer wrote at each corner with one corner loaded, four seeds a corner, 16
switches each way at random phases and por_n in each phase of a switch:

.. code-block:: text

   corner  seed  high ps  low ps  gap ps  por ps  switch ps  result
   SS         1      506     494    4799   13026       8825  pass
   SS         4      506     494    4664   13023       8968  pass
   FF         1      500     500    4798   12986       8787  pass
   FF         4      500     500    4663   13013       8969  pass

The simulator annotated 60 cells and 120 interconnects of the cut. At SS it
reports one timing-check violation, a hold of 10 ps short at
u_clock_switch.u_por_sync.u_sync.first, the first stage of the por_n
synchroniser, against the asynchronous release of por_n; a synchroniser's
first stage is meant to take that. With the OR's fall delay raised by 30 ps
in the SDF the same bench fails on a 464 ps low pulse, which shows that the
check reads the annotated delays.

5 Sign-off
==========

The whole run (``signoff run signoff/emuwren_ord.toml -j 8 --record``) took
86 minutes on the r08 layout. Every check passed or had nothing to judge,
except that the clocks check failed its pending row: the row
emuwren_ord:clocks, left from r06, found nothing to hold open. The row is
removed, and with it the pending list is empty. Excerpt:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
           note: 66348 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
           fail pending/*: nothing fails under the pending row emuwren_ord:clocks: remove the row
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=57028 core_area_um2=43969 cell_area_um2=11084 power_mw=111.14
            setup_slack_ns=0.032465 hold_slack_ns=0.009429 timed_endpoints=82825
   SIGNOFF FAIL emuwren_ord (not signed off): 27 passed; failed: clocks;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check's own items, on the routed layout:

.. code-block:: text

   tree/mode_a, mode_b, shift     12912 clock pins
   slew/mode_a/TT                 44.068 ps (at most 60), u_clock_switch.por_age[0]$_DFF_P_/CLK
   port_skew/mode_a/SS/ck_core    15.2 ps (at most 50), 0 of 2349 port registers over
   port_skew/mode_b/SS/ck_core    15.2 ps (at most 62.5)
   port_skew/shift/SS/ck_core     15.2 ps (at most 500)

Most of the 86 minutes is the clocks check's audit of the 2,349 port
registers, about 60 minutes a mode in one thread, the three modes side by
side.

The run wrote runs/signoff.csv, the figures that the record check compares
later runs with. A clean clone of commit b6657eb rebuilt the same netlist
and the same final DEF, byte for byte, with ``make signoff``.

With the row removed, ``make signoff SIGNOFF_JOBS=8`` on a clean clone of
commit 7a36d42 rebuilt the same layout again. Its first sign-off step
stopped at once, because a stopped earlier run had left files in its output
folder; the command was run again as the target runs it
(``signoff run signoff/emuwren_ord.toml -D build=build -j 8``):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4125 s
   PASS  clocks       15 of 15 items passed, 4125 s
   PASS  constrained  26 of 26 items passed, 4125 s
   PASS  sdc          31 of 31 items passed, 4126 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS emuwren_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   real	68m55.149s

The project checks and the hand-off views of the same ``make signoff``
passed and were written on that clone.

6 Unchecked
===========

SRAM timing and power rest on typical-only abstract views and are
estimates. The ECO stage judges timing with the router's extraction and
timer; sign-off extracts afresh and judges again. The hand-off views were
written and their sizes and the fast and slow models' clock-to-output
compared (release port: 241 ps at FF, 303 ps at TT, 415 ps at SS); no
parent design has read them.
