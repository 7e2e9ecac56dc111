# Emuwren-ORD

Emuwren-ORD is the PCIe producer-consumer ordering enforcer that sits between
one bonded group of four x16 root ports and the fabric bridge of the server
processor's I/O die. It restores the bonding order of the headers that the
four links deliver, holds each header until the PCIe ordering rules (relaxed
and ID-based ordering included) let it leave, and keeps a strongly ordered
header from becoming visible ahead of the posted writes it may not pass. Two
headers enter and two leave per cycle. It is built from RTL to GDS in ASAP7 at
1.0 GHz (mode A) and 800 MHz (mode B), with a shift mode for scan.

![Placement by unit with the clock gates framed, run r15](runs/placement_r15.png)

The macro row (eight 256x128 and eight 256x32 SRAMs, the reorder buffer) runs
along the north edge with six pin channels. The root ports enter on the west
edge and the release and acknowledge ports leave on the east edge. The
picture shows the placement of run r15, the layout of release 2.0, with
routing hidden, standard cells coloured by unit and the 58 clock gates of the
core framed. The routed layout is in [runs/routed_r15.png](runs/routed_r15.png),
the wire demand in [runs/congestion_r15.png](runs/congestion_r15.png), and
the 63 spare clusters in [runs/spares_r15.png](runs/spares_r15.png).

## Releases

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 2.0 | a368061 (layout of a47d727) | r15 | one flow from rtl/, SRAM and skid clock gates, 89.5 mW |
| 1.3 | 62f398d | r12 | LOCK and the ID metal revision, metal-only on 1.2 |
| 1.2 | 288b606 | r11 | ORDER_CTRL as a change stage on 1.1 |
| 1.1 | cf9bbf8 | r10 | hold and clock margins |
| 1.0 | 4a4d165 | r09 | first signed-off release |

Each release builds from its own commit: check it out into a clean clone
with the locked limits beside it and run `make signoff` (`SIGNOFF_RELEASE=1`
for the release bars). Releases 1.2 and 1.3 rebuild their bases from their
own commits as well. Release 2.0 needs none of that: `make signoff` builds
it from rtl/ in one flow.

## Targets and results

Release 2.0 is built in one flow from rtl/, which holds the ORDER_CTRL
change of release 1.2, LOCK and the ID revision of release 1.3, and two
power changes (Emuwren-ORD specification, section 11.5): a clock gate in
front of each SRAM macro and one on each ingress port's third skid slot
(run r13, [runs/r13_power_recovery.rst](runs/r13_power_recovery.rst)). The
function, register map, pin order and port budgets are those of release
1.3, and so is ID (0x4F520101), so software cannot tell the two apart by ID.

The figures below are those of run r15, the layout of release 2.0 (commit
a47d727), from its whole sign-off run with `SIGNOFF_RECORD=1`: **SIGNOFF
PASS**, 29 checks passed, its figures in `runs/signoff.csv`, and every
project check passed (run record r13, section 12). The earlier layouts of
2.0 are r13, whose record run failed the rtl check on the ports' skid array
(fixed by making the third slot a register of its own, commit 464bbd1), and
r14, whose ECO stage repaired on the router's extraction and left +5.5 ps of
setup and three slew misses on the sign-off extraction (fixed in commit
70bae74: the ECO stage now times on the sign-off command's extraction and
puts repeaters on long wires near their slew limit).

Release 2.0 is signed off. Its release run (`make signoff SIGNOFF_RELEASE=1`
on a clean clone of commit a368061 with an empty build folder and the locked
limits beside it, eight jobs) ran once, uninterrupted, in 4,399 s and exited
0: **SIGNOFF PASS emuwren_ord: 30 passed; not applicable: frozen, antenna,
rebuilt, levels**, the record check comparing 17 of 17 figures with
`runs/signoff.csv` within 2%. It rebuilt r15's final DEF byte for byte, and
every project check, the package constraints check and the proof against
release 1.3 passed in it (run record r13, section 13).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 48,000 | 57,642 synthesized from rtl/ at window depth 32 by the sign-off command's count (57,680 in r12; 20% over); 68,977 in the layout with tree, repair, scan buffers and 693 spare and tie cells | r15 |
| Standard-cell area | not above release 1.3's synthesis | 8,272.1 um2 against 8,294.6 um2 (-0.27%) | r13, r15 |
| Window depth | 32 to 44, planned 40 | 32 | r01, r05 |
| Outline | 2.5:1, die at most 46,300 um2 | die 339.12 x 136.08 um (2.492:1, 46,147 um2), core 334.80 x 131.76 um, recomputed from the 2.0 netlist and unchanged | r13, r15 |
| Release rate | 1.95 or more headers a cycle | 2.00, ORDER_CTRL clear | bench `workload`, r15 run |
| Unblocked latency | at most 12 edges | 10 in every run with ORDER_CTRL clear, 11 at most over all runs | bench, r15 run |
| Setup and hold, SS and FF, mode_a, mode_b, shift | met | met, 54 of 54 slack items; worst setup +24.3 ps (mode_a, SS, a bank's read-select flop; +10.2 ps in r12), worst hold +8.0 ps (FF, a scan hop between two ports; +5.2 ps in r12) | r15 |
| Lane 1 read data, worst since release 1.2 | met | +84.4 ps at SS (+10.2 ps in r12), placed from the RTL rather than copied into a placed layout | r15 |
| Clock-gate enables | met | every gate's enable timed in every mode at SS and FF, worst +67.5 ps setup (mode_a, SS, a macro gate) and +46.1 ps hold (FF, the clock switch's pclk_g5 gate) | r15 |
| Hold buffers | at most 4,000 (specification, section 11.4) | 2,353 | r15 |
| SLVT share | at most 25% of cells | 8.9% of 68,977 cells (6,132) | r15 |
| ck_core skew | at most 80 ps | 57.8 ps (SS), 44.1 ps (FF) on the router's extraction; 55.3 ps (SS) on the sign-off command's, 50.2 ps in its clocks check | r15 |
| Insertion delay | at most 350 ps from either source, built to 335 | 311.8 ps (SS), 203.8 ps (FF) | r15 |
| Clock transition | at most 80 ps at every pin of the tree, SS, built to 75 | 60.6 ps (SS), 54.3 ps (TT), 52.9 ps (FF), mode_a, mode_b and shift; 61.0 ps at SS on the sign-off extraction | r15 |
| Mode A/B insertion difference | at most 25 ps a flop | 0.7 ps (SS), 0.6 ps (FF) | r15 |
| Static IR drop | at most 3% per rail | 8.58 mV (1.23%) on VDD, 8.25 mV (1.18%) on VSS; estimate | r15 |
| Power | goal 104.5 mW at TT on the workload, SRAMs at most 79.9 mW | 89.5 mW (110.0 mW in r12), SRAMs 59.4 mW; estimate | r15 |
| Clock-switch pulses | none under 475 ps | pass on the RTL and the routed switch at SS and FF | r15 |
| Scan shift | every chain | 32 of 32 chains, 12,880 flops, the 640 gated skid flops included | r15 |
| Utilization | 54% at start | 53.9% planned, 55.8% routed | r15 |
| Spare cells | about 600, every unit | 630 in 63 clusters, in proportion to each unit's cells, two clusters at least a unit | r15 |

SRAM timing, power and IR figures rest on typical-only abstract views of the
macros and are estimates.

## RTL freeze

The RTL was frozen at commit 6a07bd5. Since then it has changed for a
failing test (the arbiter's bank order, commit dbce7a7), for ORDER_CTRL
(release 1.2), LOCK and the ID revision (release 1.3), and for the two
power changes of release 2.0, each with its reason from a report (the power
split, register census and SRAM access counts of r12 in runs/). The RTL of
release 2.0 is proved equal to that of release 1.3 with the team's
equivalence tool, each new clock gate modelled by its enable and each gated
macro's chip enable proved covered by its gate (`make equiv-release`).
Line and branch coverage (at least 90%) runs in CI through the sign-off
command's coverage check.

## Status

Closed in release 2.0:

- Measurements of r12 by script, with excerpts in runs/: power by class,
  unit and tree cell (`scripts/power_split.py`), the register census and
  the SRAM accesses (`scripts/register_census.py`).
- The power plan in the specification's budget section, reviewed from the
  documents alone (design-review rows X1 to X6); the two serious findings
  dropped the request-word gates.
- RTL: 16 SRAM clock gates and 4 skid-slot gates, each committed with its
  reason. The locked bench passes unchanged (17 of 17 items, coverage
  99.3% of lines and 99.0% of branches, mutants 30 of 30), the 19 fault patches were taken
  again against the new RTL with the same mutations, and the protocol
  models pass on it (21.6 and 0.9 million states).
- Checks outside the bench: assertions bound to the RTL that no macro
  access and no skid load falls in a cycle whose gate is shut, and that the
  sweep reaches every macro (`make check-gate-enables`, in CI); the proof
  against release 1.3 with three planted errors (`make equiv-release`,
  `equiv-release-bad`).
- One flow from rtl/ to GDS: synthesis with the area goal, the outline
  recomputed, 630 spare cells spread over every unit, the macro gates at the
  channel mouths, the port gates beside their leaves' drivers, the enable
  timing of every gate (`make check-gate-timing`), and the ECO stage.
- ECO stage timed on the sign-off command's extraction, with repeaters on
  long wires near their slew limit (r15).
- Power 89.5 mW on the workload against the goal of 104.5 mW; the whole
  sign-off run of r15 passes (SIGNOFF PASS, 29 checks) and its figures are
  recorded in `runs/signoff.csv`.
- Release run of release 2.0 on a clean clone of a368061: SIGNOFF PASS, 30
  checks passed, exit 0 in 4,399 s.

Open and weak:

- ID reads 0x4F520101 as in release 1.3, because the locked bench checks
  it, so software cannot tell release 2.0 from release 1.3 by ID.
- The request-word gates (1.4 mW) were not made (design review X1, X2).
- Skew at SS is 57.8 ps against 44.5 ps in r12, from window entries whose
  gated subtrees the placement spreads over up to nine leaves.
- Two classes draw more than in r12: the clock tree 5.5 mW against 5.0 mW
  (445 leaf buffers against 364) and the combinational cells 12.8 mW against
  12.6 mW (2,353 hold buffers against 1,847); the total is 20.5 mW lower.
- Hold is +8.0 ps at FF at worst (a scan hop between two ingress ports);
  the macro write-data inputs have +8.1 ps.
- The ECO stage's extraction runs in OpenROAD on a DEF each round, since the
  router's own extraction read long wires more kindly than the sign-off
  command's (tools/README.rst); the stage takes about seven minutes.
- The cell count is 20% over the planned 48,000 at the smallest legal
  window depth.
- The 19 flops of the clock switch are in no scan chain (Emuwren-ORD
  specification, section 8).
- The 12-edge latency bound is argued for the arbiter's bank order, not
  proved, and holds under the interface's condition that an older header of
  the same bank arrives at least three edges earlier.
- Review finding U1 (a `clk_sel` change within 20 ns of the rise of
  `por_n`) is handled in the interface; the late change itself is not
  simulated.
- The message model has no reset and never reads ORDER_CTRL.
- SRAM timing, power and IR are estimates from typical-only views.
- No parent design has read the hand-off package.
- The sign-off command takes twelve bench runs, so later cases share
  simulations with earlier runs.

On the RTL of commit 464bbd1 the mutants check catches 30 of 30 and 19 of
20 control mutants. Of the new draw, one mutant (the reset value of the
window's `map_commit_pick` inverted) was proved equivalent, and one (a macro
gate's enable stuck at 1) set aside by the command's rule for changes that
reach only a RAM's idle pins. On the RTL of r13, whose skid array the
command's prover could not model, both survived. One control mutant
survives the bench:

| Mutant | Change | Why it survives |
|---|---|---|
| 94 (control) | the clock switch's grant falls without seeing the pclk_g5 enable | it differs only for the roughly 5 to 7 ns in which the grant travels to the pclk_g5 side and back, which a `clk_sel` change back within about 10 ns would reach; the interface requires `clk_sel` to hold for 20 ns |

## Use

The test command, which CI runs on every change:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on rtl/, the clock-gate assertions, the flow through placement with
the floorplan check, the equivalence of the placed netlist with the RTL, the
proof of the RTL against release 1.3's, and the sign-off command's early
checks on the placed DEF.

`make signoff` builds the layout from rtl/ (`make orfs-final`, then the ECO
stage, `make orfs-eco`, flow variant `eco`), empties
`build/signoff/emuwren_ord/` and runs the whole sign-off command on it, then
the project's own checks (`make project-checks`), the clock tree on the
sign-off command's parasitics (`make check-clock-tree-signoff`), the hand-off
package (`make views`) and its constraints check, and the proof against
release 1.3 (`make equiv-release`, `equiv-release-bad`). `make signoff
SIGNOFF_RELEASE=1` applies the release bars (`--release`), and
`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`
(`--record`); the command refuses both in one run. The flow from synthesis
to the ECO stage's GDS takes about 13 minutes on four threads; the whole
sign-off run of r15 took 64 minutes on eight jobs with the project checks,
most of it in the clocks check's audit of the port registers and the faults
check.

| Target | What it does |
|---|---|
| `make project-checks` | clock tree (skew, insertion, mode difference, and the transition at every pin of the tree in mode_a, mode_b and shift, by corner), SLVT share and utilization, hold buffers against 4,000, scan shift of every chain, four-state reset simulation, clock-switch pulses on the RTL and on the routed switch with SDF at SS and FF, the pin order against the interface (and its failure on two swapped pins), the IR source points against the final M7 straps, the enable timing of every clock gate |
| `make check-clock-tree-signoff` | the clock tree checks at SS on the parasitics of the last sign-off run |
| `make check-gate-enables` | the clock-gate assertions on the bench's workload, reset and mode-switch runs |
| `make equiv-release` | rtl/ against the RTL of release 1.3 (`equiv-release-bad` shows it fail on three planted errors) |
| `make views` | the hand-off package, below |
| `make check-package-sdc` | each mode's package SDC read in a plain timer with only the package and the kit (`check-package-sdc-bad` shows it fail on two broken copies) |
| `make pictures` | placement by unit with the clock gates framed, layout, density and congestion pictures, and the spare cells |
| `make census`, `make power-split` | the register census and SRAM accesses of rtl/, and the power split of a sign-off run (`POWER_RUN`) |
| `make metal-eco METAL_CHANGES=LIST` | a later metal-only change on the spares of this layout, with `check-layers` for the masks it changes |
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
