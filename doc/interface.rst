..
   -------------------------------------------------------------------------
   interface.rst  Ports, formats and registers of manatee_evb
   -------------------------------------------------------------------------

==========================================
Manatee-EVB interface specification
==========================================

Manatee-EVB receives ``LINKS`` calorimeter front-end links, checks and
aligns their frames, stores them by bunch number in one SRAM bank per link,
reads all banks in step at a programmed latency and sends the hits that
survive pedestal subtraction and threshold on a 64-bit valid/ready stream.
A 32-bit APB port holds the configuration, status and counters. This
document gives what is seen at the ports and in the registers, fully enough
to verify the block from. The design behind it is described in the
Manatee-EVB design plan.

``LINKS`` is a parameter of the top level. It is 8 in the released block
(accepted range 8 to 10), so ``link_data`` is 384 bits wide. Link numbers
k run from 0 to ``LINKS`` - 1, and channel numbers n = 6k + c run from 0
to 6 ``LINKS`` - 1.

1 Ports
=======

The ports are listed in the following table. Every input is sampled on the
rising edge of its clock, and every output changes only after the rising
edge of its clock.

===============  ===  =====  ==========  ==============================================
Port             Dir  Width  Clock       Function
===============  ===  =====  ==========  ==============================================
``clk``          in   1      --          Core clock, 80.16 MHz (12.475 ns)
``rst_n``        in   1      async       Core reset, active low
``bc0``          in   1      ``clk``     Orbit marker, high in the first cycle of bunch 0
``link_data``    in   384    ``clk``     One 48-bit word per link and cycle, link k on
                                         bits 48k+47 to 48k
``out_data``     out  64     ``clk``     Output word
``out_valid``    out  1      ``clk``     ``out_data`` holds a word
``out_ready``    in   1      ``clk``     The receiver takes the word
``pclk``         in   1      --          APB clock, 25 MHz (40 ns)
``presetn``      in   1      async       APB reset, active low
``psel``         in   1      ``pclk``    APB select
``penable``      in   1      ``pclk``    APB enable
``pwrite``       in   1      ``pclk``    APB write
``paddr``        in   12     ``pclk``    APB byte address, bits 1:0 ignored
``pwdata``       in   32     ``pclk``    APB write data
``prdata``       out  32     ``pclk``    APB read data
``pready``       out  1      ``pclk``    APB ready
``pslverr``      out  1      ``pclk``    APB error
``scan_en``      in   1      --          Scan shift enable, 0 in functional mode
``scan_mode``    in   1      static      Scan mode, 0 in functional mode
``scan_in``      in   4      --          Scan chain inputs
``scan_out``     out  4      --          Scan chain outputs
===============  ===  =====  ==========  ==============================================

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan mode
(``scan_mode`` = 1) both clocks come from the tester at 40 ns, the reset
synchronizers pass ``rst_n`` and ``presetn`` through directly, and four
chains shift from ``scan_in`` to ``scan_out`` while ``scan_en`` is 1. Until
scan is inserted, ``scan_out`` is held at 0.

The port budgets, counted from the mean clock arrival at the port
registers, are given in the following table. They hold in both modes,
on the tester's 40 ns period in scan mode.

==========================================================  =========  ==========
Ports                                                       Input, ns  Output, ns
==========================================================  =========  ==========
``link_data``, ``bc0``                                      5.6        --
``out_ready``                                               6.2        --
``out_data``, ``out_valid``                                 --         5.0
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``    16.0       --
``prdata``, ``pready``, ``pslverr``                         --         16.0
``scan_in``, ``scan_out`` (scan mode)                       16.0       16.0
==========================================================  =========  ==========

Every input is driven as by ``sky130_fd_sc_hd__buf_4`` and every output
loaded with 10 fF. ``rst_n`` and ``presetn`` are asynchronous.

2 Cycles and the local bunch count
==================================

Cycle numbers count rising edges of ``clk``. The inputs present in cycle t
are sampled at the edge that ends cycle t.

The block keeps a local bunch count b (0 to 3563) and a crossing phase
(0 or 1). The count starts at the first ``bc0`` after a core reset. The
cycle in which ``bc0`` is high is bunch 0, phase 0. After it, the phase
alternates every cycle and the count advances by one after each phase 1,
wrapping from 3563 to 0. The cycle of bunch b and phase p is written
t(b, p). Because bunch numbers wrap, t(b, p) means the next such cycle
in the context where it is used.

A ``bc0`` in any cycle other than bunch 0, phase 0 of the running count
reloads the count to bunch 0, phase 0 in that cycle and increments the
bc0 error counter (``ORBIT``). If that cycle is a phase-0 cycle of the
running count, the read decided at its crossing boundary still uses the
count and the warm states from before the reload. If it is a phase-1
cycle, no read, pause or skip is decided at its boundary. Later
boundaries follow the new count. An orbit parity bit toggles every time
the count enters bunch 0, phase 0, either by wrapping or by ``bc0``. It is
part of the lap tag (section 5.2).

Before the first ``bc0`` after a core reset, link words are ignored, no
bank is written or read, no error is counted and ``out_valid`` stays 0.

3 Link frames
=============

3.1 Format
----------

A link delivers one 48-bit word per cycle. A frame is two words, the first
word first, in consecutive cycles. Bit 47 of each word is the frame-start
flag. The frame fields are listed in the following table.

======  ======  ====================================================
Word    Bits    Field
======  ======  ====================================================
0       47      Frame start, 1
0       46      BC0 marker, 1 in the frame of bunch 0
0       45:38   Bunch counter, bits 7:0 of the frame's bunch number
0       37:28   Channel 0
0       27:18   Channel 1
0       17:8    Channel 2
0       7:0     Reserved, 0
1       47      Frame start, 0
1       46:37   Channel 3
1       36:27   Channel 4
1       26:17   Channel 5
1       16:8    Reserved, 0
1       7:0     CRC-8
======  ======  ====================================================

A channel field holds the capacitor ID in bits 9:8 and the charge in bits
7:0. The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) with an
initial value of 0, no reflection and no final inversion. It is computed
over 88 bits, most significant bit first: word 0 bits 47 to 0, then word 1
bits 47 to 8. Reserved bits are covered by the CRC and otherwise ignored.

A word with bit 47 set starts a frame, and the word in the next cycle
completes it. If that next word also has bit 47 set, the first frame is
abandoned, a framing error is counted, and the new word starts a frame. A
word with bit 47 clear that does not follow a start word is ignored. An
idle link therefore sends words with bit 47 clear.

3.2 Alignment
-------------

A frame belongs to the local crossing X in which its first word is at the
port, whichever phase that is. With the link's programmed delay D_k, its
expected bunch number is e = X - D_k (modulo 3564), and the frame is on
time when its bunch counter equals bits 7:0 of e.

The frame's full bunch number B is the latest bunch number at or before e
whose bits 7:0 equal its bunch counter, counting back across the orbit
wrap, and its lateness is d = e - B (modulo 3564). Because the last lap of
an orbit has only 236 bunches (3328 to 3563), this is not simply
(e - counter) modulo 256 near the wrap. While e < 256 and the counter is
above bits 7:0 of e, B lies in the previous orbit's last lap:
B = 3328 + counter and d = e + 236 - counter. A counter of 236 or more in
that case names no bunch within 256 crossings, and the frame counts as
"other bunch counter" in section 3.3.

Every channel of a frame carries the capacitor ID (B + P_k) modulo 4,
where P_k is the link's capacitor phase. P_k is taken from channel 0 of
the frame on which lock is gained.

3.3 Lock and classification
---------------------------

A link is enabled by its bit in ``CTRL``. An enabled link starts unlocked
at the first crossing after the enable, or at the crossing of the first
``bc0`` (bunch 0). Lock is gained on a frame whose CRC is good, whose BC0
marker is 1, whose bunch counter is 0 and whose expected bunch number e is
exactly 0. That frame is written as good, and P_k is latched from it.

While locked, the frame of each crossing is classified as follows, in
order of priority. Each row names the error counter that it increments,
if any.

==================================  ==============  ================  ===============
Condition                           Written at      Status            Counter
==================================  ==============  ================  ===============
No frame completed in the crossing  expected slot   dropped           none
CRC error                           expected slot   bad               ``CRC_ERR``
Capacitor ID error                  expected slot   bad               ``CAPID_ERR``
On time                             expected slot   good              none
Late by 1 to W_k crossings          own slot        good              ``BX_ERR``
Other bunch counter                 expected slot   bad               ``BX_ERR``
==================================  ==============  ================  ===============

The write window is W_k = ``LATENCY`` - D_k - 4 crossings, with the
``LATENCY`` that reading uses (section 6.1). A framing error
(section 3.1) also increments ``FRAME_ERR``. Every row other than "on
time" increments the link's consecutive-error count, and an on-time frame
clears it. When the count is at or above ``LOCK_LOSS`` the link drops
lock from the next crossing, increments ``LOCK_LOST`` and clears the
count. The frame that makes the count reach ``LOCK_LOSS`` is still written
by its own row.

While a link is enabled but unlocked, every crossing is written at its
expected slot as dropped, apart from the frame that gains lock. CRC errors
are counted whether or not the link is locked. The other counters count
only while locked.

Each crossing of an enabled link writes exactly one slot. When a write is
less late than the write before it (a late link catches up, or loses lock
after late frames), slots between them can be left unwritten in that lap,
and a late frame of a later crossing can still write one of them. Each
link keeps a record of the slots written for their own bunch (section
5.2), so that exactly the slots left unwritten in a lap read as stale and
the link's other slots are read as written. A disabled link writes
nothing. The BC0 marker is ignored while the link is locked.

The rows and counters of frames within one crossing of a ``bc0`` reload
are free.

4 Output stream
===============

4.1 Handshake
-------------

A word is transferred in every cycle in which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, and
``out_data`` stays unchanged, until the word is transferred. ``out_valid``
may rise whatever the state of ``out_ready``. During a core reset and until
the first header after it, ``out_valid`` is 0.

4.2 Word formats
----------------

The stream carries header words and hit words. A hit word holds four 16-bit
hit slots, slot 0 in bits 15:0 up to slot 3 in bits 63:48. The hit format
is given in the following table.

======  =====================================================
Bits    Field
======  =====================================================
15:10   Channel number n = 6k + c (0 to 47); 63 marks padding
9:8     Capacitor ID
7:0     Charge less pedestal
======  =====================================================

A padding slot is all ones (0xFFFF). A header word is marked by bits 63:58
equal to 62 (``6'b111110``), a value that slot 3 of a hit word never holds.
The header format is given in the following table.

======  ===========================================================
Bits    Field
======  ===========================================================
63:58   Header code, 62
57:46   Bunch number of the crossing
45:40   Hit count: hits of this crossing that follow in the stream
39:30   Stale mask, bit 30 + k for link k
29:20   Bad mask, bit 20 + k for link k
19      Truncated: some of the crossing's hits were cut
18      Restart: first header of a crossing read after a core
        reset or an enable
17:10   Lost crossings since the previous header, saturating at 255
9:2     Lag at which the crossing was read (section 5.4)
1:0     Reserved, 0
======  ===========================================================

Mask bits of links at or above ``LINKS`` are 0.

4.3 Order
---------

A crossing is non-empty when at least one of its channels gives a hit
(section 5.3). Every non-empty crossing that is not lost produces one
header, and crossings that give no hit produce nothing. Headers leave in
crossing order. Hits leave in crossing order, and within a crossing in
increasing channel number. They are packed four to a word continuously,
so one word can hold hits of two or more crossings. A hit word is padded
only when the output would otherwise be idle and no further hit is in the
compactor. The header of a crossing leaves before any of its hits, but it
may overtake hit words of earlier crossings that are still queued. A
receiver therefore assigns hits to headers by their hit counts, in order.

The restart bit is set in the first header of a crossing read after a
core reset or an enable of the event builder. When it is set, the receiver
discards whatever hits it still expects for earlier headers. A core reset
empties the queue, so those hits never come. After an enable, reading
starts only once the compactor is empty and the reads owed from before
the enable are over (section 6.1).

4.4 Timing
----------

The crossing of bunch r is read in cycle c_r = t(r + L + lag, 0) + 3,
where L is ``LATENCY`` and lag is the value carried in its header. With
``out_ready`` high since cycle c_r, its header is on ``out_data``, with
``out_valid`` high, in cycle c_r + 5. A crossing read at a lag of
``LAG_LIMIT`` - 1 or more is the exception, since its header can wait
behind headers queued while ``out_ready`` was low. With ``out_ready`` high
throughout, the header is never later than c_r + 6. This figure is
``read_to_header_cycles``.

With ``out_ready`` high and hits drawn from a Poisson distribution of mean
4 per crossing, the block sends one crossing every 2.0 cycles on average
with no truncation. Measured between two headers read at the same lag,
the spacing is exactly 2 cycles per crossing. This figure is
``cycles_per_crossing``.

5 Processing
============

5.1 Bank writes
---------------

Each link has a bank of 512 words of 32 bits. A crossing takes the two
words at address {slot, half}, where the slot is bits 7:0 of the bunch
number. The words are given in the following table.

=====  ======  ==============================================
Half   Bits    Field
=====  ======  ==============================================
0      31:30   Lap tag
0      29:0    Channels 0, 1, 2 (10 bits each, channel 0 high)
1      31      Bad
1      30      Dropped
1      29:0    Channels 3, 4, 5 (10 bits each, channel 3 high)
=====  ======  ==============================================

Channels of bad or dropped crossings are written as 0. The lap tag of
bunch number B is (B[9:8] + 2 x orbit parity of B) modulo 4, so that two
consecutive writes of one slot always differ, across the orbit wrap too.
The orbit parity of a bunch number is that of the orbit in which the local
count passes it.

The two words of a frame whose first word is at the port in crossing X are
written in cycles t(X, 0) + 6 and t(X, 0) + 7. The bank is never written
and read at one address in one cycle (section 6.2 gives the bounds that
guarantee it).

5.2 Bank reads and link status
------------------------------

While the event builder runs, every crossing reads one bunch number r from
all banks at once, half 0 in cycle c_r and half 1 in cycle c_r + 1. A link
is reported for that crossing as follows, in order of priority.

- Disabled: no hits, and its mask bits are 0.
- Stale: the link is not yet warm, the slot of r holds no write of bunch
  r (its written bit is 0), or the lap tag in half 0 differs from the tag
  of r. No hits, stale mask bit 1. A link's warm count is cleared when the
  link is enabled, when the count starts and at every bc0 error. It
  advances at every phase 0 while the link is enabled and the count runs,
  and makes the link warm once it reaches 256. The warm state is taken
  when the read is decided, in cycle c_r - 1.
- Bad: the bad or dropped bit in half 1 is set. No hits, bad mask bit 1.
- Good: its channels are evaluated.

The status of a link applies to both halves of the crossing.

Each link keeps one written bit per slot. At the bank write of half 0 of
each crossing X of an enabled link, the bit of the link's expected slot
(bits 7:0 of e = X - D_k) is cleared and the bit of the slot written is
set; when the two are the same slot, the bit is set. A core reset and a
disabled link clear every bit. The bits change at the same edges as the
bank's half-0 words, and the bit of r is taken at the edge at which half 0
of r is read. Within the bounds of section 6.2, a slot's expected-slot
clear for r comes after the read of the bunch 256 earlier (236 across the
orbit wrap) and before any write for r, so the bit of r is 1 at its read
exactly when some crossing wrote slot r for bunch r. After a ``bc0``
error the count jumps and this order does not hold, and the warm count
makes the link stale until it does again.

5.3 Hits
--------

For each channel n of a good link, with charge q and capacitor ID i, the
pedestal ``PED[n]`` byte i is subtracted with saturation at 0. The channel
gives a hit when the result is greater than ``THR[n]``. The hit carries the
result as its charge. A pedestal or threshold write applies to channels
evaluated from the core cycle after it takes effect, so the two halves of
one crossing may be evaluated with different values.

5.4 Lag, pause, skip and truncation
-----------------------------------

The read bunch is r = b - L - lag, where b is the local count. The lag
starts at 0 when reading starts after an enable. Output words wait in a
queue of 32 hit words and 4 headers. At each crossing boundary one of the
following happens.

- Pause: when the queue cannot be sure of room for a whole crossing (fewer
  than 16 free hit words after the words already committed, or the
  headers queued plus the crossings in flight reach 4) and the lag is
  below ``LAG_LIMIT``, no bank is read and the lag grows by 1.
- Skip: otherwise, when the lag is above 0 and no link wrote a frame that
  can give a hit to the slot of r in this lap (section 5.5), bunch r + 1 is
  read instead and the lag falls by 1.
- Read: otherwise bunch r is read.

Skipped crossings give no hits, so nothing is lost by skipping. At or
above ``LAG_LIMIT`` the block never pauses.

A crossing read at a lag below ``LAG_LIMIT`` is never truncated or lost.
When its hits do not all fit in the queue, or it is non-empty and finds no
free header entry, it is cancelled instead: it sends nothing, the crossings
read after it and still in flight are cancelled with it, no bank is read at
the next crossing boundary, and the read returns to its bunch r. The lag
is then the lag at which r was read plus 5, so it can reach ``LAG_LIMIT`` +
4. The next 8 crossings read after a return are never skipped, since the
cancelled reads cleared their slots' marks (section 5.5). Cancelled
crossings count neither as truncated nor as lost.

A crossing read at a lag at or above ``LAG_LIMIT`` whose hits do not all
fit in the queue keeps the hits of its lowest channel numbers that fit
and loses the rest. Its header has the truncated bit set and counts only
the hits that are sent. A non-empty crossing read there that finds no free
header entry is lost, and the lost count of the next header includes it.

The current lag and the highest lag since the event builder was enabled
are in ``STATUS``.

5.5 Skip floor
--------------

Each link has a skip floor F_k (``FLOOR`` registers). When a link writes a
good frame in which some channel charge exceeds F_k, the slot is marked as
possibly holding hits. The mark is cleared when the read passes the slot.
Software must keep F_k at or below PED[n] byte i + THR[n] for every
channel n of the link and every capacitor ID i, so that no crossing with a
hit is skipped. The reset value 0 is always safe.

A frame whose link is disabled before it is written may leave no mark.
After a bc0 error, which slots are skipped is free from the first read
that follows the new count (section 2) until the links are warm again.

6 Registers
===========

6.1 Map
-------

Registers are 32 bits wide at word addresses. The register map is given in
the following table. Access is RW (read and write), RO (read only, a write
is answered with ``pslverr``) or RC (read, and any write clears).

============  ========================  ======  ==========  =================================
Address       Name                      Access  Reset       Fields
============  ========================  ======  ==========  =================================
0x000         ``CTRL``                  RW      0           0 ``EB_EN``; 25:16 ``LINK_EN``
0x004         ``LATENCY``               RW      0x00044010  7:0 ``LATENCY``; 15:8
                                                            ``LAG_LIMIT``; 23:16 ``LOCK_LOSS``
0x008         ``STATUS``                RO      0x00040000  7:0 lag; 15:8 highest lag; 16 count
                                                            running; 17 event builder
                                                            reading; 18 compactor empty (no
                                                            crossing in the compactor, no
                                                            word queued or on ``out_data``)
0x00C         ``ORBIT``                 RC      0           15:0 bc0 errors
0x040 + 4k    ``DELAY[k]``              RW      0           7:0 D_k
0x080 + 4k    ``FLOOR[k]``              RW      0           7:0 F_k
0x100 + 4n    ``PED[n]``                RW      0           byte i: pedestal for capacitor ID i
0x200 + 4w    ``THR[w]``                RW      0           byte j: threshold of channel 4w + j
0x400 + 16k   ``LINK_ERR0[k]``          RC      0           15:0 ``CRC_ERR``; 31:16 ``FRAME_ERR``
0x404 + 16k   ``LINK_ERR1[k]``          RC      0           15:0 ``BX_ERR``; 31:16 ``CAPID_ERR``
0x408 + 16k   ``LINK_ERR2[k]``          RC      0           15:0 ``LOCK_LOST``
0x40C + 16k   ``LINK_STATUS[k]``        RO      0           0 locked; 1 warm (not stale), 0
                                                            while the link is disabled
0x500         ``OUT_HEADERS``           RC      0           31:0 headers sent
0x504         ``OUT_WORDS``             RC      0           31:0 hit words sent
0x508         ``OUT_LOSS``              RC      0           15:0 truncated crossings; 31:16
                                                            lost crossings
0x50C         ``OUT_FLOW``              RC      0           15:0 pauses; 31:16 skips
============  ========================  ======  ==========  =================================

Here k runs over the links, n over the channels and w over 0 to
(6 ``LINKS`` - 1) / 4. Every other address, and the registers of links and
channels at or above ``LINKS``, is unmapped: a read returns 0 with
``pslverr`` and a write has no effect and gets ``pslverr``. Unused bits
read as 0 and ignore writes, and ``LINK_EN`` bits at or above ``LINKS``
are unused. Counters saturate at their largest value.

Disabling the event builder stops reading at the next crossing boundary.
Crossings already read complete and the queue drains as ``out_ready``
allows. A crossing read before the disable and cancelled after it
(section 5.4) still returns, and reading goes on until the last crossing
read before the disable has been read again, within the 8 reads after the
return and unless a ``bc0`` error comes first. These reads carry no
restart bit. They and the write windows (section 3.3) use the ``LATENCY``
and ``LAG_LIMIT`` in force when the event builder was disabled. A write of
either meanwhile takes effect for them once no read can come, that is
five crossing boundaries after the last read, when a read can no longer
be cancelled. Enabling the event builder starts reading at the first
crossing boundary at which the count is running, the compactor is empty
and at least seven boundaries have passed without a read since the last
read, if any. An enable during the owed reads therefore waits for them,
and the first reads after it use the ``LATENCY`` and ``LAG_LIMIT`` that
the enable was checked against (section 6.2). The highest lag in
``STATUS`` starts again when reading starts. Enabling a link clears its
lock, its consecutive-error count and its warm state.

6.2 Write rules
---------------

A write is refused, with ``pslverr`` and no effect on any field, when:

- it writes ``LATENCY`` while ``EB_EN`` is 1, or ``LOCK_LOSS`` would be 0;
- it writes ``DELAY[k]`` while link k is enabled;
- it writes ``CTRL``, ``LATENCY`` or ``DELAY[k]`` and the result has
  ``EB_EN`` = 1 and some enabled link k with L < D_k + 4 or
  L + ``LAG_LIMIT`` - D_k > 228.

These bounds keep every write of a slot after the previous lap's read of
it and before this lap's read, with one crossing to spare, at every lag up
to ``LAG_LIMIT`` + 4 (section 5.4), and keep the write window W_k at or
above 0.

6.3 Concurrent events
---------------------

Where two requests meet on one register or resource, the outcome is
defined as follows.

- A write to an RC register and an increment of one of its counters in the
  same core cycle: the counter is cleared and the increment then counts,
  so it reads 1.
- A bank write and a read of one address in one cycle cannot occur,
  because half h of a crossing is written only in phase h and read only
  in phase 1 - h. The bounds of section 6.2 order the writes and reads of
  one slot across crossings.
- A pedestal or threshold write during traffic: see section 5.3.
- A write that disables the event builder or a link while a crossing is in
  flight: the crossing completes with the state it started with.

7 Resets
========

7.1 Domains
-----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer in
its own domain. Both clocks must run while either reset is asserted. Each
reset must be held low for at least 160 ns (4 ``pclk`` periods). ``pclk``
can stop while no access is in progress and neither reset is asserted.

7.2 Core reset
--------------

A core reset returns every register to its reset value, clears every
counter, the lock of every link, the queue and the local count, and drops
``out_valid`` at once. Link words are ignored until the first ``bc0``
after the release. The APB domain keeps running. An access counts as
performed at the core edge that toggles its acknowledge (section 8). An
APB access that the core has not yet performed when ``rst_n`` is asserted
completes with ``pslverr`` and has no effect. A write made one edge before
the acknowledge and met by the reset in between is also answered with
``pslverr``, and the reset clears what it wrote. An access that the core
performed less than two ``pclk`` cycles before ``rst_n`` is asserted can
also complete with ``pslverr``. A write that it carried is cleared by the
reset in either case. An access performed earlier completes normally with
the read data from before the reset. Whenever a core reset answers an
access with ``pslverr``, its ``prdata`` is 0.

7.3 APB reset
-------------

An APB reset clears only the APB domain. Configuration, counters and
traffic in the core continue unchanged. An access that is in progress when
``presetn`` is asserted either takes effect in full or not at all. The APB
domain stays in reset while ``presetn`` is low and for two ``pclk`` cycles
after it rises, because its release passes the reset synchronizer. During
that time ``pready``, ``pslverr`` and ``prdata`` are 0 and the bus is not
answered. An access already in its access phase at the end of that time is
answered in the next cycle.

7.4 Accesses across a reset
---------------------------

While the core is in reset, and until each domain has seen the other's
reset released, an access completes in the first cycle of its access phase
with ``pslverr`` = 1 and ``prdata`` = 0, and has no effect. While the APB
domain itself is in reset, section 7.3 applies. After ``rst_n`` is
released, the first access that finds the core ready is the first to take
effect. The core is ready within 8 ``pclk`` cycles of the release of the
later of the two resets.

8 APB timing
============

An access has a setup phase (``psel`` high, ``penable`` low) and an access
phase (``psel`` and ``penable`` high). The edge that ends the setup phase
registers the address, write data and direction and sends a request
toggle to the core through three flip-flops. The core registers the fields
in its own domain and one core cycle later makes a write, decides the
error and registers the pedestal and threshold words at each link. One
core cycle after that it registers the read data, at the edge that sends
the acknowledge toggle back through three ``pclk`` flip-flops. The block holds
``pready`` low in the access phase until the acknowledge arrives, and then
raises ``pready`` for one cycle with ``prdata`` and ``pslverr``.
``prdata`` is 0 outside that cycle and on writes.

The steps in the core are given in the following table, counted in ``clk``
edges from the first one after the end of the setup phase. Each
synchronizer can add one edge where its first stage resolves late.

=====  ===============================================================
Edge   Step
=====  ===============================================================
3      Request seen by the core
4      Address, write data and direction registered in the core
5      Write made, error decided, pedestal and threshold words registered
6      Other read data registered, acknowledge toggled (access performed)
=====  ===============================================================

The acknowledge therefore leaves at most 7 core cycles (87.3 ns) after the
setup phase. With ``pclk`` at 40 ns, ``pready`` is high in the sixth cycle
of the access phase, or in the seventh or eighth where a synchronizer
resolves late, so an access takes at most 8 ``pclk`` cycles.
