.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

====================
Emuwren-ORD runs
====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is
setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty, from placement parasitics with ideal clocks. Hold, overflow and
DRC are given once a run reaches the clock tree, global route and detailed
route. Cells are those of synthesis, and area is the synthesized cell area
with the 14,045 um2 of macros.

.. csv-table::
   :header: "Run", "RTL", "Stage reached", "WNS A (ps)", "WNS B (ps)", "TNS A (ps)", "Hold (ps)", "Overflow", "DRC", "Cells", "Area (um2)"

   "r01", "before 56f7797", "placement", "-4,506", "-4,256", "-7,877,000", "n/r", "n/r", "n/r", "70,877", "23,928"
   "r02", "6a07bd5, depth 38", "placement", "+40.5", "-476.8", "0", "n/r", "n/r", "n/r", "65,868", "23,531"
   "r03", "6a07bd5, depth 38", "placement", "-253.8", "+76.5", "-253.8", "n/r", "n/r", "n/r", "65,868", "23,531"
   "r04", "6a07bd5, depth 38", "placement", "+41.1", "+239.5", "0", "n/r", "n/r", "n/r", "65,868", "23,531"
   "r05", "6a07bd5, depth 32", "placement", "+16.1", "+227.3", "0", "n/r", "n/r", "n/r", "57,044", "22,285"
   "r06", "62fdcee", "GDS, sign-off", "met", "met", "0", "met", "0 short (382 over adjusted)", "0", "57,044", "22,285"
   "r07", "4439b3c", "GDS, slack and electrical", "met", "met", "0", "met", "n/r", "0", "57,044", "22,285"
   "r08", "4e4c8d4 + ECO 3187cea", "GDS after ECO, sign-off", "met (+32.5)", "met", "0", "met (+9.4)", "0 short (437 over adjusted)", "0", "57,044", "22,285"
   "r09", "dbce7a7, flow b417596", "GDS after ECO, release sign-off", "met (+36.5)", "met", "0", "met (+10.1)", "0 short (276 over adjusted)", "0", "58,113", "22,384"
   "r10", "dbce7a7, flow cf9bbf8", "GDS after ECO, release sign-off", "met (+19.4)", "met", "0", "met (+5.2)", "0 short (252 over adjusted)", "0", "58,113", "22,384"
   "r11", "ORDER_CTRL (516bfcd) as a change on r10", "GDS after the change stage, release sign-off", "met (+11.4)", "met", "0", "met (+5.2)", "n/r (incremental)", "0", "57,394", "22,315"
   "r12", "LOCK and ID revision (6d4eaf9) in metal on r11", "GDS after the metal stage, release sign-off", "met (+10.2)", "met", "0", "met (+5.2)", "n/r (incremental)", "0", "57,680", "22,339"
   "r13", "release 2.0 (d94e924), flow 41f7355", "GDS after ECO, sign-off (FAIL: rtl)", "met (+35.4)", "met", "0", "met (+5.3)", "0 short (277 over adjusted)", "0", "57,658", "22,317"
   "r14", "skid slot split (464bbd1), flow 2d09151", "GDS after ECO, partial sign-off (FAIL: electrical)", "met (+5.5)", "met", "0", "met (+5.3)", "0 short (240 over adjusted)", "0", "57,658", "22,317"
   "r15", "as r14, ECO stage 70bae74 (release 2.0, a47d727)", "GDS after ECO, sign-off (PASS, record) and release sign-off (PASS, a368061)", "met (+24.3)", "met", "0", "met (+8.0)", "0 short (240 over adjusted)", "0", "57,658", "22,317"
   "r16", "ID and revision cells (11beb1c), flow fb19cfc", "GDS after ECO, partial sign-off (18 checks PASS; setup under r15's, clock transition 80.5 ps)", "met (+16.7)", "met", "0", "met (+8.1)", "0 short (177 over adjusted)", "0", "58,095", "22,327"
   "r17", "as r16, ECO stage 9e14aab (release 2.1, a89feca)", "GDS after ECO, record run (28 PASS, faults stopped on the configuration), faults alone (PASS, 22 of 22), release sign-off (PASS, a89feca)", "met (+25.5)", "met", "0", "met (+8.0)", "0 short (177 over adjusted)", "0", "58,095", "22,327"
   "r18 trial 1", "first latency mend (skid-queue yield), flow bcd5f94 less the revision repeater", "GDS after ECO, slack 54/54, electrical FAIL (5 pins, revision buffer nets, 417 ps)", "met", "met", "0", "met", "n/r", "0", "59,107", "n/r"
   "r18", "latency change (a5c173f), flow bcd5f94", "GDS after ECO, record run (24 PASS, bench, gatesim FAIL, coverage, mutants ERROR, faults not completed), clock tree check FAIL (94.0 ps)", "met (+27.5)", "met", "0", "met (+8.1)", "n/r", "0", "58,482", "22,363"
   "r19", "bank wait to 69 ahead (40f6b89), flow bcd5f94", "GDS after ECO, record run (28 PASS, faults FAIL: 26 of 28 caught), project checks PASS", "met (+29.2)", "met", "0", "met (+8.1)", "0 short (1,699 over adjusted)", "0", "58,965", "22,416"
   "r20 trial 1", "bank wait removed (14774bd), flow of r19", "GDS after ECO, clock transition 83.8 and 90.6 ps at two SRAM gates (four on one leaf net); ECO stage setup +24.9 ps, hold +8.2 ps on the router's extraction", "n/r", "n/r", "n/r", "n/r", "n/r", "n/r", "57,603", "22,312"
   "r20 trial 2", "as trial 1, two SRAM gates a leaf net", "GDS after ECO, setup -44.7 ps before the ECO stage (data buffers taken for tree cells)", "n/r", "n/r", "n/r", "n/r", "n/r", "n/r", "57,603", "22,312"
   "r20", "as trial 1, flow dbbe710", "GDS after ECO, whole sign-off run (28 PASS, faults 30 of 30 caught, verdict FAIL on a stale pending row), project checks PASS", "met (+25.5)", "met", "0", "met (+8.1)", "0 short (209 over adjusted)", "0", "57,603", "22,312"
   "r21", "drain read rule (2fa8a80), flow dbbe710", "GDS after ECO, layout checks (22 PASS), whole sign-off run (28 PASS, faults 30 of 31 caught, one fault patch not applied), project checks PASS", "met (+30.8)", "met", "0", "met (+8.2)", "0 short (236 over adjusted)", "0", "57,971", "22,305"

n/r: the run did not reach the stage that measures it. From r06 on, "met"
means that the sign-off command's slack check passed in every mode at SS and
FF with extracted parasitics (r08 and r09: worst setup and hold slack over
all modes and corners in brackets), and DRC counts the router's markers.
r11 and r12 are not globally routed anew, so they have no overflow figure,
and their cells and area are those of the synthesis of their RTL: r11's cones
come from it, and r12's layout keeps r11's 68,801 cells, changed in metal
alone.

2 Records
=========

* ``r01_first_synthesis.rst``: cell count by unit, the window's serial chain, the choice of depth.
* ``r02_scan_chain_ends.rst``: the switch's source-clock flops in the chains (r02 to r04).
* ``r05_depth32.rst``: the design at depth 32 through placement.
* ``r06_first_signoff.rst``: the first routed layouts, macro spacing and port buffers (r06, r07).
* ``r08_eco_signoff.rst``: clock pins and scan outputs buffered, the ECO stage, the routed clock switch, the whole sign-off run.
* ``r09_outline_closure.rst``: the 2.5:1 outline, the clock transition limit and the tree built to it, the arbiter's bank order, worst paths by class, IR and power, DRC draws, the release run.
* ``r10_hold_and_clock_margins.rst``: the cause and recovery of r09's hold buffers, ``scan_en`` timed in shift, the clock tree's margins on both extractions, trials t1 to t10, the release run of release 1.1.
* ``r11_order_ctrl_eco.rst``: the ORDER_CTRL change on the routed r10 layout, the cone copy and netlist update, the repair on the sign-off extraction, spare cells, the frozen figures, worst paths by class before and after, DRC draws over the changed windows, the release run of release 1.2.
* ``r12_metal_lock.rst``: LOCK and the ID revision as a metal-only change on the spares of r11, the change list, the trials that failed, the frozen figures, the proofs against r11 and rtl/, layers and masks, worst paths by class before and after, DRC draws over the changed windows, the spares left, the release run of release 1.3.
* ``r16_revision_cells.rst``: release 2.1, ID 0x4F520002 and the revision cells, the testbench changes line by line, faults, mutants, coverage and the message model, the proofs against release 2.0, r16's setup and clock-transition misses and the ECO stage that mended them, every target against r15 with the worse ones' paths and causes, power by class, the metal-step rehearsal, the record and release runs.
* ``r18_latency_bound.rst``: the three causes of unblocked headers over 12 edges and their fixes, the testbench's classification and new runs, the message model, the revision-buffer slew of the first trial and the ECO step that mends it, r18 against r17, the clock transition miss and the trial that cloned tree drivers, the record run.
* ``r19_due_edges.rst``: the backlog item by due edges of an in-order drain and the checker that applies it, its results on main and on release 2.1, the corrected fault patch, r19 against r18, the clock tree on the new placement, the record run and its two surviving faults.
* ``r20_ingress_wait.rst``: the root-port stalls of the bank wait and the four ingress runs, the bank rule that replaces the wait and its 16-edge trial, the due-edge drain over headers held in the window, the bank_forced_write run, the tree hook's two faults and r20 against r19, the sign-off run that ran out of memory and the whole run after it.
* ``r21_far_reads.rst``: the drain held to one header a cycle behind headers written far ahead of the commit pointer, the read rule that mends it, latency_far_writes and its fault, r21 against r20, and its sign-off runs.
* ``r13_power_recovery.rst``: release 2.0 from rtl/ in one flow, the measurements of r12 (``power_r12.txt``, ``census_r12.txt``), the plan and its review, the census after (``census_r13.txt``), synthesis with the area goal, the spares, the clock gates in the tree and trials t1 to t3, every target against r12 by class, power by class, r14's register split, r15's ECO stage on the sign-off extraction, its whole sign-off run and the release run.

The pictures are drawn by ``make pictures`` from the final DEF and reduced
for the repository: ``final_r08.png`` (routed layout of r08),
``placement_r09.png`` (placement by unit, routing hidden), ``routed_r09.png``
and ``congestion_r09.png`` (wire demand by a bounding-box estimate) of r09,
and the same three of r10 and r11, ``change_spares_r11.png`` (the
change's cells and the spare cells framed, every other cell grey),
``routed_r12.png`` and ``spares_r12.png`` (the spare cells framed, the 20
that r12 uses green), and of r13 ``placement_r13.png`` (placement by unit
with the clock gates of the core framed), ``routed_r13.png``,
``congestion_r13.png`` and ``spares_r13.png``, the same four of r15,
the layout of release 2.0, the same four of r17, the layout of release
2.1, whose placement picture colours every unit and frames the clock gates
and the revision cells, and the same four of r18, of r19, of r20 and of
r21.

3 Recorded figures
==================

``signoff.csv`` is generated: the sign-off command writes it with
``signoff run signoff/emuwren_ord.toml --record``, and its record check
holds later runs to those figures within 2%. It is not edited by hand. All
its figures were last written by the whole run of the r21 layout, the RTL
of commit 2fa8a80 (``signoff run signoff/emuwren_ord.toml -D build=build -j
8 --record`` on commit 8bf7826, 28 checks passed, the faults check caught 30
of 31 faults and failed on one patch that no longer applied, run record r21,
section 4).
