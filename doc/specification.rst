.. ============================================================================
.. specification.rst : architecture, floorplan, clocking and budgets
.. ============================================================================

============================
Emuwren-ORD specification
============================

1 Design overview
=================

Emuwren-ORD is the producer-consumer ordering enforcer behind one bonded group
of four x16 root ports on the I/O die. The root ports deliver TLP headers over
four links with a bonding sequence number. The block puts the headers back in
sequence order, holds each one until the PCIe ordering rules, relaxed and
ID-based ordering included, let it pass the headers still ahead of it, and
keeps a strongly ordered header from reaching the fabric bridge before the
posted writes it may not pass are globally visible. Two headers enter and two
leave per cycle when nothing blocks.

The block is one level, ``emuwren_ord``, hardened flat in ASAP7. It runs at
1.0 GHz from ``pclk_g6`` in mode A and at 800 MHz from ``pclk_g5`` in mode B.
With a window of 32 entries it synthesizes to 57,044 cells and 16 SRAM
macros, against the 48,000 cells planned (section 2.1). A flat block was
chosen because a hierarchy would add port budgets, abstract views and a split
IR budget without relieving any path. Ports, word formats, rules and registers
are specified in Emuwren-ORD interface, which is the reference for
verification. This document describes how the block meets them.

Release 1.2 added the ORDER_CTRL register as an engineering change on the
routed layout of release 1.1 (section 13). Release 1.3 added a lock bit to
ORDER_CTRL and a metal revision field to ID, made in metal alone on the spare
cells of release 1.2 (section 14). Release 2.0 lays the block out anew from
the RTL with both changes, and saves power with clock gates on the SRAM
macros and the ingress ports' third skid slots (section 11.5).

All SRAM figures in this document (size, power and timing) come from
typical-only abstract models and are estimates.

2 Units and pipeline
====================

2.1 Units
---------

Each unit is one module in one file. The units are listed below in the order
in which headers pass through them, with the cells planned and those of the
synthesis at a window depth of 32 (run r05).

===================  =========  =====================================================  ============  ===========
Unit                 Instances  Function                                               Planned       Synthesized
===================  =========  =====================================================  ============  ===========
ord_ingress_port     4          port register and skid, configuration hit, range       3,200         7,030
ord_ingress_arbiter  1          two oldest of four port heads per cycle                400           1,216
ord_rob              1          bank scheduling, lap check, sweep, drain of two        3,000         8,875
ord_rob_bank         8          one 256x128 and one 256x32, request flop, read bus     2,600         in ord_rob
ord_config           1          configuration registers and completions                900           679
ord_window           1          entry store, dependency and age matrices, pick of two  930 an entry  34,511
ord_visibility       1          group counts, acknowledge check                        1,500         1,071
ord_egress           1          release registers with skid, acknowledge registers     1,300         1,610
ord_clock_switch     1          glitch-free source select, test clock muxes            30            \-
ord_reset_sync       2          core reset, por_n into pclk_g6                         10            \-
top level            1          top level with the clock switch and core reset         \-            2,052
total                                                                                  48,000        57,044
===================  =========  =====================================================  ============  ===========

The arbiter of section 3.2 replaced the round-robin pick after run r05. Run
r21's synthesis gives it 1,048 cells, and 57,971 in all.

Wrappers hold every library cell that the RTL names: ``ord_sram_256x128`` and
``ord_sram_256x32`` (the macros ``fakeram_256x128`` and ``fakeram7_256x32``),
``ord_clock_gate`` (an ICG), ``ord_sync`` (two-flop synchroniser),
``ord_clock_or`` and ``ord_clock_mux``. Widths, word fields, register numbers
and the header decode live in ``ord_pkg``.

The window depth is the one free size of the design. The first synthesis at
the planned depth of 38 gave 70,877 cells, and 65,868 once a serial chain in
the window was removed (runs r01 and r02). At depth 32 the window takes 34,511
cells, 1,078 an entry, and the other units 22,533. Reaching 48,000 cells would
need (48,000 - 22,533) / 1,078 = 23.6 entries, below the legal minimum of 32,
so ``WINDOW_DEPTH`` is set to 32, the legal value nearest 48,000 cells. The
remaining 9,044 cells (19%) lie mainly in the window's lane multiplexers in
front of the entry store (about 220 cells an entry), the reorder buffer's
160-bit bank request registers and the port skids. A store split by slot
parity would remove most of the lane multiplexers, but two arrivals would then
need one even and one odd free slot, and it was not adopted.

2.2 Pipeline
------------

An unblocked header takes ten edges from the ingress port register to the
release port register, two fewer than the credit loop between the root ports
and the bridge allows. The stages are listed below. No stage may be added
without a row in this table.

====  ==============================================  =====================
Edge  Stage                                           Place
====  ==============================================  =====================
0     ingress port register captures the header       west edge
1     configuration hit, range check, arbitration     west
2     bank request flops next to the banks            band under the macros
3     SRAM write                                      macro row
4     drain read of the head launched                 band
5     read data and lap check registered              band
6     transfer to the window, decode and group        band to east region
7     window insert, dependency row written           window
8     pick and column clear                           window
9     release staging (read mux)                      window
10    release port register                           east edge
====  ==============================================  =====================

Edges 2 and 6 are the long wire stages across the block. Arbitration and bank
conflicts can add two edges, which gives the 12-edge bound of the interface.
A header that waits for another is picked at the earliest in the cycle after
it, so a dependent chain leaves at one header per cycle.

3 Ingress and reorder buffer
============================

3.1 Ingress ports
-----------------

Each port holds three headers: the port register and a two-entry skid, with
the oldest always in the first slot. The ready register looks at the slots
before this cycle's pop, so the arbiter's decision never reaches it. Ready
falls when two slots are held and a third header arrives, whatever the pop,
and the third slot takes the header already on its way. Readys rise 257 edges
after the core reset falls, at the end of the sweep.

Ingress decodes only the configuration hit, a CfgRd0 or CfgWr0 whose target
ID equals ``cfg_self_id``, and marks it in word bit 141. The other attributes
are decoded at edge 6 with ``ord_pkg::decode``, because the stored word has no
room for them. The range of the first slot is judged against the commit
pointer in every cycle. A header behind the head is popped and dropped in that
cycle, and a header ahead of it stays where it is and is not offered to the
arbiter.

3.2 Arbitration and banks
-------------------------

The arbiter takes the two oldest of the four port heads that may go in each
cycle, the oldest on lane 0, and never two for one bank. Offered heads lie
less than 2,048 ahead of the commit pointer, so the sign of the 12-bit
difference of two sequence numbers orders them, and equal sequence numbers go
to the lower port. Younger heads of other ports never pass the head that the
drain needs next, so a port that carries consecutive sequence numbers keeps
up with its arrivals.

A bank is closed to the arbiter while its request flop is full and a lane
register holds a word for it. It is also closed while it holds one of the two
and the drain may read a stored word of the bank in the next cycle, that is a
word known to be written at one of the four sequence numbers from the launch
pointer on. A word in a lane register moves to the request flop at the next
edge. A full request flop with a word behind it in a lane register is written
in that cycle, and the drain launches no read of that bank then, so the
request flop is empty or being written whenever a picked word reaches it. The
drain waits for such a write only after a retry has moved its launch pointer
back. A bank that the drain is not about to read takes writes in two
consecutive cycles. A head yields to an older offered head of its bank, so the
two lanes never meet in one bank, and it never waits for a header that has not
reached the front of a port. A younger header of a port that runs ahead can
therefore take a bank one cycle before an older one of that bank arrives, and
the older one is taken in the next cycle, or after the drain's read of that
bank when the drain is at least eight sequence numbers short of it. The bank
is sent to the band decoded, so the request flop needs no compare after the
long wire.

The reorder buffer holds 2,048 headers in eight banks. Sequence number s is
stored in bank s[2:0] at row s[10:3], so consecutive sequence numbers never
share a bank and the drain can read two per cycle. Each bank is one
``fakeram_256x128`` holding word bits 127:0 and one ``fakeram7_256x32``
holding bits 159:128. Both macros are single-port, so a bank serves one read
or one write per cycle.

3.3 Lap check and sweep
-----------------------

The sequence number is 12 bits and the buffer indexes 11 of them. A stored
word belongs to the head when its stored 12-bit sequence number equals the
expected one, so no valid bitmap is kept. After every core reset a sweep
writes every row of every bank with the sequence number of its index plus
2,048, one lap away from the first expected value. The sweep takes 256
cycles, one row of all eight banks per cycle, and every ingress and
acknowledge ready stays low until it ends.

The range check at ingress keeps the lap check sound. A header 2,048 to 3,071
ahead of the head would overwrite a row that still holds an undrained header
of the current lap, so it waits in its port. A header 3,072 or more away is
taken as behind the head and dropped.

3.4 Drain
---------

The drain launches up to two reads per cycle from its launch pointer and
commits in order at the commit pointer. Each bank serves one access per
cycle, chosen in this order:

1. a read, after which a waiting write of another sequence number goes in the
   next cycle, unless a second word for the bank waits in a lane register
   behind the request flop, when the write goes first (section 3.2),
2. a write from the bank's request flop.

A header is known to be written when its bit is set in a 64-bit bitmap that
covers the head to the head plus 63, set by writes and cleared on commit. A
read of any other header is speculative, and it is not launched while its own
word is in a lane register or in the bank's request flop, where the read
would miss. Each bank compares the sequence number in its request flop with
the one that the drain reads there for this purpose. A header written 64 or
more ahead of the head therefore waits for writes of other sequence numbers
no longer than a header known to be written. The head's own write cannot
starve, because the reads in flight reach at most five sequence numbers past
the commit pointer and never meet the head's bank with another number. Reads
carry their sequence number, and only the one equal to the commit pointer is
taken. A miss or a deferral re-reads from the commit
pointer, which costs three edges, and after a miss the drain waits until the
bitmap shows the entry. The drain keeps the headers in its read, data and
transfer stages at or below ``win_free`` (section 4.3).

3.5 SRAM models
---------------

The macro Liberty models are typical-only and the vendor behavioural model
ORs simultaneous writes, so the project supplies its own simulation models of
both macros. They behave as listed below.

===========================  ==========================================================
Case                         Behaviour
===========================  ==========================================================
read                         data appears after the edge that takes the read
write                        the row is replaced and its old contents appear on the output
enable low                   the output holds
start of simulation          array and output are zero, so no unknown comes from a macro
===========================  ==========================================================

The design uses the output only in the cycle after its own read, because a
select flop in each bank gates it onto the read bus.

4 Ordering window
=================

4.1 Entries and matrices
------------------------

The window holds ``WINDOW_DEPTH`` entries in flip-flops. Each entry stores the
word without bit 141, which is zero at the release port, and with its group in
bits 145:142. Beside it are six attribute bits (posted, completion, counted,
flag, scope of all groups, map commit). The order ID and the transaction ID of
a completion are read from the stored header. Each entry store is clocked
through its own clock gate, opened by an insert.

Two DEPTH x DEPTH matrices sit beside the store. Bit (i, j) of the dependency
matrix is set when entry i must wait for entry j under the rules of
Emuwren-ORD interface, Ordering rules. Bit (i, j) of the age matrix gives the
relative age of entries i and j. An arrival writes its row of both matrices at
edge 7 from the attributes of the live entries.

Lane 0 takes the lowest free slot and lane 1 the next lowest, both from the
free vector registered before the edge. A slot stays used until its word has
moved to the staging register, one cycle after the pick, and is reused from
the edge after it is freed.

4.2 Pick and column clear
-------------------------

An entry is ready when it is live, its dependency row is clear, the
visibility tracker does not hold it and the pick register can move. The pick
takes the oldest ready entry for lane 0 and the second oldest for lane 1,
using the age matrix. A ready entry can be cancelled in the same cycle, as
section 5.2 describes, and every register written at the pick edge takes the
pick after the cancel. The pick of entry i clears column i of the dependency
matrix and removes entry i from the live entries. An arrival in the same cycle
sets no bit for an entry picked in that cycle, and sets its bit for a
cancelled entry as for any other live entry. Of two arrivals in one cycle,
lane 1 is the younger and compares against lane 0.

The pick with its cancel, the column clear and the same-cycle arrival compare
form one loop across the whole matrix. At placement it meets 1.0 GHz at the slow corner with
27.0 ps to spare over 1,488 registers (run r05).

4.3 Free slots and reports
--------------------------

The window sends the drain ``win_free``, registered: the effective limit
minus the used slots after this edge's inserts and stage loads, or 0 when the
limit lies below them. ``occupancy`` counts the same used slots. Because a slot
is used until it is staged, both are one cycle more conservative than a count
of live entries. When the egress has no room, the pick register and the
staging register hold and no slot is freed.

The configuration unit receives ``released_count`` and ``map_commit_pick``
from the pick register, one cycle after the pick edge, and ``flag_waiting``
registered from the set of waiting flags.

5 Visibility tracker
====================

5.1 Counts and acknowledges
---------------------------

The tracker keeps a 10-bit count for each of the 16 groups. The window reports
its picked counted writes from a register, so they enter the count at the edge
after the pick. The holds see them from the pick edge itself, through the
window's own match of those writes' groups (section 5.2).

An acknowledge is taken into the egress register at edge A and checked in the
next cycle against its group's count less the acknowledges already checked
and not yet applied. The writes picked at edges A and A + 1 are left out,
because none of them can have reached the bridge. When both
acknowledges name one group, ack1 is checked against what ack0 leaves, and two
accepted acknowledges of one group are merged so that each group subtracts at
most one amount. The count falls at edge A + 2, and a flag that the
acknowledge frees can be picked from edge A + 3. The ``ack_underflow`` report
has one bit for each acknowledge port.

The near-full bit of a group is registered from the count before the edge and
holds that group's counted writes. A group at 1,019 can gain two writes at one
edge and two more at the next before the bit holds it, which gives 1,023. The
level of 1,020 is therefore the highest that never lets a count wrap.

5.2 Flags and holds
-------------------

A flag carries a scope of all groups, or of its own group when IDO is set. A
flag with a clear dependency row is held while a count in its scope is
nonzero, and is then waiting. While any flag waits, every counted write in the
scope of a waiting flag is held, older or younger, so the counts can only
fall. The block keeps this rule exactly, in the first cycle of every wait
included.

Each entry keeps two registered bits for its own group, whether its count is
nonzero and whether it is near full or held by a flag of that group. They are
selected a cycle ahead from the tracker's next-edge values, so no select by
group lies in front of the ready bits. A flag of all groups is held while any
count is nonzero or a counted write was picked at the last edge.

The exact write hold needs about seven more logic levels in the pick loop than
1.0 GHz allows (224 ps short in synthesis), so it is built in two parts.

1. The ready bits use the registered scopes of the flags that waited in the
   last cycle, ANDed with the current busy bits. A flag that waited in the
   last cycle is still live with a clear row, because rows only lose bits and a
   held flag is never picked, so it waits in this cycle exactly when its scope
   is busy.
2. Flags that start to wait in this cycle are found from the rows beside the
   pick. A ready counted write in their scope is cancelled in the same cycle,
   and so is a flag of its own group held only by a write picked at the last
   edge. The cancel masks the pick before the edge. A cancelled entry keeps its
   column, stays live and takes the bit of an arrival in that cycle (section
   4.2). If the older pick is cancelled, the younger moves to lane 0.

A one-cycle-late mask alone is not enough. Flag F (a read with IDO clear)
waits on an older write D, W is a younger write with RO set in F's scope, and
the counts are nonzero. D is picked at edge t - 1, F's row clears and F starts
to wait at t, and under a late mask W is ready and picked at t. W then raises
the count that F waits on, and a stream of such flags and writes can keep F
waiting for as long as it lasts.

A cancelled pick is not replaced, so that cycle releases one header fewer. In
a unit simulation with about 70% flags and slow acknowledges, about one pick in
five was cancelled and about 9% fewer headers were released than with an exact
ready. Unblocked traffic has no cancelled picks and leaves at 2.00 headers per
cycle.

5.3 Group map changes
---------------------

The drain marks the completion of a GROUP_MAP write ``map_commit`` and stops
behind it. It enters the window with RO and IDO treated as clear, so it waits
for every older posted request and is a flag on all groups. The configuration
unit holds ``map_pending`` from the execution of the write, and no read is
launched while it is set. The new shift is applied at the edge that ends the
cycle in which ``map_commit_pick`` is high, and the first header after the
write reaches the window three or more edges later, grouped by the new map.

6 Configuration
===============

A claimed CfgRd0 or CfgWr0 is written to the reorder buffer like any header,
so the sequence has no hole. When the drain commits it, ``ord_config``
executes it and hands the window a completion in its place. Registers are
written at that point, whatever is waiting in the window. Both lanes execute
in one cycle, lane 0 first, so a write on lane 1 acts on what lane 0 leaves
and a read on lane 1 sees a write on lane 0 (WINDOW_LIM, STATUS, HIGH_WATER
and ORDER_CTRL). Lane 1 is re-read only behind a GROUP_MAP write. A read
returns its value in header dword 3 with the inline bit set.

The window limit is clamped to 2 to ``WINDOW_DEPTH`` after the byte enables of
each lane have merged its data into the current value, so software cannot
close the window on its own completions. The limit register is written at the
edge that ends the execution cycle, and ``win_free`` takes the new limit one
edge later. The headers launched in those two cycles keep the credit of the
old limit, and so do those already in the read pipeline: the lane 1 partner of
the write, two in the read stage and two launched in each of the two cycles,
seven in all. Emuwren-ORD interface, Configuration, states this exception.

The port events are registered in the ports, and the window and tracker
reports in ``ord_config``, so the counters lag their events by one cycle.
DROPPED adds 0 to 4 in a cycle and UNDERFLOWS 0 to 2.

7 Clocks, modes and resets
==========================

7.1 Clocks and modes
--------------------

The clocks of each mode are listed below. The constraints use exactly these
names.

========  =================================  ========  ========  =========
Clock     Source                             mode_a    mode_b    shift
========  =================================  ========  ========  =========
pclk_g6   port                               1.000 ns  1.000 ns  \-
pclk_g5   port                               1.250 ns  1.250 ns  \-
ck_core   test clock mux output (generated)  pclk_g6   pclk_g5   scan_clk
scan_clk  port                               \-        \-        10.000 ns
========  =================================  ========  ========  =========

``test_mode`` is held by case analysis in each mode, and ``scan_en`` in
mode_a and mode_b, while shift times it as an input (section 8). Setup
uncertainty is 30 ps and hold uncertainty 10 ps.

7.2 Clock switch
----------------

``ord_clock_switch`` gates each source with an ICG, ORs the two gated clocks
and passes the result through the test clock mux, which selects ``scan_clk``
when ``test_mode`` is 1. The three cells of the functional path are placed as
one cluster beside the clock pins with matched input wires, so that insertion
delay differs between modes by the OR gate's pin difference alone. One clock
tree behind the mux serves both modes.

The gates are run by a four-phase handshake from the ``pclk_g6`` side. That
side holds the ``por_n`` synchroniser, the ``clk_sel`` synchroniser, a
synchroniser of the ``pclk_g5`` enable, an eight-flop record of how long
``por`` has lasted, and a state of two flops (the ``pclk_g6`` enable and the
grant to ``pclk_g5``). The ``pclk_g5`` side is only
a synchroniser from the grant to its enable. The grant rises only while both
enables are seen low and falls only once the ``pclk_g5`` enable is seen high,
and the ``pclk_g6`` enable rises only when the grant and the returned enable
are both low. ``clk_sel`` is therefore synchronised on the ``pclk_g6`` side
only.

``por`` drops the grant at once and holds the ``pclk_g6`` enable low until it
has lasted eight ``pclk_g6`` cycles, then sets it from the returned enable.
Two simpler forms gave pulses of 33 to 50 ps in the clock-switch simulation
with ``por_n`` asserted in every phase of a switch: the usual cross-coupled
pair of synchronised enables, and a ``por`` that opened ``pclk_g6`` as soon as
the returned enable read low. In the second, a grant already on its way
through the ``pclk_g5`` synchroniser opens that gate after ``pclk_g6`` has
opened. An unreset state also stayed unknown in four-state simulation, so
every flop of the ``pclk_g6`` side is reset by ``por``. The ``pclk_g5`` side
needs no reset, because its synchroniser flushes to the grant within two
``pclk_g5`` cycles.

The switch has 19 flops, clocked in shift by ``scan_clk`` through two test
muxes. The test enables of its two gates are tied low, because in shift the
test mux takes ``scan_clk`` and an open gate would only run both sources into
the OR.

The switch time is derived below for the slower direction, from ``pclk_g5``
to ``pclk_g6``. Each asynchronous input and crossing is constrained to 0.5 ns
(d), and each synchroniser is allowed one extra cycle to resolve.

=======================================================  ================  ========
Step                                                     Time              Sum
=======================================================  ================  ========
``clk_sel`` through its synchroniser                     d + 3 x 1.0 ns    3.50 ns
grant falls                                              1 x 1.0 ns        4.50 ns
grant through the ``pclk_g5`` synchroniser, gate closes  d + 3 x 1.25 ns   8.75 ns
closed enable back to the ``pclk_g6`` side               d + 3 x 1.0 ns    12.25 ns
``pclk_g6`` enable set, first gated edge                 2 x 1.0 ns        14.25 ns
=======================================================  ================  ========

The interface allows 15 ns. The other direction takes 11.0 ns. The pause of
``ck_core`` is 1.0 + d + 4 x 1.25 = 6.5 ns from ``pclk_g6`` to ``pclk_g5`` and
d + 5 x 1.0 = 5.5 ns back. While ``por_n`` is high, ``clk_sel`` must hold
each new value for 20 ns, because a change back while the handshake is under
way (``pclk_g5`` to ``pclk_g6`` and back) finishes the phase in progress first
and can stop ``ck_core`` for about 10 ns, though it never shortens a phase.
``por`` overrides the selection, so ``clk_sel`` is free while ``por_n`` is
low.

7.3 Resets
----------

``por_n`` and ``rst_n`` are asynchronous inputs. Two ``ord_reset_sync``
instances bring them in: one on ``ck_core`` takes ``por_n`` and ``rst_n``
together as the core reset, and one on ``pclk_g6`` inside the switch takes
``por_n``. All flip-flops reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset.

``por_n`` forces the switch to ``pclk_g6`` through the handshake, so
``ck_core`` never carries both sources, and the core resets through
``ck_core``. ``rst_n`` resets the core logic in ``ck_core`` alone while the
clock keeps running. It is a reset of one clock domain, the only one that the
block supports. The minimum length of ``por_n`` is derived below for the worst
case, ``por_n`` inside a switch gap with no earlier edge of ``ck_core``.

=========================================================  =================  ========
Step                                                       Time               Sum
=========================================================  =================  ========
``por`` seen on the ``pclk_g6`` side                       d + 4 x 1.0 ns     4.50 ns
a grant in flight keeps the ``pclk_g5`` enable high        d + 3 x 1.25 ns    8.75 ns
the low enable seen back on the ``pclk_g6`` side           d + 3 x 1.0 ns     12.25 ns
``pclk_g6`` enable set after the eight settle cycles       from ``por``       13.50 ns
first gated ``pclk_g6`` edge, core synchroniser captures   1 x 1.0 ns         14.50 ns
core reset registered, first core edge in reset            3 x 1.0 ns         17.50 ns
=========================================================  =================  ========

``por_n`` must still be low at the capture at 14.5 ns, so its minimum length
is 20 ns, which leaves 5.5 ns of margin. The core reset then lasts at least
three edges after ``por_n`` rises. The longest simulated completion was
13.0 ns.

``rst_n`` must span one clean edge of ``ck_core`` even when it falls at the
start of the longest switch pause, 6.5 ns. With 1.5 ns for the capture
aperture its minimum length is 8 ns, which spans six edges in steady mode B.

Both resets go to the root ports and the bridge as well, with the same effect
there, as described in Emuwren-ORD integration notes, Resets.

7.4 Asynchronous crossings
--------------------------

The crossings between clocks are listed below. Each passes through
``ord_sync`` and is constrained to 0.5 ns without clock latency. Every data
interface is synchronous to ``ck_core``.

============================  =================================  ===========================
Signal                        From                               Into
============================  =================================  ===========================
``clk_sel``                   port                               ``pclk_g6`` side of the switch
``por_n``                     port                               ``pclk_g6`` side of the switch
``por_n`` and ``rst_n``       ports                              ``ck_core``
grant                         ``pclk_g6`` side                   ``pclk_g5`` side
``pclk_g5`` enable            ``pclk_g5`` side                   ``pclk_g6`` side
============================  =================================  ===========================

8 Scan
======

The design has 12,899 flip-flops. The 12,880 of
``ck_core`` are placed on 32 chains of 402 to 403, one chain for each slice of the block in x, with its
``scan_in`` and ``scan_out`` pins on the south edge below the slice. The
chains shift at 100 MHz from ``scan_clk``, so one load takes 4.03 us. The 63
spare flip-flops are in no chain. The 58
clock gates of the core are ICGs with their test enable tied to ``scan_en``,
so every gated flop shifts, the 640 flops of the skid gates of release 2.0
included.
No chain ends on the first flop of a synchroniser.

The chains are stitched after placement and put in a new order once the clock
tree is built. Each keeps its flops, its pins and its output buffer, and its
flops are visited leaf by leaf of the tree, up the west half of its slice and
down the east half, the nearest flop next within a leaf. A hop between two
flops of one leaf needs no hold buffer (section 11.4). In run r10 11,387 of
the 12,845 hops stay within one leaf.

The 19 flops of the clock switch are in no chain. In the functional modes
they run on the source clocks, and a chain through them puts a path between
clocks on a scan output or a scan input in one of the two modes. At the end of
a chain it failed mode_b by 476.8 ps, and at the head it failed mode_a by
253.8 ps (runs r02 and r03). Scan therefore does not observe the switch, which
is covered by the clock-switch simulation instead, and scan is full except for
these 19 flops.

The shift mode of the constraints holds ``test_mode`` at 1 and leaves
``scan_en`` free, because shift and capture both run on ``scan_clk``. Both
edges of ``scan_en`` are therefore timed for setup and hold at every SE pin,
on the 12,880 scan flops and the 58 clock gates, and the capture paths into
the D inputs and the functional enables of the clock gates are timed at the
10 ns period as well.

The input delay of ``scan_en`` counts from the mean ``ck_core`` arrival at the
registers, as for every port (section 9.1), and lies between 0 and 4,000 ps.
That is the 40% of the ``scan_clk`` period that ``scan_in`` and ``scan_out``
have, so the parent drives every scan input to one rule. The block needs only
the delay of its ``scan_en`` buffer tree, which the flow builds within one
mode_a period because it times ``scan_en`` from a zero input delay at 1.0 ns.
The setup budget at the latest SE pin of run r10 at SS is derived below.

================================================================  ==========
Item                                                              Time
================================================================  ==========
``scan_clk`` period                                               10,000 ps
maximum input delay of ``scan_en``                                4,000 ps
pin to the latest SE pin (``u_window.g_entry[19].word[146]``)     664 ps
SE setup time                                                     80 ps
setup uncertainty                                                 30 ps
flop clock ahead of the mean arrival, less the CRPR               30 ps
slack                                                             5,197 ps
================================================================  ==========

A tree that took the whole mode_a period would still leave about 5 ns. The
minimum of 0 lets ``scan_en`` change as the mean clock edge reaches the
registers, so hold rests on the shortest branch of the tree. The worst slacks
of run r10 in shift are listed below. They were timed in OpenSTA with the
kit's Liberty and the sign-off command's parasitics, and both edges of
``scan_en`` are included. The same constraints on the layout of run r09
gave every one of these paths 17.3 ps of slack or more.

===================================  ==========  ==========  ===================================================
Path                                 SS          FF          Worst endpoint
===================================  ==========  ==========  ===================================================
``scan_en`` to a scan flop, setup    5,197 ps    5,565 ps    SE of ``u_window.g_entry[19].word[146]`` (SS) and
                                                             ``u_rob.data_word[174]`` (FF)
``scan_en`` to a scan flop, hold     57.4 ps     24.0 ps     SE of ``u_rob.xfer_word[148]``
``scan_en`` to a clock gate, setup   5,304 ps    5,580 ps    SE of the ``u_window.g_stage[1]`` gate (SS) and
                                                             the ``u_window.g_entry[6]`` gate (FF)
``scan_en`` to a clock gate, hold    274.3 ps    162.1 ps    SE of the ``u_window.g_entry[21]`` gate
capture into D, setup                5,446 ps    5,701 ps    ``g_port[3].u_port.slot_word[0][47]`` (SS) and
                                                             ``g_port[0].u_port.slot_word[1][111]`` (FF)
capture into D, hold                 43.3 ps     6.7 ps      ``u_rob.read_seq[0][2]`` (SS) and
                                                             ``u_egress.g_lane[0].skid_q[155]`` (FF)
capture into gate enables, setup     5,687 ps    5,796 ps    ENA of the ``u_egress.g_lane[0]`` skid gate
capture into gate enables, hold      162.4 ps    95.0 ps     ENA of the ``u_egress.g_lane[1]`` port gate
===================================  ==========  ==========  ===================================================

9 Ports and pins
================

9.1 Port budgets
----------------

The external delays, counted from the mean clock arrival at the port
registers, are listed below. Minimum delays are zero.

======================  ======  ======
Ports                   mode_a  mode_b
======================  ======  ======
rp inputs, cfg_self_id  400 ps  500 ps
ack and rel inputs      550 ps  685 ps
every output            500 ps  625 ps
======================  ======  ======

Every input of the table reaches a register within its budget, and every
output leaves a register through one buffer. ``cfg_self_id`` and the
acknowledge inputs pass one buffer into a register, each ``ackN_valid``
through an AND with its ready register. The other inputs pass logic first.
The release readys drive the load enables of the release registers and their
skid directly, because a registered ready would either duplicate a header or
halve the rate. That path has 1,000 - 550 - 30 = 420 ps in mode_a and
1,250 - 685 - 30 = 535 ps in mode_b. ``rpN_valid`` enables the loads of the
port register and its skid and the clock gate of the third slot
(section 3.1). ``rpN_data`` passes the Fmt and Type decode and the 16-bit
compare of the target ID with the registered ``cfg_self_id`` (the
configuration hit) before the same registers. Drivers are BUFx2 (clocks
BUFx4) and loads 10 fF.

9.2 Pin placement
-----------------

Pins are placed by side as listed below.

=========================================  ====  =====  ======================================
Ports                                      Pins  Side   Order and layer
=========================================  ====  =====  ======================================
rp0 to rp3                                 648   west   rp0 at the north end, M4 and M6
rel0, ack0, rel1, ack1                     352   east   north to south in that order, M4, M6
pclk_g6, pclk_g5, scan_clk                 3     south  middle, adjacent, M5
clk_sel, por_n, rst_n, test_mode, scan_en  5     south  M5
cfg_self_id                                16    south  M5
scan_in, scan_out                          64    south  one pair below each chain's slice, M5
=========================================  ====  =====  ======================================

The west edge carries 648 pins on 131.8 um over two layers, one pin per
0.41 um of each layer.

10 Floorplan
============

10.1 Outline
------------

The outline follows from the synthesized design at the starting utilisation
of 54% and a die aspect of 2.5, as derived below for the netlist of run r13. Sides are whole multiples of
2.16 um, which keeps rows, sites and the macro pins on track, and the core
stands 2.16 um inside the die on every side. Of the pairs of sides on that
grid within half a point of 54%, the one whose die comes nearest 2.5:1 is
taken. A step of 2.16 um in width moves the die's aspect by 0.016, so the
nearest pair lies within 0.008 of 2.5, and the floorplan check admits 2.5 ±
0.01.

=========================  ==========================================
Quantity                   Value
=========================  ==========================================
standard cells             8,558 um2
growth at the scan swap    940 um2
tap cells                  217 um2
256x128 macros             8 x 16.72 x 84 um = 11,236 um2
256x32 macros              8 x 8.36 x 42 um = 2,809 um2
core area at 54%           23,760 / 0.54 = 44,000 um2
core                       334.80 x 131.76 um (53.9%)
die                        339.12 x 136.08 um (2.492:1, 46,147 um2)
=========================  ==========================================

The root ports lie to the west and the bridge to the east, so the long axis
runs from west to east.

10.2 Macro row
--------------

The 16 macros stand in one row, 84 um high, flush with the north edge of the
core, in bank order from west to east from x = 20.0 um. The two 256x32 of a
bank pair are stacked to the row's height, which gives twelve columns, each
with its pins on one vertical edge. Columns face each other in pairs across
six pin channels, one of each pair in MX and one in R180. For each four banks
the order is 128, 128 | 32, 32 | 128, 128, where each pair shares a channel
and the pairs stand back to back. The macros have their clock, chip-enable
and write-enable pins at one end of the pin edge, and the columns are flipped
north to south so that this end lies at the channel mouth. The upper 256x32
of each stack then has those pins 45 um up the channel, halfway along it. Each
macro stands on the M4 track grid of its pins, at most one track below the
row's foot.

Each channel is as wide as its pins need on the vertical signal layers (M3,
M5 and M7, 64 tracks per um) when 80% of the tracks are left to signals. A
channel between two 256x128 carries 534 pins and is 10.44 um wide, and one
between two 256x32 stacks carries 300 pins and is 5.90 um wide. The row is
therefore 2 x (4 x 16.72 + 2 x 8.36 + 2 x 10.44 + 5.90) + 5 x 0.54 = 223.5 um
long, from x = 20.0 to 243.5 um, where the backs of neighbouring pairs stand
two rows (0.54 um) apart.

10.3 Regions
------------

Ingress logic fills x = 0 to 20 um at full height. The band of 131.76 - 84.54
= 47.2 um under the macro row carries the bank request flops, the drain and
the AND-OR read buses, and the region east of the row is 93.4 um wide. The
window is placed without a region. Its cells span 207 x 112 um, from x = 126
um eastwards, and take the eastern region and the band under the last four
bank pairs. The density of each region at placement is listed below (run
r09).

==================  ================  =======
Region              Box (um)          Density
==================  ================  =======
west of the row     2,2 to 19,133     54.7%
band under the row  19,2 to 243,49    40.6%
east of the row     243,2 to 336,133  41.2%
==================  ================  =======

Hard blockages cover the pin channels and 1.08 um under the row, soft
blockages of 4.32 um cover the channel mouths, and rows shorter than 12.96 um
are removed.

10.4 Layers and grid
--------------------

Signals use M1 to M7. The macros block M1 to M4, so buses cross the row on
M5 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps
(0.544 um wide at a pitch of 10.8 um) that are the block's supply pins. Each
macro has its own grid from its M4 pins to M5. IR drop is analysed with
sources where the I/O die's M8 grid would cross the M7 straps.

11 Budgets
==========

11.1 Power and IR drop
----------------------

The power budget at TT is listed below. It was first estimated at 76 mW,
with 3.0 mW for each 256x128 macro and 1.2 mW for each 256x32. The sign-off
command's power check on the workload (mode_a, TT, activity of every pin
from the workload simulation) measured 111.6 mW on the layout of run r09 and
110.0 mW on those of runs r11 and r12. The difference from the estimate lay
in the macros, whose typical Liberty charges every clock edge whether the
macro is enabled or not. Release 2.0 gates the macro clocks with their
accesses (section 11.5): run r13 draws 88.7 mW and run r15, the layout of
the release, 89.5 mW. The budget is r15's figure with 2% for glitch power,
which the check leaves out, and release 2.1 keeps it: run r17, its layout,
draws 88.6 mW, and run r21, the layout on main, 88.7 mW (macros 59.4 mW,
12,959 flops 11.7 mW, combinational cells 12.9 mW, clock tree 4.7 mW). The
macro figures rest on a typical-only view and are estimates.

====================  ======================================  ========  ========  ========  ========  ========
Part                  Basis                                   r11       r12       r13       r15       r17
====================  ======================================  ========  ========  ========  ========  ========
SRAM macros           16 macros, typical Liberty and the      79.9 mW   79.9 mW   59.4 mW   59.4 mW   59.4 mW
                      limits' fixed figures, workload
sequential cells      12,899 flops, workload                  12.5 mW   12.5 mW   11.8 mW   11.8 mW   11.6 mW
combinational cells   workload                                12.7 mW   12.6 mW   12.9 mW   12.8 mW   13.1 mW
clock tree            buffers and gates of ck_core            5.0 mW    5.0 mW    4.6 mW    5.5 mW    4.6 mW
total                 measured                                110.0 mW  110.0 mW  88.7 mW   89.5 mW   88.6 mW
budget                r15 measured plus 2%                                                  91.3 mW   91.3 mW
====================  ======================================  ========  ========  ========  ========  ========

The macros of r15 draw 20.5 mW less than r12's and the flops 0.7 mW less. The
combinational cells draw 0.2 mW more, in the hold buffers of a layout that
has 2,353 against 1,847, and the tree 0.5 mW more, in 445 leaf buffers
against 364. Leakage is 2.17 mW of the total at TT. At 0.7 V the budget is
about 130 mA per rail. The static IR limit is 3%
per rail, 21 mV, and it is the block's whole share because the block is
flat.

11.2 Clock tree
---------------

Insertion delay must stay under 350 ps from either source pin, skew under
80 ps, and the insertion delay of any flop must not differ between modes by
more than 25 ps. The tree is built only below the test clock mux output, so
that no buffer stands between a source pin and its gate and the two source
paths stay matched. It is rooted at the switch cluster in the middle of the
south edge, which is also the middle of the sinks in x. The farthest sinks, at
the north corners, lie 170 + 134 = 304 um away in Manhattan distance. The
mode difference is the OR gate's pin-to-pin difference plus the mismatch of
the two source wires into the cluster.

The transition at every pin of the tree (buffers, gates, muxes, the OR and
the register and SRAM clock pins) must stay under 80 ps at SS in every mode.
The clock cells are characterised for input transitions from 5 to 320 ps,
and their delay grows by about 0.14 ps for each ps of input transition
between 40 and 80 ps (BUFx12f at SS). With five stages below the mux, a spread
of transition from 20 to 80 ps between branches costs at most about
5 x 0.14 x 60 = 42 ps of skew, half the 80 ps budget, which leaves the other
half to wire and load imbalance. The constraints set the limit on the clock
paths of each mode (set_max_transition -clock_path).

The parent balances its own tree to the block's insertion delay, and a
second extraction of the same wires moves it by several ps, so the tree is
built with 15 ps of insertion margin (335 ps at SS) and 5 ps of transition
margin (75 ps at SS), read on both the router's extraction and the sign-off
command's.

The tree is built and balanced in LVT with at most 100 um between its
buffers. Once it stands, every tree buffer, every core clock gate and the
cells of the switch cluster take their SLVT twins, which shortens each stage
alike. On the layout of run r09 this took the latest sink from 345 to 290 ps
at SS. A load more than 75 um from its driver is fed mostly through the wire's
resistance, so the far loads on each side of such a driver go behind a
repeater, at their middle or halfway to a single one.

The core's 38 register gates of the window and egress are not sinks of the
register tree. A tree that balances them with the flops puts a whole tree
below each gate on top of a whole tree above it, 386 ps at SS on this
outline. They hang instead from a tree of their own: a BUFx12f beside the
first stage on the mux output, a hub at their centroid and one buffer for
each group of at most 8 gates of a unit.

The four skid gates of the ingress ports lie at the west edge, far from that
hub, and their flops capture the port data beside ungated ones, whose mean
arrival the port budgets count from. On the gate tree their flops came 60 ps
later than their neighbours at FF (trial t1 of run r13). Each takes its clock
instead where the driver of its nearest ungated leaf does, so that the gate
stands in for that driver.

The SRAM clock pins lie at the south end of each macro's pin edge, since the
macro columns are flipped north to south (section 10.2). Each macro's clock
gate, an ICGx8DC, stands at its channel mouth and drives the pin alone. It
is clocked beside the nearest ungated leaf, which clocks the SRAM with the
flops around that leaf. The upper 256x32 of each stack has its pin 45 um up
the channel, so its gate starts a level higher, fed by a BUFx6f beside the
leaf's driver, and its wire takes the first wide entry of the kit's width
tables. An ICGx5 there gave 82.7 ps of transition at SS (trial t2).

On the layout of run r13 the tree has 12,896 ``ck_core`` sinks with 325.6 ps
of insertion and 55.6 ps of skew at SS, 59.2 ps of transition at most and a
mode difference of 0.7 ps. On that of run r15, the release layout, it has
311.8 ps of insertion, 57.8 ps of skew (55.3 ps on the sign-off extraction),
60.6 ps of transition at most and 0.7 ps of mode difference at SS. The latest sinks are window entries, whose 165
flops the placement spreads over the bit-sliced window, so that a gated
subtree reaches up to nine leaves. On that of run r17, release 2.1, it has
320.7 ps of insertion, 66.4 ps of skew (68.0 ps on the sign-off extraction),
74.7 ps of transition at most and 0.8 ps of mode difference at SS. Its latest
sinks are bank 2's request words, and its largest transition is at the clock
pin of bank 7's 256x128 macro gate, whose tree driver the ECO stage
strengthened to a BUFx16f (run record r16, section 6).

11.3 Threshold mix
------------------

SLVT cells stay under 25% of cells by synthesising with RVT and LVT and
admitting SLVT only in setup repair and in the clock tree. The placed design
has none. The layout of run r12 has 7.0% (4,790 of 68,801 cells), and that of
run r13 6.5% (4,457 of 68,634), that of run r15 8.9% (6,132 of 68,977) and
that of run r17 9.2% (6,303 of 68,528), most of them tree buffers, clock
gates and setup repair.

11.4 Hold
---------

Hold is met at FF in every mode with 10 ps of hold uncertainty. The layout
flow repairs hold after the tree at a margin of 5 ps and on the extracted
layout at 8 ps, and repairs only the ends under the margin. Hold buffers are
held to 4,000, a third of those of run r09, because they toggle in the
functional modes (a scan input follows its neighbour's output) and they fill
the band under the macro row, the most crowded part of the die.

Most hops of a scan chain would need a buffer if their two flops hung from
different leaves of the tree, since the derates then apply to both branches.
The chains are therefore put in order once the tree stands, leaf by leaf
(section 8). The SRAM inputs, whose hold time is 50 ps, take most of the
remaining buffers.

11.5 Power plan of release 2.0
------------------------------

Release 2.0 is laid out again from the RTL and must draw 104.5 mW or less at
TT on the workload, 5% under the 110.0 mW of release 1.3 (run r12), with the
SRAM part at 79.9 mW or less. The plan rests on four measurements of the r12
layout and its RTL, each made by a project script (section 12.4) and kept in
run record r13.

The power check's instance table splits the 110.0 mW as follows. Each SRAM
macro's typical Liberty charges 1.345 pJ on every edge of its clock pin,
enabled or not, which makes 2.70 mW a macro at 1 GHz and 43.1 mW for the
16. The fixed per-macro figures of the limits add 33.6 mW, the macros'
leakage 2.1 mW (of the block's 2.15 mW) and their other pins 1.0 mW.

==================  ========  =============  ==========  ========
Unit                flops     combinational  clock tree  SRAMs
==================  ========  =============  ==========  ========
reorder buffer      3.35 mW   1.73 mW        (shared)    79.87 mW
window              4.35 mW   3.35 mW        0.03 mW
ingress ports       2.99 mW   0.28 mW
arbiter             0.62 mW   0.17 mW
egress              0.68 mW   0.25 mW        0.01 mW
other units         0.48 mW   0.06 mW
repair buffers      0.00 mW   6.79 mW
clock tree                                   4.97 mW
==================  ========  =============  ==========  ========

The register census of the r12 RTL counts 12,908 register bits: 6,238
behind the 38 clock gates (window entries, a window stage and egress),
3,933 behind a feedback-mux load enable and 2,737 loaded every cycle. The
largest enable groups without a gate whose enables are known early are the
eight 160-bit request words of the banks (duty 0.227 on the workload) and
the third skid slot of each ingress port (160 bits, duty 0.000). The second
skid slot (duty 0.453) and the first (0.90) load on the arbiter's late take
and are left alone.

Every macro sees an access (a write or a read) on 52.3% of the workload's
3,875 cycles, exactly one write and one read for each of the 7,025 headers,
so accesses are already minimal. Its clock, however, toggles on every cycle,
4.41 edges for each header. The tree's 624 cells draw 5.0 mW, 3.6 mW of it
in 364 leaf buffers.

The changes below follow from these figures. Each clock gate is the design's
ICG with its test enable on ``scan_en``.

=====  ===============  ===================================================  ==========
Step   Unit             Change                                               Saving
=====  ===============  ===================================================  ==========
1      reorder buffer   a clock gate in front of each of the 16 macros,      20.5 mW
                        enabled by the sweep, the bank's request flop or a
                        read window from registers (52.4% of cycles)
2      ingress ports    the third skid slot of each port on a gate of its    0.85 mW
                        own, enabled by an arrival with slot 1 or 2 taken
                        (4 gates, 640 flops, 0.2% of cycles)
=====  ===============  ===================================================  ==========

Each saving is the measured power of the macros' clock pins, or of the flops
and their share of the leaf buffers, times the fraction of cycles in which the
gate's enable is low on the workload. Together they should bring the
workload to about 89 mW. The read window of step 1 covers every bank that a
read lane can reach in the cycle (the bank of the launch sequence number and
the next, while the drain is neither waiting for a write nor stopped by the
sweep or a map change), so the macro's own chip enable stays as it was and
the gate only removes edges on which the macro does nothing.

The request words of the banks (1,280 flops, 1.65 mW, enable duty 0.227)
were planned as a third step and were left out, for two reasons found in
review (design review rows X1 and X2). Their enable crosses from the
arbiter west of the macro row to the far banks, a stage that section 2.2
already counts as a long wire, and a gate on the gate tree sees the clock
about 100 ps before the flops do. The request words also feed the macros'
write data, and on the gate tree they would lose the common clock path with
their macro, whose gate hangs beside a leaf, so the 50 ps hold of the macro
inputs would count the whole skew between the two trees. The saving of
1.4 mW is not needed to meet the goal.

The risks, and how each is covered:

- Enable timing. The macro gates' enables come from registers through the
  read-window logic (a 64-to-1 select of the written bits at most), and the
  skid gates' from the ``rp*_valid`` input, whose budget leaves 600 ps in
  mode A less the gate tree's early clock. Every gate's enable is timed at SS
  and FF in every mode (``make check-gate-timing``).
- Insertion, skew and mode difference. Each macro gate takes the place of the
  SRAM clock buffer at its channel mouth (an ICGx5 for a BUFx16f), fed as
  before from beside the nearest ungated leaf or a level higher, so each
  macro keeps its common path with the flops around that leaf. The four skid
  gates join the gate tree, which then has 42 gates in groups of at most
  eight by unit. The mode difference still lies in the switch cluster alone.
- Hold. The macro inputs' 50 ps of hold now count from the gate's output,
  one cell for one as before. Hold buffers stay limited to 4,000.
- Scan. In shift the test enable opens every gate, and the gated flops stay
  scan flops, chained by leaf like the others. Capture with ``scan_en`` low
  loads a gated register only where its enable is high, as in function.
- Reset and the initialisation sweep. Reset sets the sweep, so the macro
  gates stay open through reset and the sweep, which writes every row. No
  gated register is reset.
- LOCK and ORDER_CTRL writes. The configuration unit's registers are not
  gated, so its writes, LOCK and the reads of both lanes keep their timing.
- The clock switch. All gates lie after the switch cluster on ``ck_core``,
  whose pause during a switch is low. A gate's output is the clock ANDed
  with its latched enable, so it stays low through the pause, and the
  enables, which come from ``ck_core`` registers and from ports that are
  quiet during a switch, cannot change then.

On the layout of run r13 the workload draws 88.7 mW, and on that of run
r15, the release layout, 89.5 mW. The macros saved 20.5 mW, as planned, and
the flops of the ingress ports 0.75 mW against 0.85 mW planned (r13), since
their leaf buffers stayed. The SRAM part is 59.4 mW.

Two checks outside the testbench cover the gates' function: assertions
bound to the RTL that no macro access and no skid load falls in a cycle
whose gate is closed, run on the workload, reset and switch runs
(``make check-gate-enables``), and the proof of the RTL against that of
release 1.3 with each gate modelled by its enable (section 12.4).

11.6 Spare cells
----------------

Spare cells are placed before the clock tree, in clusters of ten (two
INVx2, a BUFx2, two NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, an AO22x1 and
an SDFHx1) with a TIELOx1 that ties every input, clock pins included. Each
unit gets clusters in proportion to its cells, at least two, on a grid over
the 10th to 90th percentile of its cells, so that no unit's spares form one
clump. Run r13 has 63 clusters, 630 spares, listed below by unit.

===================  ========  ======
Unit                 Clusters  Spares
===================  ========  ======
window               37        370
reorder buffer band  10        100
ingress ports        8         80
arbiter              2         20
configuration        2         20
visibility           2         20
egress               2         20
===================  ========  ======

12 Verification plan
====================

12.1 Protocol models
--------------------

The ordering protocol is model-checked with two small Murphi models, run by
``make model`` outside CI and described in Emuwren-ORD protocol models. The
message model follows four headers from two links through the reorder buffer,
a three-entry window and the tracker to a bridge that acknowledges out of
order, with one group-map change, up to three ORDER_CTRL writes whose
STRICT_RO, STRICT_IDO and LOCK data are chosen freely under their byte
enables, one ORDER_CTRL read on either lane, a core reset at any step, and
two headers a step moving into the window. The window pipeline model steps a
three-entry window one edge at a time with its matrices, free vector, pick of
two and counts. Both pass (25.6 and 0.9 million states, 10 minutes and one
minute on four threads, release 2.1).
A four-entry pipeline model did not finish in 14 minutes and was cut to three
entries, so the headroom above the near-full level is checked to two counts
and the third rests on the arithmetic of section 5.1.

The models leave out the sequence wrap and the ahead and behind ranges, the
banks, the window limit register, every configuration register but GROUP_MAP
and ORDER_CTRL, the length of a reset and the buffer's sweep after it, TC and
NS. The message model has one acknowledge channel,
and the pipeline model has no remap or messages, a one-stage drain and an
egress room that may be low in any cycle.

The models found one fault. With the map-commit completion ordered by the
ordering table alone, a completion with IDO or RO set passes an older memory
write. It can leave in one pick with the write while every count is still
zero, the write is counted under the old map, and the next flag of the
write's requester finds its new group empty. The completion therefore waits
for every older posted entry whatever its attributes (section 5.3). The other
decisions that writing the models required, and that the RTL follows, are
listed below.

===================================================================  =====================================
Decision                                                             Where
===================================================================  =====================================
the map-commit completion waits for every older posted entry         section 5.3
the near-full bit is registered from the count before the edge,      section 5.1
so 1,020 is the highest safe level
a flag waits only while a count in its scope is nonzero, and the     section 5.2
write hold comes from waiting flags
the drain counts its transfer register against ``win_free``          section 3.4
no slot is reused at the edge that frees it                          section 4.1
counts rise at the edge of the pick, because a same-edge arrival     section 5.1
has no bit on the picked write and only the count protects it
===================================================================  =====================================

The RTL differs from the models in four points, none visible at the ports.
The pipeline model has an exact ready and no cancel. In the RTL an entry that
the exact ready would hold can be ready and is then cancelled before the pick
edge, and every register written at that edge, the rows of same-cycle arrivals
included, takes the pick after the cancel. A cancelled entry is therefore a
held entry of the model at that edge, and the only difference left is a lane
that stays empty, which only delays a release.
Lane 1 takes the next lowest free slot, where the pipeline model takes the
highest, and the age matrix gives the order either way. An acknowledge reaches
the holds at the second edge after it is taken, where the models use the
first, which only lengthens a wait. ``win_free`` counts used slots, one cycle
more conservative than the models' live entries.

12.2 Reference model
--------------------

The Python reference model in ``model/`` is written from Emuwren-ORD
interface. It restores sequence order, executes configuration requests and,
given the ingress, release and acknowledge streams of a run, decides whether
the release order is legal. Many orders are legal, so it is a checker rather
than a predictor. It checks register reads within the bounds of the
interface, so a counter or STATUS read may differ from the value at the
model's own execution time.

ORDER_CTRL is held as the interface gives it (reset 0, bits 1:0, merged
through the byte enables, written only by a CfgWr0 with the inline bit set)
and is read back exactly. Each header is ordered and classed as a flag under
the value set by the last ORDER_CTRL write before it in sequence order, and
the completion of that write under the value before it. The map-commit
completion is ordered as if both bits were set. The self-test has 25 cases,
and each new case feeds the model at least one order that it must reject.
The cases for ORDER_CTRL are listed below.

==================================  ==============================================================
Case                                Order rejected
==================================  ==============================================================
register access                     a read that returns 0 where a write with byte 0 disabled left 3
reset                               a read after a reset that returns the value written before it
STRICT_RO, RO write                 an RO write passing an older write, legal with the bit clear
STRICT_RO, flags                    an RO completion released before an older write is
                                    acknowledged
STRICT_IDO, IDO read                an IDO read passing a write of another requester
STRICT_IDO, scope                   an IDO write released before a write of another group is
                                    acknowledged
both bits                           an RO and IDO completion passing an older write, legal with
                                    either bit alone
sequence point                      the header after the write ordered under the old value, and
                                    the write's own completion under the new one
==================================  ==============================================================

The self-test runs with ``python3 -m pytest model`` or
``python3 model/test_model.py``.

12.3 Testbench runs
-------------------

The self-checking testbench is written from Emuwren-ORD interface alone by an
engineer other than the RTL's author. Its checker holds each header to the
ordering and visibility rules under the ORDER_CTRL value in force at its
place in sequence order, and fails any unblocked header that takes more than
12 edges from ingress to the release register. The runs are listed below.
Together they take under 40 s. Every run prints
``FIGURE unblocked_latency_cycles``, and the workload run also prints
``FIGURE release_per_cycle``.

=====================  ========================================================================
Run                    Content
=====================  ========================================================================
workload               sustained unblocked traffic on four ports, prompt acknowledges, mode_a.
                       Measures release rate (at least 1.95) and latency, gives power activity.
ordering_stalls        mixed classes and attributes with random independent stalls on every
                       valid and on each release ready, order checked at the bridge
flags_messages         flags of every class, messages between flags, IDO scopes, IDO
                       completions from completers in other groups, writes held by a waiting
                       flag, a Swap and a read behind writes of three groups, a flag arriving
                       0 to 5 cycles behind its write
ack_withheld           acknowledges withheld past 1,024 writes of one group, then a flag
config_remap           every register, writes without the inline bit, window limit 0 and 63,
                       group map changes behind an unacknowledged write and behind a write
                       still waiting in the window
reorder_wrap           skewed links, sequence wrap at 4,096, headers 2,048 or more ahead
window_full            blocked entries fill the window, ingress stalls with nothing dropped,
                       limit written below the occupancy with seven held headers behind it
completion_chain       chains of completions with one transaction ID, one per cycle, an IDO
                       completion grouped by its completer
mode_switch            quiesce, switch A to B and back, traffic before and after, rst_n during
                       a switch
resets                 rst_n alone and por_n alone in mid-traffic, both together, each at its
                       minimum length, por_n at each point of a switch, an access at the first
                       ready after the sweep, flags of all groups with writes left unacknowledged
                       at the reset
reset_random           resets at minimum length from random states
range_underflow        headers behind the head, acknowledge underflow, two acknowledges on one
                       group in one cycle, STATUS writes with byte 0 disabled
order_ctrl             ORDER_CTRL reset value, bits above 1, byte 0 disabled, writes without
                       the inline bit, registers 11 and above and the numbers one bit away
                       from 10, reads behind a write on both drain lanes. For STRICT_RO,
                       STRICT_IDO and both, a case that passes with the bit clear and waits
                       with it set. The point in sequence order with the write on either
                       lane, and writes that change nothing. Waiting flags keep their scope
                       and class. Writes under traffic with acknowledges withheld, writes
                       next to a GROUP_MAP write, and rst_n with both bits set.
order_random           ORDER_CTRL writes with random data, byte enables, inline bit and
                       attributes, reads of ORDER_CTRL and GROUP_MAP writes at random points
                       in the ordering mix, with stalls and slow acknowledges; from release
                       2.1 in 14 sessions, each ended by a reset, with LOCK set in the later
                       part of a session and locking and locked writes beside lane 1 reads
latency_ports          RO messages at two a cycle, ports in the order 0, 1, 0, 0, 1, 0, 0, 2,
                       3 and then any port, in mode A and mode B
latency_two_ports      the same on port 1 or port 3 at random, so that one port runs eight or
                       more sequence numbers ahead
latency_far_writes     100 to 107 written while 0 to 99 wait in their port, then 0 to 167 on
                       one port, so that from 108 on it writes eight numbers behind the
                       drain. 100 to 107 leave two a cycle behind 99 and 114 on leaves
                       within 10 edges, in mode A and mode B
latency_claimed_pairs  pairs of claimed CfgWr0s taken at one edge (HIGH_WATER and STATUS,
                       without data, registers 11 and above), alone and with a read behind,
                       and two pairs on one register read back: WINDOW_LIM with lane 1's
                       byte 0 disabled, and a locking ORDER_CTRL write beside a lane 1 write
ingress_gap            sequence number 0 held back while 1 to 60 arrive on ports 1 to 3 in
                       turn. All 60 are taken within 34 cycles, then 0 is sent and every
                       header leaves in order.
ingress_gap_switch     1 to 12 on port 1 with 0 not yet sent. The group goes quiet within 16
                       cycles, the switch to mode B is made with them in the buffer, and 0
                       follows after it.
ingress_two_valids     at most two valids high: 8 to 15 on ports 2 and 3 are taken before 0
                       to 7 are offered. Then at most three valids, in a random stream and in
                       blocks with one port that rests three cycles in four.
ingress_backlog        the ordering mix with release readys high in 70% of cycles. While the
                       block holds fewer than 512 headers, a port that holds valid on an
                       in-range header transfers it within 32 edges.
bank_forced_write      a GROUP_MAP write, the header after it and two younger headers of that
                       header's bank offered together 0 to 15 cycles after it, so that the
                       re-read behind the map write meets a full request flop with a second
                       word behind it
=====================  ========================================================================

The sign-off command accepts twelve runs, so the last eleven runs above share
a simulation with an earlier one. A list given as
``+test=config_remap,order_ctrl`` runs config_remap and then order_ctrl.
ordering_stalls is followed by order_random, reorder_wrap by latency_ports,
window_full by latency_claimed_pairs and bank_forced_write, completion_chain
by latency_two_ports and latency_far_writes, and range_underflow by the four
ingress runs in the same way. The first run alone seeds the stimulus and
selects ``cfg_self_id``, so config_remap and ordering_stalls keep their
stimulus. The check that follows every reset in the resets, reset_random and
mode_switch runs also reads ORDER_CTRL as 0.

The processor times of the runs on the RTL are listed below, 1.49 s in all.
The two runs that release 2.1 changed were measured on its testbench, and the
others are those of release 2.0.

=================================  ==========  ==============
Run                                Time (s)    Simulated (us)
=================================  ==========  ==============
workload                           0.08        4
ordering_stalls, order_random      0.58        24
flags_messages                     0.05        5
ack_withheld                       0.03        2
config_remap, order_ctrl           0.33        27
reorder_wrap                       0.16        12
window_full                        0.05        4
completion_chain                   0.02        1
mode_switch                        0.04        3
resets                             0.09        8
reset_random                       0.03        2
range_underflow                    0.03        2
=================================  ==========  ==============

Each counterexample of the protocol models is a testbench case, as listed
below.

=========================================  ================  ==============================================
Counterexample                             Run               Case
=========================================  ================  ==============================================
map-commit completion ordered by the       config_remap      write W of requester A, then a GROUP_MAP write
table alone                                                  with IDO set (and again with RO set) moving A,
                                                             then an IDO flag write of A before W leaves,
                                                             acknowledges withheld. The flag waits for W's
                                                             acknowledge.
a posted flag skips the count check        flags_messages    two RO-clear writes of one requester, the first
                                                             unacknowledged. The second waits.
IDO passes without the ID compare          flags_messages    an IDO write behind a waiting write of its
                                                             own requester stays behind it
messages counted                           flags_messages    messages between flags, acknowledges withheld,
                                                             and a GROUP_MAP write behind an RO-clear
                                                             message. Every flag leaves.
no drain stall behind a GROUP_MAP write    config_remap      a GROUP_MAP write, a write of A at the next
                                                             sequence number, then an IDO write of A, which
                                                             waits for the first write's acknowledge
a flag waits whatever its counts           config_remap      after a remap, an RO-clear write of requester 0
                                                             and an IDO RO-clear write of requester 1 in one
                                                             group, counts at zero. Both leave.
near-full level above 1,020                ack_withheld      writes of one group every cycle without
                                                             acknowledges. The count stops at 1,020 to
                                                             1,023 and a later flag waits.
lane 1 not compared against lane 0         ordering_stalls   a write and an RO-clear write or read of its
                                                             group taken in one cycle leave in separate
                                                             transfers
arrival compares against picked entries    flags_messages    a flag 0 to 5 cycles behind a write into an
                                                             empty window waits for the write's
                                                             acknowledge and then leaves
drain credit without the transfer          window_full       the window fills while headers are in the
register                                                     drain. Nothing overflows or is lost.
lane 1 takes any ready entry               every run         lane 0 is older than lane 1 in every transfer
count raised one edge after the pick       flags_messages    as the arrival case, the flag does not leave in
                                                             the next cycle
=========================================  ================  ==============================================

12.4 Project scripts
--------------------

Sign-off runs the installed command with the configuration in ``signoff/``
and the locked limits. The project's own scripts cover the targets that the
command does not measure:

* the SLVT share of cells,
* clock skew, insertion delay from each source pin and the mode A/B insertion
  difference per flop, at every corner and mode, and the transition at every
  pin of the tree, on the router's extraction and, after a sign-off run, on
  the sign-off command's at SS,
* the hold buffers of the final layout by the pin each chain of them ends on,
  against a limit of 4,000,
* the clock-switch pulse simulation, 16 switches each way at random phases
  with no ``ck_core`` pulse under 475 ps, and with ``por_n`` asserted in each
  phase of a switch,
* a scan shift simulation through every chain,
* a four-state reset simulation in which no control output is unknown after
  reset,
* utilisation, and a CI check that holds the placed design to this floorplan
  (outline, keep-outs, pin sides, macro orientation, chains, routing layers),
* the enable of every clock gate timed in every mode at SS and FF,
* assertions bound to the RTL on the clock gates' enables, and the sweep
  through every macro, on the bench's workload, reset and mode-switch runs,
* up to commit 5dac933, the last with release 2.1's RTL, the team's
  equivalence proofs of that RTL against release 2.0's (``make
  equiv-release``, which must fail on its planted errors in ``make
  equiv-release-bad``). The pick and the claimed-write execution changed
  after it, so the proofs do not apply to the RTL of runs r18 and r19,
* the power of a sign-off run by class, unit and tree cell, and the register
  census and SRAM accesses of the RTL on the workload (section 11.5).

The change stages of releases 1.2 and 1.3 (sections 13 and 14) had checks of
their own, which stay in those releases' commits.

12.5 Status
-----------

The state of each check on the layout of run r21, the RTL on main laid out
from rtl/, is listed below, from the sign-off command's whole run on commit
8bf7826 (every other check passed; the faults check failed on one fault
patch that no longer applied to the RTL) and the project checks of the same
layout. Run records are kept in ``runs/``, and the README gives the sign-off
verdict.

=========================================  ====================================================
Check                                      State
=========================================  ====================================================
protocol models                            both pass (message model at commit f183dec, not run
                                           on r21)
reference model self-test                  33 cases pass (not run on r21)
testbench, twelve runs on the RTL          all pass, 2.00 headers per cycle, unblocked
                                           latency 10 edges on the workload (12 at most over
                                           all runs)
mutants of the sign-off command            pass, one survivor in control logic (93)
faults                                     30 of 31 caught, bank_read_over_write not applied
clock-gate assertions                      pass on four runs (CI)
equivalence against release 2.0            applies to release 2.1's RTL only (commit 5dac933),
                                           not run on this RTL
revision cells                             kept as planned through floorplan, placement and
                                           the ECO stage, each bit's net on M1, V1 and M2
clock-switch simulation                    pass on the RTL and on the routed switch at SS
                                           and FF
clock tree at SS                           insertion 333.4 ps, skew 72.6 ps, largest
                                           transition 71.8 ps (76.0 ps on the sign-off
                                           extraction)
clock gate enables                         met in every mode at SS and FF
hold buffers                               2,174, limit 4,000
setup and hold, SS and FF, every mode      met, +30.8 ps setup and +8.2 ps hold at worst
power on the workload                      88.7 mW at TT, SRAMs 59.4 mW
=========================================  ====================================================

13 Ordering control change
==========================

This section describes the change as release 1.2 made it on the layout of
release 1.1. Release 2.0 builds the same RTL in its one flow.

13.1 Function
-------------

Release 1.2 adds ORDER_CTRL, configuration register 10 (Emuwren-ORD
interface, sections 7 and 9.2). Its two bits clear the RO and IDO bits that
the window orders by. With both set, every header is ordered as the
map-commit completion is in release 1.1.

The register sits in the configuration unit beside WINDOW_LIM and takes the
same merged write. The unit also gives the reorder buffer one value for each
drain lane, in the cycle in which the buffer commits the lane's word.

=====  ==========================================================================
Lane   Value applied to the word committed on the lane
=====  ==========================================================================
0      ORDER_CTRL before this cycle's write
1      the merged write data when lane 0 writes ORDER_CTRL in this cycle,
       otherwise ORDER_CTRL before the write
=====  ==========================================================================

A write here is a claimed CfgWr0 with the inline bit set. One without it
writes nothing and completes with status UR, so it changes neither lane's
value.

The buffer clears ``ro`` and ``ido`` of the decoded attributes with these
values before they are registered for the window. The word itself is not
changed, so the released header keeps its own bits. The window stores the
class and scope of each entry at insert, as in release 1.1, so every entry
keeps the ordering it entered with. In release 1.2 claimed writes never
executed two in one cycle, so at most one ORDER_CTRL or GROUP_MAP write met
the table above. Both lanes' writes now execute in one cycle, lane 0 first
(section 6), and each value still changes at its own point in sequence
order.
A read of register 10 on lane 1 returns the lane 1 value of the table, which
makes it see a write on lane 0 of the same cycle, as WINDOW_LIM does.

The decode and the commit of a word fall in one cycle, the last before the
transfer register, so the value applied is the one in force at the word's
place in sequence order. The change adds two registers, the read mux input
of register 10 and two AND terms on each lane. It touches the configuration
unit and the drain's transfer stage. The window, the tracker, the egress and
the ports are not changed.

13.2 Engineering change plan
----------------------------

The change is made on the routed layout of release 1.1 (run r10), after its
hold stage, so that the parent keeps the floorplan, the pins, the clock tree
and the arrival figures of Emuwren-ORD integration notes, section 3. The RTL of release
1.1 is rebuilt by taking the change back out of a copy of ``rtl/``, and the
flow of release 1.1 rebuilds its layout from it, byte for byte. The change
stage then runs as a script on that database.

1. Synthesize the changed RTL with the release script. The registers whose
   combinational fan-in reaches a register that the release 1.1 netlist
   lacks, and those new registers, are the changed registers. The stage
   stops unless they are exactly the expected ones: the two ORDER_CTRL
   registers, ``ro`` and ``ido`` of both transfer attributes, and bits 0 and
   1 of header dword 3 of both transfer words.
2. Copy the fan-in cone of each changed register from the new netlist into the
   release 1.1 netlist, up to register outputs and ports. Cone inputs are
   joined to the nets of the same registers, since register names match and
   gate and net names do not. The old drivers of the changed D pins are cut,
   and gates left without a load are removed.
3. Place the new cells at the centre of their pins.
4. Swap the new flip-flops to scan flip-flops. Clock each from the nearest
   leaf net of the ungated ``ck_core`` tree, the clock that the netlist gives
   them, never from a clock gate's output. Insert each into the chain of that
   leaf next to the nearest flop, with the scan enable of that flop.
5. Bring the resulting netlist into the routed database. Registers pair by
   name, and every gate of release 1.1 whose net is proved equal to a net of
   the copy stays, so only the gates that the change needs come in.
6. Place spare cells on free sites (section 13.3), and legalize the new cells
   and the spares with every other cell locked.
7. Route the changed nets incrementally, with the corners and the mode's
   constraints loaded.
8. Extract the layout with the sign-off command's parasitics check, repair
   setup and hold to 5 ps and 2 ps and slew on that extraction, sizing cells
   of the base in place, and route what the repair changed. A new round
   follows until one finds nothing under the margins, at most three.

The sign-off configuration of the changed layout compares it with the release
1.1 layout in a frozen table (ports, pins, pin order, outline, clock tree and
placement), with each exception named. The team's equivalence tool compares
the changed netlist with the release 1.1 netlist with both ORDER_CTRL
registers held at 0. Lane 1's bypass makes four transfer registers differ in
the cycle of a register 10 write on lane 0, which release 1.1 ignored, and
every other register must be proved equal.

13.3 Spare cells
----------------

Spare cells for a later metal-only change take about 1% of the layout's cells
on free sites, spread over the window region, the band under the macro row,
the configuration unit and the ingress region. The mix holds inverters,
buffers, NAND2, NOR2, AOI21, OAI21, AO22 and scan flip-flops. ASAP7 has no
2-input multiplexer cell, so an AO22 with an inverter serves as one. Inputs
are tied low, outputs are left open, and the cells are marked so that no
repair step resizes or removes them. A spare flip-flop has its clock tied low
and is in no scan chain. A metal-only change cuts that tie and joins the clock
pin to the nearest leaf net of the ungated ``ck_core`` tree, which lies within
about 20 um of any spare in the regions above.

13.4 Result
-----------

The change of run r11 added 48 cells and removed 3 on the routed layout of
release 1.1, and its repair on the sign-off extraction added 217 hold
buffers and 7 slew buffers and resized 129 cells, 111 of them input port
buffers made delay cells. With the 600 spare cells and
their 60 tie cells, the layout has 68,801 cells against 67,872, and the
worst setup slack is 11.4 ps at SS, on a lane 1 read bit of the transfer
register (19.4 ps in release 1.1). Run record r11 gives the steps, what
failed and the figures.

14 Lock and metal revision change
=================================

This section describes the change as release 1.3 made it in metal on the
layout of release 1.2. Release 2.0 builds the same RTL in its one flow and
places spare cells of its own (section 11.5).

14.1 Function
-------------

Release 1.3 adds LOCK, bit 31 of ORDER_CTRL, and the metal revision field
METAL_REV, bits 11:8 of ID (Emuwren-ORD interface, sections 7 and 9.2). Once
LOCK is set, ORDER_CTRL keeps its value until the next core reset. ID reads
0x4F520101 in release 1.3 and 0x4F520001 in releases 1.0 to 1.2.

LOCK is one register in the configuration unit beside the two ORDER_CTRL
registers, and the core reset clears it with them. It is set when a write to
register 10 executes with first byte enable bit 3 and data bit 31 both 1. The
ORDER_CTRL registers take the merged write only while LOCK is clear, so the
locking write still writes bits 1:0 and later writes leave them alone.
The lane values of section 13.1 become those below.

=====  ==========================================================================
Lane   Value applied to the word committed on the lane
=====  ==========================================================================
0      ORDER_CTRL before this cycle's write
1      the merged write data when lane 0 writes ORDER_CTRL in this cycle and
       LOCK is clear, otherwise ORDER_CTRL before the write
=====  ==========================================================================

A read of register 10 returns LOCK in bit 31 on lane 0. On lane 1 the bit is
also set when lane 0 holds a write to register 10 in the same cycle with byte
enable 3 and data bit 31 at 1, so a lane 1 read sees the locking write as it
sees bits 1:0. A read of register 0 returns bit 8 set on both lanes.

METAL_REV is placed in bits 11:8 rather than raising the base revision in
bits 7:0, because read data bits 0 and 1 of lane 1 carry the block's worst
setup path (+11.4 ps at SS in run r11). Bit 8 had 258 ps of setup slack on
lane 0 and 165 ps on lane 1 at SS in the same run. The change touches the
configuration unit and the drain's transfer stage. The window, the tracker,
the egress and the ports are not changed.

14.2 Metal-change plan
----------------------

The change is made in metal alone on the routed layout of release 1.2 (run
r11, commit 288b606), with the spare cells of section 13.3. No cell is added,
removed, moved, resized or swapped, and the fill stays, so only the metal and
via layers that the new wires touch are cut again. The RTL of release 1.2 is
rebuilt by taking the release 1.3 change back out of a copy of ``rtl/``, and
is compared file by file with commit 288b606. Taking the ordering control
change out as well gives the RTL of release 1.1, compared with commit
cf9bbf8. The stage then runs as follows.

1. Rebuild the release 1.2 layout from committed files, with the flow of
   release 1.1 followed by the ordering control stage of section 13.2. Check
   the database, DEF, netlist and SPEF byte for byte against the hashes of
   the release 1.2 release run. The GDS carries its write date and is left
   out.
2. Apply the change list (``eco/metal_change.tsv``): 20 spare cells in 8
   clusters, 7 rewires of existing load pins and 20 new nets. The loads that
   a rewire moves go to the nets that the spares drive, and every spare pin
   that the list does not name stays tied low. The stage stops on a name
   that the layout lacks, a master that differs from the list, a spare input
   that is not on its tie net, or an output that is already connected.
3. Join the spare flop to the nearest scan flop on an ungated ``ck_core``
   leaf, one whose tree reaches the ``ck_core`` root through buffers and
   inverters only. The spare takes that neighbour's clock leaf and scan
   enable, and enters its chain ahead of it by cutting one link. The
   neighbour's SI is then driven by the spare's QN, and the spare's SI takes
   the old link. The chain listing grows by one flop, and no lock-up latch is
   needed because both flops share a leaf. The list names the clock, scan
   enable and scan input of the spare and the cut link, and the stage stops
   unless they are the ones that this search finds.
4. Route the nets whose pin set changed. A net that lost a pin is routed from
   scratch, because its wires still reach that pin, and a net that only
   gained pins starts from its wires. The changed nets go first and keep to
   guides on M2 and M3, and the detailed route keeps M2 to M7, so the router
   may still move a neighbour or a changed net's wires on any layer up to M7.
5. Extract the layout with the sign-off command's parasitics check alone,
   into an output folder of its own, and time every mode at SS and FF on
   that extraction. The stage ends only on an extraction that finds nothing
   under 5 ps of setup slack or 2 ps of hold slack. Repair may only route
   again or use further spares (a BUFx2 or a pair of INVx2), and never sizes
   a cell.

The nets that the spares tap were chosen by a random-vector simulation of the
release 1.2 netlist against a synthesis of ``rtl/``, with registers paired by
name, and by the timing of the nets they join. The spares were chosen by
distance, and each lies within 10 um of its pins.

The sign-off configuration compares the changed layout with release 1.2's in
a frozen table (base layers, placement, ports, pins, pin order, outline and
clock tree). The one exception is ``spare_25_10``, the LOCK flop, which joins
a clock leaf. The table also names the layers that the change leaves
untouched, as found by the layer comparison.

The equivalence tool compares the changed netlist with release 1.2's with
LOCK held at 0. Three registers are named in advance as different:
``u_rob.xfer_word[104]`` and ``u_rob.xfer_word[264]``, read data bit 8 of
lanes 0 and 1, which carry the ID revision, and ``u_rob.xfer_word[287]``,
lane 1's read data bit 31, which is set beside a locking write on lane 0 in
the same cycle with no stored LOCK. The proof fails on any other point that
differs and leaves none undecided. Holding LOCK hides its own logic, so a
second proof compares the changed netlist with the synthesis of ``rtl/``,
with the spare flop named as the LOCK register, and must prove every point
equal. Two planted errors must each fail one of them: the lane 1 bypass
spare (``spare_27_9``) made to follow LOCK alone, and the next-state spare
of LOCK (``spare_25_7``) with its set and reset inputs swapped.

14.3 Spares used and left
-------------------------

Cell names are ``spare_C_K``, for position K of cluster C. The SDFHx1 has no
reset pin and only a QN output, so LOCK is reset through the flop's D logic
from the block's synchronous core reset, and QN serves as LOCK inverted. Two
NOR2 form byte enable 3 AND data bit 31 of each lane from the QN outputs of
the ``data_word`` flops. An AO22 picks lane 0's term when lane 0 holds the
claimed inline CfgWr0 to register 10, and lane 1's otherwise. The pick is
valid whenever a write to register 10 executes, because two claimed writes
never execute together. A NAND2 joins it with the existing write-hit and
reset net of ORDER_CTRL, and an AOI21 gives the next LOCK, not reset and
(LOCK or set).

The other AO22 serve as OR2 with each input pair tied together, except
``strict_write``. That one is an AND2 with its B inputs left tied low. It
gates one input of the AO21 that forms the write enable of the two
ORDER_CTRL registers with LOCK inverted, the input with the most slack
(237 ps at SS against 107 ps for the other).
Reset still clears STRICT_RO and STRICT_IDO in the same cycle.
``lane0_write`` ORs LOCK into lane 0's inverted local-request bit at one input
of the OR5 that forms lane 0's active-low register 10 write. Every load of
that write then sees it cleared while LOCK is set, so lane 1 takes lane 0's
merged value only while LOCK is clear. The input was chosen because it
arrives 347 ps before the required time at SS, where the OR5's output net
itself lies on a path with 99 ps of slack. The 20 spares of the change list are listed
below.

=============  ===========  =======  =======  =============  =====================================
Function       Cell         Type     Cluster  Region         Part
=============  ===========  =======  =======  =============  =====================================
lock_flop      spare_25_10  SDFHx1   25       band           LOCK register
lock_value     spare_26_1   INVx2    26       band           LOCK from the flop's QN
lock_bytes_1   spare_25_6   NOR2x1   25       band           LOCK set, lane 1 data
lock_bytes_0   spare_24_6   NOR2x1   24       band           LOCK set, lane 0 data
lock_lane      spare_26_9   AO22x1   26       band           LOCK set, lane pick
lock_set       spare_26_4   NAND2x1  26       band           LOCK set, write hit
lock_next      spare_25_7   AOI21x1  25       band           LOCK set, next value
strict_write   spare_25_9   AO22x1   25       band           ORDER_CTRL write enable
lane0_write    spare_27_9   AO22x1   27       band           lane 1 value
id_lane0       spare_41_9   AO22x1   41       configuration  ID bit 8, lane 0 (xfer_word[104])
id_select1     spare_41_1   INVx2    41       configuration  ID bit 8, lane 1
id_lane1       spare_40_9   AO22x1   40       configuration  ID bit 8, lane 1 (xfer_word[264])
read0_lock_n   spare_25_4   NAND2x1  25       band           bit 31, lane 0
read0_lock     spare_44_6   NOR2x1   44       configuration  bit 31, lane 0
read0_bit31    spare_38_9   AO22x1   38       configuration  bit 31, lane 0 (xfer_word[127])
read1_write_n  spare_26_5   NAND2x1  26       band           bit 31, lane 1, locking write
read1_seen     spare_25_5   NAND2x1  25       band           bit 31, lane 1, locking write or LOCK
read1_lock_n   spare_44_4   NAND2x1  44       configuration  bit 31, lane 1
read1_lock     spare_41_6   NOR2x1   41       configuration  bit 31, lane 1
read1_bit31    spare_44_9   AO22x1   44       configuration  bit 31, lane 1 (xfer_word[287])
=============  ===========  =======  =======  =============  =====================================

They are 7 AO22x1, 5 NAND2x1, 4 NOR2x1, 2 INVx2, an AOI21x1 and the SDFHx1.
Every cluster holds 10 spares (two INVx2, a BUFx2, two NAND2x1, a NOR2x1, an
AOI21x1, an OAI21x1, an AO22x1 and an SDFHx1) with a TIELO of its own, and
each region holds 15 clusters. The 600 spares of release 1.2 therefore leave
580 after the change list, as below. Spares that timing repair takes are not
counted here.

=============  ========  ===============================  ====  ====
Region         Clusters  Spares used by cluster           Used  Left
=============  ========  ===============================  ====  ====
window         0 to 14   \-                               0     150
band           15 to 29  24 (1), 25 (6), 26 (4), 27 (1)   12    138
configuration  30 to 44  38 (1), 40 (1), 41 (3), 44 (3)   8     142
ingress        45 to 59  \-                               0     150
all            60        8 clusters                       20    580
=============  ========  ===============================  ====  ====

14.4 Result
-----------

The change of run r12 used 20 spares and moved 7 load pins, and no cell of
release 1.2 was added, removed, moved, resized or swapped. 73 nets have other
wiring, 22 of them neighbours that the router moved, and 12 metal and via
masks change (M2 to M7 and V1 to V6). The worst setup slack is 10.2 ps at SS
on lane 1's read bit 0 (11.4 ps in release 1.2), and the paths through the
spares keep 101.1 ps. Run record r12 gives the steps, what failed and the
figures.

15 ID and revision cells of release 2.1
=======================================

15.1 Function
-------------

Release 2.1 gives the 2.x base an ID of its own, 0x4F520002: base revision 2
in bits 7:0 and METAL_REV 0 in bits 11:8 (Emuwren-ORD interface, section 9.2,
gives ID by release). Releases 2.0 and 1.3 both read 0x4F520101. The register
map, pin order, port budgets, clocks, outline and power budget are those of
release 2.0, and nothing but ID changes in the function.

The block code and the base revision are constants of the configuration
unit's read mux. Each METAL_REV bit comes from a revision cell instead, so
that a later metal-only change can step METAL_REV without a spare cell and
with few masks. Release 1.3 changed 12 masks for its metal revision and LOCK
(section 14.4).

15.2 Revision cell
------------------

A revision cell is three kit cells, abutted west to east in one row. They are
listed below for bit b, instance ``u_config.g_revision[b].u_cell``.

===============  ===================  ===============================================
Instance         Kit cell             Role
===============  ===================  ===============================================
``u_low``        TIELOx1_ASAP7_75t_R  tie low
``u_high``       TIEHIx1_ASAP7_75t_R  tie high
``g_low.u_bit``  BUFx2_ASAP7_75t_R    drives ID bit 8+b of both lanes' read muxes
===============  ===================  ===============================================

The bit's net joins the buffer's input to one tie, and the other tie's output
net has no load. The buffer is named ``g_high.u_bit`` when the RTL's METAL_REV
bit is 1. A metal step keeps the names of the base, so after a step the name
no longer tells the tie, and checks read the tie from the connectivity. It keeps the bit's net within the three cells, so that the read
path, which may lie anywhere in the configuration unit, keeps its wires when
the bit steps. ``rtl/ord_revision_cell.sv`` instantiates the three cells with
the parameter HIGH, which ``ord_config`` takes from METAL_REV in
``ord_pkg``. For RTL simulation the sign-off configuration replaces the
wrapper by the behavioural model ``sim/ord_revision_cell.sv``, and netlist
simulation uses the cells' Liberty functions, so the gate-level runs of the
testbench read the ties as drawn.

15.3 Placement
--------------

The floorplan script fixes the twelve cells in four rows, bit 0 lowest, from
x = 132.30 um. The spot lies beside the configuration unit's read path as the
placement of release 2.0 put it (the unit's cells centre on 132.3, 20.2 um),
between the tap columns at 126.9 and 151.8 um. The rows are listed below.

===  ====  ========  ===========  ===================================
Bit  Row   y (um)    Orientation  x (um): tie low, tie high, buffer
===  ====  ========  ===========  ===================================
0    62    18.90     R0           132.300, 132.462, 132.624
1    63    19.17     MX           132.300, 132.462, 132.624
2    64    19.44     R0           132.300, 132.462, 132.624
3    65    19.71     MX           132.300, 132.462, 132.624
===  ====  ========  ===========  ===================================

15.4 How the flow keeps them
----------------------------

No stage may fold the constant, or remove, resize, swap or move a revision
cell. The stages keep them as follows.

==============================  ==============================================================
Stage                           What keeps the cells
==============================  ==============================================================
synthesis                       every kit cell that the RTL instantiates is dont_touch, so the
                                constant is not propagated and the unloaded tie stays
floorplan                       the cells are set FIXED and dont_touch where the plan puts
                                them, and the bit's net dont_touch, before the tie fanout
                                split, which passes dont_touch cells by
placement and repair            the placer and the legaliser leave FIXED cells, and repair
                                neither sizes, swaps, buffers nor removes dont_touch cells
                                and nets
clock tree and timing repair    the flow's flavour swaps take clock cells and SLVT cells only,
                                and the revision cells are RVT and dont_touch
fill                            fillers take free sites only
ECO stage                       only PLACED cells are legalised, and FIXED cells keep their
                                place
==============================  ==============================================================

``make check-revision-cells`` holds the floorplan, placed and final DEFs to
the plan: twelve cells with their masters, places and orientations, FIXED,
each buffer on the tie that METAL_REV gives, the other tie unloaded. A copy
with one cell moved by a site and one with a buffer on the wrong tie must each
fail it. CI runs the check on the floorplan and placed DEFs.

15.5 Metal step
---------------

To step bit b from 0 to 1, the buffer's input moves from the tie-low net to
the tie-high net. The step changes M1, V1 and M2 at most, three masks: the via
from the bit's wire to the old tie's pin and the M2 wire to it are removed,
and an M2 wire and a via to the other tie's pin, 0.16 um away, are drawn.
Every cell, the base layers and M3 and above stay. A step is made and checked
as follows.

1. Copy the routed database into a build folder of its own.
2. Move each stepped bit's buffer input to the other tie's net, and route that
   net alone, from scratch, on M2.
3. Prove that no cell is added, removed, moved or resized.
4. Compare every layer of the GDS with the base's, and fail on a change to a
   layer other than M1, V1 or M2.
5. Prove the changed netlist equal to ``rtl/`` with the new METAL_REV, and
   see a planted error fail.
6. Time the changed nets at SS and FF in every mode on the sign-off
   extraction, and draw every changed window with DRC.
7. Run the sign-off command's checks that apply to a metal-only change. The
   equivalence and gate-level checks compare with the RTL and testbench at the
   old METAL_REV, and are replaced by step 5.

Because timing takes the ties as constants, the arcs that a 0 masks in the
read mux are not timed in the base. A step must therefore time every path
through the stepped bits' read-mux cells at SS and FF in every mode, as the
rehearsal does for bit 0. A copy with all four bits stepped (METAL_REV F)
would time every bit's arcs before a step is needed; release 2.1 did not make
it.

A step changes the GDS, the DEF, the netlist (one pin on another net) and the
SPEF of the hand-off package. The LEF, the timing models, the SDC and the pin
table stay as they are, since no port, pin or registered output changes.

ID then reads 0x4F520102 for METAL_REV 1. Release 2.1 rehearses this step
from METAL_REV 0 to 1 on a copy of its database and does not release it.

15.6 Result
-----------

On the layout of run r17 the router joined each tie to its buffer with one
M2 wire and two V1 vias inside the row. The rehearsed step moved bit 0's
buffer input to the tie-high net, added and removed no cell, and changed two
masks, M2 and V1, with every other layer equal to the base's and no other
net's wiring changed. The stepped netlist is equal to ``rtl/`` at METAL_REV 1,
the paths that the step opens through the read mux of ID bit 8 have +365.0
ps of setup at SS and +56.2 ps of hold at FF at worst, and the sign-off
command's checks of a metal-only change pass on the stepped copy. Run record
r16, section 9, gives the figures.
