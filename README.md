# Emuwren-ORD

Emuwren-ORD is the PCIe producer-consumer ordering enforcer that sits between
one bonded group of four x16 root ports and the fabric bridge of the server
processor's I/O die. It restores the bonding order of the headers that the
four links deliver, holds each header until the PCIe ordering rules (relaxed
and ID-based ordering included) let it leave, and keeps a strongly ordered
header from becoming visible ahead of the posted writes it may not pass. Two
headers enter and two leave per cycle. It is built from RTL to GDS in ASAP7 at
1.0 GHz (mode A) and 800 MHz (mode B), with a shift mode for scan.

![Placement by unit with the clock gates and revision cells framed, run r21](runs/placement_r21.png)

The macro row (eight 256x128 and eight 256x32 SRAMs, the reorder buffer) runs
along the north edge with six pin channels. The root ports enter on the west
edge and the release and acknowledge ports leave on the east edge. The
picture shows the placement of run r21, the layout of the RTL on main, with
routing hidden, standard cells coloured by unit, the 58 clock gates of the
core framed in red and the four revision cells of METAL_REV framed in cyan in
the configuration unit. The routed layout is in
[runs/routed_r21.png](runs/routed_r21.png), the wire demand in
[runs/congestion_r21.png](runs/congestion_r21.png), and the 64 spare
clusters in [runs/spares_r21.png](runs/spares_r21.png).

## Releases

| Release | Commit | Layout | ID | What it is |
|---|---|---|---|---|
| 2.1 | a89feca | r17 | 0x4F520002 | ID of its own, METAL_REV from metal-programmable revision cells |
| 2.0 | a368061 (layout of a47d727) | r15 | 0x4F520101 | one flow from rtl/, SRAM and skid clock gates, 89.5 mW |
| 1.3 | 62f398d | r12 | 0x4F520101 | LOCK and the ID metal revision, metal-only on 1.2 |
| 1.2 | 288b606 | r11 | 0x4F520001 | ORDER_CTRL as a change stage on 1.1 |
| 1.1 | cf9bbf8 | r10 | 0x4F520001 | hold and clock margins |
| 1.0 | 4a4d165 | r09 | 0x4F520001 | first signed-off release |

The RTL on main is release 2.1's with the latency bound mended (below), laid
out as run r21. It is not a release, and it reads release 2.1's ID.

Releases 2.0 and 1.3 read the same ID. Each release builds from its own
commit: check it out into a clean clone with the locked limits beside it and
run `make signoff` (`SIGNOFF_RELEASE=1` for the release bars). Releases 1.2
and 1.3 rebuild their bases from their own commits as well. Releases 2.0 and
2.1 need none of that: `make signoff` builds each from its rtl/ in one flow,
2.0 from a clean clone of a368061 and 2.1 from a89feca or later.

## Targets and results

The RTL on main mends four causes of unblocked headers taking more than 12
edges (Emuwren-ORD interface, Latency and throughput): the arbiter takes the
two oldest eligible heads in place of round robin, a bank takes the older of
two headers a cycle after the younger, two claimed writes execute in one
cycle, and a read of a header written 64 or more ahead of the commit pointer
waits only for its own write, not for writes of other sequence numbers to its
bank (Emuwren-ORD specification, sections 3.2, 3.4 and 6). No in-range head
waits at its port for a header that has not reached a port front, so a
lagging link or a root port that raises fewer valids never stops the other
ports. The interface's list of conditions holds a header to the bound only
if it is due 10 edges after its ingress behind an in-order drain that passes
over headers held in the window, and the testbench's checker applies it.
Three bench runs hold the failing latency inputs of release 2.1, each
failing on it, four ingress runs fail on the RTL of commit 40f6b89, and
latency_far_writes fails on the RTL of commit 14774bd (run records r18 to
r21).

The figures below are those of run r21, the layout of the RTL of commit
2fa8a80 by the flow of commit dbbe710, from the sign-off command's whole run
on commit 8bf7826 (`signoff run signoff/emuwren_ord.toml -D build=build -j 8
--record`, 2 h 42 min) and the project checks of the same layout (run record
r21, section 4). **It is not signed off: that run ended SIGNOFF FAIL, not
SIGNOFF PASS.** Every other check passed in it: slack 54 of 54, electrical
19 of 19, clocks, DRC, LVS, IR, power, bench 17 of 17, coverage, mutants and
gate-level simulation 24 of 24. The faults check caught 30 of its 31 faults
and failed on the 31st, `bank_read_over_write`, whose patch no longer
applied to the changed line of the drain. The patch is made again here, every
fault patch applies to the RTL on main, and a faults check of that fault
alone caught it. No whole run has been made since. `runs/signoff.csv` holds
the figures of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 48,000 | 57,971 in the flow's synthesis from rtl/ at window depth 32 (57,603 in r20); 57,955 in the sign-off command's synthesis (57,587 in r20); 68,681 in the layout with tree, repair, scan buffers, spare, tie and revision cells | r21 |
| Standard-cell area | not above release 1.3's synthesis | met: 8,260.5 um2 against 8,294.6 um2 (-0.41%) in the flow's synthesis, 57,971 cells, the arbiter 1,048 of them; 8,266.8 um2 in r20 | r21 |
| Window depth | 32 to 44, planned 40 | 32 | r01, r05 |
| Outline | 2.5:1, die at most 46,300 um2 | die 339.12 x 136.08 um (2.492:1, 46,147 um2), core 334.80 x 131.76 um, unchanged | r21 |
| Release rate | 1.95 or more headers a cycle | 2.00, ORDER_CTRL clear (workload) | bench, whole run of r21 |
| Unblocked latency | at most 12 edges | met: 10 on the workload and in latency_far_writes, 12 at most over the twelve bench entries (one header of latency_two_ports, run record r20, section 2), sign-off bench of the whole run | r21 |
| Setup and hold, SS and FF, mode_a, mode_b, shift | met, and not under r17's +25.5 and +8.0 ps | met, 54 of 54 slack items; worst setup +30.8 ps (mode_a, SS, from ``u_window.g_entry[30].attr[2]`` through the pick into ``u_window.write_pick[1]``), worst hold +8.2 ps (FF); +25.5 and +8.1 ps in r20 | r21 |
| Lane 1 read data, worst since release 1.2 | met | +164.3 ps on bit 0 and +208.9 ps on bit 1 at SS (+81.5 and +129.7 ps in r20, +93.6 and +112.9 ps in r17) | r21 |
| Hold buffers | at most 4,000 (specification, section 11.4) | 2,174 (2,216 in r20, 1,904 in r17) | r21 |
| SLVT share | at most 25% of cells | 8.6% of 68,681 cells (5,920; 10.2% in r20, 9.2% in r17) | r21 |
| ck_core skew | at most 80 ps | 72.6 ps (SS), 52.4 ps (FF) on the router's extraction, 73.6 ps at SS on the sign-off one (56.9 ps at SS in r20, 66.4 ps in r17) | r21 |
| Insertion delay | at most 350 ps from either source, built to 335 | 333.4 ps (SS), 220.5 ps (FF); 334.6 ps at SS on the sign-off extraction; 319.9 ps in r20, 320.7 ps in r17 | r21 |
| Clock transition | at most 80 ps at every pin of the tree, SS, built to 75 | 71.8 ps (SS), 64.4 ps (TT), 62.6 ps (FF) in mode_a, mode_b and shift, 76.0 ps at SS on the sign-off extraction, at ``clkbuf_repeat_3/A``; 77.7 ps (78.9 ps) in r20, 74.7 ps in r17 | r21 |
| Mode A/B insertion difference | at most 25 ps a flop | 0.6 ps (SS), 0.5 ps (FF) | r21 |
| Static IR drop | at most 3% per rail | 8.95 mV (1.28%) on VDD, 8.31 mV (1.19%) on VSS; estimate | r21 |
| Power | goal 104.5 mW at TT on the workload, budget 91.3 mW, SRAMs at most 79.9 mW | met: 88.7 mW, of which SRAMs 59.4 mW, flops 11.7, combinational 12.9, clock tree 4.7 (`make power-split`); 88.8 mW in r20, 88.6 mW in r17 | r21 |
| Utilization | 54% at start | 55.7% routed (55.6% in r20) | r21 |
| Revision cells | kept by every stage, each bit's net on M1, V1 and M2 | 12 cells fixed as planned in the floorplan, placed and final DEFs, METAL_REV 0; three planted changes found | r21 |

SRAM timing, power and IR figures rest on typical-only abstract views of the
macros and are estimates.

## RTL freeze

The RTL was frozen at commit 6a07bd5. Since then it has changed for a
failing test (the arbiter's bank order, commit dbce7a7), for ORDER_CTRL
(release 1.2), LOCK and the ID revision (release 1.3), for the two power
changes of release 2.0, each with its reason from a report (the power split,
register census and SRAM access counts of r12 in runs/), and for the ID and
revision cells of release 2.1, and on main for the latency bound, from the
failing runs of the testbench (run records r18 to r21). The RTL of release 2.1 is
proved equal to that of release 2.0 with its ID set to 0x4F520002, and at
METAL_REV 3, 5 and 8 to release 2.0 with the matching IDs, with the team's
equivalence tool (`make equiv-release` at commit 5dac933, six planted errors
in `equiv-release-bad`). Line and branch
coverage (at least 90%) runs in CI through the sign-off command's coverage
check.

## Status

Done on main since release 2.1:

- Interface, Latency and throughput: the list of conditions of an unblocked
  header names the holds of the tracker and the group map, replaces the rate
  items by one (every header k places before it transferred at least k/2
  edges before it) and holds a header to the bound only if it is due 10
  edges after its ingress behind an in-order drain of the release register,
  which passes over headers held in the window; the sentences on registered
  inputs name the root-port exceptions.
- RTL: the two oldest eligible heads are taken and two claimed writes
  execute in one cycle (commit a5c173f). No head waits for the previous
  header of its bank: a bank takes a second write while it holds one word,
  unless the drain is about to read a stored word of it, and a full request
  flop with a word behind it is written ahead of any read (commit 14774bd).
  A speculative read, of a header written 64 or more ahead of the commit
  pointer, waits only while its own word is in a lane register or in the
  bank's request flop, so writes of other sequence numbers to its bank no
  longer hold the drain to one header a cycle (commit 2fa8a80).
- Testbench: unblocked headers classified by the interface's list, due
  edges from a model of the in-order drain that passes over headers held in
  the window (commits d95cec7, f5c36ab); runs latency_ports,
  latency_two_ports and latency_claimed_pairs fail on release 2.1; two
  claimed writes to one register in one drain cycle read back (commit
  b3df80b); runs ingress_gap, ingress_gap_switch, ingress_two_valids and
  ingress_backlog fail on the RTL of 40f6b89 (commit 14a7cc0);
  latency_far_writes fails on the RTL of 14774bd, 114 at 14 edges (commit
  8bf7826). Every run passes on the RTL on main.
- Faults: the latency and claimed-pair faults, latency_bank_closed,
  latency_bank_read_soon and bank_read_over_write for the bank rule, and
  latency_far_read for the drain's read rule.
- Message model: two ORDER_CTRL writes in one drain cycle, 25.6 million
  states, two planted errors fail it.
- The clock-gate enable check exempts the clock switch's gates in shift
  alone, and `check-gate-timing-bad` shows it fail on dumps with those gates
  untimed in mode_a.
- The ECO stage puts a repeater before far loads of a revision buffer.
- Tree hook: a tree cell must drive a clock net, so placement-repair buffers
  of a tree master are no longer taken for tree cells, and at most two SRAM
  clock gates hang on one leaf net (commit dbbe710).
- Layout r21 from rtl/ in one flow (run record r21), after r20 (run record
  r20).
- Design review rows Z1 to Z6 of the change.

Open on main:

- Not signed off: the whole run on commit 8bf7826 passed every check but
  the faults check, which failed on one fault patch that no longer applied.
  A whole run with the patch made again (about 2 h 45 min on eight jobs) is
  the next step.
- One header of latency_two_ports (mode B) takes 12 edges, the bound: a
  younger header of its bank took the bank a cycle before it reached its
  port front, and the drain's coming read of the bank's previous header kept
  the bank closed two more cycles (run record r20, section 2).
- bank_forced_write reaches the forced write of a bank at one offset of
  sixteen in each of its two lead counts; a change of the map commit's
  latency by more than six cycles would let it pass without reaching it
  (run record r20, section 2).
- The latency runs for the arbiter and bank cases let the ports that run
  ahead hand over younger headers first, so only the headers of the port
  that falls behind are measured (at least 5%, 1% for any port); an input
  in which every header is offered only after all older ones is not a run of
  its own. turn_after_single_pick no longer bounds the third head of one
  edge.
- ordering_stalls,order_random holds 132 of 10,153 headers to the bound,
  since nearly all of its headers see a release ready low, an open GROUP_MAP
  completion or the window at its limit (run record r20, section 3).
- The proofs against release 2.0 apply to release 2.1's RTL only (commit
  5dac933) and are out of CI and sign-off; no proof replaces them beyond the
  placed netlist against rtl/.
- The RTL on main reads release 2.1's ID although its function differs.
- The random input of the drain case (runs of consecutive numbers on two
  or three ports, one port far ahead of another) is not in the bench: a
  trial measured 24 or 25 of 900 headers, under its 5% share, and those
  stayed at 10 edges with the fault (run record r21, section 2).
- The clock transition at SS is 76.0 ps on the sign-off extraction (71.8 ps
  on the router's), within the 80 ps limit but above the 75 ps that the tree
  is built to, at ``clkbuf_repeat_3/A``, whose driver the ECO stage lists as
  already the strongest tree buffer. The flow has no step that splits such a
  net, and the project's clock tree check is the guard.
- The skew at SS rose from 56.9 to 72.6 ps and the insertion from 319.9 to
  333.4 ps between r20 and r21, within 80 and 350 ps; the cause was not
  traced.
- Found and not changed: the ECO stage's slew listing can end before data
  pins within their margin (run record r18, section 6).
- The message model now runs 832 s, past the five-minute mark, and was not
  cut down; it was not run on this RTL.

Closed in release 2.1:

- ID reads 0x4F520002 (base revision 2, METAL_REV 0), on both lanes; the
  interface and the integration notes give ID by release.
- METAL_REV from four revision cells, fixed by the floorplan script beside
  the configuration unit's read path and kept by every stage
  (`make check-revision-cells`, and on the placed DEF in CI).
- Design review rows Y1 to Y11 of the specification change; each serious row
  names its test.
- Testbench: ID checked on both lanes, the lane 1 LOCK faults caught by the
  random run as well as the directed one (run record r16, section 3 lists
  every changed line). Coverage 99.3% of lines and 99.0% of branches, mutants
  30 of 30 and 19 of 20 in control logic.
- Faults: release 2.0's ID, METAL_REV 1, a revision cell on the wrong tie and
  METAL_REV 1 on one lane alone (each lane) are each caught.
- Message model: a core reset and ORDER_CTRL reads on either lane, 25.6
  million states; four planted errors fail it.
- Proof against release 2.0 at METAL_REV 0, 3, 5 and 8.
- Layout r17 from rtl/ in one flow; setup +25.5 ps, hold +8.0 ps, power 88.6
  mW, every mission target met in mode_a, mode_b and shift at SS and FF.
- Metal-step rehearsal (not released): METAL_REV 0 to 1 on a copy of r17
  changed M2 and V1 alone, no cell, and passed the sign-off checks of a
  metal-only change (run record r16, section 9).

Open and weak in release 2.1, and still open on main:

- Four figures of r17 are worse than r15's, within their limits, each with
  its path and cause in run record r16, section 7: the clock tree (skew 66.4
  against 57.8 ps, insertion 320.7 against 311.8 ps, transition 74.7 against
  60.6 ps at SS), the mode difference (0.8 against 0.7 ps), the IR drop
  (1.24% and 1.22% against 1.23% and 1.18%) and the SLVT share (9.2% against
  8.9%).
- The record run's faults check stopped on the configuration (three faults
  listed twice). The faults passed in a run of their own and in the release
  run, but the record run itself ended in SIGNOFF FAIL.
- The metal-step rehearsal stepped bit 0 alone. The copy stepped to METAL_REV
  F, which would time the read-mux arcs of all four bits before a step is
  needed (design review Y2), was not made; a real step must time the paths
  through its bits' read-mux cells, as the rehearsal did for bit 0.
- The testbench reaches the lane 1 LOCK cases five times a random run,
  through the drain's pairing, which the bench cannot observe; a change of
  the drain's timing could lose them, and the faults check is the guard.
- The request-word gates (1.4 mW) were not made (design review X1, X2).
- The cell count is 21% over the planned 48,000 at the smallest legal
  window depth.
- The 19 flops of the clock switch are in no scan chain (Emuwren-ORD
  specification, section 8).
- The 12-edge latency bound is argued for the arbiter's pick and bank
  order and tested by the bench, not proved.
- Review finding U1 (a `clk_sel` change within 20 ns of the rise of
  `por_n`) is handled in the interface; the late change itself is not
  simulated.
- The message model's reset is one step, without the buffer's sweep, and its
  ORDER_CTRL reads carry no RO or IDO (Emuwren-ORD protocol models, section
  2).
- SRAM timing, power and IR are estimates from typical-only views.
- No parent design has read the hand-off package.
- The sign-off command takes twelve bench runs, so later cases share
  simulations with earlier runs.

One control mutant survives the bench:

| Mutant | Change | Why it survives |
|---|---|---|
| 93 (control; 94 before r19) | the clock switch's grant falls without seeing the pclk_g5 enable | it differs only for the roughly 5 to 7 ns in which the grant travels to the pclk_g5 side and back, which a `clk_sel` change back within about 10 ns would reach; the interface requires `clk_sel` to hold for 20 ns |

## Use

The test command, which CI runs on every change:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on rtl/, the clock-gate assertions, the flow through placement with
the floorplan and revision-cell checks, the equivalence of the placed netlist
with the RTL, and the sign-off command's early checks on the placed DEF.

`make signoff` builds the layout from rtl/ (`make orfs-final`, then the ECO
stage, `make orfs-eco`, flow variant `eco`), empties
`build/signoff/emuwren_ord/` and runs the whole sign-off command on it, then
the project's own checks (`make project-checks`), the clock tree on the
sign-off command's parasitics (`make check-clock-tree-signoff`), the hand-off
package (`make views`) and its constraints check. `make signoff
SIGNOFF_RELEASE=1` applies the release bars (`--release`), and
`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`
(`--record`); the command refuses both in one run. The flow from synthesis
to the ECO stage's GDS takes about 13 minutes on four threads (r21); the whole
sign-off run of r21 took 2 h 42 min on eight jobs, 1 h 41 min of it in the
faults check. Each fault of the faults check builds its own bench, of up
to 4.6 GB, so the command is run with at most eight jobs on a machine of
47 GB: twelve jobs ran it out of memory on r20.

| Target | What it does |
|---|---|
| `make check-revision-cells` | the revision cells against the floorplan and METAL_REV in the floorplan, placed and final DEFs, each bit's net on M1, V1 and M2, and its failure on three planted copies |
| `make project-checks` | revision cells, clock tree (skew, insertion, mode difference, and the transition at every pin of the tree in mode_a, mode_b and shift, by corner), SLVT share and utilization, hold buffers against 4,000, scan shift of every chain, four-state reset simulation, clock-switch pulses on the RTL and on the routed switch with SDF at SS and FF, the pin order against the interface (and its failure on two swapped pins), the IR source points against the final M7 straps, the enable timing of every clock gate |
| `make check-clock-tree-signoff` | the clock tree checks at SS on the parasitics of the last sign-off run |
| `make check-gate-enables` | the clock-gate assertions on the bench's workload, reset and mode-switch runs |
| `make equiv-release` | at commit 5dac933 only, release 2.1's rtl/ against the RTL of release 2.0 with the ID of release 2.1, and at METAL_REV 3, 5 and 8 (`equiv-release-bad` shows it fail on six planted errors); in neither CI nor `make signoff` |
| `make check-gate-timing-bad` | the clock-gate enable check on the dumps with the switch's gates untimed in mode_a at SS, which must fail |
| `make views` | the hand-off package, below |
| `make check-package-sdc` | each mode's package SDC read in a plain timer with only the package and the kit (`check-package-sdc-bad` shows it fail on two broken copies) |
| `make pictures` | placement by unit with the clock gates framed, layout, density and congestion pictures, and the spare cells |
| `make census`, `make power-split` | the register census and SRAM accesses of rtl/, and the power split of a sign-off run (`POWER_RUN`) |
| `make metal-eco METAL_CHANGES=LIST` | a later metal-only change on the spares of this layout, with `check-layers` for the masks it changes |
| `make revision-step` | the METAL_REV step from 0 to 1 rehearsed on a copy of the routed layout in `build/revision/`: cells and wires against the base, the layers it changes, the revision cells, the proof against a copy of rtl/ with the new METAL_REV, the changed nets timed on the sign-off extraction, and the sign-off checks of a metal-only change |
| `make orfs-place-timing` | placed timing of mode_a and mode_b by unit |
| `make model` | the protocol models, outside CI |

## Hand-off package

`make views` writes the package for the I/O die's top level into
`build/views/`. Emuwren-ORD integration notes describe its use.

| File | Content |
|---|---|
| `emuwren_ord.gds` | layout, merged with the macro layouts |
| `emuwren_ord.lef` | abstract with pins and blockages |
| `emuwren_ord.v` | netlist after the ECO stage, scan stitched |
| `emuwren_ord.spef` | parasitics of the routed layout |
| `emuwren_ord_mode_a.sdc`, `_mode_b.sdc`, `_shift.sdc` | constraints of each mode, port offsets resolved at SS, readable without the project's scripts |
| `emuwren_ord_mode_a_{slow,typical,fast}.lib`, `emuwren_ord_mode_b_*.lib` | timing models of mode_a and mode_b at SS, TT and FF, one corner a session, without the port drivers (estimates for the SRAM arcs) |
| `emuwren_ord_pins.csv` | every port bit with its side, layer and position, in the neighbours' order |
| `emuwren_ord_clock_switch_{slow,fast}.csv` | clock-switch simulation of the routed switch: each seed, the shortest high and low phase and the longest switch |

## Tools needed

- `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off)
- the team's synthesis, place-and-route, simulation and equivalence tools,
  and OpenROAD for pictures and the ECO stage's extraction: see
  [tools/README.rst](tools/README.rst)
- OpenSTA's `sta` for the package constraints check
- Verilator 5, Python 3.11 with KLayout's module and NumPy (placement
  picture), GNU make, ImageMagick for the committed pictures
- Debian's `rumur` for `make model`

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and protocol models |
| constraints/ | SDC for mode_a, mode_b, shift and the flow |
| flow/ | ORFS configuration and hooks, floorplan, power grid, scan |
| scripts/ | project checks the sign-off command does not make |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/ | test inputs of the project's own scripts, fault patches, clock-gate assertions |
| tools/ | everything that names the team's tools |
