..
   -------------------------------------------------------------------------
   models.rst  Protocol models of the link and bank pipeline
   -------------------------------------------------------------------------

==================================
Manatee-EVB protocol models
==================================

The ordering and replay rules of Manatee-EVB are checked in two Murphi
models before their RTL. The link lock model follows one link through
lock, loss of lock and resynchronization at the level of messages. The
bank pipeline model follows the bank writes and reads cycle by cycle,
with the lap tag, the flags, the written record, the slot map, the write
window, pause, skip, cancel and return, lag and the warm count, the
reads owed to a return after the event builder is disabled and the
enable that follows them. Both are
sized to the smallest configuration at which the requests that matter
collide.

``make model`` generates each checker with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16 -pthread``, runs it on
``MODEL_THREADS`` threads (2 unless set) and fails on any error, deadlock
or cover that is never hit.
``make model-variants`` runs the deliberate bad variants of section 4.2,
each of which must fail with its own message. Neither target runs in CI.
The models are ``model/murphi/link_lock.m`` and
``model/murphi/bank_pipeline.m``, and the targets are in
``model/murphi/model.mk``.

1 Link lock model
=================

1.1 Contents
------------

The link and register side sends one message at a time to the front end.
The front end handles every message in every state (off, waiting for the
count, unlocked, locked), and a message that its state does not expect
stops the check. Each crossing message is classified by the rules of
section 3.3 of the Manatee-EVB interface specification, and the result
goes as one write message to the bank writer, which checks where it lands.
An observer counts consecutive errors independently of the front end.
The messages are listed in the following table.

====================  =============================================  ===========================
Message               Carries                                        Sent
====================  =============================================  ===========================
Crossing              a completed frame or none, CRC, capacitor ID,  any time
                      BC0 marker, lateness 0 to 3
``CTRL`` write        the link's enable bit                          any time
``LOCK_LOSS`` write   1, 2 or 3                                      any time
First ``bc0``         nothing                                        once, before the count runs
``bc0`` error         nothing                                        while the count runs
====================  =============================================  ===========================

The sizes are given in the following table. Lateness 3 stands for every
bunch counter outside the window.

=============================  ============  ==========
Quantity                       Block         Model
=============================  ============  ==========
Orbit                          3564          6
Delay D                        0 to 255      1
``LATENCY``                    8 bits        7
Write window W                 L - D - 4     2
``LOCK_LOSS``                  1 to 255      1 to 3
Consecutive-error count        8 bits        2 bits
=============================  ============  ==========

1.2 Properties
--------------

The link model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Lock
     - Lock is gained only on a frame with a good CRC, the BC0 marker and
       a bunch counter equal to e, at expected bunch e = 0.
   * - One write
     - Every crossing of an enabled link writes exactly one slot while the
       count runs. A disabled link, or one waiting for the count, writes
       none.
   * - Window
     - A write at the frame's own slot is a good frame late by 1 to W.
   * - Loss
     - With ``LOCK_LOSS`` unchanged since the run of errors began, lock is
       lost at exactly the ``LOCK_LOSS``-th consecutive error. In every
       case a locked link never sees 3 consecutive errors, the largest
       ``LOCK_LOSS`` of the model.
   * - Slot left behind
     - A write can land more than one slot past the link's previous write
       (a cover). How such a slot reads is checked by the bank pipeline
       model against the written record of section 5.1.
   * - Recovery
     - From every state the link can regain lock (liveness), and no state
       is a deadlock.

2 Bank pipeline model
=====================

2.1 Contents
------------

Two links write their banks and the read control reads both at one bunch,
with a shared slot map. Each bank word carries the lap tag, the hit and
the bad flag of its half, and a ghost owner that names the bunch and orbit
it was written for until no read of that bunch can follow. Each link keeps
a written bit per slot, as section 5.2 of the interface specification
gives it. The environment chooses, at each crossing, the result of link 0
(a frame with a hit, on time or late within its window, or a bad frame),
whether the queue has room for a whole crossing, whether the oldest
non-empty read below ``LAG_LIMIT`` is cancelled, and whether pauses,
cancels and hits stop for good. Link 1 sends good frames without hits on
time, since its window is 0. The bank holds power-up content until each
word is first written. The model takes that content to match any lap tag
with clear flags, and every written bit to be set at power-up until the
reset's disable clears it, which is the worst case.

One rule runs both cycles of a crossing, so states are stored once per
crossing. The steps fall in the cycles given in the following table, in
which b = r + L + lag.

=========================================  ==================  ====================
Step                                       Specification       Model
=========================================  ==================  ====================
Write of half 0 for the frame of X         t(X, 0) + 6         phase 0 of X + 3
Written bits cleared and set for X         t(X, 0) + 6         phase 0 of X + 3
Write of half 1                            t(X, 0) + 7         phase 1 of X + 3
Slot mark visible in the map               t(X, 0) + 8         phase 0 of X + 4
Read, skip or pause decided, map tested    c_r - 1             phase 0 of b + 1
Read of half 0, written bit taken          c_r                 phase 1 of b + 1
Read of half 1                             c_r + 1             phase 0 of b + 2
Cancel of the read of r, no read           4th boundary after  phase 0 of b + 5
Read of r again at lag + 5                 5th boundary after  phase 0 of b + 6
=========================================  ==================  ====================

Between crossings the environment can disable the event builder, and
while it is disabled it can write ``LATENCY`` at any boundary. Reading
stops at the next boundary, but a read made before the disable can still
be cancelled. The return then reads on without skips until the last bunch
read before the return has been read again or 8 reads have been made,
which is the rule of the RTL with its last-read bunch and its count of
unskipped reads. The front ends' windows, the read bunch, the pause and
the test of whether a read can be cancelled take the values held since
the enable, as the read control's held copies of ``LATENCY`` and
``LAG_LIMIT`` do. The RTL lets
the copies follow the registers once 5 decisions have passed without a
read and no return is owed. The model checks at that point that no read
can still be cancelled. A run that is not enabled again starts over as
soon as no read and no cancel can come.

The event builder can be enabled again at any boundary while it is
disabled, during the owed reads as well as during the drain, if the
registers pass the write rules of section 6.2 of the interface
specification. Reading then starts at the third decision after the one
that ends the drain, as the RTL does with its four settled cycles, and
the model checks there that the held values already equal the registers.
The first
read is made at lag 0 at b - L with the new ``LATENCY``, and the bunches
between the last read and it are passed without a read.

2.2 Sizes
---------

The sizes are given in the following table. The orbit keeps the shape of
3564 = 13 x 256 + 236, a number of full laps and one short lap, so the
first slots of the bank are rewritten after the short lap at the wrap.
The latency is the least that gives link 0 a window of 1. With the 4
crossings that a return adds, the lag limit brings L + ``LAG_LIMIT`` + 4 - D
up to the short lap, which the block keeps 4 crossings below (232 against
236). The model is therefore tighter than the bound of section 6.2 of the
interface specification. A lag limit of 1 keeps every read that can be
cancelled at lag 0, so every return comes back at lag 5.

A ``LATENCY`` write after the disable gives 4, 5 or 6. A write of 6 also
raises ``LAG_LIMIT`` to 6, one above the lag of a return, and the other
writes give ``LAG_LIMIT`` 1. In a run that is enabled again the write
gives 6 with ``LAG_LIMIT`` 0, which keeps L + ``LAG_LIMIT`` at the
model's 6. The enable is refused when L < D + 4 for the delay of 1 or
L + ``LAG_LIMIT`` - D exceeds 6, the model's counterpart of 228.

========================================  ===================  =============
Quantity                                  Block                Model
========================================  ===================  =============
Slots per bank                            256                  11
Orbit                                     13 x 256 + 236       1 x 11 + 10
Links                                     8 to 10              2
Delays                                    0 to 255             0 and 1
``LATENCY``                               D + 4 or more        5
``LAG_LIMIT``                             64 at reset          1
Highest lag                               ``LAG_LIMIT`` + 4    5
Write windows                             L - D - 4            1 and 0
L + ``LAG_LIMIT`` + 4 - least delay       232 at most          10
Reads taken back by a cancel              4                    4
Reads not skipped after a return          8                    8
Decisions drained after reading stops     5                    5
``LATENCY`` written after a disable       0 to 255             4, 5 or 6
``LAG_LIMIT`` written after a disable     0 to 255             0, 1 or 6
Decisions from the drain's end to a read  3                    3
Warm count                                256                  11
Output queue                              32 words, 4 headers  room or none
========================================  ===================  =============

2.3 Properties
--------------

The bank model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - A word that holds an unread lap is never written for another lap,
       and no address is written and read in one cycle.
   * - Window
     - No word is written and no slot mark is set after the read has
       passed its bunch.
   * - Record
     - At every read of half 0, warm or not, a written bit of 1 means that
       the slot holds a write of the bunch read, in the orbit being read.
   * - Data
     - A link reported good for bunch r returns, in both halves, the words
       written for bunch r in the orbit being read. Unwritten slots, old
       laps and power-up content come out stale or bad.
   * - Written slots
     - A warm link whose slot holds, in both halves, the write of bunch r
       in the orbit being read, on time or late, is never reported stale
       for r.
   * - Order
     - Reads and skips pass every bunch in bunch order, across the wrap,
       and none is passed without a read. Each read or skip takes the
       bunch after the one last passed, and a return takes the cancelled
       bunch. After a return the bunches of the cancelled reads are read
       again in order. A skipped bunch holds no hit.
   * - Owed reads
     - After a disable, reading goes on only while a return is owed and
       never passes the last bunch read before the disable. When reading
       stops, every cancelled bunch has been read again. The held
       ``LATENCY`` and ``LAG_LIMIT`` never follow the registers while a
       read can still be cancelled, and reading restarts after an enable
       only once they have followed them.
   * - Spare crossing
     - Every read or skip of bunch r comes at least one crossing after
       the slot mark of a frame for r, late by the window that the front
       end takes from the held ``LATENCY``, reaches the map. This is
       the crossing to spare of section 6.2 of the interface
       specification, and it holds for the first reads after an enable.
   * - Lag
     - Once pauses, cancels and hits stop, the lag is 0 within 13
       crossings. From every state the environment can stop them, so the
       lag can always return to 0.

Covers confirm among others that a late frame next to a slot left
unwritten is read good, that a warm link reads an unwritten slot as stale,
that reads happen at lag 5 and are taken back by a cancel, that a
return holds back a skip, and that a cancel after a disable is followed
by owed reads after a ``LATENCY`` write and after a ``LAG_LIMIT`` write.
Others confirm an enable during the owed reads and one during the drain,
each followed by reads at the raised ``LATENCY``.

3 What the models leave out
===========================

The link model abstracts the CRC and the capacitor IDs to flags and leaves
out the two words of a frame and their phase, the error counters other
than the consecutive-error count, the capacitor phase P_k, the core reset
and the bank contents. A framing error with no completed frame is the same
message as an idle crossing, since only ``FRAME_ERR`` tells them apart.

The bank model leaves out the front end, whose result it chooses when the
result is written. Link 0 sends no good frame without a hit and no late
frame without a hit, and link 1 sends neither hits nor bad frames. Each
of these behaves in the banks, the map and the record like a case that is
present, and each would multiply the states. Link 0 is late by 1 at most
while the event builder is enabled, so a jump of its writes leaves one
slot behind at a time. Longer jumps clear and set the same two bits per
crossing.

The model does not enable or disable links while running, and has no
``bc0`` error and no core reset after the start. The clear of the written
record by a disabled link is therefore checked only at the start, where
the reset holds every link disabled. Without a ``bc0`` error no write
slot moves, so the warm count decides no read in the model (section 5.1).

The compactor, the hit values, truncation and lost crossings are outside
the model. The queue is only the choice of room or none and, for the
oldest non-empty read below ``LAG_LIMIT``, of a cancel, which the model
takes only without room. Lags 1 to 4 are reached only by skips from the
return's lag of 5 and by a pause at lag 0.

The disable chooses whether an enable follows. A run without one starts
over once no read and no cancel can come, which is before the block's
held ``LATENCY`` and ``LAG_LIMIT`` follow the registers, and the words
written after its disable take the power-up form. A run with one keeps
those words until neither an owed read nor the first read after the
enable can reach them, writes ``LATENCY`` only as 6 with ``LAG_LIMIT``
0, and enables only after that write and before the held values follow
the registers. After its disable link 0 sends only hits late by its
window, which land last. Once reading has restarted, the run goes on for
7 crossings, until the bunches written before the restart have been
read, and then starts over. An enable with unchanged values, an enable
that lowers ``LATENCY`` and a second enable in one run are therefore not
modelled, and neither are reads at the new values beyond those 7
crossings. With ``LAG_LIMIT`` 0 they neither pause, skip nor cancel. The
compactor is outside the model, so its empty state does not hold the
enable back.

A first copy with the enable allowed at unchanged values, every frame
after the disable and no end to the run after the restart did not end
within 10 minutes on three threads, at over 15 million states with 3.7
million queued. With the enable only after a write of 6 and 0 and the
run ended 7 crossings after the restart, it reached 9.2 million states in
10 minutes. The restriction of link 0 to late hits gave the results of
section 4.1.

The disable is taken only while a read that can still be cancelled with
hits is in flight, because otherwise no return can follow and reading
simply stops. It is not taken after a stop of pauses, cancels and hits
has been chosen, and no stop is chosen after it, since a stop only
narrows what the environment can do. The write gives only the pairs of
section 2.2. Owed reads come at lag 5, at or above the held lag
limit of 1, so they are never cancelled in the model. In the block, with
``LAG_LIMIT`` at its reset value of 64, owed reads can be cancelled and
returned to again, which the model does not check. In a run that is not
enabled again, words written after the disable take the power-up form
and their slot marks are dropped, since no read reaches them before the
run starts over and owed reads are never skipped. A first copy of the model, with the disable allowed in
every state, six pairs of values and stops chosen after the disable, did
not end within 15 minutes on three threads, at over 21 million states.
With the disable limited as above it passed with 10,478,240 states in
529 s.

A bunch that no read can come back to gives its words the power-up form,
which matches any lap tag, and its written bits the set form until the
next lap's clear, which merges states. The lap tag therefore decides no
read in the model. The variants bank_steady_gaps and bank_no_parity of
section 4.2 keep the tags, take the status without the written bit and
leave out cancels, so that the tag alone is checked. With one full lap,
the slot of the short lap is written once per orbit, so its lap tag
alternates between two values. The variant bank_no_parity therefore runs
with 5 full laps (orbit 65), whose lap counts per orbit match the block's
modulo 4.

4 Results
=========

4.1 Models
----------

The results of ``make model MODEL_THREADS=3`` are given in the following
table. Times are for the checker alone, on three threads of a shared
machine. Generating and compiling the checkers takes about 15 s more.
The bank model was not run on the default two threads, on which it takes
longer and comes nearer the 600 s limit of the target.

=================  ==========  ==========  ======
Model              States      Rules       Time
=================  ==========  ==========  ======
link_lock          80,775      153,441     1 s
bank_pipeline      5,310,924   33,525,699  435 s
=================  ==========  ==========  ======

4.2 Bad variants
----------------

Each variant below is built by ``make model-variants`` from a copy of the
model with the change shown and must fail with the message shown. The
results of ``make model-variants MODEL_THREADS=3`` are given in the
following table, with the states and rules explored up to the failure,
which vary between runs on more than one thread.

.. list-table::
   :header-rows: 1
   :widths: 20 34 26 10 10 6

   * - Variant
     - Change
     - Failure
     - States
     - Rules
     - Time
   * - lock_loss_equal
     - Lock is dropped when the count equals ``LOCK_LOSS``
     - consecutive errors stay bounded
     - 12,816
     - 21,391
     - 0 s
   * - lock_any_bunch
     - Lock on a BC0 frame at any expected bunch
     - lock gained without a good BC0 frame
     - 150
     - 256
     - 0 s
   * - lock_window_wide
     - Window one larger in the front end
     - own-slot write outside the window
     - 948
     - 1,568
     - 0 s
   * - bank_no_expected_clear
     - The written bit of the expected slot is not cleared
     - written bit set for a slot not written for its bunch
     - 6,398
     - 18,126
     - 0 s
   * - bank_no_written_set
     - The written bit of the slot written is not set
     - slot written for its bunch reads stale
     - 3,587
     - 11,051
     - 0 s
   * - bank_no_disable_clear
     - The disable held by reset does not clear the written bits
     - written bit set for a slot not written for its bunch
     - 2
     - 1
     - 0 s
   * - bank_status_unrecorded
     - Status without the written bit
     - read reports another lap's data as good
     - 13,031
     - 43,596
     - 0 s
   * - bank_steady_gaps
     - As above, tags kept, power-up content never matches a tag, no
       cancels
     - read reports another lap's data as good
     - 3,276,791
     - 18,794,208
     - 286 s
   * - bank_no_parity
     - As above, without the parity term of the lap tag, orbit 65
     - read reports another lap's data as good
     - 292,526
     - 1,571,763
     - 24 s
   * - bank_lag_limit_high
     - ``LAG_LIMIT`` 3, so L + ``LAG_LIMIT`` + 4 - D is the short lap plus
       2, settle bound 40
     - bank word written for a new lap before the previous lap's read
     - 277,438
     - 1,228,335
     - 13 s
   * - bank_old_bound
     - ``LAG_LIMIT`` 5, the model's bound raised by 4 as from 228 to 232,
       settle bound 40
     - bank word holds another lap at its read
     - 52,173
     - 102,135
     - 1 s
   * - bank_window_wide
     - Late frames of link 0 only at lateness 3, the window plus 2
     - slot mark set after the read of its bunch
     - 24
     - 37
     - 0 s
   * - bank_window_wider
     - Late frames of link 0 only at lateness 4, the window plus 3
     - skipped a crossing that holds a hit
     - 24
     - 37
     - 0 s
   * - bank_skip_unmarked
     - Skip without testing the slot map
     - skipped a crossing that holds a hit
     - 400
     - 898
     - 0 s
   * - bank_return_skip
     - 3 reads without a skip after a return
     - skipped a crossing that holds a hit, or reading stopped before a
       cancelled crossing was read again (section 5.4)
     - 302,751
     - 1,296,220
     - 14 s
   * - bank_settle_short
     - Lag required at 0 within 12 crossings
     - lag returns to 0 once pauses and hits stop
     - 1,092,489
     - 5,900,037
     - 67 s
   * - bank_live_latency
     - Reads take the ``LATENCY`` register instead of the held value
     - read misses the crossing due
     - 122,035
     - 621,510
     - 6 s
   * - bank_live_lag_limit
     - Pause and cancel take the ``LAG_LIMIT`` register instead of the
       held value, highest lag 10
     - bank word written for a new lap before the previous lap's read
     - 185,502
     - 913,914
     - 9 s
   * - bank_owed_dropped
     - Reading stops at the disable, with no owed reads
     - reading stopped before a cancelled crossing was read again
     - 81,338
     - 452,020
     - 4 s
   * - bank_owed_overrun
     - Owed reads end only after 8 reads, not at the last bunch read
     - read after the disable past the last crossing read before it
     - 254,925
     - 1,187,190
     - 13 s
   * - bank_drain_short
     - Held values follow the registers 3 decisions after reading stops
     - held latency follows while a read can still be cancelled
     - 49
     - 72
     - 0 s
   * - bank_enable_early
     - An enable starts reading at the next decision, on the held values
       of the disable
     - reading restarted before the held values followed the registers
     - 263
     - 676
     - 0 s

With ``MODEL_THREADS=3``, on a machine shared with a layout run,
``make model`` took 7 min 47 s and ``make model-variants`` 19 min 2 s.

4.3 Margins
-----------

The bounds were also moved by hand in copies of the bank model, to find
where each one fails. The first five rows come from a copy at commit
bef814a, before the disable was modelled, whose passing runs used twelve
threads. The last two come from copies of the model with the disable and
the ``LATENCY`` write, on three threads. The results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Bound
     - Model value
     - Last value that passes
     - First value that fails
   * - Late-frame window of link 0
     - 1
     - 2 (3,474,111 states)
     - 3 (stale mark), 4 (skipped hit)
   * - L + ``LAG_LIMIT`` + 4 - least delay
     - 10
     - 11 (12,085,405 states)
     - 12 (overwrite)
   * - Reads without a skip after a return
     - 8
     - 4 (1,893,194 states)
     - 3 (skipped hit)
   * - Warm count
     - 11
     - 0 (2,933,762 states)
     - none
   * - Crossings for the lag to settle
     - 13
     - 13
     - 12
   * - Decisions drained after reading stops
     - 5
     - 4 (5,307,577 states)
     - 3 (held values follow too early)
   * - Rise of ``LATENCY`` written after a disable
     - 1
     - 2 (6,641,210 states)
     - 3 (write after the read)

The window runs let late frames arrive only at the window edge, and the
lag-limit runs raise the settle bound to 40, so that each run tests one
bound. The drain runs change ``DRAIN`` and the rise runs
``LATENCY_HIGH``, whose write also raises ``LAG_LIMIT`` to 6. The drain
runs use the model with the front ends' windows on the held ``LATENCY``
(357 s on three threads for ``DRAIN`` 4). The rise runs come from the
earlier form with the windows on the written value, whose failure at 3
led to the held window (section 5.6).

5 Findings
==========

5.1 Slots left unwritten by a late link
---------------------------------------

Each crossing of an enabled link writes exactly one slot, but a late
frame is written at its own slot and not at the slot of its crossing.
When the lateness of a link's writes falls, because a late frame is
followed by an on-time or less late frame or by a loss of lock, the writes
jump ahead by the fall, and the slots in between get no write in that lap.
Such a slot still holds an earlier lap or power-up content. The lap tag
does not catch every case. A slot of 0 to 235 that misses four
consecutive writes, or a slot of 236 to 255 that misses three across the
orbit wrap, returns the old frame with a matching tag (bank_steady_gaps).
Without the parity term of the tag, two misses are enough at slots 0 to
235 and one at slots 236 to 255 (bank_no_parity).

Sections 3.3 and 5.2 of the interface specification therefore give each
link one written bit per slot. At the half-0 bank write of crossing X the
bit of the expected slot X - D_k is cleared and the bit of the slot
written is set, and the set wins when the two are one slot. A core reset
and a disabled link clear every bit. The bit of r is taken at the edge
that reads half 0 of r. A link reads stale for r when it is not warm, the
bit is 0 or the lap tag differs. The warm count is cleared only at an
enable, at the count start and at a ``bc0`` error, and a write less late
than the one before it no longer clears it.

The clear for bunch r comes with the crossing that expects r, which is
after the last read of the slot's previous lap and before any write of r
within the bounds of section 6.2 of the interface specification. The bit
of r at its read is therefore 1 exactly when some crossing wrote r in that
lap, on time or late. Only the slots that a link left unwritten read
stale, and its late frames are read good at their own bunches. The bank
model checks both directions. A set bit always belongs to a write of the
bunch read (bank_no_expected_clear and bank_no_disable_clear fail there),
and a warm read of a slot written for its bunch is never stale
(bank_no_written_set fails there). With the status blind to the bit, an
unwritten slot returns the previous lap as good (bank_status_unrecorded).

The disable clear and the warm count each keep power-up content from
being read as good. The clear holds every bit at 0 until its slot is
written. Because 256 exceeds L + ``LAG_LIMIT`` + 4 - D, every slot that a
warm link reads has also had its expected-slot clear since the enable or
the count start. With no ``bc0`` error, the model passes with a warm count
of 0, and bank_no_disable_clear fails only on the written-bit check, at a
read while the link is cold. After a ``bc0`` error
the count jumps, and bits written under the old count can stand at slots
whose expected-slot clear under the new count is still to come. The warm
restart at the ``bc0`` error keeps those reads stale, which the model does
not check.

5.2 Lowering LOCK_LOSS under a locked link
------------------------------------------

``LOCK_LOSS`` sits in the ``LATENCY`` register, which section 6.2 of the
interface specification refuses only while ``EB_EN`` is 1. It can
therefore be lowered while a link is locked with a nonzero
consecutive-error count. If the count is compared for equality with
``LOCK_LOSS``, a count already above the new value never equals it until
the 8-bit count wraps, and the link stays locked through up to 256 more
errors. The link model found the link still locked after 3 errors with
``LOCK_LOSS`` at 1 (lock_loss_equal). The model drops lock when the count
is at or above ``LOCK_LOSS``, which the word "reaches" in section 3.3
does not make clear.

5.3 One-cycle collisions
------------------------

Half h of a bank word is written only in phase h and read only in phase
1 - h, since c_r falls in phase 1. One address is therefore never written
and read in one cycle, whatever the latency, delays and lag. The bounds
of section 6.2 of the interface specification order the writes and reads
of a slot but are not what excludes the collision. The bank model checks
the exclusion in every cycle.

5.4 Margins of the bounds
-------------------------

The write window has one crossing to spare, as section 3.3 of the plan
states. At two crossings beyond it the frame still lands before its read,
but its slot mark reaches the map after the read has cleared the slot, and
the stale mark would block a skip in the next lap. The model checks where
each mark is set that the read has not yet passed its bunch. At three
crossings beyond the window a crossing with a hit is skipped.

Reads now come at lags up to ``LAG_LIMIT`` + 4, so the bound applies to
L + ``LAG_LIMIT`` + 4 - D. It holds up to the short lap plus 1 and fails at
the short lap plus 2 (bank_lag_limit_high), which is 237 and 238 in the
block, the same edge as for the bank words before the return. The written
bits change and are taken at the edges of the half-0 words, so they share
that edge. The specified 228 gives at most 232 and leaves 5 crossings. The
previous bound of 232 would give 236 with the return and leave 1, which
the model's own configuration covers, since it sits 4 crossings above the
block's. The variant bank_old_bound therefore raises the model's lag
limit by 4, to the short lap plus 4, and fails.

A return must keep at least the 4 reads that the cancel took back from
being skipped, because the cancelled reads cleared their slots' marks. The
model passes with 4 and skips a crossing with a hit at 3
(bank_return_skip). The specified 8 leave 4 reads. A return owed after a
disable also ends with these reads, so at 3 the owed reads can stop
before the cancelled crossing is read again, and the variant fails with
whichever of the two the checker finds first.

5.5 Lag recovery
----------------

The lag cannot fall while every crossing holds a hit above the skip
floor, which is the designed behaviour of section 6.2 of the plan. Once
pauses, cancels and hits stop, the marked slots already written are read
in turn, the reads after a return are not skipped, and every later
crossing skips one slot. The model's lag then reaches 0 within 13
crossings and not within 12.

5.6 LATENCY written during owed reads
-------------------------------------

Section 6.2 of the interface specification refuses a ``LATENCY`` write
only while ``EB_EN`` is 1, so ``LATENCY`` and ``LAG_LIMIT`` can be written
as soon as the event builder is disabled, while the reads owed to a
return (section 6.1) still go on. When the read bunch is taken from the
register, the return lands the change of ``LATENCY`` away from the
cancelled bunch. A lower value leaves a cancelled crossing unsent, and a
higher value sends a crossing again. The bank model finds the first case
with ``LATENCY`` written 1 lower before the return (bank_live_latency).
A ``LAG_LIMIT`` above the lag of a return lets the owed reads pause and
be cancelled again, after which they fall behind the writes of the next
lap (bank_live_lag_limit).

The read control therefore keeps its own copies of both values for the
read bunch, the pause and the compactor's choice between cancel and
truncation. The copies follow the registers only once reading has
stopped, the 5 decisions in which a return is taken are over and no
return is owed. The model passes with these rules, and also with 4 such
decisions. With 3 the copies can follow while a read is still in flight
that is cancelled at the fourth decision after it (bank_drain_short).

The front ends' windows take the held ``LATENCY`` too. With the written
value, a rise of 3 or more during the owed reads lets link 0 accept a
frame late by its new window and write it after the read of its bunch,
so its hits are lost without a bad or lost mark and its slot mark
outlives the read (a copy of the model with a wider ``LATENCY`` range
and the written value in the window). With the held value the window
refuses the frame and writes it bad at its expected slot, as section 3.3
of the interface specification requires of a frame late beyond its
window. The model takes the window from the held value and passes at its
rise of 1. The copy with the wider range was not run with the held
window, because its write rule leaves the model's reach at that range.

5.7 Enable after owed reads
---------------------------

An enable that starts reading as soon as ``EB_EN`` is 1 keeps the held
values of the disable, because the copies follow the registers only while
reading is stopped. Reading then goes on with the values of the disable
and not with those that the enable was checked against, and the written
values take effect only when reading next stops. With the front ends'
windows on the written value, as in an earlier form of the model, the
first reads also missed the window that the new values give, and a frame
late by the new window landed without the crossing to spare. With the
windows on the held value the reads and windows agree, so the model
checks the start of reading directly: at an enable, the held values must
equal the registers (bank_enable_early).

Section 6.1 of the interface specification therefore starts reading only
once reading has been stopped for the boundaries at which a read can
still be cancelled, and the RTL waits four settled cycles more, so that
the read bunch is formed from the copies after they follow the registers.
An enable during the owed reads waits for them. The model passes with the
wait, and its first reads after the enable use the new ``LATENCY``.

6 Decisions
===========

Writing the models required the decisions in the following table where
the specification leaves a choice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Question
     - Decision in the models
   * - A ``CTRL`` write that leaves ``LINK_EN[k]`` at 1
     - Not an enable. Lock, count and warm state are kept.
   * - BC0 marker of a frame while locked
     - Ignored. The frame is classified by its bunch counter.
   * - Capacitor IDs of the frame that gains lock
     - Not checked against each other. P_k comes from channel 0.
   * - Lock at a ``bc0`` error
     - Kept. The frames then fail the bunch-counter check and the link
       loses lock by errors. The warm count restarts, and the written bits
       are kept (section 5.1 of this document).
   * - Frame that makes the ``LOCK_LOSS``-th error
     - Written by its own row, at its own slot if late. The link is
       unlocked from the next crossing.
   * - ``LOCK_LOSS`` written while a link runs
     - Allowed at any crossing boundary, a superset of the write rules of
       the interface specification. The count is compared when the next
       error is counted.
   * - Slot map set and clear in one cycle
     - Cannot meet. A mark enters at the end of the half-1 write cycle and
       the read clears its slot at the end of the decision cycle, which
       is a phase-0 cycle.
   * - Words of a bunch that no read can come back to
     - Taken to the power-up form, and the written bit to 1 until the
       next lap's clear, the worst case for a later read, so that states
       merge. With the tags kept, they are good words without a hit.
   * - Written bits at power-up
     - All 1, then cleared by the disable that the reset holds.
   * - First read
     - Decided in the first crossing of the count, with every link cold.
   * - Cancel
     - Seen at the fourth crossing boundary after the read decision, which
       reads nothing. The reads decided in between are taken back, and the
       next boundary reads the cancelled bunch again.
   * - ``LATENCY`` written after the disable
     - Allowed at any crossing boundary until the run starts over. Reads
       and the front ends' windows keep the value held since the enable
       until the held values follow (section 5.6).
   * - End of the owed reads
     - At the read of the last bunch read before the return, compared by
       bunch number as in the RTL, or after 8 reads.
   * - Run after reading stops for good
     - Starts over at the count start, with the event builder enabled and
       the model's ``LATENCY`` and ``LAG_LIMIT``, unless the disable chose
       an enable to follow.
   * - Enable while disabled
     - Reading starts at the third decision after the drain ends, as in
       the RTL, on the registers' values. An enable that comes after the
       held values follow is a plain start and is not modelled.

7 Test cases
============

Every counterexample found on the way is a case for the testbench. The
cases are listed in the following table with the rule that covers them.
Sections are those of the Manatee-EVB interface specification unless the
plan is named.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - What went wrong
     - Rule
   * - A warm link late by 1 for two crossings, then on time
     - The late frames and the frames around them must be read good, and
       only the slot left unwritten stale
     - Written record (section 5.2)
   * - A link late by 1 for one crossing, in any lap, with the previous
       lap's frame or power-up content in the slot left behind
     - The slot left behind is read as good
     - Expected-slot clear of the written record (section 5.2)
   * - A link late by 1 at the same bunch in consecutive laps, then on
       time, for a slot of 236 to 255 at laps 12, 0 and 1 and for a slot
       of 0 to 235 over four laps
     - The frame of an earlier lap is read as good by the lap tag alone
     - Written record (section 5.2), and the lap tag with its parity term
       (section 5.1)
   * - Lap tag without the parity term, a slot of 236 to 255 left behind
       at lap 0, or a slot of 0 to 235 at laps 0 and 1
     - The frame of the previous orbit is read as good
     - Lap tag of section 5.1
   * - ``LOCK_LOSS`` lowered below the consecutive-error count of a locked
       link, then one more error
     - The link stays locked
     - Lock dropped when the count is at or above ``LOCK_LOSS`` (section
       5.2 of this document, section 3.3)
   * - BC0 frame with bunch counter 0 at an expected bunch other than 0
     - Lock is gained off bunch 0
     - Lock condition of section 3.3
   * - Good frame with a hit late by W_k + 1, W_k + 2 or W_k + 3 while
       the lag is 1
     - Written at its own slot. At W_k + 2 its slot mark outlives the
       read, and at W_k + 3 its crossing is skipped with the hit
     - Window row of section 3.3, so the frame is written bad at its
       expected slot
   * - ``LAG_LIMIT`` with L + ``LAG_LIMIT`` - D above 228
     - With a return, a slot is written for the next orbit before its read
     - Refusal of section 6.2, a write answered with ``pslverr``
   * - Lag at the limit with no room in the first 256 crossings, so that
       a skip reads r + 1
     - Power-up content at r + 1 is read as good if the link is warm too
       early and its written bit is not clear
     - Written bits cleared while the link is disabled, and the warm count
       of section 5.2
   * - A cancel of a non-empty crossing read at a lag below the limit,
       with hits in the crossings read after it
     - A crossing read again after the return is skipped with its hits
     - No skip for 8 reads after a return (section 5.4)
   * - Skip of an unmarked slot next to a marked one, late frame with a
       hit at the window edge
     - A crossing with a hit is skipped
     - Skip rule of section 5.4 and the slot map of section 6.3 of the
       plan
   * - A return to lag ``LAG_LIMIT`` + 4, then empty crossings with
       ``out_ready`` high
     - The lag takes longer than the 8 reads without a skip and one skip
       per crossing to reach 0
     - Skip rule of section 5.4
   * - A non-empty crossing read at lag 0 and cancelled after a disable,
       with ``LATENCY`` written 1 lower or 1 higher before the return or
       between the owed reads
     - The owed reads land the change of ``LATENCY`` away from the
       cancelled bunch, so a cancelled crossing is never sent or a sent
       one is sent again
     - Held ``LATENCY`` of the owed reads (section 6.1)
   * - As above, with ``LAG_LIMIT`` written above 5 and no room during the
       owed reads
     - The owed reads pause or are cancelled again and fall behind the
       writes of the next lap
     - Held ``LAG_LIMIT`` of the owed reads (section 6.1)
   * - A disable with a read at lag 0 in flight, ``LATENCY`` raised by 3,
       then a good frame with a hit late by the new window
     - With the window on the written ``LATENCY``, the frame is written
       after the read of its bunch and its hits are lost without a bad or
       lost mark
     - Front ends' windows on the held ``LATENCY`` (section 3.3)
   * - A disable with a cancelled read at lag 0, ``LATENCY`` raised by 1
       or more with ``LAG_LIMIT`` lowered to match, an enable during the
       owed reads and one during the drain, hits late by the new window
     - Reading restarts on the held ``LATENCY`` and ``LAG_LIMIT`` of the
       disable, not on the values that the enable was checked against
     - Start of reading after an enable (section 6.1)
