# Emuwren-ORD

Emuwren-ORD is the PCIe producer-consumer ordering enforcer that sits between
one bonded group of four x16 root ports and the fabric bridge of the server
processor's I/O die. It restores the bonding order of the headers that the
four links deliver, holds each header until the PCIe ordering rules (relaxed
and ID-based ordering included) let it leave, and keeps a strongly ordered
header from becoming visible ahead of the posted writes it may not pass. Two
headers enter and two leave per cycle. It is built from RTL to GDS in ASAP7 at
1.0 GHz (mode A) and 800 MHz (mode B), with a shift mode for scan.

![Routed layout, run r08](runs/final_r08.png)

The macro row (eight 256x128 and eight 256x32 SRAMs, the reorder buffer) runs
along the north edge with six pin channels. The root ports enter on the west
edge and the release and acknowledge ports leave on the east edge.

## Targets and results

The design is signed off at commit 7a36d42: a whole run of the sign-off
command (`make signoff` on a clean clone) ended in SIGNOFF PASS, 29 checks
passed and 5 had nothing to judge. Commit b87df89 changed only the
testbench, and the bench, coverage and mutants checks pass on it. Each
figure names the run that made it (see [runs/](runs/README.rst)): r05 is
the placed design at commit 6a07bd5, r06 the first routed layout under a
whole sign-off run, and r08 the routed layout of the flow at commit 4e4c8d4
after the ECO stage of commit 3187cea (RTL of 6a07bd5), under whole
sign-off runs at commits 4ad6e17 and 7a36d42 and `make project-checks`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 48,000 | 57,044 synthesized at window depth 32 (19% over; sign-off counts 57,028); 77,996 in the layout with tree, repair and scan buffers | synthesis r05, r08 |
| Window depth | 32 to 44, planned 40 | 32 | r01, r05 |
| Release rate | 1.95 or more headers a cycle | 2.00 | bench `workload`, r08 |
| Unblocked latency | at most 12 edges | 10 | every bench run, r08 |
| Setup and hold, SS and FF, mode_a, mode_b, shift | met | met, 54 of 54 slack items; worst setup +32.5 ps, worst hold +9.4 ps | r08 |
| Port buffers | one at every port that switches | met (electrical check, 19 of 19 items) | r08 |
| SLVT share | at most 25% of cells | 5.8% of 77,996 cells | r08 |
| ck_core skew | at most 80 ps | 38.1 ps (SS), 34.2 ps (FF) | r08 |
| Insertion delay | at most 350 ps from either source | 329.6 ps (SS), 205.3 ps (FF) | r08 |
| Mode A/B insertion difference | at most 25 ps a flop | 1.0 ps (SS), 0.6 ps (FF) | r08 |
| Static IR drop | at most 3% per rail | met (sign-off ir check), estimate | r08 |
| DRC, LVS, routing | clean | clean (0 router markers after the ECO; sign-off DRC on 96 of 476 windows) | r08 |
| Clock-switch pulses | none under 475 ps | 494 ps (routed, SS), 500 ps (routed, FF and RTL) | r08 |
| Clock-pin slew, port-register skew | 60 ps at TT; 50 ps (mode_a) | 44.1 ps; 15.2 ps (SS) | r08 |
| Scan shift | every chain | 32 of 32 chains (12,877 flops, 402 or 403 a chain) | r08 |
| Utilization | 54% at start | 54.0% at start, 57.4% routed | r05, r08 |

SRAM timing, power and IR figures rest on typical-only abstract views of the
macros and are estimates.

## RTL freeze

The RTL is frozen at commit 6a07bd5: rtl/ has not changed since, and the
routed runs r06 to r08 call for no RTL change. The floorplan that 54%
utilization and the 2.5:1 aspect gave is a die of 332.64 x 138.24 um around
a core of 328.32 x 133.92 um (2.45:1). A later RTL change needs a reason from
a report, a review finding or a failing test. Line and branch coverage (at
least 90%) runs in CI through the sign-off command's coverage check.

## Status

Closed: the specification, interface datasheet, integration notes and
design-review table (doc/), the reference model and two protocol models
(model/), the full-size RTL with 16 macros, four ingress ports, two release
lanes and a window of 32 entries, the self-checking testbench (twelve runs,
all passing, 46 of 50 mutants caught, 99% of lines covered), constraints for
the three modes, and the flow from synthesis to GDS under
OpenROAD-flow-scripts with the team's hooks: scan stitched by place, the
clock switch cluster and tree, routing, a scripted ECO stage on the routed
database, and the hand-off views.

`signoff/pending` is empty. The first whole run of r08 (commit 4ad6e17)
failed only the clocks check's pending row left from r06, since nothing
under it failed any more. With the row removed, `make signoff` on a clean
clone of commit 7a36d42 rebuilt the same layout byte for byte, ended in
SIGNOFF PASS in 69 minutes on eight cores, and the project checks and
hand-off views that it runs after the command passed and were written.

Open: the cell count is 19% over the planned 48,000 at the smallest legal
window depth. The 19 flops of the clock switch are in no scan chain. Four
of the 50 mutants of the sign-off command's default draw survive the bench
(46 caught):

| Mutant | Change | Why it survives |
|---|---|---|
| 7 | the visibility tracker's near-full compare stuck at 1 | no port-visible difference found; two rate and threshold tests did not separate it |
| 25 | `any_busy` taken out of the window's write hold | the sign-off command's mutant behaves as the RTL in the new `flags_messages` case, which does fail on that change made by hand |
| 27 | a reorder-buffer written bit set instead of cleared | stale bits only start reads early, which miss and retry; latency and order at the ports are unchanged |
| 93 | the clock switch's grant falls without seeing the pclk_g5 enable | differs only if `clk_sel` is held for less than the 20 ns that the interface requires; a glitch would show only on `ck_core`, which the clock-switch simulation watches |

The round-robin case that catches the arbiter's turn mutant bounds the head's
latency at 24 edges, a testbench margin rather than a figure of the
interface.

## Use

The test command, which CI runs on every change:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the ORFS flow through placement with the floorplan check,
equivalence of the placed netlist with the RTL, and the sign-off command's
early checks on the placed DEF (about 12 minutes on a clean clone).

`make signoff` routes the design to GDS (`make orfs-final`), runs the ECO
stage on the routed database (`make orfs-eco`, one session for each of
mode_a, mode_b and shift; its result is the flow variant `eco`), runs the
whole sign-off command on that layout, then the project's own checks
(`make project-checks`) and writes the hand-off views (`make views`). A
whole sign-off run takes 70 to 90 minutes on eight cores, most of it in the
clocks check's audit of the 2,349 port registers.

| Target | What it does |
|---|---|
| `make project-checks` | clock tree (skew, insertion, mode difference, by corner), SLVT share and utilization, scan shift of every chain, four-state reset simulation, clock-switch pulses on the RTL and on the routed switch with SDF at SS and FF |
| `make views` | `build/views/`: GDS, abstract LEF, netlist, SPEF, SDC of mode_a, mode_b and shift, a Liberty timing model for each of mode_a and mode_b at SS, TT and FF (one corner a session, written without the port drivers) |
| `make pictures` | layout, density and congestion pictures of the final layout |
| `make orfs-place-timing` | placed timing of mode_a and mode_b by unit |
| `make model` | the protocol models, outside CI |

## Tools needed

- `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off)
- the team's synthesis, place-and-route, simulation and equivalence tools,
  and OpenROAD for pictures: see [tools/README.rst](tools/README.rst)
- OpenROAD's `sta` for the SDF and clock-tree dumps
- Verilator 5, Python 3.11, GNU make, ImageMagick for the committed picture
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
| tests/ | test inputs of the project's own scripts |
| tools/ | everything that names the team's tools |
