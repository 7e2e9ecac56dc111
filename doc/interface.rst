.. ============================================================================
.. interface.rst : ports, words, handshakes and registers
.. ============================================================================

========================
Emuwren-ORD interface
========================

1 Design
========

Emuwren-ORD (top module ``emuwren_ord``) sits between the four bonded root
ports of one group (west) and the fabric bridge (east). Each root port hands
over TLP headers with a bonding sequence number. The block restores sequence
order, holds each header until the PCIe ordering rules allow it to leave, and
keeps strongly ordered traffic from overtaking posted writes that the bridge
has not yet acknowledged as globally visible. Up to two headers enter and two
leave per cycle. The payload of a TLP stays in the root port and only its
handle passes through the block.

Everything the block does is visible at the ports and registers described
here. The parameter ``WINDOW_DEPTH`` (default 32, legal 32 to 44) sets the
number of headers that the ordering window holds and is referred to as DEPTH
below.

2 Ports
=======

All data ports are synchronous to ``ck_core``, the clock that the block selects
from its two sources. The neighbours run from the same source in each mode, so
the interfaces are synchronous in both modes. The reset value is the value
held while the block is in reset or in the initialisation sweep (section 5).
Port delays are given in the Emuwren-ORD specification, Port budgets.

The ports of the block are listed below.

==============  ===  =====  ============  ========  ===============================================
Name            Dir  Width  Clock         Reset     Meaning
==============  ===  =====  ============  ========  ===============================================
pclk_g6         in   1      source        \-        mode A source, 1.000 GHz
pclk_g5         in   1      source        \-        mode B source, 800 MHz, asynchronous to pclk_g6
scan_clk        in   1      source        \-        scan shift clock, 100 MHz
clk_sel         in   1      async         \-        0 selects pclk_g6, 1 selects pclk_g5
por_n           in   1      async         \-        power-on reset, active low
rst_n           in   1      async         \-        reset of the bonded group, active low
test_mode       in   1      static        \-        1 selects scan_clk as ck_core
scan_en         in   1      scan_clk      \-        scan shift enable
cfg_self_id     in   16     quasi-static  \-        ID (bus, device, function) claimed by the block
rp0_valid       in   1      ck_core       \-        root port 0 header valid
rp0_data        in   160    ck_core       \-        root port 0 word (section 3)
rp0_ready       out  1      ck_core       0         root port 0 may transfer
rp1\_ .. rp3\_  \-   \-     ck_core       \-        as rp0\_ for root ports 1 to 3
rel0_valid      out  1      ck_core       0         release lane 0 valid (older header)
rel0_data       out  160    ck_core       no reset  release lane 0 word
rel0_ready      in   1      ck_core       \-        bridge takes the release pair
rel1_valid      out  1      ck_core       0         release lane 1 valid (younger header)
rel1_data       out  160    ck_core       no reset  release lane 1 word
rel1_ready      in   1      ck_core       \-        bridge takes the release pair
ack0_valid      in   1      ck_core       \-        acknowledge 0 valid
ack0_data       in   12     ck_core       \-        acknowledge word (section 3.4)
ack0_ready      out  1      ck_core       0         acknowledge port 0 may transfer
ack1\_          \-   \-     ck_core       \-        as ack0\_ for acknowledge port 1
scan_in         in   32     scan_clk      \-        scan chain inputs
scan_out        out  32     scan_clk      chain     scan chain outputs
==============  ===  =====  ============  ========  ===============================================

``test_mode`` and ``scan_en`` must be 0 in operation. After any use of scan the
block must be reset with ``por_n``. ``cfg_self_id`` is registered inside and
may change only while a reset is asserted or while no configuration request is
in the block. ``clk_sel`` must hold every new value for at least 20 ns while
``por_n`` is high (section 5.1).

Every output is driven from a register. Each data input and ``cfg_self_id``
reaches a register within its port budget, and all except the release readys,
``rpN_valid`` and ``rpN_data`` are captured before they are used. The release
readys drive the load enables of the release registers, so they act in the
cycle in which they are presented (section 4.2). ``rpN_valid`` enables the
loads of its port's three header slots and the clock gate of the third slot.
``rpN_data`` passes the decode of Fmt and Type and the 16-bit compare of the
target ID with ``cfg_self_id`` that decide a claim (section 9.1) before it
reaches those slots.

2.1 Pin order
-------------

Every port bit has one pin on the edge that faces its neighbour. The root
ports enter on the west edge and the bridge's ports leave on the east edge,
each in the order in which the neighbour presents them, and scan, clocks and
controls are on the south edge. The pins of each side are placed in the rows
below, each read along its side from the end given under From.

=============  =====  =====  ======  ============  ==========  ===============================
Row            Side   From   Layers  Bits          Encloses    Ports in order
=============  =====  =====  ======  ============  ==========  ===============================
root ports     west   north  M4, M6  port by port  none        rp0, rp1, rp2, rp3
bridge         east   north  M4, M6  port by port  none        rel0, ack0, rel1, ack1
scan pairs     south  west   M5      bit by bit    any         scan_in, scan_out
west controls  south  west   M5      port by port  scan pairs  cfg_self_id, clk_sel, por_n
clocks         south  west   M5      port by port  none        pclk_g6, pclk_g5, scan_clk
east controls  south  west   M5      port by port  scan pairs  rst_n, test_mode, scan_en
=============  =====  =====  ======  ============  ==========  ===============================

A name without a suffix (``rp0``) stands for its ports in the order in which
the port table lists them, which is valid, data and ready. Port by port, the
bits of a bus follow each other from bit 0 upwards before the next port
begins. Bit by bit, bit 0 of every port listed comes first, then bit 1, so the
input and output of each scan chain form a pair.

Positions increase strictly along a row. A pin of another row may lie between
the first and last pins of a row only when that row is named under Encloses,
or when Encloses is any. The rows of one side begin in the order listed. The
clocks enclose no other pin, so they stand next to each other between the two
groups of controls. A pin may use either layer of its row.

3 Words
=======

3.1 Ingress and release word
----------------------------

The root ports and the release ports carry the same 160-bit word. Header
dword n occupies bits 32n+31 to 32n, and each dword is drawn as the PCIe
specification draws it (byte 0 in bits 31:24). The fields are listed below.

=======  ========  =============================================================
Bits     Field     Meaning
=======  ========  =============================================================
127:0    header    TLP header, dwords 0 to 3
139:128  seq       bonding sequence number
140      inline    header dword 3 holds the one data dword of the TLP
141      reserved  0 on release, ignored on ingress
145:142  group     ignored on ingress, visibility group on release (section 8.1)
159:146  handle    payload handle, passed through unchanged
=======  ========  =============================================================

Every field except group and bit 141 leaves exactly as it entered, except for
the completions that the block makes itself (section 9.3).

3.2 Header fields used
----------------------

The block reads only the header fields below. All others pass through. TLP
prefixes are not supported and a root port must not send them.

=====  =====  =====================================================
Dword  Bits   Field
=====  =====  =====================================================
0      31:29  Fmt
0      28:24  Type
0      22:20  TC
0      18     IDO (Attr[2])
0      13     RO (Attr[1])
0      12     NS (Attr[0]), copied into completions only
0      9:0    Length
1      31:16  requester ID (requests), completer ID (completions)
1      15:8   tag (requests)
1      7:0    last and first byte enables (requests), [3:0] first
1      15:13  completion status (completions)
1      11:0   byte count (completions)
2      31:16  requester ID (completions), target ID (configuration)
2      15:8   tag (completions)
2      6:0    lower address (completions)
2      11:2   register number (configuration)
3      31:0   data dword when the inline bit is set
=====  =====  =====================================================

3.3 Classes and identifiers
---------------------------

Each header is classified from Fmt and Type as shown below.

==========  ================================================  =======
Class       Fmt and Type                                      Counted
==========  ================================================  =======
posted      memory write (Fmt 010 or 011, Type 00000)         yes
posted      message (Type 10rrr)                              no
completion  Type 0101x (Cpl, CplD, CplLk, CplDLk)             no
non-posted  all others (reads, IO, configuration, AtomicOps)  no
==========  ================================================  =======

Only memory writes are counted by the visibility tracker, because the bridge
acknowledges memory writes alone.

Two identifiers are derived from each header. The order ID is the completer ID
(dword 1 bits 31:16) of a completion and the requester ID (dword 1 bits 31:16)
of a request. The transaction ID of a completion is its requester ID and tag
(dword 2 bits 31:8). The transaction ID of a request is not used.

3.4 Acknowledge word
--------------------

An acknowledge states that a number of counted writes of one group, all of
which have been released, are now globally visible. It does not name the
writes.

====  =====  ==============================================
Bits  Field  Meaning
====  =====  ==============================================
3:0   group  visibility group
11:4  count  number of counted writes now visible, 0 to 255
====  =====  ==============================================

A count of 0 is legal and changes nothing.

4 Handshakes
============

4.1 Root ports
--------------

A header is transferred on ``rpN`` at a rising edge of ``ck_core`` at which
``rpN_valid`` and ``rpN_ready`` are both high. The root port must hold valid
high and the word unchanged until the transfer. ``rpN_ready`` comes from a
register and may fall at any edge, for instance when the port holds a header
that is ahead of the reorder buffer (section 6). Each port holds up to three
headers and accepts at most one per cycle, and the four ports together are
drained into the reorder buffer at two headers per cycle. Each root port must
send its own headers in increasing sequence order (modulo 4,096).

4.2 Release pair
----------------

The two release lanes form one ordered transfer. Lane 0 carries the older
header and lane 1 the younger, so the bridge must treat the lane 0 header as
received first. The rules are as follows:

* ``rel1_valid`` is never high while ``rel0_valid`` is low.
* A transfer takes place at a rising edge at which ``rel0_ready`` and
  ``rel1_ready`` are both high and ``rel0_valid`` is high. Both lanes move
  when ``rel1_valid`` is high, and only lane 0 moves when it is low.
* When the readys differ no transfer takes place. The bridge should drive
  both readys from one signal.
* Once ``rel0_valid`` is high, both valids and both words stay unchanged until
  the transfer.

The readys drive the load enables of the release registers directly. A
registered ready would either repeat a header or halve the release rate.

4.3 Acknowledge ports
---------------------

An acknowledge is transferred on ``ackN`` at an edge at which ``ackN_valid``
and ``ackN_ready`` are both high. ``ackN_ready`` is a registered output. It is
low in reset and during the sweep and high from the end of the sweep until the
next reset, so the acknowledge ports never stall in operation. The bridge may use both ports in
one cycle. Section 8.4 gives the order in which two acknowledges are applied.

5 Clocks and resets
===================

5.1 Clock selection
-------------------

``ck_core`` is ``scan_clk`` when ``test_mode`` is 1. Otherwise it is
``pclk_g6`` when the selection is 0 and ``pclk_g5`` when it is 1. The
selection follows ``clk_sel``, which is sampled in the ``pclk_g6`` domain, and
is forced to 0 while ``por_n`` is low. A change of selection closes the old
source in its own domain before the new one opens, so ``ck_core`` pauses and
never carries a high or low phase shorter than 475 ps. The switch completes
within 15 ns of the ``clk_sel`` change, and the pause lasts at most 6.5 ns.

While ``por_n`` is high, ``clk_sel`` must hold each new value for at least
20 ns. A shorter pulse still gives no short phase on ``ck_core``, but a change
back to the old source while the handshake is under way can stop ``ck_core``
for about 10 ns. ``por_n`` may fall at any time, in a switch included, and
``clk_sel`` may change freely while ``por_n`` is low. The value of ``clk_sel``
at the rise of ``por_n`` counts as a new value and must be held for 20 ns
from that rise, because ``por_n`` and ``clk_sel`` pass separate
synchronisers. A change inside that time can run ``ck_core`` on the old
source for a few cycles before the switch, which then completes up to 20 ns
after the change. No state is lost across
a switch, but the interfaces must be quiet while it takes place: every
``rpN_valid`` and ``ackN_valid`` low, and both release readys low.
Emuwren-ORD integration notes, Mode switch, gives the procedure.

5.2 Resets
----------

Both resets are asynchronous inputs, synchronised inside the block. Their
lengths and effects are given in the table below.

=====  ===========  =============================================================
Input  Minimum low  Effect
=====  ===========  =============================================================
por_n  20 ns        forces the selection to pclk_g6 through the switch interlock,
                    resets the switch and the core logic
rst_n  8 ns         resets the core logic only, ck_core keeps running on the
                    selected source
=====  ===========  =============================================================

The minimum of ``por_n`` covers the forced return from ``pclk_g5`` with its
handshake in both source domains, followed by the core reset synchroniser on
the first edge of ``pclk_g6``. The minimum of ``rst_n`` covers the longest
pause of ``ck_core`` during a switch plus one clean edge, so that the
synchroniser captures it in either mode and during a switch. Both are derived
in Emuwren-ORD specification, Resets. A core reset restores every register of
section 9 to its reset value, empties the reorder buffer, the window and the
tracker, and restarts the expected sequence number at 0.

``rst_n`` is the reset of the ``ck_core`` domain alone. The source clock
domains of the switch are reset only by ``por_n``, so ``rst_n`` never changes
the selection or interrupts a switch in progress. ``por_n`` during a switch to
``pclk_g5`` abandons it and returns to ``pclk_g6``.

Both resets are shared with the four root ports and the bridge, which restart
the bonding sequence at 0 and drop their release and acknowledge state on
either of them. A reset of the block alone while the neighbours keep their
state is not supported.

5.3 Reset sequence
------------------

The block passes through three phases after either reset. Edges are counted
in ``ck_core`` from the change of the reset input (the later rise when both
were asserted). Each count is one edge longer when the first flop of the core
reset synchroniser resolves late.

=========  ==================================  ==========================================
Phase      Edges                               Ports
=========  ==================================  ==========================================
in reset   from the 4th edge after the fall    every ready and every release valid low
           to the 3rd edge after the rise
sweep      256 edges, the 4th to the 259th     every ready and every release valid low
           after the rise
operating  from the 260th edge after the rise  every ready rises at the 260th edge
=========  ==================================  ==========================================

The sweep writes every row of the reorder buffer so that no stale header can
match an expected sequence number. A header offered while ``rpN_ready`` is high
is taken at that edge, so the first header can be taken at the 261st edge.
Valid inputs are ignored while the readys are low, and the release readys are
ignored while the release valids are low.

A reset asserted while traffic flows takes effect at the 4th edge after the
fall of the reset input. Headers and acknowledges taken up to that edge are
discarded along with all state, and a release pair presented then may or may
not be transferred. The neighbours are in reset at the same time and discard
their side of every transfer as well.

6 Sequence order
================

The reorder buffer holds 2,048 headers and releases them to the window in
sequence order. The head is the sequence number the buffer expects next, 0
after a reset. A header arriving with sequence number s is classified by its
distance d = (s - head) mod 4096 at the moment its port presents it to the
buffer.

==============  ========  =========================================================
Distance        Name      Outcome
==============  ========  =========================================================
0 to 2,047      in range  stored, released to the window when the head reaches it
2,048 to 3,071  ahead     stays at the front of its port until the head comes
                          within range. The port takes up to two more headers
                          behind it and then holds its ready low. Never dropped.
3,072 to 4,095  behind    dropped, DROPPED incremented, STATUS.seq_dropped set
==============  ========  =========================================================

A header is judged when it reaches the front of its port, normally at the edge
after it is taken, and again in every cycle that it stays there. Each cycle in
which at least one port holds an ahead header increments AHEAD_HOLDS. Because
a behind header is judged against the head at that time, a verification test
of the drop must send it while no header of its sequence range is in flight.

Two headers with the same sequence number are a root port error. One of them
is released and the other is either overwritten in the buffer or dropped as
behind. Which one survives is free, and no other header is affected, except
that the headers behind the second copy in its port may wait up to three
more edges and are then not held to the bound of section 10.

7 Ordering rules
================

A header entering the window waits for every older header that is still in
the window and that it may not pass. Older means earlier in sequence order.
The conditions under which a new header N waits for an older header O are
given in the table below. N.id and O.id are order IDs (section 3.3).

==========  ================================================  ==========  ===================
N \\ O      posted                                            non-posted  completion
==========  ================================================  ==========  ===================
posted      unless N.RO, or N.IDO and N.id differs from O.id  never       never
non-posted  unless N.IDO and N.id differs from O.id           never       never
completion  unless N.RO, or N.IDO and N.id differs from O.id  never       same transaction ID
==========  ================================================  ==========  ===================

The completer ID of a completion is compared with the requester ID of the
posted request. Any order that these rules do not forbid is free. The
attributes of the newer header alone decide, and the NS bit has no effect.
The completion of a GROUP_MAP write is the one exception (section 8.5).

ORDER_CTRL (section 9.2) makes the rules stricter. With STRICT_RO set, every
header is ordered as if its RO bit were clear, and with STRICT_IDO set, as if
its IDO bit were clear. Only the ordering and the tracker (section 8.2) read
these effective bits. A released header keeps its own attribute bits.

Each header is ordered under the ORDER_CTRL value set by the last write to it
before the header in sequence order, or the reset value 0 when there is none.
The completion of an ORDER_CTRL write is ordered under the value before the
write. A header already in the window when a write executes keeps the class,
scope and passing that it entered with, so a flag that is already waiting
keeps its scope. The point is exact, and there is no window of headers that
are ordered under either value.

LOCK (section 9.2) leaves this point where it is. The write that sets LOCK
acts on bits 1:0 like any other write. A write made while LOCK is set changes
no bit of ORDER_CTRL, so it changes the ordering of no header, and the
headers after it are ordered under the same value as those before it.

A header that waits for another leaves in a later release transfer than it,
at the earliest in the next cycle. A chain of completions with one
transaction ID therefore leaves at one header per cycle.

Among the headers that are free to leave, the block releases the two oldest
in each transfer. This is the block's policy, not a rule, and the testbench
must not require it.

8 Visibility tracker
====================

8.1 Groups
----------

Every header belongs to one of 16 groups, taken from four bits of its order ID.
Completions are grouped by completer ID and requests by requester ID. With
shift s from GROUP_MAP, the group is order ID bits s+3 to s, with zeros above
bit 15 when s is 13 or more. The reset value 8 selects the low four bits of
the bus number. The group is written into bits 145:142 of every released word.

8.2 Counts and flags
--------------------

The tracker keeps a 10-bit count per group of counted writes that have been
released and not acknowledged. A write is counted from the edge at which it is
picked for release, which is no later than the edge at which it reaches the
release register.

A flag is a header that must not become visible before the writes it may not
pass. Flags are:

* a posted request with RO clear (a memory write or a message),
* a completion with RO clear,
* every non-posted request, whatever its RO bit.

The scope of a flag is all 16 groups, or its own group alone when IDO is set.
RO and IDO here are the effective bits of section 7, so with STRICT_RO set
every header is a flag, and with STRICT_IDO set every flag's scope is all 16
groups.
A flag whose older dependencies (section 7) have left is held until every
count in its scope is zero, and is then said to wait. While any flag waits,
every counted write whose group lies in the scope of a waiting flag is held,
older or younger, so the counts can only fall.

The rule that verification checks at the release port is the following. When
a flag F is transferred, every counted write that F may not pass (section 7)
has been transferred earlier, and at some edge after that write's transfer and
before F's transfer the number of counted writes of its group transferred so
far equalled the number acknowledged so far. An acknowledge taken at the same
edge as F does not count for F.

8.3 Near-full hold
------------------

A registered bit per group is set when its count reaches 1,020 and holds that
group's counted writes until acknowledges bring the count below 1,020. A count
never exceeds 1,023, so the number of counted writes of one group released and
not acknowledged never exceeds 1,023 at the bridge.

8.4 Acknowledges
----------------

An acknowledge subtracts its count from its group's count. One that would take
the count below zero is dropped whole, sets STATUS.ack_underflow and
increments UNDERFLOWS. It is checked against every write of its group picked
before the edge at which it is taken, transferred or not, less the
acknowledges accepted before it. An acknowledge of transferred writes is
therefore never dropped, and a test of underflow must send it while no write of
that group is in flight. When both acknowledges of one cycle name one group,
ack0 is applied first and ack1 is checked against what ack0 leaves. A dropped
acknowledge changes nothing.

8.5 Group map changes
---------------------

A CfgWr0 to GROUP_MAP with the inline bit set is a map commit. The buffer stops
releasing headers to the window behind it until its completion is picked.
That completion waits for every older posted request, as if its RO and IDO
bits were clear, and it is a flag on all 16 groups, whatever the attributes
copied into it. Its own group field uses the old map. Every header after the
GROUP_MAP write in sequence order is grouped by the new map and is released
after the completion. A CfgWr0 to GROUP_MAP without the inline bit is not a
map commit.

9 Configuration
===============

9.1 Access
----------

The block claims a CfgRd0 (Fmt 000, Type 00100) or CfgWr0 (Fmt 010, Type
00100) whose target ID (dword 2 bits 31:16) equals ``cfg_self_id``. Every
other configuration request, CfgRd1 and CfgWr1 included, passes through as a
non-posted request. A claimed request keeps its place in sequence order and is
executed when the reorder buffer releases it, after every older header and
before every younger one. Its completion takes its place in the window and is
ordered and tracked like any completion.

The register number n is dword 2 bits 11:2. Registers 0 to 10 are listed in
section 9.2. Registers 11 and above read 0 and ignore writes. Length is not
checked and every access is one dword.

A CfgWr0 must carry its data in header dword 3 with the inline bit set.
Register bit k is word bit 96+k. First byte enable bit b (dword 1 bit b)
enables register bits 8b+7 to 8b, and the enabled bytes are merged into the
current value before the write acts. A byte whose enable is clear is not
written. In STATUS a bit is therefore cleared only when its data bit and its
byte enable are both 1. A CfgWr0 without the inline bit writes
nothing and completes with status UR.

9.2 Registers
-------------

The registers are listed below. Bits not named read 0 and ignore writes.

==  ===========  ======  ==========  =======  ================================================
n   Name         Access  Reset       Bits     Meaning
==  ===========  ======  ==========  =======  ================================================
0   ID           RO      0x4F520002  31:0     [31:16] block code 0x4F52, [15:12] reserved,
                                              [11:8] METAL_REV, metal revision, [7:0] base
                                              revision 0x02
1   WINDOW_LIM   RW      DEPTH       5:0      window limit, the merged 32-bit value clamped to
                                              2 to DEPTH
2   GROUP_MAP    RW      8           3:0      group shift (section 8.1)
3   STATUS       RW1C    0           1:0      [0] seq_dropped, a header was dropped as behind,
                                              [1] ack_underflow, an acknowledge was dropped
4   DROPPED      RO      0           15:0     headers dropped as behind, saturating
5   HIGH_WATER   RW      0           5:0      most live window entries seen, any write clears
6   RELEASED     RO      0           31:0     headers picked for release, wrapping
7   FLAG_WAITS   RO      0           31:0     cycles in which a flag waited, saturating
8   UNDERFLOWS   RO      0           15:0     acknowledges dropped, saturating
9   AHEAD_HOLDS  RO      0           31:0     cycles in which a port held an ahead header,
                                              saturating
10  ORDER_CTRL   RW      0           31, 1:0  [0] STRICT_RO, order every header as if RO were
                                              clear, [1] STRICT_IDO, as if IDO were clear
                                              (section 7), [31] LOCK, set by writing 1 with
                                              byte enable 3, cleared only by reset
==  ===========  ======  ==========  =======  ================================================

The reset value of ID is that of release 2.1. ID reads the same on both
lanes, and each release reads the value below. Release 2.0 and release 1.3
read the same value, so software cannot tell those two apart by ID.

=============  ==========  =============  =========
Release        ID          Base revision  METAL_REV
=============  ==========  =============  =========
1.0 to 1.2     0x4F520001  1              0
1.3            0x4F520101  1              1
2.0            0x4F520101  1              1
2.1            0x4F520002  2              0
=============  ==========  =============  =========

The base revision is 1 for releases 1.0 to 2.0 and 2 for the base that
release 2.1 starts, and METAL_REV counts the metal-only changes of a base.
Release 2.0 was laid out anew but kept the ID of release 1.3, because its
testbench was not changed. From release 2.1 each METAL_REV bit comes from a
revision cell that a metal-only change can move to the other tie (Emuwren-ORD
specification, section 15), so the first metal revision of the 2.x base would
read 0x4F520102. Software that identifies the block compares bits 31:16 with
0x4F52 and reads bits 7:0 and 11:8 as the two revisions. Software that
requires bits 7:0 to be 1 rejects release 2.1.

The window limit is the most headers the window holds, and it bounds how much
blocked traffic can be passed before the ingress ports stall. Writing it below
the current number of entries removes nothing. The completion of the write and
up to seven headers after it in sequence order can still enter under the old
limit, because they already hold credit in the reorder buffer's read pipeline.
After them the window takes no new header until releases bring the number
below the new limit. HIGH_WATER is cleared by any CfgWr0 to it with the inline
bit set, whatever the data and byte enables. RELEASED counts every header
picked, the block's own completions included. DROPPED can grow by up to four
and UNDERFLOWS by up to two in one cycle.

LOCK holds ORDER_CTRL at its value until the next core reset, which alone
clears it. A CfgWr0 to register 10 with the inline bit set sets LOCK when its
first byte enable bit 3 and its data bit 31 (word bit 127) are both 1. Data
bit 31 at 0 does not set LOCK, and neither does a write with byte enable 3
clear, whatever bit 31 is. The write that sets LOCK, the locking write, also
writes bits 1:0 under byte enable 0, as every write does while LOCK is clear.
A write to ORDER_CTRL while LOCK is set, a locked write, changes nothing.
STRICT_RO, STRICT_IDO and LOCK keep their values, and the write completes like
any other (section 9.3).

Bit 31 reads LOCK on both lanes, with the same-cycle rule as bits 1:0. A read
on lane 1 in the cycle of a write on lane 0 returns the value after that
write, so it reads bit 31 as 1 beside the locking write and the unchanged
value beside a locked write. A read on lane 0 beside a write on lane 1 returns
the value before the write. Bits 30:2 read 0.

9.3 Completions
---------------

A claimed request is replaced by a completion with the fields below. Fields
not listed are zero.

=================  ==========================================================
Field              Value
=================  ==========================================================
Fmt, Type          CplD (010, 01010) for a read, Cpl (000, 01010) for a write
TC, IDO, RO, NS    copied from the request
Length             1 for a read, 0 for a write
completer ID       ``cfg_self_id``
status             SC (000), or UR (001) for a CfgWr0 without the inline bit
byte count         4
requester ID, tag  copied from dword 1 of the request
lower address      0
dword 3            register value for a read, 0 for a write
seq                copied from the request
inline             1 for a read, 0 for a write
group              group of ``cfg_self_id`` under the map in force
handle             0
=================  ==========================================================

A locked write to ORDER_CTRL (section 9.2) completes like any other write,
with a Cpl of status SC. Its data is ignored.

A read returns the register value in the cycle in which the reorder buffer
releases the read, at least five edges after the read is taken at its port.
The values that verification can rely on are listed below. The events of
RELEASED are header transfers at the release ports, those of DROPPED are drops
(section 6), and those of UNDERFLOWS and STATUS.ack_underflow are dropped
acknowledges.

=====================================  =========================================================
Registers                              Value read
=====================================  =========================================================
ID                                     exact: the reset value
WINDOW_LIM, GROUP_MAP, ORDER_CTRL      exact: the reset value as changed by every earlier write
                                       in sequence order, a locked write changing nothing
DROPPED, UNDERFLOWS, RELEASED          at least the number of events before the read was taken,
                                       at most the number before its completion was transferred
STATUS                                 bit k reads 1 when its event happened after the transfer
                                       of the completion of the last earlier write that cleared
                                       it and before the read was taken. It reads 0 when no event
                                       happened between the ingress of that write and the
                                       transfer of the read's completion. Otherwise either value.
HIGH_WATER, FLAG_WAITS, AHEAD_HOLDS    depend on timing inside the block
=====================================  =========================================================

Without an earlier clearing write, the reset takes its place in the STATUS
rule.

10 Latency and throughput
=========================

An unblocked header reaches the release register 10 edges after its ingress
port register captures it, and never more than 12. If the header is
transferred at ingress edge n, it is driven on ``rel0_data`` or ``rel1_data``
with its valid high from edge n+10, and a monitor that samples at edges first
sees it at edge n+11. Arbitration between the four ports and bank conflicts in
the reorder buffer can add up to two edges.

A header is unblocked when all of the following hold from its ingress transfer
until its release:

* every header k places before it in sequence order since the last reset was
  transferred at an ingress port at least k/2 edges (rounded down) before it,
* every older header of its bank (sequence numbers equal in bits 2:0) was
  transferred at an ingress port at least three edges earlier,
* every older header that it waits for (section 7) was transferred at least
  one edge earlier and was itself unblocked,
* it is due 10 edges after its ingress (below), so that no backlog of an
  earlier hold lies ahead of it,
* if it is a flag, every count in its scope is zero as seen at the bridge,
* if it is a counted write, no flag whose scope includes its group waits, and
  its group's count is below 1,020,
* the completion of every GROUP_MAP write before it in sequence order was
  transferred at the release ports before the header was taken,
* ``rel0_ready`` and ``rel1_ready`` are high,
* the window holds fewer headers than its limit.

Due edges are those of a drain that loads the release register in sequence
order from the last reset on. At every edge at which the register is empty or
its headers are transferred, this drain loads the next one or two headers in
sequence order that may load. A header may load from 10 edges after its
ingress. A header that fails the third, fifth or sixth item, and none after
them, waits in the window while later headers pass it, so the drain loads it
in its turn and again at the edge at which it reached the release register.
One that fails the seventh, eighth or ninth item may load only from the edge
at which it reached the release register. A header's due edge is the edge at
which this drain loads it. A hold of the readys or the group map thus leaves
later headers due late until arrivals fall below two a cycle and the drain
catches up, and so does the backlog of headers that a hold in the window
releases together.

With unblocked headers offered at two per cycle and both release readys high,
two headers leave per cycle. A sustained run must measure at least 1.95
headers per cycle at the release ports.

The rate holds with ORDER_CTRL at 0. With a bit set, more headers are flags
or wait for older headers (section 7), so fewer meet the conditions above.

11 Concurrent events
====================

The outcome when two requests meet on one entry, bank, group or lane is given
in the table below.

====================================================  ========================================================
Events in one cycle                                   Outcome
====================================================  ========================================================
two ports, headers for one bank                       the older is written first, the other one or more cycles later, nothing lost
two ports, one sequence number                        one header survives, which one is free (section 6)
buffer write and drain read on one bank               a read of a head known to be stored goes first, unless a
                                                      second word for the bank waits behind the write, then the
                                                      write, then a read of a head not yet seen. Only delay.
pick of an entry and an arrival                       the arrival sets no dependency on the picked entry
two arrivals                                          lane 1 is younger and is compared with lane 0
two acknowledges for one group                        ack0 first, ack1 checked against what ack0 leaves
acknowledge and pick of one group                     the acknowledge is checked against the writes picked
                                                      before its edge, later picks are added after it
one acknowledge dropped for underflow                 the other acknowledge of the cycle applies normally
configuration write and a waiting flag                the write takes effect when the buffer releases it. Its
                                                      completion is then ordered like any completion.
GROUP_MAP write and flags or writes                   section 8.5
ORDER_CTRL write and headers in the window            they keep the ordering they entered with, a waiting flag
                                                      keeps its scope (section 7)
ORDER_CTRL write on lane 1, header on lane 0          the header is older and is ordered under the old value
ORDER_CTRL write on lane 0, header on lane 1          the header is younger and is ordered under the new value
ORDER_CTRL and GROUP_MAP writes together              each acts at its own point in sequence order, and the
                                                      map-commit completion is ordered as in section 8.5 under
                                                      any ORDER_CTRL value.
locking write on lane 0, ORDER_CTRL read on lane 1    the read returns the new bits 1:0 with bit 31 set
locking write on lane 0, ORDER_CTRL write on lane 1   the lane 1 write is younger, acts as a locked write and
                                                      changes nothing
locking write on lane 0, header on lane 1             the header is younger and is ordered under the new value
locked write on lane 0, header on lane 1              the header is ordered under the unchanged value
locked write and GROUP_MAP write                      the locked write changes nothing, and the map commit acts
                                                      as in section 8.5
locked write while a map commit is pending            held with the younger headers until the map-commit
                                                      completion is picked (section 8.5), then changes nothing
core reset while LOCK is set                          LOCK and bits 1:0 clear with every register. A write
                                                      after the sweep can set LOCK again.
two claimed writes to one register                    the younger acts on what the older leaves, WINDOW_LIM
                                                      clamped after each
STATUS write of 1 and a new event for that bit        the bit stays set
HIGH_WATER write and a new maximum                    cleared, tracking resumes in the next cycle
counter read and counter increment                    either value may be returned
WINDOW_LIM written below the occupancy                nothing removed, up to seven more headers enter, then
                                                      no insert until below the limit (section 9.2)
WINDOW_LIM written below 2 or above DEPTH             reads and acts as 2 or DEPTH
near-full hold and a waiting flag                     each holds the writes independently
ahead header and head advance                         re-judged every cycle, enters once within range
release readys differ                                 no transfer
clk_sel change and rst_n                              the switch completes, the core resets
clk_sel change and por_n                              the selection returns to pclk_g6
clk_sel changed back within 20 ns, por_n high         not allowed. No short phase, but ck_core may stop for
                                                      about 10 ns.
====================================================  ========================================================
