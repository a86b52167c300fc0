..
   -------------------------------------------------------------------------
   design_review.rst  Review findings against the plan and their cover
   -------------------------------------------------------------------------

==================================
Manatee-EVB design review record
==================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it, in three areas: ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). A second reading of the plan added
the cases marked S. A review of the change that moved each link's
pedestal and threshold words into ``link_settings`` and fenced global
placement by band added the cases marked C. Its cases on threshold words
that two links share, on resets of either domain during an access and on
the register read path across the die showed no fault. The first sign-off
run on the routed layout (signoff_01) added the cases T1 and T2, and the
routed run route_07 added T3 and the sign-off run signoff_07 added T4,
all from setup at ss_100C_1v60. Four faults seen at the ports of the
laid-out block added the cases R1 to R4, and a reading of their repair
against the specification, made apart from the repair, added R5. A fault
of R5's repair seen at the ports added R6. Each row below gives the failing case, its
severity, the fix now in the specification or the reason for none, and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument. A row whose cover has not passed yet is marked open.

2 Findings
==========

The findings and their cover are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1, L1, B1
     - Port 1 reads at line rate, so a lag built by a burst is never given
       back. After as many isolated 5-hit crossings as the lag limit,
       every dense crossing is truncated until reset. At the limit with
       ``out_ready`` low, crossings were lost with no flag.
     - Serious
     - Output queue of 32 hit words after the crossbar. The read pauses
       only when the queue cannot hold a whole crossing, truncation only
       at the lag limit, a crossing with no room counted in the next
       header, highest lag in ``STATUS``. Slot map and skip (S1) give the
       slack back.
     - ``+test=bursts``, passing
   * - O2
     - Padding each crossing's last word costs 2.36 words per crossing at
       a mean of 4 hits, against 2.
     - Serious
     - Hits packed continuously across crossings, header code in bits
       63:58, padding only when the output would idle (1.98 words per
       crossing).
     - ``+test=workload``, ``+test=alternate``, passing
   * - O3, L4
     - 3564 = 13 x 256 + 236, so a slot near the orbit wrap is rewritten
       after 236 crossings, and a 2-bit lap tag from bits 9:8 repeats for
       slots 236 to 255 across the wrap.
     - Serious
     - L + lag limit - least delay <= 228 (232 before the return of row
       R2 allowed reads at up to the lag limit plus 4), enforced by
       ``config_regs``;
       lap tag = bits 9:8 + 2 x orbit parity, modulo 4; late frames only
       inside the write window, otherwise written bad at the expected
       slot.
     - ``+test=wrap`` and the bank pipeline model, passing
   * - O4, L2
     - Slots never written since reset or enable passed the checks, and
       reads began before the count was aligned.
     - Serious
     - No bank access before the first ``bc0``; every crossing without a
       good frame written with its flag; each link stale until warm
       (256 crossings); disabled links masked.
     - ``+test=idle``, passing. Gate simulation in run signoff_01 of nine
       bench runs, ``+test=idle`` among them, on the synthesized and final
       netlists from three random starts and from all ones, passing (18 of
       18 items)
   * - O5
     - A 9-hit crossing followed by a 1-hit one put the second header 7
       cycles after its read.
     - Moderate
     - Headers leave at a fixed 5 cycles after the first read, ahead of
       queued hit words, from a header queue of 4.
     - ``+test=dense``, passing
   * - L3
     - After ``presetn`` alone the core saw a request that nobody issued.
       After ``rst_n`` alone a write answered with ``pslverr`` was still
       performed.
     - Serious
     - Each side's handshake cleared by the other side's reset through a
       synchronizer, and ``pslverr`` to any access while either side is in
       reset or not yet ready (merged with S2).
     - ``+test=resets``, ``+test=reset_edges``, passing
   * - L5
     - A latency change between the halves of a crossing joined two
       bunches under one header.
     - Moderate
     - Latency and delay writes refused while the event builder or the
       link is enabled, out-of-range values refused.
     - ``+test=config``, passing
   * - B2
     - The ``cells`` limit of 80,000 is twice the planned 40,000.
     - None
     - No change. The limit is a ceiling at twice the planned size, and
       ``LINKS`` is set against 40,000 from the first synthesis.
     - First synthesis count in the run table
   * - B3
     - Sign-off adds ``power.macro_mw`` to the SRAM's own Liberty power,
       so 5 mW added made 9.45 mW per SRAM.
     - Moderate
     - The limits add 0.56 mW, so each SRAM counts 5 mW.
     - Sign-off run signoff_01, power check passing at 131.7 mW, of which
       the eight SRAMs take 40.2 mW (about 5 mW each)
   * - B4
     - A skew budget of 0.6 ns can fail sign-off's window of 0.5 ns around
       the mean arrival at port registers.
     - Moderate
     - Port registers within 0.4 ns of the mean at every corner, on
       balanced taps.
     - Clock report after the tree, run cts_02, passing on placement
       estimates (0.134 ns slow, 0.066 ns fast). Extracted in signoff_01,
       0.578 ns at ss_100C_1v60 with 2 of 475 port registers over, and
       0.332 ns at tt_025C_1v80 and 0.217 ns at ff_n40C_1v95. The tree of
       cts_03 was dropped (run cts_03). With a clock gate clone for every
       group of a gate's registers (run cts_11), signoff_06 and
       signoff_07 read 0.365 ns at ss_100C_1v60, 0.198 ns at
       tt_025C_1v80 and 0.120 ns at ff_n40C_1v95 with no register over,
       and the project's clock check 0.383 ns at ss against the plan's
       0.4 ns
   * - B5
     - The stage budget left out skew and clock derate.
     - Moderate
     - 9.8 ns per stage at ss_100C_1v60, crossbar and pedestal stage sized
       against it.
     - Placed timing at ss_100C_1v60 with the 0.6 ns margin, run
       ``place_02`` (WNS -0.021 ns). Judged in signoff_01 at -6.704 ns of
       extracted setup slack at ss_100C_1v60, where slack after the tree
       less its margin read 6.914 ns more optimistic. With the fitted
       layer RC and the refitted margin of 0.33 ns (plan, section 13.3),
       signoff_06 read -0.613 ns against -0.735 ns after the tree, 0.121
       ns pessimistic. The ECO's register pull then took sign-off to
       -0.159 ns in signoff_07 with the tree stage unchanged, so slack
       after the tree is 0.575 ns pessimistic there, over the bound of
       0.5 ns, because the pull acts only after the route (open)
   * - S1
     - Lag limit 150, latency 40, least delay 10. Each pause adds to the
       lag, which cannot shrink while running, so ten spells of low
       ``out_ready`` or the ordinary overflow of the queue at a mean of 4
       spend the slack within seconds. Every later burst beyond the queue
       is then truncated.
     - Serious
     - Slot map in ``read_control``: a writer marks a slot when it writes
       a good frame with a charge above the link's skip floor, and while
       the lag is above 0 an unmarked slot is skipped and the lag falls
       by 1.
     - ``+test=bursts`` (recovery to lag 0) and the bank pipeline model, passing
   * - S2
     - ``presetn`` alone clears the APB side's request toggle and, through
       an asynchronous clear, two core flip-flops at slightly different
       times, whose XOR signals a request to the running core.
       ``rst_n`` alone changes ``pready`` in mid-cycle.
     - Serious
     - The other side's reset acts only as a synchronous clear and mask
       after a two-stage synchronizer, and the toggles cross in three
       stages, so the mask is in place first. ``pready`` and ``pslverr``
       change only on ``pclk`` edges. Minimum reset length 160 ns.
     - ``+test=resets``, ``+test=reset_edges``, passing
   * - S3
     - Headers of crossings A and B have left, their 12 hits are queued,
       and ``rst_n`` clears the queue. The receiver takes the next
       crossing's hits as A's.
     - Serious
     - Restart bit in the first header after a core reset or an enable.
       Disabling drains the queue, and the hit count covers only hits
       actually sent.
     - ``+test=resets``, passing
   * - S4
     - Half 0's hits are registered before the bad flag in half 1 is
       read, so a CRC-bad frame sent half 0's charges as good, and the
       plan did not say whether flagged slots send hits.
     - Serious
     - Stale, bad and dropped slots give no hits. Half 0's hits are
       masked by the status bits of both words on the way to the
       compactor input.
     - ``+test=errors``, passing
   * - S5
     - The pause reserve of 16 words covers the crossing being decided,
       but the two crossings read before it are not counted yet either.
       A train of crossings above 21 hits each can therefore truncate
       below the lag limit.
     - Moderate
     - A crossing read below the lag limit that does not fit is
       cancelled with the crossings behind it and read again at a higher
       lag (row R2), so the reserve no longer bounds truncation. A full
       reserve would have needed 1,344 more flip-flops.
     - As row R2
   * - S6
     - A late link that catches up leaves slots of that lap unwritten,
       and a slot missed four laps running returned an old frame as good
       (found by the bank pipeline model).
     - Serious
     - Each link keeps a record of the slots written in the lap, so
       exactly the slots left unwritten read stale (row R1). Every bc0
       error restarts the link's warm count, so the link reads stale for
       256 crossings.
     - Bank pipeline model; ``+test=wrap``, ``+test=errors``,
       ``+test=late_gap``, passing
   * - C1
     - Sections 6.4 and 14 still place the pedestal and threshold words in
       ``config_regs``. Section 6.4 feeds each reader's 240 bits from there
       as static wires, the layout that gave 646 overflow in route_01, and
       section 14 counts the 48 pedestal words among the registers' 3,572
       flip-flops, which now hold about 1,650 (3,572 less 1,920).
     - Minor
     - Section 6.4 to name the reader's own ``link_settings``, and section
       14 to count ``link_settings`` (eight copies of 240 flip-flops)
       apart from the registers.
     - Plan sections 6.4 and 14 changed
   * - C2
     - The compactor's fence lies in the 0.6 mm east strip beside the
       middle row, about 0.6 by 0.42 mm (0.25 mm2). The placer takes the
       core's blocked gaps (0.15 mm2 in run place_03) from every fence,
       which leaves 0.1 mm2. The compactor's 3,948 scan flip-flops alone
       take 0.104 mm2 before its 12,463 other cells, so global placement
       reads the fence as full.
     - Minor
     - The plan to size the fence from the compactor's cell area at the
       fence density and centre it on the middle row, so that it reaches
       into the east ends of channels A and B. At 0.35, as in run
       place_03f, this gave about 0.57 mm by 0.9 mm. At the 0.25 now set,
       it gives 0.574 mm by 1.298 mm, which reaches past both channels.
     - Global placement of run place_03f with the fence sized so, passing;
       plan section 11 changed
   * - C3
     - Section 11 draws writers 3 to 7 in channel B, but says that they are
       left free and settle at the east end of the middle row. There, the
       write buses of banks 3 to 7, about 47 wires each, run up to 2 mm
       west along channel B, and the plan gives channel B no width or wire
       count for them.
     - Minor
     - One placement for writers 3 to 7 in the text and the drawing, with
       the channel B wiring that follows from it.
     - Plan section 11 changed to the placement of run place_03f; global
       routing of it has no overflow (route_02)
   * - T1
     - signoff_01, setup at ss_100C_1v60. A read of a pedestal or
       threshold word ran from the ``pclk`` address register through the
       read multiplexer of every link, spread across the die, and the OR in
       ``config_regs`` to ``access_rdata``. It arrived at 18.76 ns against
       the crossing bound of one core period (slack -6.69 ns). The same
       address reached the counter clears across the crossing (-2.60 ns).
     - Serious
     - ``cdc_handshake`` registers the address, write data and direction
       in the core domain on the synchronized request. One core cycle
       later a write is made, the error decided and each link registers
       its read word, and ``config_regs`` registers the OR of the links
       and toggles the acknowledge one cycle after that. Only the held
       request fields and the result registers cross. An access takes two
       more core cycles, and ``pready`` still rises in the sixth cycle of
       the access phase at 25 MHz, the eighth where both synchronizers
       resolve late, which meets the limit of 8 with no cycle to spare.
       A write met by a core reset between the write and the acknowledge
       is answered with ``pslverr`` and cleared by the reset (interface
       section 7.2).
     - ``+test=config``, ``+test=resets`` and the other bench runs,
       coverage and mutants, passing. On the resynthesized netlist at
       floorplan, equivalence passes and the crossing search finds no
       crossing beyond the listed ones. Routed: no setup path from
       ``u_cdc_handshake`` or into ``access_rdata`` missed at ss_100C_1v60
       in signoff_06, and the crossing search passes there and in
       signoff_07. In signoff_07 one ``clk`` path from
       ``u_cdc_handshake/access_address[2]`` to the register file's
       ``word_count[28]`` misses by 0.077 ns through two repeaters on
       long wires; no path into ``access_rdata`` misses (open)
   * - T2
     - signoff_01, setup at ss_100C_1v60. In ``read_control`` the phase-0
       cycle formed b + 1 - L from the bunch count and wrapped it into the
       orbit before ``base_bunch``, 16 ns of logic and wire from
       ``u_bunch_counter/bunch`` (slack -6.70 ns).
     - Serious
     - The difference is formed one cycle earlier, from the count b - 1 of
       the phase-1 cycle plus 2 - L, and the phase-0 cycle only wraps it.
       Bunch 0, which can follow a ``bc0`` in any cycle, takes 1 - L from a
       register of its own. The ports are cycle-identical, and
       ``LATENCY`` is read one cycle earlier, which no output can show
       because it is written only while the event builder is disabled.
     - Bench passing in every run, coverage and mutants passing. A
       side-by-side Verilator simulation of the frozen and the changed
       ``read_control`` on the same random inputs (``bc0`` in any phase,
       latency written only while disabled, lag changes, core resets)
       compared every output port for 5.6 million cycles over 8 seeds with
       no mismatch, and showed 3,499 mismatching cycles when the latency
       was written while enabled. That simulation was a review run and is
       not part of the repository. The select of bunch 0 still starts at
       ``u_bunch_counter/bunch``, so routed timing may need the counter
       placed with ``read_control``. Routed: no setup path from
       ``u_bunch_counter`` into ``read_control`` misses at ss_100C_1v60 in
       signoff_06 or signoff_07
   * - T3
     - route_07, setup at ss_100C_1v60 on the flow's extraction. The read
       multiplexer from ``u_cdc_handshake/access_address`` to
       ``u_config_regs/access_rdata`` was timed in one core period and
       missed it by 2.159 ns at ``access_rdata[0]``, through about 12.9 ns
       of fan-out buffers and multiplexers.
     - Serious
     - The address is loaded on ``request_strobe`` at an edge E,
       ``answer_valid`` follows at E + 1 and ``access_rdata`` loads at
       E + 2, and the next request waits for the acknowledge to return
       through the ``pclk`` side. The functional constraints give the
       paths from the address registers to ``access_rdata`` a setup
       multicycle of 2 and keep hold at the launch edge. Register
       contents and the links' read words into ``access_rdata`` stay
       single-cycle.
     - The assertion ``read_address_held_check`` in ``config_regs`` (the
       address loaded with ``access_valid`` and unchanged to every
       ``answer_valid``) holds in all twelve bench runs, and failed all
       twelve on an RTL copy that reloads the address with
       ``access_valid``. Sign-off's timing of route_07's route-stage
       database with the exception (an ``--only`` run) reads -1.139 ns,
       now at the pedestal stage of link 6, against -2.159 ns without it.
       Layouts have been built with the exception since route_08; in
       signoff_06 and signoff_07 the exception matches its paths, they
       meet setup at ss_100C_1v60, and sign-off's exceptions check
       passes
   * - T4
     - signoff_07, setup at ss_100C_1v60. A write's clear of an RC
       counter was decoded from ``u_cdc_handshake/access_address`` and
       selected zero ahead of the saturating step, so the decode ran
       through the 32-bit carry chain of ``word_count``. The path missed by
       0.077 ns at ``word_count[28]``, with 1.9 ns of repeaters on long
       wires ahead of 8.1 ns of decode and carry logic.
     - Minor
     - The step is formed from the count alone and the clear selects the
       result after it: zero, or one where an event comes in the same
       cycle (interface section 6.3). Every counter of the register file
       uses the same two functions. The registers and ports are
       cycle-identical. In four-state simulation an unknown event without
       a clear now gives unknown count bits where the old form held the
       count.
     - The change was read against interface sections 6.1 and 6.3. Both
       forms give the same count for every clear, event and count (held,
       counting, reaching and at saturation), and an Icarus comparison of
       the old and new functions over every 16-bit count and 200,000
       random 32-bit counts found no mismatch (a review run, not part of
       the repository). Bench (twelve runs), coverage and mutants passing
       on the changed RTL. The run ``saturate`` now also drives every link's
       ``LOCK_LOST`` past 65,535 on orbits cut short by a stray ``bc0``,
       since the new form drew a mutant (link 6's ``LOCK_LOST`` wrapping)
       that no run caught. That mutant, planted by hand, fails
       ``saturate`` at ``LINK_ERR2[6]`` (0x201 against 0xFFFF) and passes
       the other eleven runs. A Yosys equivalence proof of the old and the
       new ``config_regs`` (``equiv_make``, ``equiv_simple``,
       ``equiv_induct``) proved all 3,874 equivalence cells, and left two
       unproven on a copy whose clear gives zero with an event; that proof
       was a review run and is not part of the repository. On the
       resynthesized netlist at floorplan, the ``rtl``, ``equiv`` and
       ``crossings`` checks pass, with 46,849 cells against 46,763. At
       placement the paths from ``access_address`` into the counters have
       3.3 to 4.1 ns to spare, against -0.055 to 0.228 ns before. Routed,
       in run route_16 and its sign-off run signoff_08, setup is met at
       every corner (0.008 ns at ss, at a link reader's ``hit_valid``, not
       on these paths), and bench, gate simulation, ``rtl``, ``equiv``,
       ``crossings`` and the mutant bars pass
   * - R1
     - A link late for two crossings and then on time again wrote slots
       54, 55, 55, 56 and 58 (bunch X+1-D never sent). The write to 58
       was less late than the one before, which cleared the link's warm
       count, so slots 37 to 56, the two late frames among them, and the
       next 256 crossings read stale: no header carried the link's hits
       for about 276 crossings.
     - Serious
     - Each link keeps one written bit per slot. The half-0 write of each
       crossing clears the bit of its expected slot and sets the bit of
       the slot written, and a slot reads stale when its bit is 0
       (interface sections 3.3 and 5.2). The warm count is cleared only
       at an enable, at count start and at a bc0 error.
     - ``+test=late_gap`` fails on the RTL before the repair (63
       crossings with hits gave no header, 254 bunches of the link lost)
       and passes after it, where only the unwritten bunch lacks a
       header. The bank pipeline model checks that no unwritten slot, old
       lap or power-up content is read as good and that a warm link reads
       a slot written for its bunch as written (2,854,490 states at commit
       bef814a), and its variants without the expected-slot clear, without
       the set or without the disable clear fail
   * - R2
     - After a spell of back-pressure at lag 27, with ``LAG_LIMIT`` 57,
       crossings of 16, 21, 21 and 21 hits read at consecutive boundaries
       truncated bunch 31 to 20 hits, 30 below the limit. The pause is
       registered while half 1 of a crossing three boundaries back is not
       counted yet, and a 64-hit reserve cannot cover three unseen
       crossings of up to 48 hits.
     - Serious
     - A crossing read below the lag limit that does not fit, or finds no
       free header entry, is cancelled with the crossings read behind it,
       and the read returns to it at its lag plus 5 (interface section
       5.4, plan section 7.2). Reads can then reach ``LAG_LIMIT`` + 4, so
       the configuration bound is L + ``LAG_LIMIT`` - D_k <= 228.
     - ``+test=burst_reserve`` fails before the repair (bunch 31
       truncated at lag 27) and passes after it (no truncation, bunch 31
       cancelled and read again at lag 36, ``OUT_LOSS`` 0). Random runs of
       the repair with up to 238 cancels each, on a full header queue and
       at ``LAG_LIMIT`` - 1, showed no truncation below the limit and no
       lost or repeated crossing (a review run, not part of the
       repository)
   * - R3
     - With ``LOCK_LOSS`` 1, a stray start word in phase 0 of X+1 after
       crossing X completed no frame counted ``FRAME_ERR`` 2, one of them
       while the link was already unlocked.
     - Minor
     - A framing error is judged with the lock state that includes a lock
       result still pending in that cycle, at lock loss and at lock gain.
     - ``+test=frame_error`` fails before the repair (``LINK_ERR0[0]``
       0x00020000 against 0x00010000) and passes after it
   * - R4
     - ``STATUS`` read back to back while the lag grew showed the lag one
       above the highest lag in 3 of 12 reads.
     - Minor
     - The highest lag steps with the lag.
     - ``+test=status_lag`` fails before the repair (8 of 51 reads) and
       passes after it (0 of 51)
   * - R5
     - In the repair of R2, an event-builder disable at any read decision
       between a cancelled read and its return dropped the return. The
       compactor's epoch had toggled and read control's had not, so every
       crossing read after the next enable was taken as empty until a core
       reset, and the cancelled crossings were lost with no count.
     - Serious
     - A crossing read before a disable and cancelled after it still
       returns, and reading goes on until the last crossing read before
       the disable has been read again (interface section 6.1).
     - ``+test=disable_cancel`` (run after ``resets``) clears EB_EN 1 to
       10 boundaries after a cancelled read, each offset twice, and fails
       on the RTL before the repair (a header after the enable counting
       no lost crossing for a crossing read before the disable, and at
       offset 3 no header at all after the enable). It passes after the
       repair. A first form of the repair let an enable during the owed
       re-reads start reading before the compactor was empty. Random runs
       with EB_EN cleared and set every 500 crossings under back-pressure
       (review runs, not part of the repository) found 45 stuck states
       and 150,026 uncounted lost crossings in 240 runs before the
       repair. At commit 7ecbcfe, 310 such runs found no stuck state, no
       uncounted loss and no early start over 69,973 enables, and left
       two minor cases: the highest lag in ``STATUS`` kept an owed read's
       lag after the enable, and a return after a ``bc0`` error still owed
       reads of the new count. The final form takes both out; the review
       runs were not repeated on it. Bench, coverage and mutants passing
       on the final form
   * - R6
     - In the repair of R5, the owed reads after a disable took the read
       bunch and the lag limit from the live registers. A ``LATENCY``
       write of 20 to 26 while they waited sent headers 3184 and 3185,
       then 3180 to 3183 again, and never 3186 or 3187, whose loss the
       next run counted. A ``LAG_LIMIT`` write changed the owed reads'
       pause and truncation in the same way. A reading of the first form
       of the repair found that the write windows still took the live
       ``LATENCY``, so a raise during the owed reads let a late frame be
       written after its bunch was read.
     - Serious
     - Read control keeps copies of ``LATENCY`` and ``LAG_LIMIT`` that
       follow the registers only while no read can come. The read bunch,
       the pause, the compactor's truncation and the front ends' write
       windows use them, and an enable starts reading only once the
       copies are current, seven boundaries after the last read
       (interface sections 3.3 and 6.1).
     - ``+test=disable_latency`` (chained after ``disable_cancel``)
       fails on the RTL before the repair (headers out of crossing order,
       a crossing truncated at lag 40 below the limit 120) and passes
       after it. Its round with an enable during the owed reads passes on
       the first form of the repair too, since at the ports the
       compactor did not empty before that form's copies were current.
       ``+test=late_window`` (chained after ``late_gap``) raises
       ``LATENCY`` from 20 to 80 during the owed reads and sends the
       cancelled bunch's frame again, late by 40. It fails on the first
       form (6 errors, the owed read carries the late frame's hits) and
       passes on the final form. A raise to 26 cannot show the fault at
       the ports, since the late frame can follow only the write, 15 or
       more crossings after the disable. The bank pipeline model passes
       with the held windows, and its 22 bad variants fail. Coverage, mutants and
       equivalence on the final form are listed in the README
