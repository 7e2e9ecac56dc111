# Emuwren-ORD

Emuwren-ORD is the PCIe producer-consumer ordering enforcer that sits between
one bonded group of four x16 root ports and the fabric bridge of the server
processor's I/O die. It restores the bonding order of the headers that the
four links deliver, holds each header until the PCIe ordering rules (relaxed
and ID-based ordering included) let it leave, and keeps a strongly ordered
header from becoming visible ahead of the posted writes it may not pass. Two
headers enter and two leave per cycle. It is built from RTL to GDS in ASAP7 at
1.0 GHz (mode A) and 800 MHz (mode B), with a shift mode for scan.

![Placement by unit, run r11](runs/placement_r11.png)

The macro row (eight 256x128 and eight 256x32 SRAMs, the reorder buffer) runs
along the north edge with six pin channels. The root ports enter on the west
edge and the release and acknowledge ports leave on the east edge. The
picture shows the placement of run r11 with routing hidden, standard cells
coloured by unit; the routed layout and the wire demand are in
[runs/routed_r11.png](runs/routed_r11.png) and
[runs/congestion_r11.png](runs/congestion_r11.png), and the cells of the
ORDER_CTRL change and the spare cells in
[runs/change_spares_r11.png](runs/change_spares_r11.png).

## Targets and results

Release 1.2 is commit 288b606. It adds the ORDER_CTRL register (register 10,
Emuwren-ORD interface, sections 7 and 9.2) as an engineering change on the
routed layout of release 1.1, with 600 spare cells for a later metal-only
change (run r11, [runs/r11_order_ctrl_eco.rst](runs/r11_order_ctrl_eco.rst)).
The whole sign-off run that recorded `runs/signoff.csv` on the r11 layout
ended in SIGNOFF PASS (30 checks passed, 4 had nothing to judge), and the
project checks, the proofs against release 1.1 and the package checks that
`make signoff` runs after it passed. The design is signed off at commit
288b606: `make signoff SIGNOFF_RELEASE=1` on a clean clone with an empty build
folder and the locked limits beside it ran once, uninterrupted, in 96 minutes
on eight cores and ended in SIGNOFF PASS with the release bars (31 checks
passed, 3 had nothing to judge), and every check that it runs afterwards
passed (run record r11, section 10).

Release 1.1 is commit cf9bbf8 (run r10,
[runs/r10_hold_and_clock_margins.rst](runs/r10_hold_and_clock_margins.rst)),
and release 1.0 is commit 4a4d165 (run r09,
[runs/r09_outline_closure.rst](runs/r09_outline_closure.rst)). Each stays
buildable from its own commit, and release 1.2 rebuilds the layout of
release 1.1 byte for byte as the base of its change.

For the parent, release 1.2 changes the following (integration notes,
section 11):

- Software can set ORDER_CTRL to order every header as if RO, IDO or both
  were clear. At its reset value 0 the block orders as release 1.1.
- The outline, the LEF, the pin table and the port budgets are unchanged,
  and the clock tree keeps every cell and place, with two flops added to two
  of its leaves. The LEF and the pin table equal release 1.1's by diff, and
  the mean clock arrival of every mode and corner equals release 1.1's to
  0.1 ps.
- The netlist, SPEF, GDS, timing models and SDC are new, and the reference
  register of the port delays is another register at the same arrival.

Each figure names the run that made it (see [runs/](runs/README.rst)). r11
is the layout of release 1.2 from the change stage of commit 288b606,
measured by the whole sign-off run that recorded `runs/signoff.csv` and the
project checks that `make signoff` runs after it, on the same layout byte for
byte as the release run. Later commits change only documents and run
records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 48,000 | 57,394 synthesized from the changed RTL at window depth 32 (20% over; sign-off counts 57,378); 68,801 in the layout with tree, repair, scan buffers and 660 spare and tie cells (67,872 in r10) | r11 |
| Window depth | 32 to 44, planned 40 | 32 | r01, r05 |
| Outline | 2.5:1, die at most 46,300 um2 | die 339.12 x 136.08 um (2.492:1, 46,147 um2), core 334.80 x 131.76 um, unchanged | r11 |
| Release rate | 1.95 or more headers a cycle | 2.00, ORDER_CTRL clear | bench `workload`, r11 |
| Unblocked latency | at most 12 edges | 10 in every run with ORDER_CTRL clear, 11 in the run that sets it | bench, r11 |
| Setup and hold, SS and FF, mode_a, mode_b, shift | met | met, 54 of 54 slack items; worst setup +11.4 ps (+19.4 in r10), worst hold +5.2 ps | r11 |
| `scan_en` in shift | budget 0 to 4,000 ps, both edges timed | met at SS and FF (shift items of the slack check) | r11 |
| Port buffers | one at every port that switches | met (electrical check, 19 of 19 items) | r11 |
| Hold buffers | at most 4,000 (specification, section 11.4) | 1,847 (1,630 in r10) | r11 |
| SLVT share | at most 25% of cells | 7.0% of 68,801 cells (4,790) | r11 |
| ck_core skew | at most 80 ps | 44.5 ps (SS), 35.3 ps (FF); 44.0 ps on the sign-off extraction (SS) | r11 |
| Insertion delay | at most 350 ps from either source, built to 335 | 313.6 ps (SS), 207.0 ps (FF); 314.8 ps on the sign-off extraction (SS) | r11 |
| Clock transition | at most 80 ps at every pin of the tree, SS, built to 75 | 65.9 ps (SS), 55.0 ps (TT), 54.4 ps (FF); 66.8 ps on the sign-off extraction (SS), 67.1 ps in shift | r11 |
| Mode A/B insertion difference | at most 25 ps a flop | 0.7 ps (SS), 0.6 ps (FF) | r11 |
| Clock-pin slew, port-register skew | 60 ps at TT; 50 ps (mode_a) | 48.9 ps; 20.9 ps (SS) | r11 |
| Static IR drop | at most 3% per rail | 11.6 mV (1.66%) on VDD, 11.5 mV (1.64%) on VSS, at the upper 256x32 of bank 3; estimate | r11 |
| Power | budget 114 mW at TT (specification, section 11.1) | 110.0 mW on the workload (79.9 mW in the SRAMs, 109.9 mW in r10); estimate | r11 |
| DRC, LVS, routing | clean | clean: 0 router markers; sign-off DRC passes on its draw of 96 windows and on 16 further draws, which cover 87 of the 89 windows with changed or spare cells; LVS and routing pass | r11 |
| Clock-switch pulses | none under 475 ps | 498 ps (routed, SS), 499 ps (routed, FF), 500 ps (RTL) | r11 |
| Scan shift | every chain | 32 of 32 chains (12,879 flops, 402 to 404 a chain) | r11 |
| Utilization | 54% at start | 54.0% planned, 53.7% at the floorplan, 55.7% routed | r11 |
| Frozen against release 1.1 | ports, pins, pin order, outline, clock tree, placement | kept; 932 cells added, 3 removed, 129 resized, 3 moved, 1,062 nets rerouted, every exception named | r11 |

SRAM timing, power and IR figures rest on typical-only abstract views of the
macros and are estimates.

## RTL freeze

The RTL was frozen at commit 6a07bd5. Since then one change has been made
for a failing test: the arbiter gives a bank to the offered head nearest the
commit pointer (commit dbce7a7), because round robin alone let a younger
header delay an unblocked head to 13 edges. The outline of the frozen
netlist at 54% and 2.5:1 is a die of 339.12 x 136.08 um around a core of
334.80 x 131.76 um. A later RTL change needs a reason from a report, a
review finding or a failing test. Release 1.2's ORDER_CTRL is such a change,
made on the layout of release 1.1 as an engineering change and kept as a
patch in eco/. Line and branch coverage (at least 90%) runs in CI through the
sign-off command's coverage check.

## Status

Closed: the specification, interface datasheet, integration notes and
design-review table (doc/), the reference model and two protocol models
(model/), the full-size RTL with 16 macros, four ingress ports, two release
lanes and a window of 32 entries, the self-checking testbench (twelve runs,
all passing, 30 of 30 mutants and 19 of 20 control mutants caught, 99% of
lines covered), constraints for the three modes, and the flow from
synthesis to GDS under OpenROAD-flow-scripts with the team's hooks: scan
stitched by place, the clock switch cluster and tree, routing, a scripted
ECO stage on the routed database, and the hand-off package.

Closed in release 1.2: ORDER_CTRL in the specification, interface and
integration notes, reviewed (design-review rows V1 to V9), in the RTL, the
reference model and the testbench (runs order_ctrl and order_random, eight
faults of the changed logic each caught), and on the layout as a scripted
change on the routed database of release 1.1: the changed registers' cones
copied from a new synthesis, the new flops clocked from an ungated leaf and
chained by leaf, 48 cells brought in and 3 removed, 600 spare cells, routing
of the changed nets, and repair judged on the sign-off command's extraction.
The layout keeps release 1.1's ports, pins, outline, clock tree and
placement (frozen table), and the team's equivalence tool proves it equal to
release 1.1 but for the four registers that the change means to alter.

`signoff/pending` is empty.

Closed in release 1.1: the hold buffers of r09 (12,021, from scan hops
between clock leaves, a repair at global routing that saw the SRAM clocks 90
ps late, and the router's padding of ends that already met the margin) are
down to 1,630; `scan_en` is timed in shift; the clock tree is built to 15
ps of insertion margin and 5 ps of transition margin at SS, read on both the
router's and the sign-off command's extraction.

Open and weak:

- Setup margin fell to +11.4 ps (from +19.4 ps in r10) on lane 1's read
  data, which now also passes the ORDER_CTRL read.
- The sign-off DRC draws cover 87 of the 89 windows that hold cells of the
  change or spares (record run and sixteen further draws, all clean); two
  edge windows with few wires, each holding delay cells of the hold repair,
  were not drawn (run record r11, section 8).
- The reference register of the port delays changed with the change
  (integration notes, section 3), though the mean arrival did not.
- The protocol models do not hold ORDER_CTRL and were not rerun.
- The sign-off command takes twelve bench runs, so order_ctrl and
  order_random share a simulation with config_remap and ordering_stalls.
- The cell count is 20% over the planned 48,000 at the smallest legal
  window depth (57,394 synthesized).
- The 19 flops of the clock switch are in no scan chain (Emuwren-ORD
  specification, section 8).
- Hold is +5.2 ps against +10.1 ps in r09, since the flow repairs hold
  only at ends under its margin.
- The 12-edge latency bound is argued for the arbiter's bank order, not
  proved, and holds under the interface's condition that an older header of
  the same bank arrives at least three edges earlier.
- Review finding U1 (a `clk_sel` change within 20 ns of the rise of
  `por_n`) is handled in the interface; the late change itself is not
  simulated.
- SRAM timing, power and IR are estimates from typical-only views.
- The hold stage of release 1.1 judges timing with the router's own
  extraction, which read the worst hold 2 to 3 ps better than the sign-off
  command; the change stage of release 1.2 judges on the sign-off
  command's.
- No parent design has read the hand-off package.
- The clocks check's audit of the 2,349 port registers takes about 45
  minutes a mode.

One of the 50 mutants of the sign-off command's default draw survives the
bench:

| Mutant | Change | Why it survives |
|---|---|---|
| 93 | the clock switch's grant falls without seeing the pclk_g5 enable | it differs only for the roughly 5 to 7 ns in which the grant travels to the pclk_g5 side and back, which a `clk_sel` change back within about 10 ns would reach; the interface requires `clk_sel` to hold for 20 ns, and a difference would show only on `ck_core`, which is not a port |

## Use

The test command, which CI runs on every change:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on rtl/ with the change, the ORFS flow of the release 1.1 base
through placement with the floorplan check, equivalence of that placed
netlist with the release 1.1 RTL rebuilt from the patch, and the sign-off
command's early checks on the placed DEF (about 14 minutes on a clean
clone).

`make signoff` rebuilds the layout of release 1.1 from rtl/ with the change
taken back out (`eco/order_ctrl.patch`), routes it to GDS (`make
orfs-final`), runs its ECO stage (`make orfs-eco`, flow variant `eco`) and
checks it against the release 1.1 run's hashes (`make check-base`). It then
runs the ORDER_CTRL change stage on that routed database (`make order-eco`:
synthesis of rtl/, cones, netlist update, spares, routing and repair rounds
on the sign-off command's extraction; flow variant `order`), empties
`build/signoff/emuwren_ord/` and runs the whole sign-off command on the
changed layout, then the project's own checks (`make project-checks`), the
clock tree on the sign-off command's parasitics (`make
check-clock-tree-signoff`), the hand-off package (`make views`) and its
constraints check, the proofs against release 1.1 (`make equiv-order`,
`equiv-order-bad`) and the LEF and pin table against release 1.1's (`make
check-views-frozen`). `make signoff
SIGNOFF_RELEASE=1` applies the release bars (`--release`), and
`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`
(`--record`). A whole sign-off run takes 60 to 100 minutes on eight cores,
most of it in the clocks check's audit of the port registers. The flow from
the synthesized netlist to the ECO's GDS takes about 4 minutes on four
threads, and the change stage about 35, 30 of them in three extractions by
the sign-off command.

| Target | What it does |
|---|---|
| `make project-checks` | clock tree (skew, insertion, mode difference, and the transition at every pin of the tree in mode_a, mode_b and shift, by corner), SLVT share and utilization, hold buffers by end pin against 4,000 (`check-hold-buffers`), scan shift of every chain, four-state reset simulation, clock-switch pulses on the RTL and on the routed switch with SDF at SS and FF, the pin order against the interface (and its failure on two swapped pins), the IR source points against the final M7 straps |
| `make check-clock-tree-signoff` | the clock tree checks at SS on the parasitics of the last sign-off run |
| `make views` | the hand-off package, below |
| `make check-package-sdc` | each mode's package SDC read in a plain timer with only the package and the kit (`check-package-sdc-bad` shows it fail on two broken copies) |
| `make pictures` | placement by unit, layout, density and congestion pictures of the final layout, and the change and spare cells framed |
| `make check-base` | the rebuilt release 1.1 layout against the hashes of its release run (`eco/release_1.1.sha256`) |
| `make order-eco` | the ORDER_CTRL change stage on the routed release 1.1 layout |
| `make equiv-order` | the changed netlist against release 1.1's in the team's equivalence tool, with the ORDER_CTRL flops held at 0 (`equiv-order-bad` shows it fail on a broken copy) |
| `make check-views-frozen` | the LEF and pin table against those of the release 1.1 layout |
| `make orfs-place-timing` | placed timing of mode_a and mode_b by unit |
| `make model` | the protocol models, outside CI |

## Hand-off package

`make views` writes the package for the I/O die's top level into
`build/views/`. Emuwren-ORD integration notes describe its use.

| File | Content |
|---|---|
| `emuwren_ord.gds` | layout, merged with the macro layouts |
| `emuwren_ord.lef` | abstract with pins and blockages |
| `emuwren_ord.v` | netlist after the change stage, scan stitched |
| `emuwren_ord.spef` | parasitics of the routed layout |
| `emuwren_ord_mode_a.sdc`, `_mode_b.sdc`, `_shift.sdc` | constraints of each mode, port offsets resolved at SS, readable without the project's scripts |
| `emuwren_ord_mode_a_{slow,typical,fast}.lib`, `emuwren_ord_mode_b_*.lib` | timing models of mode_a and mode_b at SS, TT and FF, one corner a session, without the port drivers (estimates for the SRAM arcs) |
| `emuwren_ord_pins.csv` | every port bit with its side, layer and position, in the neighbours' order |
| `emuwren_ord_clock_switch_{slow,fast}.csv` | clock-switch simulation of the routed switch: each seed, the shortest high and low phase and the longest switch |

## Tools needed

- `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off)
- the team's synthesis, place-and-route, simulation and equivalence tools,
  and OpenROAD for pictures: see [tools/README.rst](tools/README.rst)
- OpenSTA's `sta` for the package constraints check
- Verilator 5, Python 3.11 with KLayout's module and NumPy (placement
  picture), GNU make, ImageMagick for the committed pictures
- Debian's `rumur` for `make model`

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file, with the ORDER_CTRL change |
| eco/ | the change as a patch against release 1.1, and the hashes of the release 1.1 layout |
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
