Protocol models
===============

The merger's top plays cells from eight link slices in key order by an
exchange of offers and grants. Every slice offers its two lowest keys, its
third lowest key as an exact bound with its slot, and offer_count, which
counts every grant it has received. The top grants one key per cycle, as a
play or a drop, and may have three grants outstanding at one slice before it
sees their effect a grant loop later. The rules that make this safe are the
grant limit, the stand-in of a blind slice, offer_count, the overdue marks,
the top's drop of keys 2^22 ticks old, and the way the arbiter's compare stage
treats the grant it has just sent. They are easy to get wrong, so we check
them with two small Murphi models, ``model/offer_grant.m`` and
``model/arbiter_pipeline.m``. Rumur turns each into a C checker, and ``make
model`` builds and runs both (see `Running the models`_).

Offer and grant messages
------------------------

``offer_grant.m`` treats each slice and the top as state machines that
exchange messages. A slice holds its cells in per-source linked queues,
computes its offers and bound from its queues, and applies grants in the order
they were sent. The top keeps the offer table (grants not yet counted and the
slots and keys of the last three), picks a candidate per slice, runs the merge
arbiter and holds the last played key. Grants in flight to a slice form a
queue of at most three. Every step of the environment can interleave with
every step of the design: a link starts a cell on either plane, a written cell
joins its queue, the sweep marks a cell overdue, and fabric time advances.

The top reads a slice's offers as the slice's current tournament result. The
delay of the offer path is folded into the delay of the grants, which is
arbitrary. A top that acts on an old offer cannot be told apart from a top
whose grants have not yet reached the slice, because a slice changes only by
arrivals, which the top may see late anyway, and by grants, which offer_count
tells apart. The cycle model below keeps both delays.

A grant that names no head is an error in this model, and so is a grant for a
slot that holds another cell. Without corrupted keys the top should never send
either.

Arbiter pipeline
----------------

``arbiter_pipeline.m`` has one rule per core cycle. In that rule the slices
and the top update every register at once from the values at the start of the
cycle, and the environment adds at most one event (a link starts a cell, a
written cell joins its queue, the sweep marks a slot, fabric time advances,
the output buffer is full, or CONTROL.enable is clear). The registers are
those of *Bullace-EGM specification*, sections Link slice, Top and Latency and
throughput, and the grant loop has the same nine cycles from select to select.

.. list-table:: Grant loop in the model, cycles after the select in cycle s
   :header-rows: 1

   * - Cycle
     - Register written at the end of the cycle
   * - s
     - Top grant register, offer table (grants sent and their slots)
   * - s+1
     - Slice grant input register
   * - s+2
     - Head check register, checked against the heads as they stand after
       the pop in flight
   * - s+3
     - Source queue registers (pop, second refilled through the next-slot
       table, joining cell forwarded), slot freed, return word 0
   * - s+4, s+5
     - Tournament stages 1 and 2, return word 1 in s+4
   * - s+6
     - Slice offer register with offer_count
   * - s+7
     - Top offer register
   * - s+8
     - Compare stage register, so the select in s+9 sees the grant

The slice's queue registers are the head, second and tail slots of each source
with a next-slot table. A source's third cell is read through that table for
the bound. A pop and a join of one source in one cycle use the forward of
review row R2 at both queue depths.

The compare stage and the select follow the merge arbiter as built. The
compare stage registers each slice's candidate with its flags (equal to or
below the last played key, due, 2^22 ticks old), worked out from the offer
table of that cycle. The grant sent in that same cycle is therefore missing
from the registers the next select reads, and the select makes up for it:

* It does not grant the slice of the grant in flight, and it plays only when
  the registers are current. They are current when nothing is in flight and
  nothing was predicted, or when the grant in flight is a predicted drop
  whose slot the compare stage had already stepped past.
* After a play, the drop flags come from comparing each candidate with the
  played key in flight instead of the registered flags. Drops then wait if
  the played slice's view had already moved on.
* A play predicts the drop of its twin. In the next cycle the offer table
  takes the twin's slice one candidate further, as if the drop had been sent,
  and the select drops the twin, so the play after it need not wait.
* Drops go ahead of plays. The predicted slice is dropped first, and
  otherwise the lowest numbered slice with a droppable candidate.

A play needs the output to have room and no play in the previous cycle. The
slice's fabric time is the top's one cycle later.

Rules
-----

Both models use the rules of *Bullace-EGM specification*, sections Tournament
and offers, Offer table and candidates, and Merge arbiter. Every rule has a
switch, so that the earlier rules and some wrong ones can still be run.

.. list-table:: Rule switches
   :header-rows: 1
   :widths: 28 24 48

   * - Switch
     - Design
     - Other values
   * - ``GRANT_LIMIT``
     - 3
     - 4, wrong, with the count still modulo 4
   * - ``BOUND_HAS_THIRD``
     - 1, the bound is the exact third lowest key
     - 0, the bound is taken from heads and seconds alone, so a source's
       third cell is never the bound (wrong)
   * - ``STANDIN_RULE``
     - 1, the lowest ungranted visible key, else the bound's key, else none
     - 0, the last granted key whenever blind (the plan). 2, no stand-in
       (wrong). 3, the last granted key when nothing is visible (the first
       text of the third offer, review row U1)
   * - ``EXCLUDE_OUTSTANDING``
     - 1
     - 0, offers of outstanding grants stay usable (wrong)
   * - ``SECOND_OVERDUE_NEEDS_HEAD``
     - 1, a second is overdue only with its head, a third only with its
       second and head
     - 0, a cell's own mark makes it overdue (the plan)
   * - ``COUNT_EVERY_GRANT``
     - 1
     - 0, offer_count counts applied grants only (the plan)
   * - ``TOP_AGE_DROP``
     - 1
     - 0, the top drops no key for its age (the earlier text)
   * - ``BAD_GRANT_FATAL``
     - 1, a grant that names no head stops the run
     - 0, the slice ignores it as the RTL does
   * - ``JOIN_FORWARD``
     - 1 (cycle model)
     - 0, no forward for a pop and a join of one source
   * - ``TRACK_IN_FLIGHT``
     - 1 (cycle model)
     - 0, the select ignores the grant in flight (wrong)
   * - ``EXTRA_RETURN_STAGE``
     - 0 (cycle model)
     - 1, slice 0 alone has one more register on its return path (review
       row R3)

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Item
     - Model
     - Design
   * - Slices
     - 2
     - 8
   * - Sources per slice
     - 2
     - SOURCES (24)
   * - Slots per slice
     - 3, in the fourth-key runs 4 in slice 0 and 1 in slice 1
     - 128
   * - Timestamp
     - Modulo 8, one step is 2^21 ticks
     - Modulo 2^24
   * - Overdue mark, top's age drop, last played key forgotten
     - 2 steps
     - 2^22 ticks
   * - Playout delay
     - 0, and 1 step in the playout delay runs
     - Up to 2^21 - 1 ticks
   * - Cells the links may start, all links together
     - 4 in ``offer_grant`` (5 in the fourth-key runs, 3 in some others), 2
       in ``arbiter_pipeline`` (3 in ``ap_three_cells``)
     - Unbounded
   * - Grant loop, select to select
     - 9 cycles (8 in ``ap_loop8``)
     - 9 cycles

Three slots are the fewest that let the top grant the exact bound as a third
offer, with three grants outstanding at one slice. A fourth slot in one slice
lets a key hide behind those three grants, which is the case the stand-in is
for. Two sources let a source's head and second meet its third cell and
another source's head in one slice. Two slices let twins and distinct links
meet at the top.

We hold fabric time at zero and move every stored timestamp back one step when
it advances. This folds the eight time-shifted copies of each state into one,
and every compare between an old key and a new one still crosses the wrap.
Fabric time never advances while a stored key is 3 steps old, so the
half-range compare stays exact. In the cycle model it never advances in two
consecutive cycles, because one step is 2^21 ticks and fabric time moves at
most 2^10 ticks a cycle. The top and each slice count grants modulo 4 and only
their difference is read, so the models keep the counts relative to the
slice's own, which folds the four rotations of each state into one.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 14 46

   * - Check
     - Message
     - Models
     - What fails it
   * - Slot ownership
     - every slot free, being written or queued once
     - Both
     - A slot that is queued but not reachable from its source's head, or
       reachable twice or from the wrong source
   * - Data
     - granted slot holds another cell
     - Both
     - A grant for a slot that holds another key than the one granted
   * - Order
     - played keys out of order
     - Both
     - A played key that does not strictly follow the previous one,
       remembered for half the range (2^23 ticks)
   * - No cell lost
     - announced key passed over
     - Both
     - A play of key P while a slice holds a key below P that the top has
       seen, that has no grant in flight and is not overdue
   * - Unexpected message
     - grant names no head, fourth grant outstanding
     - Both
     - A grant that names no head, or a fourth grant outstanding at one
       slice, counted without the modulo
   * - Drop counting
     - drop counted as the wrong kind
     - ``arbiter_pipeline``
     - A drop of the key the top holds as last played that counts as late,
       or a drop that counts as a duplicate of a key that was not the last
       played
   * - Deadlock
     - deadlock (reported by Rumur)
     - Both
     - A state that no step of the design or the environment changes while
       a cell is left
   * - Slow progress
     - cells wait without a grant
     - ``arbiter_pipeline``
     - More than 8 cycles without a grant while a cell is queued, the output
       has room and the arbiter is enabled
   * - One return word
     - one return word at a time
     - ``arbiter_pipeline``
     - Two return words at the return OR in one cycle

"Seen" means that the cell joined its queue early enough to be in the
registers the top reads. In the cycle model a cell that joins at the end of
cycle j is seen by the select in j+6. The check covers the twin of a played
key as well, which must be dropped before anything above it plays, so
duplicates count as duplicates (review row R4). In the cycle model a twin may
count either way in the one cycle in which the top forgets the played key,
because its flags are a cycle old.

Every run ends in a state that nothing changes. The links start a bounded
number of cells, every applied grant frees one, a grant that names no head is
an error, and fabric time stops once a stored key is 3 steps old. So a state
that no step changes while a cell is left is exactly a state from which the
slices can no longer drain. Rumur reports such a state as a deadlock. In
``og_count_every_grant`` the slice ignores bad grants, so the top may send
them round and round, and that run also proves with Rumur's liveness check
that every state can still drain.

Results
-------

Every run below is one line of ``make model``. A run that must fail passes
only if the named check fails, and every check in the table above fails in at
least one run. The models also assert their own bookkeeping (a slot freed or
taken twice, a cell joining its queue out of key order), and no run fails
those. The figures come from one run of ``make model`` from the repository
root, with 2 threads on the build machine, one model at a time. The
checkers took 573 s together and the whole target 26 minutes, most of it in
the C compiler. The search is multithreaded, so a failing run can find a
different counterexample each time.

.. list-table::
   :header-rows: 1
   :widths: 24 34 24 10 8

   * - Run
     - Switches
     - Result
     - States
     - Time (s)
   * - ``offer_grant``
     - none
     - pass
     - 2,757,868
     - 103
   * - ``og_fourth_key``
     - SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0
     - pass
     - 819,357
     - 34
   * - ``og_no_standin``
     - SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=2
     - fails: announced key passed over
     - 318,993
     - 10
   * - ``og_plan_standin``
     - SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=0
     - pass
     - 709,013
     - 28
   * - ``og_last_granted_standin``
     - SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=3
     - pass
     - 770,226
     - 33
   * - ``og_bound_misses_third``
     - BOUND_HAS_THIRD=0
     - fails: announced key passed over
     - 881,598
     - 21
   * - ``og_four_grants``
     - GRANT_LIMIT=4 SLICES=1 SLOTS=4
     - fails: fourth grant outstanding
     - 6,014
     - 0
   * - ``og_regrant``
     - EXCLUDE_OUTSTANDING=0
     - fails: granted slot holds another cell
     - 2,201
     - 0
   * - ``og_no_top_age``
     - TOP_AGE_DROP=0
     - fails: played keys out of order
     - 2,081
     - 0
   * - ``og_plan_overdue``
     - SECOND_OVERDUE_NEEDS_HEAD=0
     - fails: grant names no head
     - 52,218
     - 1
   * - ``og_plan_count``
     - SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 COUNT_EVERY_GRANT=0 DELIVERIES=3
     - fails: deadlock
     - 123,476
     - 3
   * - ``og_count_every_grant``
     - SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 DELIVERIES=3 DRAIN_PROOF=1
     - pass
     - 155,499
     - 12
   * - ``og_playout_delay``
     - PLAYOUT_DELAY=1 DELIVERIES=3
     - pass
     - 136,272
     - 4
   * - ``arbiter_pipeline``
     - none
     - pass
     - 818,510
     - 70
   * - ``ap_three_cells``
     - DELIVERIES=3 WAIT_LIMIT=0 OUTPUT_STALL=0 SWEEP=0
     - pass
     - 1,993,925
     - 127
   * - ``ap_wait_short``
     - WAIT_LIMIT=7
     - fails: cells wait without a grant
     - 193,448
     - 14
   * - ``ap_loop8``
     - TOURNAMENT_STAGES=2 WAIT_LIMIT=7
     - pass
     - 445,862
     - 37
   * - ``ap_playout_delay``
     - PLAYOUT_DELAY=1 WAIT_LIMIT=0
     - pass
     - 325,992
     - 26
   * - ``ap_in_flight_ignored``
     - TRACK_IN_FLIGHT=0
     - fails: drop counted as the wrong kind
     - 41,558
     - 2
   * - ``ap_regrant``
     - EXCLUDE_OUTSTANDING=0
     - fails: granted slot holds another cell
     - 30,817
     - 1
   * - ``ap_no_forward``
     - JOIN_FORWARD=0
     - fails: every slot free, being written or queued once
     - 97,054
     - 5
   * - ``ap_no_top_age``
     - TOP_AGE_DROP=0
     - fails: played keys out of order
     - 47,225
     - 2
   * - ``ap_plan_overdue``
     - SECOND_OVERDUE_NEEDS_HEAD=0
     - fails: grant names no head
     - 424,129
     - 28
   * - ``ap_return_stage``
     - EXTRA_RETURN_STAGE=1
     - fails: one return word at a time
     - 204,455
     - 12

In ``ap_three_cells`` the output never fills and the sweep is off, to keep it
within the time limit. We confirmed with a temporary assertion that this run
reaches a play in the cycle after a predicted twin drop. That path needs both
twins visible before the first of them plays, which takes the enable bit, so
the two-cell run does not reach it with a third cell to play.

Findings
--------

In the traces below a key is written (timestamp, source), with timestamps in
model steps of 2^21 ticks and fabric time held at 0, so 7 is one step old.

Fourth key behind three grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a stand-in (``og_no_standin``) a key that joins a slice behind three
outstanding grants is passed over. Slice 0 holds three cells of sources 0 and
1, and the top plays all three, the last as the exact bound B, so three grants
are outstanding. Fabric time advances, source 0's next cell D = (0, 0) joins
slice 0 and E = (0, 1) joins slice 1. Slice 0 still shows its three granted
keys, so D is hidden, and the top plays E while D is below it. With the
design's rule the blind slice stands in with its bound B, and E waits until
slice 0's offer shows D. The plan's stand-in, the last granted key, and the
first text's rule are safe in the same runs (``og_plan_standin`` and
``og_last_granted_standin``). Their fault was throughput, which the models do
not measure (review rows S1 and U1).

The order run covers it with a directed case. Slice 0 gets four due keys and
slice 1 a later one, on one plane and on both, with one and with two sources
in slice 0. The case checks that the five keys play in key order, the first
three in back-to-back play slots, and on one plane the fourth within the
9-cycle grant loop. The first beats come at +0, +2, +4, +9 and +11 cycles on
one plane and at +0, +2, +4, +10 and +12 on both, where the twin slice's
stand-in holds one cycle. With the stand-in taken out of the RTL the case fails
on the fourth play, while the workload run still passes.

Three keys of one source and the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bound taken from heads and seconds alone misses a source's third cell
(``og_bound_misses_third``). Slice 0 holds two cells of source 0 and the top
plays both. While both grants are outstanding, source 0's third cell
D = (0, 0) joins slice 0 and C = (0, 1) joins slice 1. Slice 0 holds one
source only, so a bound from heads and seconds does not exist there, and the
top plays C ahead of D. With the exact bound D is granted third. The order run
covers this with three keys of source 1 on link 0 (T, T + 1, T + 2) and one of
source 2 on link 1 (T + 3), on both planes and all due when granting starts,
and checks the plays in that order.

Fourth grant outstanding
~~~~~~~~~~~~~~~~~~~~~~~~

With a limit of 4 and offer_count still modulo 4 (``og_four_grants``), one
slice holds two cells of source 0 and the top plays both. Fabric time
advances, source 0's next cell joins and is granted as the exact bound, and
then (7, 1) of source 1 joins. It sorts below the granted bound, so the slice
shows two granted offers and (7, 1) as its bound, and the top grants it as a
fourth grant. Its count of outstanding grants then reads 0, and it would grant
the first offer again. With the limit of 3 the slice is blind and (7, 1)
stands in. The offer table's assertion that no grant is sent with three
outstanding holds in every testbench run, and the latency run keeps three
grants outstanding at every slice with five keys of one source.

Granted twice
~~~~~~~~~~~~~

A top that keeps using the offers of outstanding grants (``og_regrant`` and
``ap_regrant``) grants a lone cell again while its first grant is in flight,
and the second grant finds the slot free. The offer table's assertion that no
outstanding slot is granted again holds in every testbench run.

Grant in flight at the select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A select that ignores the grant it sent in the previous cycle
(``ap_in_flight_ignored``) grants one key twice. One cell joins slice 0 and is
played in cycle t, on flags registered a cycle earlier, just before the key
became 2^22 ticks old. In t+1 the compare registers still hold that key, now
flagged as old, and the select drops it as late although it is the key just
played. The arbiter's rules above prevent this. The testbench compares the
duplicate and late counters with its reference model at the end of every run.

Top forgets the last played key before old keys are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the top's age drop (``og_no_top_age`` and ``ap_no_top_age``), one
slice plays X while the other holds X's twin or a key Y below X. Fabric time
advances until the top forgets X, and the other key, which the sweep has not
yet marked, is played after X out of order. The slice accepts a cell up to
2^22 ticks old by its own fabric time, which lags the top's, and the sweep
marks it only when it reaches the cell's slot, up to 128 cycles later. The top
therefore drops as late any key whose timestamp is 2^22 ticks or more behind
its own fabric time. Any key at or below a forgotten key is at least as old
and is dropped.

The top_age run covers this. With the playout delay at 0 and fabric time
advancing 2^10 ticks a cycle, X plays on one link just before the top forgets
it, and Y, below X, is started on another link so that its slice accepts it
just under 2^22 ticks old. Y must be dropped as late and LATE_COUNT must rise
by one. The sweep visits Y's slot once in 128 cycles, so the run moves the
start through 16 phases of the sweep on each plane, and it repeats the case
with X's twin in place of Y on the other plane.

Pop and join of one source in one cycle (review row R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the forward (``ap_no_forward``), one source of a slice holds one cell
A. A's grant pops it in the cycle in which the next cell B of source 1 joins,
so the head becomes empty while the tail names B. B is never offered, freed or
credited. The queues run sweeps the playout delay from 18 to 54 cycles with
ten cells of source 5 on one link, and then makes the head due just as the
last cell's final beat is written, at queue depths 1 and 2, with the delay
swept over 16 cycles. Every cell must be played.

Overdue second ahead of its head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's rule, where a second's own mark makes it overdue
(``og_plan_overdue`` and ``ap_plan_overdue``), the sweep marks source 1's
second S while its older head H is still unmarked. S then sorts below H and is
offered first, and the top's drop grant names a slot that is not a head. In
the cycle model this needs the arbiter held off while the mark travels to the
top (CONTROL.enable clear for 5 cycles), because otherwise the top's age drop
removes H first. The stall and top_age runs send H and S of one source on
links 1 and 5 so that both cross 2^22 ticks in one cycle while the arbiter is
held off, at 9 different crossings, and expect both dropped as late.
BAD_GRANT_COUNT is compared with the reference model at the end of every run.

Ignored grant not counted
~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's offer_count of applied grants only (``og_plan_count``), slice
0 holds H and the marked S of source 1 and one cell of source 0. The top drops
S (ignored), the source 0 cell (applied), S again (ignored) and H (applied).
The two ignored grants are never counted, so the top counts two grants
outstanding for good, one of them on S's slot, and S stays in the slice with
no candidate. With every grant counted (``og_count_every_grant``) the ignored
grant costs a loop and the cell is granted again. The testbench cases are
those of the overdue second.

Unequal return latency (review row R3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one more return register on slice 0 alone (``ap_return_stage``), a play
to slice 0 and one to slice 1 two cycles later put return words on the OR in
the same cycle. An assertion in the top checks in every testbench run that no
two return buses are nonzero in one cycle.

Grant loop
~~~~~~~~~~

The wait limit of 8 cycles is the lowest that passes (``ap_wait_short`` fails
at 7). A cell granted in cycle g stays queued until its pop at the end of g+3,
and a cell that joins at the end of g+3 is first granted in g+9, which makes 8
cycles in a row without a grant. A loop one cycle shorter passes with a limit
of 7 (``ap_loop8``). The latency run measures the same loop at the ports. Five
keys of one source on one link let the first three play from the two offers
and the bound, and the fourth is first seen in the offer that counts the first
grant. FIGURE grant_to_offer_cycles, the distance between the first beats of
the first and fourth played cells less one, reads 8 against the limit of 9.

Decisions
---------

Where the specification is silent we chose as the RTL does:

* Drops go ahead of plays. The arbiter drops any grantable candidate that is
  droppable, the predicted slice first and otherwise the lowest numbered
  slice, and plays the lowest candidate of all only when nothing is
  droppable. The specification speaks of the lowest grantable key.
* The compare stage and the select treat the grant in flight as described
  under `Arbiter pipeline`_.
* With three grants outstanding, an ungranted offer that is the slice's
  lowest stands in and is not granted.
* The head check is made in the cycle after the grant input register, against
  the heads as they will stand after the pop in flight.

Where the environment is concerned we allow more than the design does:

* A popped slot is free at the end of the pop, and a new cell can take it
  from the next cycle, a cycle earlier than the slice's free map allows.
* A new cell takes the lowest free slot, and it may join any cycle after its
  start, where a link needs nine.
* The slice's check that a key follows its source's tail looks at cells
  queued or being written.
* The sweep may mark any cell at any cycle once it is 2^22 ticks old, which
  covers every position of the real sweep.
* A link may carry a cell on one plane only, and its twin may come any time
  within the window, so skew and a lost copy are both covered.

What the models leave out
-------------------------

The models check the protocol, not the datapath. They leave out framing
errors, bad sources, overflow, credits, resets, the SRAMs and their write
buffers (so the write buffers under three plays per loop are left to the
testbench's assertion), the output buffer's depth (a full buffer is an input
that may hold off any play), the mapper port and the registers. Data is
checked by key, so the payload is not modelled. Counters are not modelled,
though the cycle model checks at every drop whether it counts as duplicate or
late.

A source stamps at most one cell per step of 2^21 ticks, and fabric time stops
while a stored key is 3 steps old, so no source ever holds three cells that
are all 2^22 ticks old. The rule that a third is overdue only with its second
and head is in both models but never matters in them. Long stalls, where keys
age past half the range, are left to the stall run.

The playout delay is 0 in the main runs, so every key is due on arrival.
``og_playout_delay`` and ``ap_playout_delay`` use one step (2^21 ticks, one
tick above the register's largest value). The first lets the links start 3
cells, and the second runs without the wait limit, because cells that are not
yet due wait as long as fabric time stands still.

The sizes are small. The main ``offer_grant`` run reaches the exact bound as a
third grant and three grants outstanding, but with 3 slots no key can hide
behind them, so the stand-in there only ever stands for keys the slice already
shows. The fourth-key runs give slice 0 a fourth slot and let the links start
5 cells, and they leave the sweep out to stay within the time limit. The cycle
model with every check lets the links start 2 cells, which never gives a slice
a bound. ``ap_three_cells`` reaches the exact bound and three grants
outstanding, without the wait limit, the sweep or a full output buffer. No
cycle model run has a key hidden behind three grants. With every environment
event the cycle model ran past 10 minutes already at 3 cells. A top that acts
on the bound while offer_bound_exact is low is no longer modelled, since the
slice now always sends an exact bound. Neither model measures throughput, so
the gap after three consecutive keys in one slice is not checked here.

Running the models
------------------

The ``model`` target is in ``model/model.mk``, which the repository's Makefile
includes. It needs the rumur package and a C compiler. It writes the generated
checkers and logs to ``build/model/`` and fails when a run that must pass
fails, when a run that must fail does not fail on its named check, or when a
run takes more than 5 minutes. A run's switches are constants at the top of
its model, and ``model.mk`` writes a copy of the model with those lines
changed, so a failing variant is rerun with ``make build/model/NAME.result``
and its trace is in ``build/model/NAME.log``. The checkers run with 2 threads
(``MODEL_THREADS``) and report a deadlock wherever no rule changes the state.
