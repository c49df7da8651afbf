Kariba-DSTT verification plan
=============================

Kariba-DSTT is verified from its specification. An untimed reference model in SystemVerilog
predicts every frame, its port, its release time and its correction field from what is seen at
the pins and registers. A self-checking top-level testbench, written by a different author than
the RTL's, drives the modem stream, the 5G time bus, the six MAC ports and the APB, and compares
everything with the model. The partition is tested where it stands, inside the top. The heap has
a cycle-level unit test of its own, and the project's scripts cover scan shift, the four-state
reset and the targets that sign-off does not measure.

Top testbench
-------------

Every run is selected with ``+test=NAME`` and has a seed of its own. ``make test-bench`` runs
all twelve, which took 41 s in the simulator with two threads on a loaded machine (2.1 to 4.4 s
each). In every run the bench checks each frame's bytes and port, that no frame is lost,
duplicated or merged, each release against the due rule and the 6-cycle release bound measured
from the time at the top's pins, every counter against the model, that every APB error response
carries ``apb_prdata`` = 0, and that no cell leaks (FREE_CELLS back at 256 when the port is idle
and its heaps are empty). When a frame ends on a port while another frame of that port has been
due for at least the release bound, a frame must be on the port in the very next cycle, as the
due rule asks of frames due when the one before them ends. Ports with a stale candidate are left
out of this check, because stale drops share the release with sent frames. A run stops at its
30th error.

============  ==================================================================================
Run           What it covers
============  ==================================================================================
workload      Sustained one-word-per-cycle bursts on the modem stream to all six ports and all classes, every MAC at 2.5 Gb/s line rate or more. Prints ``FIGURE port_min_mbps`` (at least 2500) and ``FIGURE ingress_burst_pct`` (100), and gives the activity for power.
gptp          PTP event and general messages, tagged and untagged, in every domain at non-zero deviations, with the MAC stalled so that frames wait. Every correction field is compared exactly with the formula of the interface description.
heap_order    Back-to-back inserts and pops on one class with keys out of order and equal, two classes due in one cycle, and pops that leave holes in the heap. Then class 2 frames to port 4 that fall due 500 ns after they arrive keep its heap about 50 deep while they leave, so that inserts meet pops as replaces whose new key lies behind every queued one. Last, the 5G time steps 12 ms forward over 150 frames queued on port 2 class 0, which makes half of them stale, while 60 new frames arrive for that heap, and a 9 ms step then makes the rest due. Checks release order and the latency bound, and after the 12 ms step that the due frames leave in key order and back to back within the bound after a step (see time_step), with DROP_STALE and HEAP_COUNT exact.
heap_fill     One heap of each port filled behind a stalled MAC, to 240 entries on ports 0, 1, 3 and 5 and to 120 and 150 on ports 2 and 4, with keys spread over the fill so that they arrive out of order, then drained. A second fill takes the other two heaps of ports 0 and 5 to 100 and 156 entries, which is every cell of both ports after the first drain returned the cells out of order (FREE_CELLS reads 0), refills the class 1 heap of port 4 and puts 30 frames in two heaps of ports 1 to 3, while the MACs of ports 1 to 4 take part of the traffic. Checks the release order of every frame, that none is lost or sent twice, and the cells afterwards. On a fresh port 3 it first ends a sent frame among the stale drops of a time step, once with the next free cell and once with the frame's own last cell at the same place in the free list, and the fill then allocates every cell.
late_stall    A long MAC stall, frames arriving past their release time, and hold bounds above 10 ms, among them 16,777,215 ns with I at T and the 5G time stepped back 10 to 40 ns before the clamp takes it. Then frames 18, 24, 30 and 40 ms late with hold 0 on an idle port. Checks the key clamp, that the frames held 16,777,215 ns wait for the 10.2 ms step, stale drops after 6.7 ms on ports 0 and 1 (port 0 with frames of mixed lengths), that the port resumes in order, with FREE_CELLS back at 256, and that each very late frame leaves within 70 cycles of its last word.
core_reset    rst_n alone at its minimum length of 32 cycles in mid-traffic, with frames cut on the modem side and on the MAC side, and in each cycle of an APB transfer. Checks s_axis_tready and mac<n>_tvalid against their bounds, that every state is cleared, that no frame is merged, and an access in the first cycle after the reset ends.
apb_reset     presetn alone at its minimum length of 8 cycles in each cycle of an APB transfer while traffic flows. Then rst_n is asserted 0 to 7 pclk edges after the setup phase of a TIME_STEP read of 0x00012345, and a read is made during the core reset. Checks that the core keeps its state, that no access is replayed or lost, and an access in the first cycle after the reset ends. The cut read must fail with ``apb_pslverr`` when rst_n comes within 2 edges, and otherwise fail or read 0x00012345. The read during the core reset must fail.
both_resets   Both resets at their minimum lengths together, with overlapping and offset edges, from a random start state. An access raised during ``presetn`` while the core is in reset must keep ``apb_pready`` low for 2 pclk edges after ``presetn`` rises and then fail with ``apb_pslverr``.
deviation     DEVIATION, OFFSET and EGRESS_LATENCY rewritten in mid-traffic. Checks through CAPTURE that each domain's time is continuous, and the corrections of frames near each write against both values where the order is free.
errors        Unmatched frames, stripped frames of 0 to 5 bytes (no MAC), runts, overlong frames, bad trailers, trailers exactly at the bound (I = T passes, I = T + 1 is dropped), a full heap and a full buffer between good frames. While port 5 sends long frames, frames of 65 to 72 bytes, whose last word closes line 0 of their second cell on bank 0, are each followed at once by a one-word frame dropped for length (20 pairs back to back and 8 pairs shifted a cycle each against the bank reads), and 12-byte frames are each followed at once by a 7-byte frame. The buffer of port 4 is filled to one free cell, a 72-byte frame then finds no cell for its last word and is dropped, and a 64-byte frame takes the last cell. Checks each drop counter, that no cell leaks, that the frames of 65 to 72 bytes leave port 5 whole and that the frames held in the full buffer leave whole.
time_step     Steps of t5g_time with frames queued, and a TIME_STEP write. Then steps of 8 and 10.5 ms back over 20 frames held 9.5 ms on port 1, which two forward steps make due, steps of +7 ms, -10.5 ms and -0.1 ms (with a 10 ms hold) in cycles 9 to 11 after a frame's last word, between the clamp's time and the heap insert, and 24 frames on port 3 with I 1 us before T across the 2^64 wrap of the 5G time. Checks that partition time follows T(k) = t5g_time(k - 6) + 6 x TIME_STEP, with no amplified step, and that frames made due by a step leave within 12 cycles, plus 2 for each stale root dropped ahead of them. The frames held over a backward step must be neither dropped nor sent before the second forward step. A frame stepped +7 ms before its insert must be dropped as stale, and the others held until a later step makes them due. Every frame across the wrap must leave whole, and DROP_TRAILER must count exactly the two frames whose I lies 2 us after a T just before the wrap.
registers     Every register of the address map and of each port window, reset values, read-only and reserved addresses, a stream table write during lookups, and the error responses of the APB bridge. Ends with a core reset after which all 128 stream table words must read 0.
============  ==================================================================================

All twelve runs pass on the committed RTL in the simulator and in Verilator as the sign-off
command builds it, from its default start of zeros. From a random or all-ones two-state start,
the port assertions in ``dstt_buffer_manager`` and ``dstt_egress`` fired in the first cycles,
before the reset reached the partition, in the top's netlist simulation, where the partitions
run as RTL. The band flops that carry the reset to the partitions have no reset of their own, so
``disable iff (rst_n !== 1'b1)`` cannot hold those checks off while the reset bit starts at 1.
The bench therefore switches the design's assertions off at time 0 and on again when ``rst_n``
first rises (``$assertoff`` and ``$asserton``). A workload run from two random starts then
passed in the simulator, where it had failed without the switch, and an assertion mutated to
fail on every cycle still fired at 35 ns, after the power-up reset.

Mutant check
------------

The sign-off mutant check inverts or sticks one bit of the RTL at a time and passes when the
runs catch at least 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic.
It runs at both levels, and CI runs both checks beside its other steps. The top's check draws
over the whole design and puts each mutant in one instance. The partition's check draws over
``dstt_port`` alone, and because the bench holds six copies of the partition, each of its
mutants stands in all six ports. A draw depends only on the RTL, so every run of the frozen RTL
draws the same mutants. CI gives the top's check 6 threads and the partition's 4. In a clean
clone the whole CI run took 1,340 s, and the two checks took 1,130 s and 536 s beside the other
steps (run ``ci_mut``, with another full build on the machine at the same time).

Most survivors of the top's first check (19 of 30 and 11 of 20) were in heaps, ports or cells
that no run reached: a heap node of one class of one port, a register file of one level, one
link of one port's free list. The heap_fill run fills and drains the heaps of every port deep
enough to reach them, and the other runs gained the corner cases listed above. The partition's
survivors in ``port_signoff_4`` led to the back-to-back check, the class 2 replaces of
heap_order, the second fill of heap_fill that takes every cell and the cell-short frame of
errors.

=========  ============  =========================  =========================
Level      Draw          Before                     After
=========  ============  =========================  =========================
dstt_top   all modules   29 of 30 (97 %)            29 of 30 (97 %)
dstt_top   control       17 of 20 (85 %)            17 of 20 (85 %)
dstt_port  all modules   27 of 30 (90 %)            28 of 30 (93 %)
dstt_port  control       17 of 20 (85 %)            20 of 20 (100 %)
=========  ============  =========================  =========================

The figures before come from ``top_signoff_1`` and ``port_signoff_4``, and those after from
the mutant-only sign-off runs ``mut_top`` and ``mut_port2`` on release 1.0's bench. The
partition's survivors that the bench now catches are these.

=======  ======================================  ==================================================
Draw     Mutant of ``dstt_port``                 Caught by
=======  ======================================  ==================================================
all      ``dstt_buffer_manager.sv:91``, bit 0    heap_fill. The link flips in every cycle in which
         of link 143 inverted while it holds     it is not written, so the free list can skip or
                                                 repeat a cell after 143. The second fill of ports
                                                 0 and 5 takes every cell, and a cell taken twice
                                                 sends a frame with wrong bytes or out of order.
control  ``dstt_port_ingress.sv:95``,            errors. The 72-byte frame that finds no cell for
         ``keep_word`` without ``~no_cell``      its last word writes that word over the first line
                                                 of a cell held in the full buffer of port 4.
control  ``dstt_egress.sv:368``,                 the back-to-back check, in 10 of the 12 runs. After
         ``entry_done[1]`` stuck at 0 in the     a frame held in queue entry 1 the correction
         tracker pointer                         tracker starts on the next frame only when the
                                                 first one retires, so the next frame starts a
                                                 cycle late.
control  ``dstt_heap_stage.sv:50`` in heap 2,    heap_order. A replace leaves its new entry at
         ``child_first`` of level 2 stuck at 0   level 2 above earlier keys, which then leave
                                                 after it. The heap unit test catches the same
                                                 fault in the heap it tests.
=======  ======================================  ==================================================

The survivors below change no output that a run can reach at the top's pins, except the
partition's link 89, which only a run of a size out of proportion to it would reach. The
partition's figures are those of the partition's sign-off in ``make_signoff_3`` on the RTL of
release 1.3, which draws the same two survivors as releases 1.0 and 1.1 (mutants 12 and 26).
The top's are those of the top's sign-off in the same run, whose draw on the repaired RTL left
three survivors (mutants 28, 96 and 109); the fourth of release 1.2, bank 2's ``read`` stuck at
1 in ``dstt_port.sv``, is not among them. The check
could not decide them within its time limit, so they count as survivors, not as equivalent.

============  ======================================  ==================================================
Check         Mutant                                  Why it survives
============  ======================================  ==================================================
top, all      ``dstt_egress.sv:369`` in ``u_port0``,  The tracker only holds back a frame's first word,
              ``tracker_usable`` without the entry's  which also needs the descriptor in its entry and
              valid and descriptor bits               line 0 in the ring. The descriptor is out of its
                                                      bank in cycle 2 of a release and word 0 is offered
                                                      in cycle 4 at the earliest, so the tracker has run
                                                      by then with or without the mutant.
top, control  ``dstt_egress.sv:231`` in ``u_port3``,  The reader would read slot 0 again only after
              ``entry_read[0]`` stuck at 0            finishing the frame in slot 1 while slot 0 still
                                                      waits to retire. The ring holds four lines and
                                                      every frame sent without ``ing_drop`` has at least
                                                      four, so the later frame's last line is fetched
                                                      only after the earlier frame has retired.
top, control  ``dstt_egress.sv:389`` in ``u_port4``,  The term differs from 1 only in the first cycle in
              ``tracker_run != 0`` stuck at 1 in      which the head frame holds its descriptor, and its
              ``armed``                               line 0 reaches the ring a cycle later (cycles 3 and
                                                      4 of a release), so no first word is offered then.
port, all     ``dstt_rf_64x64.sv:33`` in heap 1,      The macro's write clock comes from the write gate,
              the level 6 register file's ``wen_in``  which opens only in cycles with the write enable,
              pin stuck at 1                          so the pin is 1 in every cycle in which the macro
                                                      is clocked for a write, with or without the
                                                      mutant. In release 1.0, with the clock ungated,
                                                      the same mutant stored the pending half word again
                                                      in every cycle, which also changed nothing a run
                                                      can see.
port, all     ``dstt_buffer_manager.sv:90``, link 89  Visible only when a sent frame whose last cell is
              matched against cell 93 in the join     89 or 93 ends in the cycle in which a stale drop
              of a sent frame to a stale drop         returns its cells, and a later fill walks the free
                                                      list through cell 89. Stale drops come every other
                                                      cycle and a sent frame ends at most once in 8
                                                      cycles, so a run that met this join at every cell
                                                      of a port would need about 2,000 stale drops.
                                                      heap_fill meets it only on the first cells of a
                                                      fresh port 3.
============  ======================================  ==================================================

No run can see a memory clock gate whose enable is held open. The macro then sees every clock
edge, as in release 1.0, and its own enable pins still decide what it reads and writes, so only
the power changes. Such a mutant of ``dstt_clock_gate``'s enable in ``dstt_sram_256x128``,
``dstt_sram_256x64`` or ``dstt_rf_64x64`` survives the bench by design, and the bench is not
changed to reach it. Neither ``make check-memory-gates`` nor the sign-off power check, which gives
the saving, reads the enable's logic.

Code coverage
-------------

Sign-off also measures the lines and branches of the RTL that the twelve runs reach, with every
instance of a module counted as one. It needs 90 % of each.

==========  =======================
Measure     Covered
==========  =======================
lines       1,098 of 1,100 (99.8 %)
branches    444 of 446 (99.6 %)
==========  =======================

What stays uncovered cannot be reached within the interface's rules.

=================================  ===========================================================
Place                              Why no run reaches it
=================================  ===========================================================
``dstt_correction.sv:39``          The residence T(c - 2) + L - I is negative only when the
and 40                             partition time lies below a frame's ingress time at its
                                   release. The trailer check keeps I at or below the 5G time
                                   when the frame arrives, so only a backward step of
                                   ``t5g_time`` can reach it. The backward steps of
                                   late_stall and time_step are newer than these figures,
                                   and the next coverage run shows whether they reach it.
``dstt_apb_bridge.sv:158``,        The core side still sees a request in the first cycle after
else of ``CORE_IGNORE``            its reset only if the request was raised before the reset and
                                   is still high when it ends. The APB side drops a request
                                   within about four pclk cycles (16 ns) of the core reset,
                                   inside the 32-cycle (29 ns) minimum of ``rst_n``.
=================================  ===========================================================

Heap unit test
--------------

``tb/heap/dstt_heap_tb.sv`` tests ``dstt_heap`` at cycle level against a model that holds the
heap's entries as a multiset. It issues an operation in every cycle in which ``ready`` allows,
and after each one checks that ``root_key`` is the smallest key held in the modular order against
``now_key``, that a pop removes exactly the entry shown at the root in its issue cycle, that
``count`` and ``full`` are right, and that no entry is lost or duplicated. It also checks that
``ready`` is low during reset and in the cycle after every issue, and high in every other
cycle from the first one after reset.

The heap's own assertions are on during the test. Three of them check that an occupied node
or child read back from a register file is not unknown. They take the place of the write mark
bits of the register file word, which has no room for them now that an entry fills its half
word. These three checks hold in four-state simulation only. A two-state simulator, such as
Verilator as sign-off builds the bench, starts the register files at zero, where they cannot
fire.

==========================  ==================================================================
Phase                       Content
==========================  ==================================================================
review cases                the failing cases of the design review (insert 15 then pop on root 10 with children 20 and 30, insert then pop on one entry, a pop's hole followed by two inserts, replaces on a full heap)
interleavings               every sequence of three operations from insert, pop and replace, from start states of 0, 1, 3, 254 and 255 entries, with 0, 1 or 2 idle cycles after each of the first two operations (1,404 runs, the 60 sequences that break the issue rules left out)
start states                built by inserts alone, and for 1, 3 and 254 entries also by filling further and popping back, so that they hold holes
holes                       a full heap thinned by 1 to 64 pops and then by half, refilled to 255 each time, with random, rising, falling and nearly equal keys, so that an insert steered by the entry count would land on an occupied slot
random                      20,000 mixed operations each on a full heap (250 to 255 entries), a nearly full one (230 to 254) and one of every size, with now_key moving and the keys across the key wrap, and 5,000 on a full heap of three distinct keys
reset                       the core reset one to four cycles after an issue on heaps of 40 and 254 entries, after which the heap must be empty, with its register files still holding the old entries
==========================  ==================================================================

Insert keys are drawn over the whole window from 6.7 ms behind to 10 ms ahead of ``now_key``,
with extra weight on a new smallest key, a key equal to the root and a new largest key. The
bench moves ``now_key`` only while the smallest held key stays in the window. A last phase holds
keys across a 12 ms forward and a 10.5 ms backward step of ``now_key``, three times in each
direction. It fills the heap to 200 keys over the window, steps ``now_key``, then mixes 150
inserts, pops and replaces with keys clamped against the time before or after the step, and
checks each root against the keys' true order rather than the modular one. After every sequence
the heap is drained by pops, and each root is checked as it leaves.

Run it with ``make test-heap``, which simulates ``rtl/common``, the heap, the cell and memory
models and the test with top ``dstt_heap_tb`` at seed 1 and keeps the log in ``build/sim``.
``make test`` runs it with every run of the top testbench. It also builds in Verilator 5 with
``--binary --timing``. The run in the table below was built with ``-Wno-fatal``, before the
step phase had the casts that now let Verilator's lint pass it without a warning. The last line is ``BENCH PASS`` or ``BENCH FAIL``, and a failure exits non-zero. A mismatch
prints the failing case and the last twelve operations with the root shown at each.

==================================================  ==========================================
Heap under test                                     Result
==================================================  ==========================================
dstt_heap, seeds 1 to 5                             BENCH PASS, 789,499 cycles and 388,611 operations at seed 1, 3.1 s on a loaded machine
dstt_heap from a random two-state start             BENCH PASS
dstt_heap in Verilator 5                            BENCH PASS in 4.7 s, after a build of 12 minutes on two threads on a loaded machine
copy with the children's compare inverted           BENCH FAIL in the review case of replaces on a full heap, a root that is not the smallest
copy with the entry and node compare inverted       BENCH FAIL in the first review case, a root that is not the smallest
copy without forwarding of the pending write        BENCH FAIL in the review case of replaces on a full heap, a root with unknown contents
copy without forwarding of the same-cycle write     BENCH FAIL in the same case, a root that is not held
array heap that inserts at slot count + 1           BENCH FAIL in the review case of a pop's hole followed by two inserts, an entry overwritten by an insert onto an occupied slot (without the review cases, the interleavings find it at pop, insert, insert from 3 entries)
copy whose replace stops at level 2                 BENCH FAIL in the review cases, 14 errors
==================================================  ==========================================

The six faulty heaps were built for this check only and are not kept in the repository.

FREE_CELLS_MIN checks
---------------------

The testbench and the model check FREE_CELLS_MIN and PORT_STATUS bit 4 on the RTL in the twelve
runs, and neither is locked. Release 1.2's patched bench (``make test-bench-eco``) and its ECO
checks are targets of its commit ``a5bf3c9`` only. The model's ``free_cells_min_next`` gives the
update rule. The testbench keeps two bounds on each port's minimum: a floor, the count at the
last restart less every cell offered to the port since, and a ceiling, the lowest count it knows
was reached. Each read must lie between them, and where they meet it must be exact. Every
counter check reads FREE_CELLS_MIN of all six ports against them.

=========================  ===========  ==============================================================
Check                      Run          What it does
=========================  ===========  ==============================================================
reset value                registers    256 on every port after power-up
minimum during a fill      heap_fill    stalled ports read as FREE_CELLS, FREE_CELLS_MIN, FREE_CELLS while they fill, the minimum between the two counts; after the fill the minimum equals the count
cells returned             heap_fill    18 reads a phase while the ports drain show the value after the fill; at least one read must see cells already returned
restart by a write         heap_fill,   each drained port written with 5 or 0x1FF reads its present count, 256
                           registers
write while the count      heap_fill    20 timings of a write on port 0 while a frame of 100 or 300 bytes is stored, data 5 and 0x1FF in turn; the minimum must end at the stored count
falls
read after a core reset    core_reset   a 200-byte frame lowers the minimum, then a core reset, with reads from 3 cycles before ``rst_n`` rises; the first read without an error must be 256
core reset in traffic      core_reset   256 on every port after each mid-traffic reset, then the bounds under the new traffic, with at least one port below 256
PORT_STATUS                registers    the whole word, HEAPS or 0x10, on every port
reserved words             registers    0x42C among the reserved addresses and 0x428 not, and port 5's reset loop skips word 0x0A
=========================  ===========  ==============================================================

The first read after a core reset reaches the partition 17 to 26 clk cycles after its reset
ends, since the APB bridge answers earlier accesses with an error, so the testbench reads as
early as the bridge allows.

Each mutant of the new logic below was made in a scratch copy of release 1.2's patched RTL and
run through the twelve runs of its patched bench.

==================================  ================  ==========================================
Mutant                              Runs that fail    Caught by
==================================  ================  ==========================================
reset value 255                     4                 reset value, read after a core reset
reset value 0                       12                reset value and the bounds in every run
write loads the write data          2                 restart by a write (data 5), write sweep
write ignored                       2                 restart by a write, write sweep, fill
``<`` turned into ``<=``            0                 equivalent: equal values load the same value
``<`` turned into ``>``             12                fill, write sweep, bounds
minimum update dropped              12                fill, write sweep, bounds
PORT_STATUS bit 4 missing           1                 PORT_STATUS
decoded at word 0x0B                12                reset value, reserved 0x42C, bounds
read gives FREE_CELLS               12                cells returned, bounds
==================================  ================  ==========================================

Scripts
-------

The project's checks beyond sign-off run with ``make checks``, which lists every check that
failed, or one at a time by their targets.

======================  ==========================================================================
Target                  What it checks
======================  ==========================================================================
scan-shift-port         shifts a pattern through every chain of the stitched partition netlist in mode shift and expects it back inverted after the chain's length, then checks a capture with scan_en at 0 against a second copy
scan-shift-top          the same through the top's six chains, each running through all six partitions
check-reset-x           simulates the top's RTL and netlist from unknown state through both resets at their minimum lengths, and checks that no control output (s_axis_tready, mac<n>_tvalid, apb_pready, apb_pslverr) is unknown after reset. The RTL runs with the design's assertions on and fails when one fires.
check-floorplan-port    the placed design and the flow's settings against the floorplan and scan targets (routing layers, utilization, macro orientation, halos and gaps, pin edges, chains), and the same at the top with check-floorplan-top
check-flow-port, -top   the flow at its latest stage: unconstrained endpoints, constraints that match nothing, supply pins off their nets, unplaced cells, unrouted nets, and the worst slacks against the pending list
check-vt                the Vt mix of both levels, SLVT at most 25% of cells
check-test-controls     the arrival of scan_en and test_mode on the routed top at SS and FF, at every scan-enable and clock-gate test-enable pin and at each partition's pins, against 10 ns. A pin that no path reaches also fails.
check-memory-gates      that every memory clock pin of the routed partition is behind its own clock gate, with both enables driven, on the ungated tree
check-channels          the plain channels between partitions, at most 12 um
check-ir-sum            the static IR drops of both levels together against 3% per rail
======================  ==========================================================================

The scan testbench also backs the setup false paths from ``scan_in`` and to ``scan_out``
that ``constraints/dstt_port.sdc`` sets outside mode shift. A second copy of the design
(``twin``) gets the same inputs as ``dut`` except ``scan_in``. Once the shift check has loaded
every chain, ``scan_en`` is held at 0 for 8 clock cycles while ``dut`` sees random scan input
bits and ``twin`` their complement, and both copies are then shifted out with equal inputs
for the length of the longest chain. Every ``scan_out`` bit of the two copies must match in
each of these cycles, and an unknown value against a known one counts as a difference. You
get ``scan: PASS`` only when both checks pass. A partition netlist with ``SE`` of a chain's
first flop tied to 1, or with ``scan_in[2]`` mixed into a register's ``D`` pin, passes the
shift check and fails this one. Note that the run starts from one random state, and a register
that captures an unknown value in both copies can hide a path (up to 28% of a partition
chain's bits). The top's run takes 28 s instead of 17 s.

Flat timing across both levels with extracted parasitics at SS and FF, in all six partition
placements, checks the partition budget and its rebudget.

Sign-off also runs the testbench on the RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing, the power grid and IR drop, DRC and LVS.
