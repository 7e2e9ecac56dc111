.. ============================================================================
.. protocol_models.rst : Murphi models of ordering and the window
.. ============================================================================

===========================
Emuwren-ORD protocol models
===========================

1 Design
========

Two Murphi models check the ordering protocol of Emuwren-ORD before the window
RTL is trusted. The message model (``model/murphi/ord_messages.m``) follows
headers from two links through the reorder buffer, a small window and the
visibility tracker to a bridge that acknowledges memory writes out of order.
It checks the ordering table, producer-consumer visibility, the data of every
header and freedom from deadlock, under GROUP_MAP changes, under ORDER_CTRL
writes and reads with the STRICT_RO, STRICT_IDO and LOCK bits, and across the
core reset. The window pipeline model
(``model/murphi/ord_window_pipeline.m``) steps the window one clock edge at a
time with its dependency matrix, age matrix, free list, pick of two and
visibility counts, and checks that these tables stay consistent and release
nothing early.

Both models run with the open model checker Rumur (Debian package ``rumur``,
version 2025.02.02). ``model/murphi/run.sh`` (the ``model`` make target)
generates the checker's C into ``build/murphi/``, compiles it with ``-O2
-mcx16``, runs both models on four threads and exits non-zero when either
reports an error, misses a cover point or when Rumur is not installed. Idle
fields (entries not in use, empty acknowledge ports) are left undefined so
that they add no states.

2 Message model
===============

2.1 Contents
------------

Four headers with sequence numbers 0 to 3 travel on two links. Link 0 carries
the even sequence numbers and link 1 the odd ones, each in order, and the two
links race each other into the reorder buffer. The drain moves the head of the
buffer into the window in sequence order when the window has room and no map
write stalls it. It transfers one header, or two on lanes 0 and 1 when the
window has room for both. Nothing is transferred beside a GROUP_MAP write on
lane 0. Every other pair of kinds can be transferred together, two ORDER_CTRL
writes and an ORDER_CTRL write beside a GROUP_MAP write on lane 1 included.
The attributes of a header are chosen when its link delivers it. A window
entry gets its dependency row from the ordering table against every older
entry in the window and its group from the map in force at the transfer. Any
one ready entry, or any two with the older on lane 0, may leave in one step.
This includes the release of the oldest two and every other choice.

The bridge acknowledges released memory writes one or two at a time, in any
order and by the group written in the release word. The acknowledge travels on
one channel and is applied to the count when it arrives. An acknowledge
larger than its group's count is dropped and flagged, as in the block.

The header kinds and the attributes that the model varies are listed below.

================  =============================  ======================================
Kind              Attributes varied              Meaning in the model
================  =============================  ======================================
memory write      RO, IDO, requester 0 or 1      posted, counted
message           RO, requester 0 or 1           posted, never counted or acknowledged
read              IDO, requester 0 or 1          non-posted, always a flag
completion        RO, IDO, completer 0 or 1      completions of one completer belong to
                                                 one transaction
GROUP_MAP write   RO, IDO, at most one per run   executed at the drain and replaced by
                                                 its completion from the block's own ID
ORDER_CTRL write  RO, IDO, data and byte         executed at the drain and replaced by
                  enables, at most three per     its completion from the block's own ID
                  run
ORDER_CTRL read   none, at most one per run      executed at the drain and replaced by
                                                 its completion from the block's own ID,
                                                 which carries the register value
================  =============================  ======================================

Requester r is in group r until the remap, which moves requester 0 into group
1 beside requester 1. The model therefore has a requester that changes group
and two requesters that share one. The block's own ID is in group 0 under both
maps.

The model holds ORDER_CTRL as the three bits STRICT_RO, STRICT_IDO and LOCK,
all 0 at reset. An ORDER_CTRL write acts when the drain transfers it. While
LOCK is clear, byte enable 0 writes bits 1:0, and the write sets LOCK when byte
enable 3 and data bit 31 are both 1. While LOCK is set, the write changes
nothing. Every header entering the window is given the RO and IDO under which
it is ordered, which are its own bits with RO cleared under STRICT_RO and IDO
cleared under STRICT_IDO. The dependency rows, flags and scopes use these
bits, and the released header keeps its own. A header on lane 0 and the
write's own completion take the value before the write. A header on lane 1
beside a write on lane 0 takes the bits 1:0 that the write merges when LOCK was
clear before the cycle, and the unchanged value otherwise.

Two ORDER_CTRL writes in one cycle are executed in lane order. Lane 1's write
acts on the value that lane 0's write left. It merges its bits 1:0 into that
value unless LOCK is set after lane 0's write, whether LOCK was set before the
cycle or by lane 0's write, and it sets LOCK under its own byte enable 3 and bit
31. Lane 1's completion is ordered under the value after lane 0's write, like
any other header on lane 1.

An ORDER_CTRL read is executed when the drain transfers it, and its completion
carries STRICT_RO, STRICT_IDO and LOCK in bits 0, 1 and 31 of its data. A read
on lane 0 returns the value before the cycle, so beside a write on lane 1 it
returns the value before that write. A read on lane 1 beside a write on lane 0
returns the bits 1:0 that a header on lane 1 is ordered under, with bit 31 set
when LOCK was set or the write on lane 0 sets it. Both lanes of a cycle are
transferred by one rule, which computes the two lane values from the register
before the cycle as the configuration unit does. The same-cycle rule is
therefore checked at the granularity of the block, not through an order of
separate steps. Two writes in one cycle have a rule of their own, which
executes lane 0's write and then lane 1's within the one step.

The data and byte enables of a write are chosen when the drain executes it.
This is equivalent to a choice at the link, because nothing reads them
earlier, and it keeps the buffer from holding every combination. Two writes in
one cycle each take a choice of their own, which gives 225 combinations. The
choices for one write are listed below. Byte enables 1 and 2 cover bits that
read 0 and are not varied.

======  ========================================  =================================
Byte    Choices                                   Purpose
======  ========================================  =================================
0       enabled with bits 1:0 = 00, 01, 10 or 11  every strict setting
0       disabled with bits 1:0 = 11               a masked write changes nothing
3       disabled with bit 31 = 1                  a masked bit 31 does not set LOCK
3       enabled with bit 31 = 0                   an enabled 0 does not set LOCK
3       enabled with bit 31 = 1                   the locking write
======  ========================================  =================================

The core reset can come in every state in which another rule can fire. The
root ports and the bridge reset with the block (Emuwren-ORD integration notes,
section 4), so the reset drops every header and acknowledge in flight and
returns the whole model to its start state: ORDER_CTRL and LOCK to 0, the
counts, map and drain head to their reset values, the reference beside them
and the limits on map writes, ORDER_CTRL writes and reads. Every run after a
reset is a run from the start, so the reset adds transitions and no states,
and any number of resets is covered.

2.2 Sizes
---------

The sizes are the smallest at which every pair of rules meets. Three headers
are needed to show a remap hazard (a write, the map write and a later flag), and
the fourth fills the window while the drain waits. Three ORDER_CTRL writes are
the fewest that show two writes while LOCK is set, and a read after them
returns what they left. The header count stays at four.

===================  ===========  ========================================
Quantity             Value        Note
===================  ===========  ========================================
headers per run      4            sequence numbers 0 to 3
links                2            even and odd sequence numbers
window entries       3
groups               2
requesters           2            and the block's own ID
near-full level      3            count at which a group's writes are held
acknowledge size     1, 2         one channel
map writes           0, 1
ORDER_CTRL writes    0..3
ORDER_CTRL reads     0, 1
write data choices   15           five for byte 0 times three for byte 3,
                                  for each write of a cycle
drain lanes          1, 2
core resets          any number   in any state that is not stuck
===================  ===========  ========================================

The write data was first carried in the buffer from the link. That run
passed 11.6 million states in 230 s with the queue still growing and was
stopped, and the choice was moved to the drain. With ORDER_CTRL writes and
reads excluded, the model reaches the 4,564,876 states of the release 1.2
model, so neither the second drain lane nor the reset adds states. The read
adds 12% to the states of release 1.3. The third write adds 3%, and so does
the count of writes made while LOCK is set, which only the cover point of a
second such write reads.

The current model, called the two-write model below, transfers two
ORDER_CTRL writes in one cycle and a GROUP_MAP write on lane 1 beside an
ORDER_CTRL write. Neither adds states to release 2.1, because the same two
headers transferred in two single steps end in the same state. They add 13% to
the rules fired.

2.3 Checks
----------

The checks are made on every release, as the bridge receives it, against the
headers as the root ports sent them. For a configuration access the expected
header is its completion. The ORDER_CTRL checks use a reference kept beside the
model's registers: the register value by sequence order, set to 0 by the reset
and updated at each write as Emuwren-ORD interface, section 9.2 states it, the
RO and IDO that each window entry is due under it, and the value that each
read must return. The order and visibility checks take the RO and IDO of the
new header from this reference. The checks are listed below.

===========  ==================================================================
Check        Fails when
===========  ==================================================================
order        a header leaves while an older header that it may not pass by the
             ordering table is still in the block
visibility   a header leaves while an older memory write that it may not pass
             has left and has not been acknowledged by the bridge, under any map
data         a header leaves twice, or in another form than it was sent
acknowledge  an acknowledge would take a count below zero, or a count differs
             from its released, unacknowledged writes
tables       a dependency bit joins two entries that are not both in the window,
             or points from an older entry to a younger one
register     ORDER_CTRL differs from the value that the writes since the last
             reset and before the drain head give in sequence order
lock         a write changes STRICT_RO, STRICT_IDO or LOCK while LOCK is set, or
             LOCK is cleared by anything but the core reset
ordering     a header in the window is ordered under other RO or IDO than the
             last ORDER_CTRL write before it gives, more strictly included
completion   the completion of an ORDER_CTRL write is ordered under other RO
             or IDO than the value before the write gives
read         the completion of an ORDER_CTRL read leaves with other bits 1:0
             or bit 31 than the writes before it in sequence order give
deadlock     no rule can fire and some header is not released and acknowledged
===========  ==================================================================

Every rule other than the reset and the final one moves a header forward or
consumes an acknowledge, so these rules alone form no cycle. The reset is
enabled exactly where one of the other rules is, so a state with no successor
is still a deadlock, and the checker's test for such a state is a complete
deadlock check.

The cover points are listed below. A cover point that is never reached is
reported as an error, so the run fails.

=======================================================  ===================================
Cover point                                              Reached when
=======================================================  ===================================
the group map is committed                               a map-commit completion leaves
a flag waits with its row clear                          any flag waits for its counts
a group reaches near-full                                a count reaches 3
the window is full                                       three entries are live
LOCK is set by a write                                   a write sets LOCK
a write while LOCK is set                                the write would change bits 1:0
                                                         were LOCK clear
a second write while LOCK is set                         two writes after the locking write
a write changes the ordering of its own completion       its completion is due other RO or
                                                         IDO under the new value
lane 1 takes the strict bits written on lane 0           a lane 1 header beside a write
                                                         that changes bits 1:0
lane 1 beside the write that sets LOCK                   a lane 1 header beside a write
                                                         that sets LOCK
lane 1 beside a locked write                             the write would change bits 1:0
                                                         were LOCK clear
STRICT_RO clears the RO of a header                      an entry with RO set is ordered
                                                         as RO clear
STRICT_IDO clears the IDO of a header                    the same for IDO
a flag waits under a strict bit                          a waiting flag has a bit cleared
                                                         by ORDER_CTRL
a read of ORDER_CTRL returns LOCK set                    a read's completion leaves with
                                                         bit 31 set
a read on lane 1 beside the write that sets LOCK         the same cycle as the locking write
a read on lane 1 beside a locked write                   the write would change bits 1:0
                                                         were LOCK clear
a read on lane 0 beside a write that changes ORDER_CTRL  the write is on lane 1
a GROUP_MAP write on lane 1 takes new strict bits        the map completion is ordered under
                                                         bits 1:0 that lane 0 changed
two writes in one cycle, each changing ORDER_CTRL        both writes of the cycle change the
                                                         register
a lane 1 write after the write on lane 0 sets LOCK       lane 1 would change bits 1:0 were
                                                         LOCK clear
lane 1 changes the strict bits written on lane 0         both writes change bits 1:0
lane 1 with byte 0 disabled keeps lane 0's strict bits   lane 0 changes bits 1:0 and lane 1
                                                         has byte enable 0 clear
a reset while LOCK is set                                LOCK is set before the reset
a reset with a write not yet acknowledged                a released memory write waits for
                                                         its acknowledge
a reset with headers in the buffer and the window        both hold a header
=======================================================  ===================================

2.4 Left out
------------

The model leaves out the sequence number wrap and the ahead and behind ranges
of the reorder buffer, its banks, the window limit register, every
configuration register other than GROUP_MAP and ORDER_CTRL, TC and NS, IDO on
messages and RO on reads. Two acknowledges in one cycle and the timing of the
pick are left to the window pipeline model.

The reset is one step. Its length, the sweep of the reorder buffer after it
and the low readys during the sweep are not modelled, because no header or
acknowledge is accepted until the sweep ends. A reset of the block alone,
without the root ports and the bridge, is not allowed by the integration
notes and is not tried.

An ORDER_CTRL read carries neither RO nor IDO, because its completion is
ordered like the completion of a write, whose attributes are varied. At most
one read is made per run, so two reads in one cycle are not tried. Byte 3
disabled with bit 31 clear is not tried, because it acts as byte 3 enabled
with bit 31 clear, and byte 0 disabled is tried with bits 1:0 = 11 only.
Configuration accesses come from requester 0 alone, and at most three writes
are made per run. The window pipeline model has no ORDER_CTRL, because the
strict bits only change the class and scope that an entry is inserted with,
and that model already inserts every class and scope.

3 Window pipeline model
=======================

3.1 Contents
------------

The model has one rule for a clock edge and one for acknowledges arriving
between edges. At an edge it evaluates ready for every entry from the state
before the edge, picks the oldest two ready entries by the age matrix (the
older on lane 0) and then applies, in this order:

1. the count update for picked memory writes and the registered near-full bit,
2. the column and row clear of the picked entries and their return to the free
   list,
3. the insert of lane 0 from the transfer register, compared against the
   entries that remain,
4. the insert of lane 1, compared against the remaining entries and lane 0,
5. the new ``win_free`` (limit minus live entries) and the drain's next
   transfer.

An entry is ready when it is live, its row is clear, the egress has room and
the visibility tracker does not hold it. A flag is held while a count in its
scope is nonzero, and such a flag with a clear row is waiting. A memory write
is held by the near-full bit of its group or by any other waiting flag whose
scope holds its group. Arrivals take slots from the free list as it stood
before the edge, lane 0 the lowest free slot and lane 1 the highest, so a slot
freed at an edge is reused from the next edge on. The drain starts at most two
headers per cycle and only while the headers in the transfer register and the
new ones together do not exceed ``win_free``. The egress room is an input
that may be low in any cycle.

The header classes that the model inserts are listed below. They reduce the
ordering table to what the window sees: a flag may not pass an older memory
write in its scope, and completions follow older completions.

============  ============================  ========  ======  ==================
Class         Stands for                    Counted   Flag    Scope
============  ============================  ========  ======  ==================
WRITE         memory write, RO set          yes       no      \-
FLAG_WRITE    memory write, RO clear        yes       yes     own group or all
FLAG          read, completion RO clear     no        yes     own group or all
COMPLETION    completion, RO set            no        no      \-
============  ============================  ========  ======  ==================

3.2 Sizes
---------

The visibility count is scaled from 10 bits to 3 and the near-full level from
1,020 to 4. Both leave three counts above the level, because the near-full
bit is registered from the count before the edge: a group at 1,019 can gain
two writes at one edge and two more at the next before the bit holds it, which
gives 1,023. A level of 1,021 or more would let the count wrap.

==================  =====  ==========================================
Quantity            Value  Note
==================  =====  ==========================================
window entries      3      window limit 3
lanes in and out    2
groups              2
count               0..7   3 bits
near-full level     4      three counts of headroom, as at 1,020
header classes      10     including group and scope
==================  =====  ==========================================

3.3 Checks
----------

Arrival order and the bridge's view are kept beside the hardware tables (a
rank per entry and a per-group count of writes not yet acknowledged), so the
checks do not rely on the tables that they check.

========================  =====================================================
Check                     Fails when
========================  =====================================================
dependency                an entry is picked while an older entry that it may
                          not pass is still live, on lane 0 of the same pick
                          included
pick order                a ready entry is passed over for a younger one, lane
                          1 is picked without lane 0, or lane 1 is older than
                          lane 0
same-edge arrival         an arrival sets a bit for an entry picked at that edge
dependency table          a row differs from the older live entries that the
                          entry may not pass
age table                 an age bit names a free entry or the age matrix is not
                          the arrival order of the live entries
free list                 a slot is both free and live, or an arrival finds no
                          free slot
drain credit              the transfer register holds more headers than
                          ``win_free``
visibility                a flag is picked while a write in its scope is not
                          acknowledged
hold                      a memory write in a waiting flag's scope is picked
count                     a count wraps, an acknowledge underflows, or a count
                          differs from the writes not yet acknowledged
deadlock                  no entry is picked although the window holds an entry,
                          the egress has room and every count and near-full bit
                          is clear
========================  =====================================================

The deadlock check is sufficient because the bridge can always acknowledge
every released write, after which the near-full bits clear at the next edge
and the oldest entry, whose row is always clear, is picked. Cover points
confirm that a count reaches two above the near-full level, that a flag waits
with its row clear, that the window fills and that two headers wait in the
transfer register.

3.4 Left out
------------

The model leaves out the group remap and messages (both are in the message
model), the drain's read stages ahead of the transfer register, the egress
queue behind the pick, the window limit register and acknowledges that the
bridge could not have sent. The bridge acknowledges a write as early as the
edge after its pick, which covers every later time. Every flag follows every
older memory write in its scope, so an IDO flag of another requester in the
same group, which follows none of them, is checked in the message model only.
A window of four entries was cut down to three because its run passed 13
million states in 14 minutes without finishing. With three entries the window
cannot pick two memory writes in each of two consecutive cycles, so the
headroom above the near-full level is checked up to two counts, and the third
count rests on the arithmetic in section 3.2.

4 Results
=========

The runs below were made with the commands of ``model/murphi/run.sh`` on four
threads. The machine carried other runs (a load of 15 to 19 on 15 cores), so
the times of repeated runs vary, and repeated release 1.2 runs took between 54
and 81 s. The release 1.3 run stays within the ten minutes set for a full run.

==================================  ==========  ===========  =====  ===============
Model                               States      Rules fired  Time   Result
==================================  ==========  ===========  =====  ===============
ord_messages, release 1.2           4,564,876   17,732,098   61 s   pass
ord_messages, release 1.3           21,557,468  122,210,786  468 s  pass
ord_messages, 1.3 with no writes    4,564,876   19,365,922   83 s   nine ORDER_CTRL
                                                                    covers missed
ord_messages, release 2.1           25,619,381  169,681,844  573 s  pass
ord_messages, 2.1 with no           4,564,876   23,930,798   157 s  15 ORDER_CTRL
ORDER_CTRL writes or reads                                          covers missed
ord_messages, release 2.1, again    25,619,381  169,681,844  616 s  pass
ord_messages, two writes per cycle  25,619,381  191,218,964  832 s  pass
ord_window_pipeline                 896,411     9,524,884    59 s   pass
==================================  ==========  ===========  =====  ===============

Every cover point of both models is reached in the passing runs. The third
row is the release 1.3 model with its limit of ORDER_CTRL writes set to 0. It
reaches the states of release 1.2, and it fails as it must, because the
ORDER_CTRL cover points are missed. The fifth row is the release 2.1 model
with both its limits of ORDER_CTRL writes and reads set to 0, run on two
threads. It also reaches the states of release 1.2, so the reset adds none.
Its rules fired exceed those of the third row by exactly its state count,
which is one reset from every state.

The release 2.1 run was made by ``model/murphi/run.sh`` with a load of 8 to 11
on the 15 cores, and the message model used 2.4 GB of memory. Both models
took 640 s together, generation and compilation included. The release 1.3
model took 442 s on the same machine before it, so the release 2.1 model
takes 30% longer, for 19% more states and 39% more rules fired. To stay within
the ten minutes, the link rules are split by kind with their guards written
out, and the drain rules test their cheapest terms first. This leaves the
states and rules fired as they were and takes about a quarter off the time.

The two-write row was run by ``model/murphi/run.sh`` with ``MODEL_BUILD``
pointing to a build folder outside the tree, under a load that rose from 2 to
8 on the 15 cores. The message model took 832 s in 2.5 GB of memory, and both
models took 907 s together, generation and compilation included. The release
2.1 message model, run on its own shortly before under a load of 4 to 7, took
616 s (the row marked again). The two-write rule therefore adds about 35% to
the time and 13% to the rules fired at the same states, and a full run no
longer stays within the ten minutes. The likely main cost is the 225
instances of the two-write rule, because the checker copies the state for
every instance before it evaluates the guard. This was not measured
separately, and nothing was cut from the model to recover the time.

5 Findings
==========

5.1 Map commit and older writes
-------------------------------

With the map-commit completion ordered by the ordering table alone, the
message model fails its visibility check. The completion of a GROUP_MAP write
carries the RO and IDO bits of the request and the block's own completer ID,
so with IDO set it may pass every older posted write of another requester. It
can then leave with such a write in one pick, or before it, while every count
is still zero. The write is counted under the old map and the next flag of
that requester is grouped by the new map, so it finds its own group empty.
The shortest trace is given in the table below.

====  ====================================================  =====================
Step  Event                                                 State after
====  ====================================================  =====================
1     memory write W from requester 0 (RO and IDO clear)    in buffer
2     GROUP_MAP write with IDO set                          in buffer
3     memory write F from requester 0 with IDO set          in buffer
4     W enters the window (group 0), then the completion C  drain stalls behind C
5     W and C leave in one pick, C on lane 1                count 0 is 1, remap
6     F enters the window under the new map (group 1)       F's row is clear
7     F leaves because count 1 is zero                      W not yet visible
====  ====================================================  =====================

The completion therefore waits for every older posted entry whatever its RO
and IDO, as stated in Emuwren-ORD interface, section 8.5. The model
holds this rule in the constant ``MAP_COMMIT_WAITS_FOR_POSTED``, and it passes
with the rule in place.

5.2 Other results
-----------------

A header that arrives at the edge at which a write it may not pass is picked
gets no dependency bit on it, so only the count protects it. The count must
therefore rise at the edge of the pick. Raised one edge later, it lets such a
flag leave in the next cycle ahead of the acknowledge.

The drain must count the headers in its transfer register, which insert at
the same edge, against ``win_free``. Counting only the headers it starts lets
the window overflow.

A flag waits only while a count in its scope is nonzero, and a memory write
that is itself a flag is not held by its own wait. Were a flag with a clear
row taken as waiting whatever its counts, two flag writes of different
requesters in one group, neither of which depends on the other, would hold
each other for ever.

5.3 ORDER_CTRL and LOCK
-----------------------

The model passes with ORDER_CTRL and LOCK as the release 1.3 rules give them,
and no fault was found. Two of its rules are needed for the exact ordering
point. A header on lane 1 beside a write on lane 0 must take the unchanged
value when LOCK was set before the cycle, and the tracker must read the RO and
IDO that ORDER_CTRL leaves, not the header's own. Broken, each fails a check
(section 7).

The release 2.1 model adds ORDER_CTRL reads and the core reset, and it passes
with the read-back and reset rules of the interface. No fault was found. A
read on lane 1 must take bit 31 from the locking write on lane 0 as well as
from LOCK, and the reset must clear LOCK. Broken, each fails a check, as does
a LOCK cleared by any other event (section 7).

The two-write model passes with lane 1's write executed over the value that
lane 0's write left. No fault was found. Lane 1's write must be blocked by a
LOCK that lane 0 sets in the same cycle, and its bits 1:0 must merge into lane
0's result, not into the value before the cycle. Broken, each fails a check
(section 7).

6 Decisions
===========

Writing the models required the decisions below. Each one must hold in the
RTL or is a limit of the models.

==  ==============================================================================
#   Decision
==  ==============================================================================
1   The map-commit completion waits for every older posted entry (section 5.1).
2   The near-full bit is registered from the count before the edge, which needs
    three counts of headroom and allows no level above 1,020 (section 3.2).
3   A flag waits only while a count in its scope is nonzero, and the write hold
    comes from other waiting flags (section 5.2).
4   Arrivals use the free list as registered before the edge. Lane 0 takes the
    lowest free slot and lane 1 the highest. No slot is reused at the edge that
    frees it.
5   The drain starts new headers only while those in its transfer register and
    the new ones fit in ``win_free``.
6   Counts rise at the edge of the pick, and acknowledges count from the edge
    after they are taken.
7   Completions of one completer stand for one transaction, and a completion
    from a different completer never shares its transaction ID.
8   The message model lets any ready entries leave, and the pipeline model lets
    the egress deny room in any cycle, so both cover more behaviour than the
    block has.
9   An ORDER_CTRL write acts when the drain transfers it. A header on lane 1
    beside it takes the merged bits 1:0 only when LOCK was clear before the
    cycle, and the write's own completion takes the value before it.
10  Two ORDER_CTRL writes in one cycle execute in lane order, with lane 1's
    write acting on and gated by the value after lane 0's write. A GROUP_MAP
    write on lane 1 can be transferred beside a write on lane 0, and nothing is
    transferred beside a GROUP_MAP write on lane 0.
==  ==============================================================================

7 Counterexamples
=================

Each model was run once on a copy with one rule broken, to show that its
checks fail. The runs were made on one thread, which gives the shortest trace.
The ORDER_CTRL rows were run on the release 1.3 model, and the missed cover
points on three threads, because that run has to search every state. The
rows for the reset and for reads were run on the release 2.1 model, as was a
second run with messages counted, which shows that the deadlock check still
holds with the reset in the model. The two rows for writes in one cycle were run
on the two-write model.

=================================================  ========  ============================================
Broken rule                                        Model     Failing check and trace
=================================================  ========  ============================================
map-commit completion ordered by the table alone   messages  visibility, section 5.1
a posted flag skips the count check                messages  visibility: two RO-clear writes of one
                                                             requester, the second leaves before the
                                                             first is acknowledged
IDO passes without the requester ID compare        messages  order: an IDO write leaves ahead of an
                                                             older write of its own requester
messages counted                                   messages  deadlock: an RO-clear message is counted and
                                                             never acknowledged, and the map completion
                                                             behind it waits for ever
no drain stall behind a GROUP_MAP write            messages  visibility: a write right behind the map
                                                             write is grouped by the old map and leaves
                                                             with the completion, then an IDO write of
                                                             its requester passes it under the new map
a flag waits whatever its counts                   messages  deadlock: after a remap, a flag write of
                                                             requester 0 and an IDO flag write of
                                                             requester 1 in the same group hold each
                                                             other
near-full level 6 of 7                             pipeline  count wraps after writes of one group in
                                                             consecutive cycles without acknowledges
lane 1 not compared against lane 0                 pipeline  dependency table: a write and a flag write
                                                             of its group arrive together
arrival compares against picked entries            pipeline  same-edge arrival: a flag arrives as the
                                                             write before it is picked
drain credit without the transfer register         pipeline  drain credit: two headers in the transfer
                                                             register and two more started
lane 1 takes any ready entry                       pipeline  pick order
count raised one edge after the pick               pipeline  visibility: the flag that arrived at the
                                                             write's pick leaves in the next cycle
a locked write still writes bits 1:0               messages  lock: a write of 00 sets LOCK, and the next
                                                             write of 01 sets STRICT_RO
LOCK set by bit 31 without byte enable 3           messages  register: the first write, byte 3 disabled
                                                             with bit 31 set
lane 1 takes lane 0's merged bits while locked     messages  ordering: LOCK set, then a write of
                                                             STRICT_IDO on lane 0 and an IDO write on
                                                             lane 1, which is ordered as IDO clear
a write's completion ordered under its new value   messages  completion: a write of STRICT_IDO with IDO
                                                             set, its completion ordered as IDO clear
the tracker reads the header's own RO and IDO      messages  visibility: a write W, then a write of
                                                             STRICT_RO on lane 0 with an RO message on
                                                             lane 1. The message leaves before W is
                                                             acknowledged.
no write sets LOCK                                 messages  cover: three LOCK cover points missed
the reset leaves LOCK set                          messages  register: a locking write, then the reset,
                                                             after which LOCK is set and the reference
                                                             is 0
a lane 1 read misses the locking write on lane 0   messages  read: a locking write on lane 0 and a read
                                                             on lane 1, which returns bit 31 clear
the map commit clears LOCK                         messages  lock: a locking write and a GROUP_MAP
                                                             write, then the map-commit completion
                                                             leaves and LOCK is clear
messages counted, release 2.1                      messages  deadlock: the same trace as on release
                                                             1.3, and the reset is not enabled in the
                                                             stuck state
lane 1 ignores a LOCK set by lane 0's write        messages  lock: one cycle with a locking write of 00
                                                             on lane 0 and a write of 01 on lane 1,
                                                             which sets STRICT_RO
lane 1 merges into the value before the cycle      messages  register: one cycle with a write of 01 on
                                                             lane 0 and a write with byte 0 disabled on
                                                             lane 1, after which STRICT_RO is clear
=================================================  ========  ============================================

The figures of the ORDER_CTRL, reset, read and two-write rows are listed
below.

=================================================  ==========  ======  =======
Broken rule                                        States      Time    Trace
=================================================  ==========  ======  =======
a locked write still writes bits 1:0               1,113,224   18 s    4 steps
LOCK set by bit 31 without byte enable 3           1,917       0 s     2 steps
lane 1 takes lane 0's merged bits while locked     4,149,390   136 s   5 steps
a write's completion ordered under its new value   1,993       0 s     2 steps
the tracker reads the header's own RO and IDO      11,449,317  675 s   7 steps
no write sets LOCK                                 13,739,248  403 s   none
the reset leaves LOCK set                          76,196      1 s     3 steps
a lane 1 read misses the locking write on lane 0   6,049,241   207 s   5 steps
the map commit clears LOCK                         12,068,336  677 s   6 steps
messages counted, release 2.1                      20,841,949  1277 s  6 steps
lane 1 ignores a LOCK set by lane 0's write        76,101      1 s     3 steps
lane 1 merges into the value before the cycle      76,101      1 s     3 steps
=================================================  ==========  ======  =======
