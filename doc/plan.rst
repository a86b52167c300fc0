..
   -------------------------------------------------------------------------
   plan.rst  Design plan and specification of manatee_evb
   -------------------------------------------------------------------------

=====================================
Manatee-EVB design plan
=====================================

1 Design
========

Manatee-EVB is the link error-recovery and reorder unit of the hadron
calorimeter back end. It takes ``LINKS`` front-end links of 48 bits per
core cycle, pairs their words into 96-bit frames, checks each frame and
writes it into that link's SRAM bank at the slot of its own bunch number.
All banks are read in step at a programmed latency, pedestals are
subtracted, thresholds applied, and the hits that survive leave on a 64-bit
valid/ready stream, four to a word, behind a header word for each non-empty
crossing.

The core clock ``clk`` runs at 80.16 MHz (12.475 ns), twice the bunch
crossing rate, so one crossing takes two core cycles. The APB clock
``pclk`` runs at 25 MHz and is asynchronous to it. The block is one level,
``manatee_evb``, implemented flat on sky130hd with the high-density library
only. What the ports and registers do is specified in the Manatee-EVB
interface specification, which this plan does not repeat.

The link count ``LINKS`` (planned 10, accepted 8 to 10) is the sizing
parameter. It was set after the first synthesis to the value whose cell
count came nearest 40,000, which is 8 (section 14). The block therefore
takes 8 links, 48 channels and 8 banks, and the ASIC carries five copies
for its 40 links. Figures below are for 8 links unless stated.

2 Units
=======

The units are listed in the following table with their first size
estimate. One module is one file. The SRAMs, clock gates and synchronizers
sit behind wrappers, so that the flow and the checks find them by module
name.

=====================  ========================================  ======  ==============
Unit                   Modules                                   Copies  Estimate
=====================  ========================================  ======  ==============
Link front end         ``link_front_end``                        LINKS   1,000 each
Bank writer            ``bank_writer``                           LINKS   300 each
Bank                   ``bank_ram`` (wraps the SRAM)             LINKS   macro
Event builder          ``read_control``                          1       1,500
                       ``bank_reader``                           LINKS   900 each
                       ``link_settings``                         LINKS   500 each
Compactor              ``hit_compactor``                         1       10,000
Registers              ``apb_slave``, ``config_regs``,           1 each  6,000
                       ``cdc_handshake``
Bunch counter          ``bunch_counter``                         1       150
Wrappers               ``clock_gate``, ``sync_2ff``,             many    small
                       ``reset_sync``
=====================  ========================================  ======  ==============

``read_control`` is larger than first planned because it holds the slot
map of section 6.3 (256 flip-flops and one slot decoder per link).

The pedestal and threshold words of each link sit in its own
``link_settings`` beside its reader, rather than in ``config_regs``. Each
reader reads 240 bits of them in every cycle, and in one central register
file those 1,920 wires crossed the bank rows and left global routing with
646 overflow in run route_01. A write reaches every copy on the shared
access fields, and each copy returns zero for words that are not its own,
so ``config_regs`` only ORs eight read words. The register map and its
timing at the ports are unchanged.

3 Pipeline
==========

3.1 Write side
--------------

Each link word is registered at the pin in the link front end. The front
end pairs the words, computes the CRC-8 over the 88 bits in one cycle,
compares the bunch counter and capacitor IDs and classifies the frame as
the Manatee-EVB interface specification, section 3.3, states. It hands one
result per local crossing to the bank writer, which writes word 0 at phase
0 and word 1 at phase 1 of a fixed crossing. For a frame whose first word
is at the port in crossing X the write cycles are t(X, 0) + 6 and
t(X, 0) + 7, whether the frame started in phase 0 or phase 1. A frame that
starts in phase 1 completes one cycle later, and the writer's fixed slot
absorbs that difference.

3.2 Read side
-------------

The cycle of each step for one crossing, counted from the edge that
presents its first address, is shown in the following table. Edge 0 starts
cycle c_r = t(r + L + lag, 0) + 3.

====  =============================================================
Edge  Step
====  =============================================================
-1    read bunch, skip and pause decided, addresses registered
0     address of half 0 registered into every bank
1     half 0 captured (data follow the falling edge), address of half 1
2     hits of half 0 registered at the reader, half 1 captured
3     half 0 at the compactor input, masked by the status bits of
      half 1; hits of half 1 registered
4     half 1 at the compactor input, hit counts summed, header built
5     header in the output register; hits of links 0 to 3 ranked
6     hits of links 0 to 3 in the queue, links 4 to 7 ranked
7     hits of links 4 to 7 in the queue; first hit word can leave
====  =============================================================

The half-0 hits are registered at edge 2, one cycle before the bad and
dropped bits of half 1 are known to the same stage. The mask is therefore
applied on the way from the reader's hit register to the compactor input
at edge 3, with the status bits of both words. Hits of a stale, bad or
dropped crossing never reach the compactor.

Hits enter the queue after the edge that loads their header into the
output register, so a header always leaves ahead of its own hits. The
compactor ranks a crossing in two groups of links, each holding both
halves, because appending half 0 and then half 1 would give channels 0, 1,
2, 6, 7, 8 and so on, out of the channel order that the stream keeps.

3.3 Bounds
----------

The write of bunch b from a link with delay D ends in cycle
t(b + D, 0) + 7 and its read starts in cycle t(b + L + lag, 0) + 3.
Writing before reading needs 2 (L - D) > 4, and a late frame of lateness d
needs 2 (L - D - d) > 4. The interface therefore requires L >= D + 4 and
accepts late frames up to W = L - D - 4, which leaves one crossing to
spare in both.

The next write of a slot comes 236 crossings later at the orbit wrap,
because 3564 = 13 x 256 + 236. Its earliest write cycle is
t(b + 236 + D, 0) + 6. A read after a return (section 7.2) can take
place at a lag of up to LAG_LIMIT + 4, so the last read of bunch b is in
cycle t(b + L + LAG_LIMIT + 4, 0) + 4. Reading before the overwrite needs
L + LAG_LIMIT + 4 - D < 236. The bank pipeline model (section 15) places
the exact limit of L + LAG_LIMIT - D at 233, so the interface's bound of
228 leaves five crossings to spare. ``config_regs`` refuses any configuration
outside these bounds. A testbench assertion checks that no bank is ever
written and read at one address in one cycle.

4 Link front end
================

The front end keeps the first word of a frame until its second word
arrives, and abandons it on a second start word. The CRC-8 of the
interface specification, section 3.1, is a fixed XOR network of 88 inputs
with at most 6 levels of XOR2 per output bit.

The expected bunch number e = X - D_k is computed from the local count,
which the front end receives as a bunch number, phase and orbit parity
from ``bunch_counter``. The lateness d = (e - bunch counter) mod 256, the
full bunch number e - d with its orbit parity, and the lap tag are computed
in the cycle after the CRC.

Lock follows the rule of the interface specification, section 3.3. The
consecutive-error count is 8 bits wide and is compared with ``LOCK_LOSS``
as at or above, because ``LOCK_LOSS`` can be lowered while a link is
locked and an equality test would then miss it. A framing error is judged with the
lock state of the crossing that holds the frame's first word, which
includes a lock result still pending in that cycle. The front end passes
the writer the expected slot of each crossing beside the slot written.
The error counters are 16-bit saturating counters in ``config_regs``, fed
by one-cycle increment strobes.

5 Bank writer and banks
=======================

The writer registers the address, data and write enable for port 0 of its
bank one cycle ahead of the write. Port 0 is used only for writes, one
word per cycle, with all four byte-mask bits set. ``bank_ram`` wraps
``sky130_sram_2kbyte_1rw1r_32x512_8`` and connects its clocks to the
ungated core clock. Chip selects are held inactive on idle cycles.

The writer also raises a slot-mark request when it writes a good frame in
which some charge exceeds the link's skip floor. The request carries the
slot and is registered at the writer.

Each writer holds the link's record of written slots (interface
specification, section 5.2) in 256 flip-flops. At the edge that writes
half 0 it clears the bit of the expected slot and sets the bit of the slot
written. Both slots are decoded by nibbles, so each bit takes one set term
and one keep term. The bits have no reset and are cleared while the link
is disabled, because the link clock runs during a reset with the link
disabled. The bit of the read slot is registered beside the bank's read
data.

6 Event builder
===============

6.1 Read control
----------------

``read_control`` computes the read bunch r = b - L - lag modulo 3564 from
the local count one cycle ahead of edge 0, together with the expected lap
tag of r, the skip decision and the pause decision. It drives the port-1
address and chip select of every bank from one register each, duplicated
per bank row to keep the fan-out short. It also keeps, for each link, a
count of crossings written since the enable or the first ``bc0``, which
saturates at 256 and gives the warm state.

Reads owed to a cancelled crossing can go on after a disable, when
``LATENCY`` and ``LAG_LIMIT`` can already be rewritten. ``read_control``
therefore reads from copies of both that follow the register only while
no read can come: reading has stopped, the five decisions in which a
rewind is taken are over and no return is owed. The read bunch, the pause
decision, the compactor's truncation decision and the write window of
the link front ends use these copies, so a late frame is never written
after its owed read. An enable starts reading only after four cycles in
that state, the copy's path to a decision (copy, offset, base bunch, read
bunch), so reads after an enable use the values that the enable was
checked against. An enable during owed reads therefore waits for them,
for the five decisions after them and for two more boundaries.

6.2 Lag
-------

The lag grows by one for each paused crossing, falls by one for each
skipped one, and after a return is the lag of the cancelled read plus 5
(section 7.2). Port 0 and port 1 both run at line rate, so reading can
only catch up by skipping crossings that cannot give a hit. The lag
returns to 0 when reading stops after the event builder is disabled, and
its highest value since the enable is kept for ``STATUS``.

6.3 Slot map
------------

The slot map holds one bit per slot (256 bits). A writer's slot-mark
request sets the bit of its slot. The read clears the bit of every slot
that it reads or skips. Within the bounds of section 3.3 every write of a
slot for a lap comes after the previous lap's read of it and before this
lap's read, so a clear bit at read time means that no link wrote a frame
that can give a hit. A bit left set by a disabled event builder only
prevents a skip, which is safe. The skip test for slot s(r) is made one
cycle ahead of edge 0. The mark of a frame written in cycle t(X, 0) + 7
is in the map by cycle t(X, 0) + 8, and the earliest read of that bunch
tests the map in cycle t(X + 4, 0) + 2, six cycles later.

This map answers the finding that, without it, the lag could only grow:
each pause would spend bank slack that the block never got back, and the
specified load would reach the lag limit within seconds and then truncate
every dense crossing.

6.4 Bank reader
---------------

Each ``bank_reader`` captures its bank's port-1 data at the rising edge
after the read, checks the lap tag of half 0 against the expected tag, the
slot's written bit and the bad and dropped bits of half 1, and for each of the three channels of
the half selects the pedestal byte by capacitor ID, subtracts it with
saturation and compares the result with the threshold, all in one cycle
(the architecture fixes pedestal and threshold in one stage). The
pedestal and threshold bytes of its six channels reach it as static wires
from the link's own ``link_settings``, which is placed beside it. The
capture flip-flops are placed within 50 um of the ``dout1`` pins, whose
load limit is 27.6 fF.

7 Compactor
===========

7.1 Crossbar and packing
------------------------

Each cycle the compactor input takes one half: 3 ``LINKS`` candidates
(24 at 8 links), each a valid bit and a 16-bit hit. It holds half 0
until half 1 arrives and then ranks the crossing as two groups of links,
each with both halves in channel order. A prefix count gives each valid
candidate its rank, and an order-preserving shift network of five levels
moves each hit down by the number of empty candidates below it and up by
the queue's fill of its last word (0 to 3 hits). This network selects by
rank as a triangular crossbar does, for about half the cells (3,050
against 6,000 in a trial synthesis). The queue is filled hit by hit, up
to 8 words in one cycle, and its part-filled last word serves as the pack
register.

7.2 Queue depth
---------------

A crossing can give up to 48 hits, which is 12 words, or 13 with the
part-filled last word. A pause decision is taken before any hit count of
the crossing being decided is known, so the queue keeps 16 words (64
hits) in reserve for it, three words more than that crossing can fill.
Words above the reserve are the queue's own buffer.

The reserve covers one crossing, while the crossings read before it are
not all counted when the pause is registered, so a burst can bring more
hits than the reserve holds. A crossing read below the lag limit whose
hits do not fit, or which finds the header queue full, is therefore
cancelled at edge 4, where its header would be built, together with the
crossings read behind it that are still in the compactor. The read
returns to the cancelled bunch at the next boundary but one, at its lag
plus 5, so below the limit the lag grows instead of hits being cut, and
reads can take place at lags up to ``LAG_LIMIT`` + 4. Each read half
carries an epoch bit that every return toggles, and the compactor takes
halves of the old epoch as empty. The decision after a return is held,
and the next 8 reads are never skipped, because the cancelled reads have
already cleared their slot marks. At a mean of 4 Poisson hits three
crossings bring more than 64 hits with a probability far below 1e-20, so
returns cost nothing in normal running. A reserve for three full
crossings would instead need a queue of 53 words, 1,344 flip-flops more.

At a mean of 4 Poisson hits the output carries a header and 1.0 hit words
per crossing, less the 1.8% of crossings that are empty, which is 1.98 of
the 2 words the port can take. The queue is then a random walk with a
drift of -0.018 words per crossing and a variance of about 0.3 words
squared per crossing, and its backlog beyond the buffer moves into the
lag. The queue sizing model (``make queue-model``, 200,000 crossings at a
fixed seed) gave the following figures.

=============  ===========  ==========  =============
Hit words      Pauses       Mean lag    Highest lag
=============  ===========  ==========  =============
24             0.87%        2.41        22
32             0.27%        0.67        17
48             0.04%        0.08        9
=============  ===========  ==========  =============

The queue holds 32 words (2,048 flip-flops). Fewer words raise the mean
lag, while more cost flip-flops without changing what matters, which is
that the backlog stays far from the lag limit. In a longer run of that
model (2,000,000 crossings, seed 7) the highest lag was 26, the lag was
24 or more in 1.2e-4 of crossings, and that share fell by a factor of
about 6 for every 4 crossings of lag beyond 20. The reset value of ``LAG_LIMIT`` is 64,
and the bounds of section 3.3 allow about 200 at a latency of 30. The
header queue holds 4 entries and the pause keeps 2 of them in reserve.

A run of 3 and 5 hits in alternation fills the port exactly, since two
crossings give two headers and two hit words. It never pauses, because the
queue never holds more than two words.

7.3 Output
----------

The output register drives ``out_data`` and ``out_valid`` directly. A
skid register behind it takes the word that is in flight when
``out_ready`` falls, so ``out_ready`` loads only the output register's load
enable and the skid control, and never the queue or header logic.
Headers have priority over queued hit words. A padded word is sent only
when the output register would otherwise be empty and no hit is in the
compactor's input, ranking or pack stages, apart from the pack register
itself. The cancel of section 7.2 is known late in the header cycle, so it
gates only the valid flags. The data registers load the cancelled header
with ``out_valid`` low, and no word is sent in that cycle.

7.4 Truncation and loss
-----------------------

At or above the lag limit the block never pauses and never returns, and
only there are hits truncated or crossings lost. The number of a
crossing's hits that fit is known when its header is built at edge 4, so
the header counts only the hits that are sent and carries the truncated
bit. A crossing with hits that finds the header queue full is dropped
whole and counted in the next header.

8 Registers and the APB crossing
================================

8.1 Handshake
-------------

``apb_slave`` runs on ``pclk``. In the access phase it holds the address,
write data and direction stable and toggles a request. ``cdc_handshake``
carries the request toggle into the core through three flip-flops and the
acknowledge toggle back through three. On the synchronized request
``cdc_handshake`` registers the held address, write data and direction in
the core domain, so that no path from the ``pclk`` registers goes further
than those capture registers. One core cycle later a write is made, the
error is decided and each ``link_settings`` registers its read word beside
itself. ``config_regs`` registers the OR of those words as read data on
the next edge, which toggles the acknowledge. Read data and error stay
stable until the next request, so every crossing is a qualified one.

8.2 Resets across the crossing
------------------------------

Each side clears its own handshake flip-flops asynchronously with its own
reset. The other side's reset reaches it only through a two-stage
synchronizer of that side's internal reset level, and acts there as a
synchronous clear and as a mask on request or acknowledge detection. The
core also sends a ready level (out of reset and not seeing the APB domain
in reset) to the APB side through two flip-flops. The APB side accepts an
access only while that ready level is high.

This answers two hazards. The toggles cross in three stages and the reset
levels in two, both starting from the same event, so the mask is always
in place before a toggle that a reset cleared reaches the detector. A
reset of one side therefore never appears to the other as a request or an
acknowledge, and no flip-flop of the running side is cleared
asynchronously by the other side's reset. ``pready`` and ``pslverr``
change only on ``pclk`` edges, whichever reset is asserted.

8.3 Minimum reset length
------------------------

After ``rst_n`` falls, the APB side sees the core's reset level within 3
``pclk`` edges (two stages and one edge of metastability) and clears its
request toggle at the next, 4 ``pclk`` periods in all. The core's request
synchronizer is held in reset during that time, so it samples the cleared
toggle at the release. ``rst_n`` must therefore stay low for 160 ns. A
``presetn`` of the same length covers the core side, which needs 4 core
cycles (50 ns). The interface specification states 160 ns for both.

9 Clocks, resets and modes
==========================

``clk`` and ``pclk`` are asynchronous. There is no generated clock, since
the bunch rate is a phase enable from ``bunch_counter``. Each domain has a
``reset_sync`` of two flip-flops with asynchronous assertion, bypassed by
``scan_mode``. The modes are ``func`` (``scan_mode`` and ``scan_en`` 0 by
case analysis) and ``shift`` (both 1, both clocks at 40 ns from the tester,
timed as one synchronous pair, four chains). Clock gates
(``sky130_fd_sc_hd__sdlclkp`` with its test enable on ``scan_en``) gate the
configuration registers, the counters and each link's front end and
writer while the link is disabled.

10 Memories
===========

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` of 683.1 by 416.5 um.
Port 0 (read-write) has its data, mask and ``addr0[1:0]`` pins on the south
edge and ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` on the lower west
edge. Port 1 (read) has ``dout1``, ``addr1[1:0]`` and ``clk1`` on the north
edge, ``addr1[6:2]`` and ``csb1`` on the east edge and ``addr1[8:7]`` at
the south-east corner. Read data follow the falling edge, so the read path
has half a period less the clock skew at the macro. The Liberty view is
typical only, so SRAM timing and power are estimates and carry a 10%
derate. The flow reads a run-time copy of the Liberty without the 0.04 ns
slew limit on the address and mask pins, which no cell meets, and a
run-time copy of the LEF with ``ANTENNAGATEAREA 0.06`` on each input.

11 Floorplan
============

The outline is set by the first synthesis. The starting utilization is the
synthesized standard-cell area plus the SRAM area over the core area,
before taps and repair. At 8 links the synthesis gave 0.465 mm2 of cells
and the SRAMs take 2.276 mm2, so 45% needs a core of 6.09 mm2, about 2.85
by 2.14 mm at 4:3. The outline is fixed at RTL freeze.

The RTL is frozen at commit 6b6c0d1, whose synthesis gives 0.473 mm2 of
cells. The outline measured from it is fixed as given in the following
table, and the flow now takes the core size from its settings rather than
from the netlist. The written record of section 5, added after the freeze,
brings the starting utilization on this outline to 46.6% (run synth_02),
outside the floorplan target of 45% within 1%, and the miss is listed as
open.

==================  ========================  ================
Outline             Size                      Origin
==================  ========================  ================
Die                 2885.12 x 2159.68 um      0, 0
Core                2853.84 x 2137.92 um      15.64, 10.88
Starting use        45.1% (cells and SRAMs)   --
==================  ========================  ================

The SRAMs keep R0, MX, MY or R180, because their met4 ring sides run
north-south and the met5 straps must cross them. Four across would need
2.73 mm of the 2.85 mm core width with no room for channels, so the eight
banks stand in three rows of 3, 2 and 3.

::

   north edge: link_data, link 0 ... link 7, west to east
   +--------------------------------------------------------------+
   | pin registers, link front ends 0-7 in link order, writers 0-2 |
   | [bank 0 MX] [bank 1 MX] [bank 2 MX]                           |
   | channel A: readers and link settings 0-4                      |
   | [bank 3 R0] [bank 4 R0]  read control, registers  compactor   |  east:
   | channel B: write wires of banks 3-7                          |  out_*
   | [bank 5 MX] [bank 6 MX] [bank 7 MX]                           |
   | readers and link settings 5-7, reset and scan control         |
   +--------------------------------------------------------------+
   clk at the south-west corner; APB, scan, resets, bc0 on the south edge

Port 0 of each bank faces its writer and port 1 its reader. The banks of
a row are 90 um apart, which carries the write buses of banks 5 to 7 and
the hits of readers 5 to 7. The east strip, about 0.6 mm wide, holds the
compactor beside the middle row and the output registers at the east
edge. Each bank's top edge lies 0.8 um above a boundary of the 6.9 um
global-route grid, so that the grid cells holding its pins on both edges
are mostly outside the macro.

The placer is held to this plan by exclusive fences: the north band takes
the front ends and the north row's writers, channel A the readers and
settings of the north and middle rows, the south band those of the south
row, and a fence in the east strip the compactor. That fence is sized
from the compactor's cell area at a density of 0.25, which gives 574 by
1,298 um, and is centred on the middle row, so it reaches past channels
A and B to the level of the north and south rows. Each bank's 32 read
data flip-flops are placed beside their ``dout1`` pins before global placement,
which keeps the ``dout1`` wires short. The rest of each reader and its
settings settle between the bank and the compactor, so those of links 0
and 3 lie at the east end of channel A and those of links 5 and 6 have
changed places (run place_04). A
fence is a whole band rather than a strip for each link, because the
placer subtracts every blocked gap of the core from a fence's area, and a
fence under about 0.2 mm2 then reads as full (GPL-0305 in place_03). Read
control and the registers are left free, and settle at the east end of the
middle row. The writers of the middle and south rows are left free as
well, and settle between their front ends and their banks, mostly in
channel B, so about 47 write wires of each such bank run down the
channels between the banks or the east strip. A fence that held them in
channel B made global routing worse (run route_17), because the channel
is 163 um high and each writer holds a 256-bit slot record. The fences guide global placement only
and are removed before repair and legalization, because legalization
keeps every other cell out of a fence, and the APB registers at the south
pins and buffers beside the banks could then not be placed (DPL-0036 in
place_03). The supply grid is met1 rails, met4 straps running north-south and
met5 straps running east-west. The met5 straps cross each SRAM and join
its met4 ring. The block's supply pins are the met5 strap ends on the west
and east edges. Static drop is held to 3% (54 mV) per rail with 5 mW per
SRAM.

12 Clock
========

The clock enters at the south-west corner, and most flip-flops and all
sixteen SRAM clock pins are far from it, about 5 mm away at the farthest
sink along the wires. A spine of two ``clkbuf_16`` stages on double-width,
double-spaced met3 and met4 runs east along the south band and north up
the channel between banks 6 and 7 to a hub in channel A. Each region of
section 11 (with the east strip split at the north row) and each leg of
at most 12 clock gates and 800 um leaves the hub, or the spine on its way
there, through a buffer of its own. The stock tree builder builds the
trees below the taps. Gates whose registers lie apart are cloned, so that
no gated tree crosses a bank row. SRAM clock pins hang on a leaf within
150 um, or get a ``clkbuf_8`` beside the bank fed from two levels above
the nearest leaf. Groups of sinks that lead the latest are then padded
with ``clkbuf_2`` and ``clkbuf_8`` stages.

The budgets at ss_100C_1v60 are 1.8 ns for the trunk, 1.2 ns below the
taps, 3.5 ns insertion (aim 3.0) and 0.6 ns skew over every register and
SRAM clock pin (aim 0.4). Registers on port paths lie within 0.4 ns of
the mean arrival at every corner, because sign-off holds them to 0.5 ns
of it.

The tree is built, balanced and repaired on the fitted met3 and met4 RC
of section 13.1 (run cts_09; before it, on a clock-wire pair fitted on
all clock nets, which the long met1 and met2 leaves set at about five
times the met3 and met4 resistance). Before commit ab92609 the tree script replaced it with the
kit's rule values for met3 and met4, which read the clock wires at under
half their load. That tree read 3.208 to 3.717 ns of insertion and
0.509 ns of skew at ss when built, and 4.047 to 5.975 ns and 1.928 ns
extracted (run route_06). Built on the fitted RC, the same structure
reads 5.524 to 6.103 ns and 0.579 ns when built, and 4.949 to 6.040 ns
and 1.092 ns extracted after detailed routing (run route_07), so the
insertion budget of 3.5 ns is missed by about 2.5 ns on this structure,
and skew still rises by about 0.5 ns between placement estimates and the
routed clock wires.

A tree built by structure (run cts_03), with equal-length ``clkinv_16``
legs from a hub on the south band, brought skew to 0.640 ns and met
clock-pin slew on placement estimates, but 36 such legs overflowed global
routing, with the wide rule on them (route_04a) and without it
(route_04c), so the flow keeps the tree described above.

Clock-pin slew misses sign-off's 150 ps at typical on 342 pins (879.8 ps
at worst, route_08's route stage), on leaf nets of the gated link clocks
of links 3 and 6 whose sinks span up to 1.3 mm, and on a few ``pclk``
leaves. Regrouping such sinks within 60 um under a buffer of their own
before the SRAM clock pins are hung (run cts_06) left one pin over
(187.2 ps), but the balance then padded each new group: 9,094 pads
against 5,420, port registers 0.595 ns from the mean at ss against
sign-off's 0.5 ns, and 1.457 ns of extracted skew. The regrouping is to
be balanced by where its buffers stand rather than by pads before it is
adopted.

The global router keeps a clock net on met3 and met4 only when it drives
no register clock pin; leaves are routed on met1 to met4 like data, and
in route_09 247 of the 396 mm of clock wire lay on met1 and met2. So the
tree stage now splits every leaf whose register clock pins spread over
300 um, or lie over 300 um from its driver, into groups no wider than
150 um, each but the one beside the driver under a ``clkbuf_8`` at its
centre; the long wires then lie on nets that the router keeps on met3
and met4. ``pclk`` enters through a ``clkbuf_16`` beside its pin and is
balanced against its own latest group, and a group that ends at an SRAM
is measured by the SRAM pin on its own net only. On a global route these
took the clock pins over 0.25 ns at ss from 372 to 30 (run cts_09); the
port-register spread on the global route stayed over sign-off's 0.5 ns.
Routed and extracted in route_12 (signoff_05), the port registers read
0.603 ns at ss; with a clock gate clone for every group of a gate's
registers (run cts_11) route_13 and route_14 read 0.365 ns (signoff_06,
signoff_07), within the bound.

13 Timing budgets
=================

A core stage has 12.475 ns less 0.375 ns uncertainty, 0.75 ns scan
flip-flop clock-to-output, 0.3 ns setup through the scan multiplexer,
0.6 ns skew and the 5% derates on clock and data, which leaves about
9.8 ns of logic and wire at ss_100C_1v60. The crossbar and the pedestal
stage are sized against 9.8 ns. The link words leave 6.5 ns from the pin
to the first flip-flop, which sits at the pin. ``out_data`` and
``out_valid`` come straight from output registers at the east edge, and
``out_ready`` drives only the skid control. The SRAM read has 6.24 ns less
skew, derated clock-to-output and setup.

Crossings between ``clk`` and ``pclk`` carry ``set_max_delay
-ignore_clock_latency`` of one core period and ``set_false_path -hold``.
The paths from the captured access address to ``access_rdata`` carry a
setup multicycle of two core cycles with hold at the launch edge, because
the address is loaded two edges before the result and held until the
acknowledge returns. An assertion in ``config_regs`` checks the hold in
every bench run.
Each stage up to the clock tree carries a setup margin: 1.2 ns at
synthesis, 0.6 ns at placement and 0.33 ns after the tree. The margin
after the tree is refitted from routed runs, so that slack after the tree
less its margin is never more optimistic than extracted sign-off slack and
at most 0.5 ns more pessimistic (section 13.3). Per-layer R and C for pre-route estimates are
fitted to extraction of this block.

13.1 Layer RC
-------------

The unit R and C of each routed layer, and the resistance of each cut, are
fitted to sign-off extraction of the routed block. For every net, the
routed length on each metal layer and the number of cuts on each cut layer
are read from its wires in the routed database. Extracted total
capacitance is regressed on the layer lengths, and extracted total
resistance on the layer lengths and cut counts, by least squares without
an intercept. Each net's row is divided by its extracted value, so that
the fit minimises relative error, as the targets are written. The fit
covers the routed nets over 20 fF at each corner. A capacitance term for
each pin was tried and left out, because it came to 0.06 fF at
ss_100C_1v60 and -0.007 fF at ff_n40C_1v95 and moved the share of nets
within 10% by 0.1 point at most. Routing stops at met4, so met5 and via4
keep the kit's figures.

The fit on route_03 (sign-off run signoff_01, 16,035 nets at ss_100C_1v60
and 14,368 at ff_n40C_1v95) gives the unit values in the following table.
The figures used before the fit, from one row of the kit's extraction
rules at minimum width with neighbours at twice the pitch, are given in
parentheses. The share is that of the routed length at ss_100C_1v60.

=====  =====  ==============  ==============  ==============  ==============
Layer  Share  R ss, ohm/um    C ss, fF/um     R ff, ohm/um    C ff, fF/um
=====  =====  ==============  ==============  ==============  ==============
met1   29.6%  1.668 (0.832)   0.188 (0.154)   0.938 (0.468)   0.157 (0.121)
met2   35.7%  1.668 (0.832)   0.193 (0.126)   0.938 (0.468)   0.150 (0.100)
met3   25.3%  0.232 (0.116)   0.225 (0.164)   0.127 (0.063)   0.189 (0.127)
met4   9.4%   0.232 (0.116)   0.213 (0.137)   0.127 (0.063)   0.182 (0.106)
=====  =====  ==============  ==============  ==============  ==============

Extraction gives twice the rule row's resistance on every layer at both
corners and 20 to 70% more capacitance. The cut resistances in the
following table come out within 7% of the technology LEF, which the
extraction itself uses, because the short stubs beside each cut are
charged to it.

=====  ============  ============  ============
Cut    ss, ohm       ff, ohm       LEF, ohm
=====  ============  ============  ============
mcon   9.49          9.40          9.30
via    4.80          4.68          4.50
via2   3.56          3.50          3.41
via3   3.43          3.43          3.41
=====  ============  ============  ============

The spread of the fit over the same nets is given in the following table.
It is the spread with the routed lengths known exactly, so no estimate
built on unit values per layer can do better. C alone keeps the net
target of 90% within 10% out of reach at both corners, while R is linear
in length and cuts, as extraction computes it.

=============  ===============  ===================  ===============
Corner         C within 10%     C ratio, 5 to 95%    R within 10%
=============  ===============  ===================  ===============
ss_100C_1v60   79.3%            0.88 to 1.16         100.0%
ff_n40C_1v95   86.8%            0.90 to 1.14         100.0%
=============  ===============  ===================  ===============

The placement estimate takes one wire RC for each direction. For signal
nets it is the fitted layers weighted by the routed length of signal nets
on that direction; clock nets take the fitted met3 values horizontally
and the met4 values vertically (run cts_09). Both are written for each
corner into the tech set-up with the layer RC, as given in the following
table; the clock pair weighted over all clock nets stays in the fitted
table and is no longer used. Before the fit,
``set_wire_rc -layer met2`` was given without a corner, and in that form
it reads the LEF's met2 (0.893 ohm/um and 0.078 fF/um at both corners)
rather than the corner's layer RC. That, and not the detours round the
banks, set most of the first median C of 0.367.

=============  =====================  =====================
Wire           ss, ohm/um and fF/um   ff, ohm/um and fF/um
=============  =====================  =====================
Signal, h      1.002, 0.205           0.555, 0.172
Signal, v      1.377, 0.197           0.770, 0.157
Clock, h       0.232, 0.225           0.127, 0.189
Clock, v       0.232, 0.213           0.127, 0.182
=============  =====================  =====================

13.2 Correlation with extraction
--------------------------------

The flow times every stage after global route on the global-route
estimate, so the correlation check compares that estimate with sign-off
extraction. It reads the global-route guides that the routed database
holds (60,618 nets in route_03). The targets are R and C both within 10%
of extraction on 90% of the routed nets over 20 fF, and estimated delay
within 5% of extracted on each of the worst 100 setup paths.

Both estimates were measured on route_03 with the rule figures and with
the fitted ones. The results at ss_100C_1v60 are given in the following
table, whose last column gives the paths within 5% and, in parentheses,
the largest error.

=======================  =======  =======  =======  ========  ========  ==============
Estimate at ss           R and C  C        R        Median C  Median R  Paths within
=======================  =======  =======  =======  ========  ========  ==============
Placement, rule RC       0.0%     0.0%     5.8%     0.367     0.616     0 (46.2%)
Placement, fitted        3.6%     55.4%    7.4%     0.947     0.674     21 (25.3%)
Global route, rule RC    2.2%     9.7%     6.6%     0.735     0.665     8 (18.4%)
Global route, fitted     43.1%    69.5%    54.1%    1.011     1.087     68 (6.8%)
=======================  =======  =======  =======  ========  ========  ==============

The results at ff_n40C_1v95 are given in the following table.

=======================  =======  =======  =======  ========  ========  ==============
Estimate at ff           R and C  C        R        Median C  Median R  Paths within
=======================  =======  =======  =======  ========  ========  ==============
Placement, rule RC       0.0%     0.0%     28.1%    0.453     0.928     66 (33.3%)
Placement, fitted        3.7%     58.6%    7.3%     0.956     0.629     90 (15.3%)
Global route, rule RC    3.1%     5.8%     13.7%    0.708     0.724     70 (20.7%)
Global route, fitted     43.9%    74.0%    52.2%    1.012     1.091     94 (11.3%)
=======================  =======  =======  =======  ========  ========  ==============

The global-route estimate with the fitted RC comes closest, and it meets
neither target. Its C is centred and reaches 70 to 74% within 10%, against
the 79 to 87% that exact lengths would give. Its R reads 9% high in the
median and 15% high on nets under 200 um of wire, where the 6.9 um grid of
the guides and their via stacks weigh most. The placement estimate has no
cut resistance and reads R at 0.63 to 0.67 of extraction. On the
database saved straight after global route, whose nets predate antenna
repair and the ECO (2,002 names of the extraction unmatched), the
global-route estimate gives 31.7% and 32.4% of nets within both limits.

With the fitted RC, slack after the tree less its margin is -4.962 ns at
ss_100C_1v60 against -6.704 ns at sign-off, so 1.74 ns optimistic (it was
6.9 ns before the fit). At ff_n40C_1v95 it is +4.150 ns against +4.258 ns,
0.108 ns pessimistic, within the limit. The scale factors of 2.7 on C and
1.6 on R drawn from the first medians must not be applied on top of the
fitted RC, because the fit already covers the unit values that caused
most of that gap. Section 13.3 refits the margin after the tree on two
later runs.

13.3 Stage margin after the tree
--------------------------------

Slack after the tree is read on the tree stage's database with placement
estimates, the stage margin added to the setup uncertainty and
``scan_en`` held low, and compared with sign-off's extracted setup slack
at the same corner. The two runs that reached sign-off with the current
estimates gave the figures in the following table, both with a margin of
0.25 ns.

=========  =========  ================  ==============  =================
Run        Corner     After the tree,   Sign-off slack  Tree less
                      less 0.25 ns                      sign-off
=========  =========  ================  ==============  =================
route_10   ss         -0.691 ns         -0.300 ns       -0.391 ns
route_10   ff         4.172 ns          4.110 ns        +0.061 ns
route_12   ss         -0.718 ns         -0.464 ns       -0.254 ns
route_12   ff         4.186 ns          4.180 ns        +0.006 ns
=========  =========  ================  ==============  =================

A margin m moves every figure in the last column by 0.25 - m. The fast
corner needs m of at least 0.311 ns (route_10) to be never optimistic,
and the slow corner allows at most 0.359 ns (route_10) to stay within
0.5 ns of pessimism. The margin is set to 0.33 ns, the middle of that
range, which gives 0.019 to 0.074 ns of pessimism at ff and 0.334 to
0.471 ns at ss on these two runs. That holds only to first order, since
the tree stage repairs against the margin and its own slack then moves.
Run route_13, the first with 0.33 ns, read -0.735 ns after the tree
against sign-off's -0.613 ns at ss (0.121 ns pessimistic) and 4.109 ns
against 4.212 ns at ff (0.102 ns pessimistic), both within the bound
(signoff_06, ``make correlation``). The tree stage's repair against the
larger margin took the slow corner's pessimism below the first-order
range. Run route_14 has the same tree stage, and its ECO rounds pull the
registers at setup misses onto their input cones after the route, which
gained 0.454 ns at ss. Sign-off then read -0.159 ns against -0.735 ns
after the tree (0.575 ns pessimistic, over the bound) and 4.214 ns
against 4.109 ns at ff (0.105 ns pessimistic), in signoff_07. The margin
was not refitted to that run. Within the bound at ss it would need a
margin of at most 0.254 ns, and the fast corner of route_10 needed at
least 0.311 ns to be never optimistic, so no single margin holds both
runs while the pull's gain after the route varies from run to run.

Flow version 1.2 therefore pulls the registers at placement, before the
tree is built, so that the tree stage sees the gain. With the RTL of
review row T4, slack after the tree less 0.33 ns reads 0.020 ns at ss
(run place_05), against -0.735 ns in route_15. The first routed run with
the pull at placement, route_16, read 0.008 ns at ss at sign-off
(signoff_08) against the tree stage's 0.020 ns: 0.012 ns optimistic,
where the bound allows none, and 0.142 ns pessimistic at ff. A margin of
at least 0.342 ns would have held both corners of that run; the margin
stays at 0.33 ns until it is refitted over route_16 and the run after it,
and the miss stands in the correlation row of the pending list.

14 Size and outline
===================

The first synthesis of the complete RTL (the flow's Yosys script, mapped
for delay at the slow corner with the synthesis margin) gave the counts in
the following table for each accepted link count.

=====  ===========  ============================
LINKS  Cells        Standard-cell area, mm2
=====  ===========  ============================
8      45,920       0.465
9      49,909       --
10     55,658       --
=====  ===========  ============================

``LINKS`` is therefore 8. The count per unit at 8 links is given in the
following table, against the first estimate scaled to 8 links.

=====================  ======  ===========  ============
Unit                   Copies  Cells        Estimate
=====================  ======  ===========  ============
``link_front_end``     8       11,352       8,000
``bank_writer``        8       1,184        2,400
``bank_reader``        8       3,477        7,200
``read_control``       1       3,680        1,500
``hit_compactor``      1       16,411       10,000
``config_regs``        1       9,469        6,000
``apb_slave``          1       172          --
``cdc_handshake``      1       22           --
``bunch_counter``      1       69           150
Top level              1       76           --
Total                          45,920       35,250
=====================  ======  ===========  ============

The compactor and the registers are the largest departures. The
compactor holds 3,948 flip-flops, of which 2,048 are the word queue and
about 1,400 hold a crossing while it is ranked by link groups. The
registers held 3,572 flip-flops in this first synthesis, mostly the 48
pedestal words, and their 16-bit counters take about 4,000 cells. The
pedestal and threshold words have since moved to ``link_settings`` (section
2), which leaves ``config_regs`` with about 1,650 flip-flops and 5,615
cells, and eight copies of ``link_settings`` with 488 cells each. The
synthesis of commit 6b6c0d1 gave 46,554 cells in all. The written record
of section 5 adds 1,227 cells to each writer, and synthesis now gives
57,225 cells (run synth_02), so the planned size of the block is about
57,000 cells at 8 links.

15 Protocol models
==================

The link lock protocol and the bank write and read pipeline were checked
in two Murphi models before their RTL, as the Manatee-EVB protocol models
document describes (``make model``, outside CI). The models found that a
late link catching up leaves slots of that lap unwritten, which the
written record of section 5 covers, that an equality test on
``LOCK_LOSS`` can miss a lowered limit, and that the overwrite bound has
five crossings to spare. Each counterexample is a case in the testbench
plan of that document.

