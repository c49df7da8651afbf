Kariba-DSTT design review
=========================

The plan was reviewed against the requirements before any design work, and again after its
first fixes. Every finding below was shown with a concrete failing case, and each has been
fixed in the specification. The first nine (R1 to R9) are those of the Kariba-DSTT design
review of the architecture plan. S1 to S4 come from the second review, which worked cases
through the fixed plan. P1 and P2 come from the review of the power and area recovery of
release 1.1, which also worked through memory function with gated clocks, same-address reads and
writes on separate gates, enables from reset flops, test mode, chain ends and lengths after the
scan reorder, and the power arithmetic, and found them sound. E1 to E4 come from the review of
the functional ECO of release 1.2. D1 to D7 come from the review of the repairs of release 1.3
(the payload bank queue, the read data of an error response, the trailer judged modulo 2^64, the
24-bit release key and its clamp from 64-bit times), which also worked through the bank queues
against every word pattern that the top can send, reads of a queued line, a dropped frame's cell
reused, the resets, every response of the APB bridge, the trailer rule at I = T and at 2^63, the
step limits' arithmetic and leftovers of the 23-bit key, and found them sound. Bench runs are named as ``+test=NAME`` of the top testbench, and
``heap_unit`` is the heap's cycle-level unit test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With heap operations issued every cycle, a pop one cycle behind an insert reads a child
       pair before the insert has written it. Root 10 with children 20 and 30, insert 15 then pop,
       loses frame 15 and sends frame 20 twice.
     - high
     - One operation every two cycles, one level a cycle, operations two levels apart, and the
       write ahead forwarded into the read behind.
     - heap_unit, heap_order, heap_fill
   * - R2
     - With the scaled term ending at the internal pop cycle, a Sync queued behind a long frame
       at +100 ppm gets a field that varies by about 32,000 LSB with state no port shows.
     - high
     - Every term of the correction is taken from times that the ports and registers show.
       S2 replaced the formula again.
     - gptp, deviation
   * - R3
     - A 13.4 ms MAC pause with a 10 ms hold bound puts queued keys 17 ms apart, beyond half the
       key range, so new frames sort ahead of the overdue root and the port stalls for about
       20 ms.
     - high
     - Keys are clamped to lie between now and now + 10 ms at the top, and a root more than
       6.7 ms overdue is dropped and counted whether or not the MAC is ready.
     - late_stall
   * - R4
     - A toggle handshake in the APB bridge replays or loses an access when one side's reset is
       asserted alone, because the two toggles are left unequal.
     - high
     - A four-phase handshake in which each reset returns its own side to idle, with the core
       reset state synchronized into pclk and an error for accesses the core cannot take.
     - apb_reset, core_reset, both_resets
   * - R5
     - The band's pipeline delays the time bus, so every partition sees a root fall due several
       cycles late and the 6-cycle release bound is missed against the time at the top's pins.
     - high
     - The top advances the time it sends by the fixed latency, and the bound counts from the
       top's pins including one bank conflict.
     - release latency check in every run, workload, heap_order
   * - R6
     - Five hold buffers at a heap register file's input (130 to 170 ps at SS) push the
       one-cycle compare-and-swap path from about 790 ps to over 909 ps.
     - high
     - The path ends at pending-write flops that drive the register file's write pins a cycle
       later, with forwarding from the pending write, so hold buffers at those pins are off the
       path. Hold delay for the one compare-driven pin (``raddr_in[0]``) goes on the flops that
       feed its mux. The path is budgeted at SS.
     - placed and routed timing of the heap levels' paths, run record (Routed partition, section Heap compare paths)
   * - R7
     - With one source point a bump at 50 um, the top's drop read 2.7%, above a 2.0% share,
       while a partition's own drop was about 0.2%.
     - medium
     - The split is 0.5% in a partition and 2.5% at the top, with bumps at most 50 um apart on
       each rail, each given to sign-off as points along the M9 straps under its pad.
     - sign-off ir check at both levels
   * - R8
     - A rate deviation write with the old reference steps the domain's time (60 us for a change
       from 1e-7 to 2e-7 after 600 s), and more at each later update.
     - medium
     - A deviation write first folds the elapsed time at the old rate into the offset and
       captures a new reference.
     - deviation
   * - R9
     - A frame dropped at its trailer has already been broadcast, so a partition either queues
       it with a bad key or merges it with the next frame.
     - medium
     - The last word carries ``ing_drop``, and the partition returns the frame's cells and
       counts it like its own drops.
     - errors
   * - S1
     - A heap that refills a popped root from its last slot, or steers inserts by its entry
       count, loses entries once pops have left holes in the tree, because an insert can then
       be steered onto an occupied slot.
     - high
     - Every node keeps its subtree entry count in flops. Inserts follow the counts to a free
       slot, pops pull the smaller child up until the hole reaches a leaf of the occupied tree,
       and a replace sifts the new entry down.
     - heap_unit, heap_order, heap_fill
   * - S2
     - Scaling only the release time minus the ingress time leaves the wait between release and
       egress unscaled, and forming it from the 23-bit key wraps after 33.5 ms.
     - high
     - The whole residence, from the 64-bit ingress time to the egress time two cycles before
       the first word, is scaled, with the stated error of two cycles at the deviation.
     - gptp, deviation
   * - S3
     - A core reset in mid-frame joins the cut frame to the next one at a MAC that was not reset,
       and the ingress continues a modem frame that the reset cut.
     - high
     - The modem's stream output and every MAC's stream input must be reset with ``rst_n``, and
       after reset the ingress takes the first word it accepts as a frame start.
     - core_reset, both_resets, each with the reset in mid-frame on the modem and MAC sides
   * - S4
     - Advancing the partition time by six times the last measured difference multiplies a step
       of the 5G time by six.
     - medium
     - The advance is TIME_LATENCY x TIME_STEP, with TIME_STEP the nominal step register.
     - time_step, which steps ``t5g_time`` with frames queued
   * - P1
     - A memory clock gate of the wrapper's size (``ICGx1``) drives a 25 fF macro clock pin and
       its wire with a 246 ps rise at TT and about 390 ps at SS, over the 60 ps clock pin slew
       and the memory view's 227 ps transition limit, where release 1.0's ``BUFx12f`` gave 25 and
       35 ps.
     - high
     - After the tree is built, each memory gate becomes an ``ICGx8DC`` placed at its macro pin.
     - sign-off electrical and clocks checks at SS, TT and FF, and the slew at every memory gate
       output and macro clock pin in ``release_2``
   * - P2
     - Fed from the leaf's input like the release 1.0 buffer, an ``ICGx1`` clocks the macro
       about 175 ps later at SS with derate. The compare-and-swap from the register file's read
       clock loses all of it, and at FF every memory input's hold moves about 65 ps, so about
       1,100 input nets need three or four more hold buffers each.
     - high
     - The strong gate adds no more delay than the release 1.0 buffer did (37.9 to 40.8 ps at
       SS, against 35.1 to 52.8 ps), and its enable is timed against the clock at the gate.
       The clock tree scripts take the gates off the net before the tree and hang them on it
       after. Each gate is then fed from a tree point chosen once for all gates, through a
       buffer of its own at that point and a chain of delay cells fitted to the pin's 1.0
       arrival at SS and FF, and a check of the routed partition fails where any memory clock
       pin is not behind its own gate on the ungated tree. Every macro clock pin lies within
       5.0 ps of its 1.0 arrival at SS and 4.5 ps at FF.
     - macro clock pin arrivals at SS and FF, 1.0 against 1.1, the heap compare paths from the
       register files at SS after routing, hold buffers at the memory pins, sign-off slack and
       flat timing (``port_clock_1``, ``release_4``)
   * - E1
     - Written into the base partition's final folder, the ECO's LEF and Liberty make the next
       top build drop every top stage and rebuild from the floorplan, so the top's frozen
       netlist, placement and clock tree fail. Written elsewhere, the top GDS, flat timing, the
       top scan test and the hand-off all still take the release 1.1 partition.
     - high
     - The ECO writes only under ``build/eco/``. A merge-only step streams the unchanged top DEF
       with the ECO partition's GDS, and the ECO configurations, flat timing, the top scan test
       and the release 1.2 hand-off read those folders. ``make release`` still builds 1.1.
     - ``make check-base-eco`` on the base DEFs, the top ECO sign-off's frozen check, the release
       1.2 manifest, and the patched bench (``eco_port_1``, ``release_5``)
   * - E2
     - The ASAP7 scan flop has only QN, so each added flop inverts, and nine flops cannot give
       every chain an even count. The top's chain grows by six times the partition's count,
       which the integration notes and the top's shift test would not see.
     - medium
     - The nine flops go into one chain with one inverter on the link back into it, and the
       new lengths at both levels are in the integration notes.
     - scan shift and capture through every chain at both levels on the ECO netlists
       (``make checks-eco``)
   * - E3
     - The router also moves neighbours and clock trunks. Moved clock wires shift the memory
       clock arrivals that release 1.1 fitted within 5 ps and the hold of about 1,100 memory
       input nets, which a repair of the new nets alone never sees. Size goals taken from the
       synthesized difference fail on the old cones' repair and hold cells.
     - medium
     - Every clock net's wiring is held as special wires during the ECO route, every end is
       timed again at SS and FF after routing, the 24 macro clock arrivals are reported
       against 1.1, and the size goals come from a trial ECO route.
     - sign-off slack at both levels, flat timing in six contexts, and the ECO record's tables
       of macro clock arrivals and of cells and nets (``eco_port_1``)
   * - E4
     - On a release 1.1 port, word 0x0A is reserved and reads 0, which is also a legal
       FREE_CELLS_MIN value, so a driver for both releases misreads an old port.
     - medium
     - PORT_STATUS bit 4 reads 1 where FREE_CELLS_MIN exists. The locked bench masks
       PORT_STATUS to bits 3:0 and still passes on the frozen RTL.
     - the patched bench's check of PORT_STATUS on every port (``registers``)
   * - D1
     - The interface and the specification still gave the 23-bit key, the clamp from a 23-bit
       lead, the unsigned trailer compare and the heap word with its mark bits, so a bench
       written from them expects a frame 20 ms late to be held 10 ms and a frame 1 us old
       across the wrap to be dropped.
     - medium
     - Both documents give the 24-bit key, the clamp from the signed 46-bit lead, the trailer
       rule modulo 2^64, the stale rule modulo 2^24, the step limits and the new heap word.
     - the bench checks of very late frames, of the wrap and of steps, written from the
       interface (``late_stall``, ``time_step``, ``heap_order``)
   * - D2
     - The adder reads the time a few cycles after the trailer check, so a frame whose I lies
       within those cycles of 2^63 time units (about 39 hours) before T passes the trailer check
       and then reads as ahead, and is held 10 ms.
     - low
     - None. The interface's clamp table gives the lead as a signed 46-bit number, which says
       what such a frame gets.
     - not covered by a test
   * - D3
     - The unknown-value checks that replace the heap's write marks cannot fire in a two-state
       simulator, which starts the register files at 0, where a mark bit would still have read 0.
     - low
     - The verification plan states that they hold in four-state simulation only.
     - ``heap_unit`` and every bench run in the four-state simulator
   * - D4
     - After a step of the 5G time that makes lower-class roots stale, a root made due in a
       higher class waits for one release pick, two cycles, for each stale root dropped ahead
       of it, beyond the 12 cycles that the interface gave.
     - low
     - The interface's rule after a step allows two cycles for each stale root dropped ahead.
     - not simulated (found by reading the release logic)
   * - D5
     - At first no committed run reached bank 0's second slot, the 24-bit key or the new clamp.
       A bench with bank 0 one deep or with a 23-bit key still passed.
     - low
     - The bench checks of the five defects went in, each seen to fail on the design before
       its repair.
     - ``errors``, ``late_stall``, ``time_step``, ``heap_order``, ``apb_reset``, ``heap_unit``
   * - D6
     - Bank 0's two-line queue relies on the top never sending a port a word in the cycle after
       a one-word frame, which the partition ports did not state. Two one-word frames back to back
       at the partition overflow it.
     - low
     - The interface's partition ports state the rule, and the queue's assertion checks it.
     - the queue assertion in every bench run (``errors`` fills the second slot)
   * - D7
     - ``make test`` counted a run as passed when its log held a BENCH PASS line, so a heap unit
       test whose assertions failed was counted as passed while make failed.
     - low
     - Each run writes its own verdict beside its log, and the summary counts those.
     - a copy with a deliberate failure in the heap unit test (1 passed, 1 failed)
