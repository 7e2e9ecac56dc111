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
coloured by unit, which release 1.3 keeps cell for cell; the routed layout
of r12 is in [runs/routed_r12.png](runs/routed_r12.png), and the spare cells
with the 20 that release 1.3 uses in
[runs/spares_r12.png](runs/spares_r12.png).

## Targets and results

Release 1.3 is commit 62f398d. It adds LOCK (ORDER_CTRL bit 31) and a
metal revision field in ID (Emuwren-ORD interface, section 9.2) as a
metal-only change on the spare cells of release 1.2: no cell is added,
removed, moved, resized or swapped, fill included, and 12 metal and via
masks change (run r12, [runs/r12_metal_lock.rst](runs/r12_metal_lock.rst)).
The whole sign-off run that recorded `runs/signoff.csv` on the r12 layout
ended in SIGNOFF PASS (30 checks passed, 4 had nothing to judge), and the
project checks, the proofs against release 1.2 and rtl/, the layer
comparison and the package checks that `make signoff` runs after it passed.
The design is signed off at commit 62f398d: `make signoff SIGNOFF_RELEASE=1`
on a clean clone with an empty build folder and the locked limits beside it
ran once, uninterrupted, in 136 minutes on eight cores and ended in SIGNOFF
PASS with the release bars (31 checks passed, 3 had nothing to judge), and
every check that it runs afterwards passed (run record r12, section 11).

Release 1.2 is commit 288b606 (run r11,
[runs/r11_order_ctrl_eco.rst](runs/r11_order_ctrl_eco.rst)), release 1.1 is
commit cf9bbf8 (run r10,
[runs/r10_hold_and_clock_margins.rst](runs/r10_hold_and_clock_margins.rst)),
and release 1.0 is commit 4a4d165 (run r09,
[runs/r09_outline_closure.rst](runs/r09_outline_closure.rst)). Each stays
buildable from its own commit. Release 1.3 rebuilds the layout of release
1.2 byte for byte as the base of its change (`make check-order-base`), and
that of release 1.1 as the base of release 1.2 (`make check-base`).

For the parent and its software, release 1.3 changes the following
(integration notes, section 12):

- ORDER_CTRL bit 31 (LOCK) freezes STRICT_RO and STRICT_IDO until the next
  core reset once written 1 with byte enable 3. Software must write it 0
  unless a lock is meant; a write of all ones now locks.
- ID reads 0x4F520101: METAL_REV (bits 11:8) is 1, and 0 in releases 1.0 to
  1.2.
- The outline, the LEF, the pin table and the port budgets are unchanged,
  and the clock tree keeps every cell and place, with the LOCK flop joined
  to one leaf. The LEF and the pin table equal release 1.2's by diff.
- The netlist, SPEF, GDS, timing models and SDC are new, and the reference
  register of the port delays in mode_a and mode_b is another register at
  the same arrival.

Each figure names the run that made it (see [runs/](runs/README.rst)). r12
is the layout of release 1.3 from the metal change stage of commit 62f398d,
measured by the whole sign-off run that recorded `runs/signoff.csv` and the
project checks that `make signoff` runs after it. Later commits change only
documents and run records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 48,000 | 57,680 synthesized from rtl/ at window depth 32 (20% over); 68,801 in the layout with tree, repair, scan buffers and 660 spare and tie cells, as in r11 | r12 |
| Window depth | 32 to 44, planned 40 | 32 | r01, r05 |
| Outline | 2.5:1, die at most 46,300 um2 | die 339.12 x 136.08 um (2.492:1, 46,147 um2), core 334.80 x 131.76 um, unchanged | r12 |
| Release rate | 1.95 or more headers a cycle | 2.00, ORDER_CTRL clear | bench `workload`, r12 |
| Unblocked latency | at most 12 edges | 10 in every run with ORDER_CTRL clear, 11 in the run that sets it | bench, r12 |
| Setup and hold, SS and FF, mode_a, mode_b, shift | met | met, 54 of 54 slack items; worst setup +10.2 ps (+11.4 in r11), worst hold +5.2 ps; through the spares +101.1 ps setup, +41.4 ps hold; registers the change feeds +21.3 ps hold | r12 |
| `scan_en` in shift | budget 0 to 4,000 ps, both edges timed | met at SS and FF (shift items of the slack check) | r12 |
| Port buffers | one at every port that switches | met (electrical check, 19 of 19 items) | r12 |
| Hold buffers | at most 4,000 (specification, section 11.4) | 1,847, as in r11 | r12 |
| SLVT share | at most 25% of cells | 7.0% of 68,801 cells (4,790) | r12 |
| ck_core skew | at most 80 ps | 44.5 ps (SS), 35.3 ps (FF); 44.0 ps on the sign-off extraction (SS) | r12 |
| Insertion delay | at most 350 ps from either source, built to 335 | 313.6 ps (SS), 207.0 ps (FF); 314.8 ps on the sign-off extraction (SS); the LOCK flop 291.7 ps on a leaf of 290.5 to 294.0 ps (SS) | r12 |
| Clock transition | at most 80 ps at every pin of the tree, SS, built to 75 | 65.9 ps (SS), 55.0 ps (TT), 54.4 ps (FF); 66.8 ps on the sign-off extraction (SS), 67.1 ps in shift; 45.7 ps at the LOCK flop's leaf | r12 |
| Mode A/B insertion difference | at most 25 ps a flop | 0.7 ps (SS), 0.6 ps (FF) | r12 |
| Clock-pin slew, port-register skew | 60 ps at TT; 50 ps (mode_a) | 48.9 ps; 20.9 ps (SS) | r12 |
| Static IR drop | at most 3% per rail | 11.6 mV (1.66%) on VDD, 11.5 mV (1.64%) on VSS, at the upper 256x32 of bank 3; estimate | r12 |
| Power | budget 114 mW at TT (specification, section 11.1) | 110.0 mW on the workload (79.9 mW in the SRAMs); estimate | r12 |
| DRC, LVS, routing | clean | clean: 0 router markers; sign-off DRC passes on its draw of 96 windows and on 19 further draws, which cover 57 of the 59 windows with changed wires or used spares; LVS and routing pass | r12 |
| Clock-switch pulses | none under 475 ps | 498 ps (routed, SS), 499 ps (routed, FF), 500 ps (RTL) | r12 |
| Scan shift | every chain | 32 of 32 chains (12,880 flops, 402 to 404 a chain; chain 9 holds the LOCK flop) | r12 |
| Utilization | 54% at start | 54.0% planned, 53.7% at the floorplan, 55.7% routed | r12 |
| Frozen against release 1.2 | base layers, placement, ports, pins, pin order, outline, clock tree; V0, M8, M9, V7, V8 | kept; 0 cells added, removed, resized or moved, 73 nets rerouted, one exception (the LOCK flop joins a leaf); 12 masks changed (M2 to M7, V1 to V6) | r12 |

SRAM timing, power and IR figures rest on typical-only abstract views of the
macros and are estimates.

## RTL freeze

The RTL was frozen at commit 6a07bd5. Since then one change has been made
for a failing test: the arbiter gives a bank to the offered head nearest the
commit pointer (commit dbce7a7), because round robin alone let a younger
header delay an unblocked head to 13 edges. The outline of the frozen
netlist at 54% and 2.5:1 is a die of 339.12 x 136.08 um around a core of
334.80 x 131.76 um. A later RTL change needs a reason from a report, a
review finding or a failing test. Release 1.2's ORDER_CTRL and release 1.3's
LOCK and ID revision are such changes, made on the layouts of releases 1.1
and 1.2 and kept as patches in eco/. Line and branch coverage (at least 90%) runs in CI through the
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

Closed in release 1.3: LOCK and METAL_REV in the specification, interface
and integration notes, reviewed (design-review rows W1 to W14), in the RTL,
the reference model and the testbench (order_ctrl and order_random extended,
eleven new faults, 19 of 19 caught), in the message model (21.6 million
states with ORDER_CTRL and LOCK), and on the layout as a metal-only change on
the routed database of release 1.2: a committed change list of 20 spares and
7 rewires, the LOCK spare flop clocked, chained and reset from its nearest
ungated leaf, routing of the changed nets, timing judged on the sign-off
command's extraction, no cell added, removed, moved, resized or swapped, a
layer comparison of the two GDS (12 masks), and proofs in the team's
equivalence tool against release 1.2 (exactly the three named registers
differ with LOCK at 0) and against rtl/ (every point equal).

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

- Twelve metal and via masks change (M2 to M7, V1 to V6): the router moved
  22 neighbouring nets, some onto M5 to M7, and nets that lost a pin lost
  wires up to M6. Three routing schemes were tried (run record r12,
  section 3).
- The sign-off DRC draws cover 57 of the 59 windows that hold changed
  wires or used spares (record run and nineteen further draws, all clean);
  two windows, each with a piece of a neighbour that the router moved, were
  not drawn in 61 draws (run record r12, section 8).
- Setup margin is +10.2 ps (+11.4 ps in r11, +19.4 ps in r10) on lane 1's
  read data bit 0.
- The change list was written by hand; the simulation and the nearest-spare
  search that guided it are not kept in the repository, and the proofs carry
  the result.
- The message model has no reset, so LOCK is never cleared in it, and it
  never reads ORDER_CTRL.
- The lane 1 faults of LOCK are caught by the directed run only, and the
  random run reads the checker's LOCK state to decide when to reset.
- The reference register of the port delays moved again with the change
  (integration notes, section 3), though the mean arrival did not.
- The sign-off command takes twelve bench runs, so the LOCK cases share
  simulations with the existing runs.
- The cell count is 20% over the planned 48,000 at the smallest legal
  window depth (57,680 synthesized).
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
  command; the change stages of releases 1.2 and 1.3 judge on the sign-off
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
checks on rtl/ with both changes, the ORFS flow of the release 1.1 base
through placement with the floorplan check, equivalence of that placed
netlist with the release 1.1 RTL rebuilt from the patch, and the sign-off
command's early checks on the placed DEF (about 14 minutes on a clean
clone).

`make signoff` rebuilds the layout of release 1.1 from rtl/ with both
changes taken back out (`eco/order_lock.patch`, `eco/order_ctrl.patch`),
routes it to GDS (`make orfs-final`), runs its ECO stage (`make orfs-eco`,
flow variant `eco`) and checks it against the release 1.1 run's hashes
(`make check-base`). It then runs the ORDER_CTRL change stage of release 1.2
on that routed database with the release 1.2 RTL (`make order-eco`, flow
variant `order`), checks the result against the release 1.2 run's hashes
(`make check-order-base`), and runs the metal change of release 1.3 on it
(`make metal-eco`: the change list, routing, and timing on the sign-off
command's extraction; flow variant `metal`). It empties
`build/signoff/emuwren_ord/` and runs the whole sign-off command on the
changed layout, then the project's own checks (`make project-checks`), the
clock tree on the sign-off command's parasitics (`make
check-clock-tree-signoff`), the hand-off package (`make views`) and its
constraints check, the proofs against release 1.1 (`make equiv-order`,
`equiv-order-bad`) and against release 1.2 and rtl/ (`make equiv-metal`,
`equiv-metal-bad`), the LEF and pin table against release 1.2's (`make
check-views-frozen`) and the layer comparison (`make check-layers`). `make
signoff SIGNOFF_RELEASE=1` applies the release bars (`--release`), and
`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`
(`--record`). A whole sign-off run takes 90 to 120 minutes on eight cores,
most of it in the clocks check's audit of the port registers and the faults
check. The flow from the synthesized netlist to the ECO's GDS takes about 4
minutes on four threads, the change stage of release 1.2 about 35, and the
metal stage about 10, most of it in the sign-off command's extraction.

| Target | What it does |
|---|---|
| `make project-checks` | clock tree (skew, insertion, mode difference, and the transition at every pin of the tree in mode_a, mode_b and shift, by corner), SLVT share and utilization, hold buffers by end pin against 4,000 (`check-hold-buffers`), scan shift of every chain, four-state reset simulation, clock-switch pulses on the RTL and on the routed switch with SDF at SS and FF, the pin order against the interface (and its failure on two swapped pins), the IR source points against the final M7 straps |
| `make check-clock-tree-signoff` | the clock tree checks at SS on the parasitics of the last sign-off run |
| `make views` | the hand-off package, below |
| `make check-package-sdc` | each mode's package SDC read in a plain timer with only the package and the kit (`check-package-sdc-bad` shows it fail on two broken copies) |
| `make pictures` | placement by unit, layout, density and congestion pictures of the final layout, the change and spare cells framed, and the spares used by the metal change |
| `make check-base` | the rebuilt release 1.1 layout against the hashes of its release run (`eco/release_1.1.sha256`) |
| `make order-eco` | the ORDER_CTRL change stage on the routed release 1.1 layout |
| `make equiv-order` | the changed netlist against release 1.1's in the team's equivalence tool, with the ORDER_CTRL flops held at 0 (`equiv-order-bad` shows it fail on a broken copy) |
| `make check-order-base` | the rebuilt release 1.2 layout against the hashes of its release run (`eco/release_1.2.sha256`) |
| `make metal-eco` | the metal-only change stage on the routed release 1.2 layout |
| `make equiv-metal` | the metal change's netlist against release 1.2's with LOCK held at 0, and against the synthesis of rtl/ (`equiv-metal-bad` shows both fail on planted errors) |
| `make check-layers` | the GDS of release 1.2 and 1.3 compared layer by layer: base layers unchanged, the metal and via masks that change |
| `make check-views-frozen` | the LEF and pin table against those of the release 1.2 layout |
| `make orfs-place-timing` | placed timing of mode_a and mode_b by unit |
| `make model` | the protocol models, outside CI |

## Hand-off package

`make views` writes the package for the I/O die's top level into
`build/views/`. Emuwren-ORD integration notes describe its use.

| File | Content |
|---|---|
| `emuwren_ord.gds` | layout, merged with the macro layouts |
| `emuwren_ord.lef` | abstract with pins and blockages |
| `emuwren_ord.v` | netlist after the metal change, scan stitched |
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
| rtl/ | RTL, one module per file, with the ORDER_CTRL and LOCK changes |
| eco/ | the changes as patches against releases 1.1 and 1.2, the hashes of their layouts, and the metal change list |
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
