Protocol models
===============

The merger's top plays cells from eight link slices in key order. It does so
by an exchange of offers and grants. Every slice offers its two lowest keys,
a lower bound on the rest and a count of the grants it has received. The top
grants one of those keys per cycle, as a play or a drop, before it has seen
the effect of its earlier grants. The rules that make this safe are the
stand-in of a blind slice, offer_count and the overdue marks, and they are
easy to get wrong, so we checked them with two small Murphi models before the
arbiter RTL was written. The models are ``model/offer_grant.m`` and
``model/arbiter_pipeline.m``. Rumur turns each into a C checker, and
``make model`` builds and runs both (see `Running the models`_).

Offer and grant messages
------------------------

``offer_grant.m`` treats each slice and the top as state machines that
exchange messages. A slice holds its cells in per-source linked queues,
computes its offers, bound and offer_count from the queue heads and seconds,
and applies grants in the order they were sent. The top keeps the offer table
(grants sent and the last two grant slots and keys), picks a candidate per
slice, runs the merge arbiter and holds the last played key. Grants in flight
to a slice form a queue of at most two. Every step of the environment can
interleave with every step of the design: a link starts a cell on either
plane, a written cell joins its queue, the sweep marks a cell overdue, and
fabric time advances.

The top reads a slice's offers as the slice's current tournament result. The
delay of the offer path is folded into the delay of the grants, which is
arbitrary. A top that acts on an old offer cannot be told apart from a top
whose grants have not yet reached the slice, because a slice changes only by
arrivals, which the top may see late anyway, and by grants, which offer_count
tells apart. The cycle model below keeps both delays.

A grant that names no head is an error in this model. Without corrupted keys
the top should never send one. The variant runs below show how they arise
under the plan's original rules.

Arbiter pipeline
----------------

``arbiter_pipeline.m`` has one rule per core cycle. In that rule the slices
and the top update every register at once from the values at the start of the
cycle, and the environment adds at most one event (a link starts a cell, a
written cell joins its queue, the sweep marks a slot, fabric time advances,
the output buffer is full, or CONTROL.enable is clear). The registers are
those of the specification, sections Link slice and Top.

.. list-table:: Grant loop in the model, cycles after the top selects in cycle c
   :header-rows: 1

   * - cycle
     - register written at the end of the cycle
   * - c
     - top grant register (from the offer registers and the offer table)
   * - c+1
     - slice grant input register
   * - c+2
     - source queue registers (pop, second refilled from the next-slot table, offer_count)
   * - c+3, c+4
     - tournament stages 1 and 2
   * - c+5
     - slice offer register
   * - c+6
     - top offer register, so the select in c+7 sees the grant

The slice's queue registers are the head, second and tail slots of each
source with a 3-entry next-slot table. A pop and a join of the same source in
one cycle use the forward of review R2 for both queue depths. A play frees
its slot at the end of c+3, after its second read, and a drop at the end of
c+2. Return words leave the slice in c+4 and c+5. The top drops a key that is
overdue, at or below the last played key, or 2^22 ticks old by its own
fabric time, and plays only when the lowest candidate of all slices is
grantable, no play was issued in the previous cycle and the output buffer has
room. The slice's fabric time is the top's one cycle later.

The loop length is set by ``TOURNAMENT_STAGES``. We ran the planned 6 cycles,
and 5 and 7.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - slices
     - 2
     - 8
   * - sources per slice
     - 2
     - SOURCES (32)
   * - slots per slice
     - 3
     - 128
   * - timestamp
     - modulo 8, one step is 2^21 ticks
     - modulo 2^24
   * - overdue age and last played key forgotten
     - 2 steps
     - 2^22 ticks
   * - playout delay
     - 0
     - up to 2^21 - 1 ticks
   * - cells the links may start, all links together
     - 4 in ``offer_grant`` (3 in some runs), 2 in ``arbiter_pipeline`` (3 in ``ap_three_cells``)
     - unbounded

Three slots are the fewest that give a slice a bound (two offers and one more
cell). Two sources and two slices let a source's head and second meet a third
cell in one slice, and let twins and distinct links meet at the top. We hold
fabric time at zero and move every stored timestamp back one step when it
advances. This folds the eight time-shifted copies of each state into one,
and every compare between an old key and a new one still crosses the wrap.
Fabric time never advances while a stored key is 3 steps old, so the
half-range compare stays exact. In the cycle model it never advances in two
consecutive cycles, because one step is 2^21 ticks and fabric time moves at
most 2^10 ticks a cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - models
     - what fails it
   * - slot ownership
     - both
     - a slot that is queued but not reachable from its source's head, reachable twice, in the wrong source's queue, or freed while free
   * - data
     - both
     - a grant applied to a slot that holds another key than the one granted
   * - order
     - both
     - a played key that does not strictly follow the previous one, remembered for half the range (2^23 ticks)
   * - no cell lost late
     - both
     - a play of key P while a slice holds a key below P that the top has seen, that has no grant in flight and is not overdue
   * - no unexpected grant
     - both
     - a grant that names no source head, or a third grant outstanding to one slice
   * - progress
     - both
     - in ``offer_grant``, a state from which the slices can no longer drain (Rumur liveness); in ``arbiter_pipeline``, more than 6 cycles without a grant while a cell is queued and the output has room
   * - one return word per cycle
     - ``arbiter_pipeline``
     - two return words in one cycle (review R3)

"Seen" means that the cell joined its queue early enough for the slice's
offer at the top to cover it. The check also covers the twin of a played key,
which must be dropped before anything above it plays, so duplicates are
counted as duplicates (review R4).

Results
-------

Every run below is one line of ``make model``. A run that must fail passes
only if the named check fails, and every check fails in at least one run. The
figures come from one run of ``make -f model/model.mk model`` from the
repository root, with 4 threads on the shared build machine. The whole run
took 13 minutes, most of it in the C compiler and in the two largest runs.

.. list-table::
   :header-rows: 1

   * - run
     - switches
     - result
     - states
     - time (s)
   * - ``offer_grant``
     - none
     - pass
     - 3769978
     - 169
   * - ``og_plan_standin``
     - STANDIN_FROM_BOUND=0 DELIVERIES=3
     - pass
     - 173880
     - 7
   * - ``og_plan_overdue``
     - SECOND_OVERDUE_NEEDS_HEAD=0
     - fails: grant names no head
     - 147182
     - 1
   * - ``og_plan_count``
     - SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 COUNT_EVERY_GRANT=0 DELIVERIES=3
     - fails: liveness property "slices drain" violated
     - 205720
     - 8
   * - ``og_count_every_grant``
     - SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 DELIVERIES=3
     - pass
     - 217637
     - 8
   * - ``og_playout_delay``
     - PLAYOUT_DELAY=1 DELIVERIES=3
     - pass
     - 163990
     - 7
   * - ``og_no_standin``
     - STANDIN_FROM_BOUND=2
     - fails: announced key passed over
     - 288678
     - 2
   * - ``og_regrant``
     - EXCLUDE_OUTSTANDING=0
     - fails: granted slot holds another cell
     - 1426
     - 0
   * - ``og_three_grants``
     - GRANT_LIMIT=3
     - fails: third grant outstanding
     - 52108
     - 1
   * - ``og_no_top_age``
     - TOP_AGE_DROP=0
     - fails: played keys out of order
     - 1128
     - 0
   * - ``arbiter_pipeline``
     - none
     - pass
     - 315062
     - 7
   * - ``ap_three_cells``
     - DELIVERIES=3 WAIT_LIMIT=0 ARBITER_DISABLE=0
     - pass
     - 9139791
     - 169
   * - ``ap_playout_delay``
     - PLAYOUT_DELAY=1 WAIT_LIMIT=0
     - pass
     - 149430
     - 3
   * - ``ap_loop5``
     - TOURNAMENT_STAGES=2 WAIT_LIMIT=5
     - pass
     - 160342
     - 3
   * - ``ap_loop7``
     - TOURNAMENT_STAGES=4 WAIT_LIMIT=7
     - pass
     - 564572
     - 13
   * - ``ap_wait_short``
     - WAIT_LIMIT=5
     - fails: cells wait without a grant
     - 165781
     - 2
   * - ``ap_no_forward``
     - JOIN_FORWARD=0
     - fails: every slot free, being written, queued once or being read
     - 27207
     - 1
   * - ``ap_no_top_age``
     - TOP_AGE_DROP=0
     - fails: played keys out of order
     - 19425
     - 0
   * - ``ap_plan_overdue``
     - SECOND_OVERDUE_NEEDS_HEAD=0
     - fails: grant names no head
     - 181376
     - 3
   * - ``ap_back_to_back_plays``
     - ONE_PLAY_PER_TWO_CYCLES=0
     - fails: one return word at a time
     - 36318
     - 1
   * - ``ap_plan_standin``
     - STANDIN_FROM_BOUND=0
     - pass
     - 307536
     - 7

At the planned loop, a cell that joins its queue at the end of cycle j is in
the top offer register for the select in cycle j+5. The wait limit of 6 is
the lowest that passes (``ap_wait_short`` fails at 5). Its trace has a cell
granted in cycle g, still queued until its pop in g+2, while a cell on the
other slice joins at the end of g+2 and is granted in g+7, which makes 6 cycles in a row
without a grant. The loops of 5 and 7 cycles pass with limits of 5 and 7.

Findings
--------

Top forgets the last played key before old keys are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification drops a key at the top when it is at or below the last
played key or carries the slice's overdue mark, and forgets the last played
key once the top's fabric time is 2^22 ticks past it. The slice accepts a
cell up to 2^22 ticks old by its own fabric time, which lags the top's by a
cycle, and the sweep marks it overdue only when it reaches the cell's slot,
up to 128 cycles later. In between, a cell older than the forgotten key
reaches the top unmarked and is played after it (runs ``og_no_top_age`` and
``ap_no_top_age``). We fixed it in both models by a third drop rule: the top
drops, as late, any key whose timestamp is 2^22 ticks or more behind the
top's fabric time. Any key at or below a forgotten key is then at least as
old and is dropped. The compare is a 24-bit subtraction on the candidate,
which can be made a cycle before the last compare-and-select. The
specification needs this rule.

The bench case, with playout delay 0 and fabric time advancing 2^10 ticks
every cycle, in cycles of the block's ports:

#. Cycle 0, where fabric_time = T + 2^22 - 24 x 2^10: link 0 starts cell X
   with timestamp T and source 1.
#. X reaches the top's select about cycle 16, when the top's fabric time is
   about 9 x 2^10 ticks short of T + 2^22, and is played.
#. Cycle 25, where fabric_time = T + 2^22 + 2^10: link 1 starts cell Y with
   timestamp T and source 0. Slice 1 accepts it, because its own fabric time
   is two cycles behind the port and 2^10 ticks short of T + 2^22. In the
   same cycle the top's fabric time reaches T + 2^22 and the top forgets X.
#. Y reaches the top's select about cycle 41. Expected: Y is dropped,
   LATE_COUNT rises by one and mapper_header shows only X. With the
   specification's rule Y is played after X, out of order, unless the sweep
   happened to mark it in the 15 cycles before, so the bench should repeat
   the case with Y in 8 different slots (start 0 to 7 other cells on link 1
   first, well before X).

The same case with Y replaced by X's twin on link 4 plays X twice.

Pop and join of one source in one cycle (review R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the forward (run ``ap_no_forward``), the shortest failure has source 0
of slice 1 holding one cell A. A's play grant is applied in the cycle in which
the next cell B of source 0 joins, so the head becomes empty while the tail
names B. B is never offered, freed or credited. With the forward, B becomes
the head. ``ap_three_cells`` covers the second case of R2 as well, where a
queue of two cells pops while a third joins.

The bench case: on link 1, source 5, start A with timestamp T and then B with
timestamp T + 1 at the earliest cycle the link allows (cycle 9 after A's
sop). Set the playout delay so that A becomes due when B's last beat has just
been written, and repeat with A's due cycle moved over 16 consecutive cycles
around B's last beat (fabric time advancing 1 tick per cycle makes this a
sweep of the playout delay from D to D + 15). Expected in every run: A and B
both reach mapper_header in order, and link_credit returns both slots. Repeat
with a third cell C behind B (A and B queued, C joining), which is the
second queue depth of R2.

Overdue second ahead of its head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's rule, where a second's own mark makes it overdue (runs
``og_plan_overdue`` and ``ap_plan_overdue``), the sweep marks source 1's
second S in slice 1 while its older head H is still unmarked. S then
compares below H and is offered first, and the top's drop grant names a slot
that is not a head. In the cycle model this needs the arbiter held off while
the mark travels to the top (CONTROL.enable clear for 4 cycles), because
otherwise the new top age rule drops H first. With the specification's rule,
where a second counts as overdue only with its head, no run sends a bad
grant.

The bench case: clear CONTROL.enable. On link 1, send H and S of one source
with timestamps T and T + 1, and the same two cells on link 5. Let fabric
time advance 2^10 ticks a cycle until both are more than 2^22 ticks old, with
the two crossing 2^22 in the same cycle so that the sweep may meet either one
first. Wait 200 cycles and set CONTROL.enable. Expected: all four cells are
dropped as late, BAD_GRANT_COUNT[1] and BAD_GRANT_COUNT[5] stay 0, and both
links get all credits back. Repeat with the crossing moved by 1 to 8 cycles
to vary the sweep's position.

Ignored grant not counted
~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's offer_count of applied grants only, the bad grant above is
never counted, and the top's count of grants sent stays ahead of the slice's
for good. ``og_plan_count`` then finds a state from which the slices never
drain. Slice 0 holds H and the marked S of source 1 and one cell of source 0.
The top drops S (ignored), drops the source 0 cell (applied), and drops S
again, which the slice ignores again. With two grants counted as outstanding
for good, slice 0 gets no grant again and H and S stay in it. In the cycle model with two cells the top happens to recover, with
the offset left in place. We did not run the cycle model larger for this
case because it runs past 5 minutes at three cells. With every grant counted
(``og_count_every_grant``) the ignored grant costs one loop and the cell is
granted again. The bench case is the one above. With the fault in place,
BAD_GRANT_COUNT rises and the link stops returning credits.

Last granted key as stand-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's stand-in, the last granted key, both models pass every check
(``og_plan_standin`` and ``ap_plan_standin``). The last granted key is below
every key the slice still holds, so it never lets a key play too early. Its
fault is throughput, because a blind slice then stops every play in every
slice for a loop. The models do not measure throughput. The bench's
cycles_per_cell figure covers it.

Without any stand-in (``og_no_standin``) the model finds review R1's case,
with the timestamps crossing the wrap. Slice 1 holds (7, 0), (7, 1) and
(0, 0) as (timestamp, source), and slice 0 holds (0, 1). The top plays both
offers of slice 1, and while they are outstanding it plays (0, 1) from slice
0 ahead of the hidden (0, 0). The cycle model needs four cells for this and was not
run with this switch.

Decisions
---------

Where the specification is silent we chose as follows, and the RTL should do
the same or tell us.

* The arbiter finds the lowest grantable candidate and the lowest candidate
  of all. It drops the first if it is droppable, even when a stand-in is
  lower, and plays it only when it is also the lowest of all.
* When an ungranted offer and the bound have the same key (the weak bound
  equals offer 1), the offer wins and the slice stays grantable. The other
  choice would halve the rate at which one source drains.
* With two grants outstanding, an ungranted offer that is the slice's lowest
  stands in and is not granted.
* The bound is offer 1's key when both offers come from one source, and the
  third leaf otherwise. It is valid when a third leaf exists or that source's
  second is not its tail.
* A new cell takes the lowest free slot, and a slot freed in a cycle can be
  taken no earlier than the next.
* The slice's check that a key follows its source's tail looks at cells
  queued or being written, not at a popped cell whose reads are in progress.
* The sweep may mark any cell at any cycle once it is 2^22 ticks old, which
  covers every position of the real sweep.
* A link may carry a cell on one plane only, and its twin may come any time
  within the window, so skew and a lost copy are both covered.

What the models leave out
-------------------------

The models check the protocol, not the datapath. They leave out framing
errors, bad sources, overflow, credits, resets, the SRAMs and their write
buffers, the return OR, the output buffer's depth (a full buffer is an input
that may hold off any play), the mapper port and the registers. Data is
checked by key, so the payload is not modelled. Counters are not modelled,
though the lost cell check implies that a duplicate is never counted as late.

The playout delay is 0 in the main runs, so every key is due on arrival.
``og_playout_delay`` and ``ap_playout_delay`` use one step (2^21 ticks, one
tick above the register's largest value). The first lets the links start 3
cells, and the second runs without the wait limit, because cells that are
not yet due wait as long as fabric time stands still.

The sizes are small. ``offer_grant`` lets the links start 4 cells, which is
enough for review R1's case of three keys on one link and one on another.
``arbiter_pipeline`` with every check lets the links start 2 cells, because
it runs past 5 minutes at 3 cells. With 3 cells (``ap_three_cells``) we check
ownership, data, order and the lost cell check, without the wait limit and
without the enable bit. Neither model measures throughput.

Running the models
------------------

The ``model`` target is in ``model/model.mk``, which the repository's Makefile
includes. It needs the rumur package and a C compiler. It writes the generated
checkers and logs to ``build/model/`` and fails when a run that must pass
fails, when a run that must fail does not fail on its named check, or when a
run takes more than 5 minutes. A run's switches are constants at the top of
its model, and ``model.mk`` writes a copy of the model with those lines
changed, so a failing variant is rerun with ``make build/model/NAME.result``
and its trace is in ``build/model/NAME.log``.
