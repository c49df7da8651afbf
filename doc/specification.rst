Kariba-DSTT specification
=========================

Kariba-DSTT is the device-side TSN translator of the 5G industrial modem. Downlink Ethernet
frames arrive from the modem's user-plane block on one 64-bit AXI4-Stream, each followed by
the ingress timestamp that the network-side translator appended. The top level strips that
timestamp, looks the frame up in a 32-entry stream table, sets its release time to the ingress
time plus the stream's hold bound and steers it to one of six identical port partitions. Each
partition buffers the frame, keeps its frames in release order in one pipelined binary heap per
held traffic class, and sends a frame to its Ethernet MAC when its release time falls due. On
the way out the partition adds the residence time, scaled to the time domain's rate, to the
correction field of every gPTP event message. The top also translates 5G system time into four
TSN time domains and holds the APB register file.

The design is built in ASAP7 for a 1.1 GHz core clock at the slow corner (SS, 0.63 V, 100 C).
This document is the plan of the block. The ports, registers and every rule that you can see
at them are given in the interface description (Kariba-DSTT interface), and the hand-off to
chip integration in the integration notes. It refines the Kariba-DSTT architecture, whose
names for levels, clocks, modes and ports are kept unchanged, and follows the Kariba-DSTT
requirements.

Levels and sizing
-----------------

=============  ===========  =======================================  =======================
Level          Module       Instances                                Estimate
=============  ===========  =======================================  =======================
top            dstt_top     1                                        30,000 cells of its own, no macros
partition      dstt_port    6 (u_port0 to u_port5, west to east)     50,000 cells and 4 + 2 + 3 x HEAPS macros
=============  ===========  =======================================  =======================

The sizing parameter is ``HEAPS`` in the package ``dstt_pkg``, the number of held traffic
classes per port. It is planned at 3 and may be set to 1 or 2. The partition is instantiated
with no parameter override, so every copy has the same ``HEAPS``. With ``HEAPS`` = 3 the
design holds 90 SRAM macros and about 330,000 cells. After the first synthesis ``HEAPS`` is
set to the value whose cell count lies nearest to the estimate. Every unit is written for any
``HEAPS`` from 1 to 3.

The first full-size synthesis at the slow corner gave these counts (estimates, before scan,
clock tree and repair), so ``HEAPS`` stays at 3.

=========  =================  ==========  =====================================
Level      HEAPS              Cells       Cell and macro area (um2)
=========  =================  ==========  =====================================
dstt_port  1                  34,620      12,542
dstt_port  2                  42,866      14,432
dstt_port  3                  51,832      16,381
dstt_top   3                  33,625      5,706, partitions not counted
=========  =================  ==========  =====================================

The top is about 3,600 cells over its estimate. A third of its cells are flops, of the stream
table, the band's pipeline stages and the time translator.

The other sizes in ``dstt_pkg`` are fixed.

=========================  ============  ==========================================
Name                       Value         Meaning
=========================  ============  ==========================================
PORTS                      6             port partitions
STREAMS                    32            stream table entries
DOMAINS                    4             TSN time domains
CELLS                      256           buffer cells of 64 bytes, 16 KB a partition
BANKS                      4             payload banks, 256 x 128 bits each
KEY_W                      24            heap key, release time in 4 ns units modulo 2^24
KEY_LSB                    18            lowest time bit in the key, which is time bits 41:18
HEAP_ENTRIES               255           entries a heap, levels 0 to 7
KEY_AHEAD_MAX              2,500,000     10 ms, the latest release key ahead of now
KEY_STALE                  1,675,000     6.7 ms, overdue age at which a root is dropped
TIME_LATENCY               6             cycles from the t5g_time pins to the partition time
TIME_STEP_RESET            59578         0.90909 ns in Q16.16, the reset value of TIME_STEP
MIN_LENGTH, MAX_LENGTH     60, 1522      accepted frame length in bytes after the trailer strip
CORE_RESET_CYCLES          32            minimum rst_n low time in clk cycles
APB_RESET_CYCLES           8             minimum presetn low time in pclk cycles
=========================  ============  ==========================================

Clocks, modes and resets
------------------------

=========  =====================================  ==================  ================
Clock      Use                                    func                shift
=========  =====================================  ==================  ================
clk        core, top and partitions               909 ps (1.1 GHz)    10 ns (100 MHz)
pclk       APB, top only, asynchronous to clk     4.0 ns (250 MHz)    10 ns (100 MHz)
=========  =====================================  ==================  ================

The functional mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. The scan shift mode
``shift`` has ``scan_en`` = 1 and ``test_mode`` = 1. The clock uncertainty is 27 ps for setup
and 8 ps for hold in both modes, and hold is checked at the fast corner as well as the slow one.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flip-flop has no reset
pin. The core reset ``rst_n`` is synchronized at the top by two flip-flops and sent to every
partition through the same number of pipeline stages. The APB reset ``presetn`` is synchronized
in the ``pclk`` domain. Each reset must be held low for its minimum length with its clock
running (32 ``clk`` cycles and 8 ``pclk`` cycles), which covers the synchronizer, the reset
pipeline, the bridge handshake and every flop that reset must clear. No memory needs an
initialization sweep, because heap occupancy, the free list and every valid bit live in flops.
The interface description gives what each reset does alone.

The only crossing between ``clk`` and ``pclk`` is the APB bridge, a four-phase request and
acknowledge handshake through two-flop synchronizers with its data held stable while a request
is in flight. A toggle handshake was rejected, because a reset of one side alone would leave the
two toggles unequal and replay or lose an access.

Data flow at the top
--------------------

The ingress path takes one word in every cycle and never stalls after reset.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
dstt_ingress           Registers the modem stream and delays it by the lookup's depth. Strips the 8-byte trailer with a one-word hold-back and parses the destination MAC, an optional 802.1Q tag and, for EtherType 0x88F7, the PTP messageType and domainNumber.
dstt_stream_table      Compares all 32 entries in parallel. The lowest matching index wins. Unmatched frames, runts, overlong frames and bad trailers are dropped and counted.
release adder          Adds the stream's hold bound to the ingress time and forms the release key, clamped to lie between the current time and 10 ms ahead of it.
dstt_distribute        Broadcasts each frame on the ingress bus with one valid a partition, together with the time bus, the register bus and the reset, through three pipeline stages in the band.
dstt_time_translator   Keeps each domain's time as t + offset + (t - reference) x deviation, with one pipelined multiplier shared by the four domains.
dstt_apb_bridge        APB front end in the pclk domain and the four-phase crossing to clk.
dstt_registers         Register file in the clk domain, and the forwarding of port windows over the register bus.
=====================  ==========================================================================

A frame that the top drops only at its trailer (length or bad trailer) has already been
broadcast, so its last word carries ``ing_drop``, and the partition returns its cells and counts
it. An unmatched frame is never sent. The ingress queues the stripped words (8 deep, at most 7
held) until its frame's lookup and end checks are in, so it never stalls. A frame's first word
reaches the partition's pins 14 to 18 cycles after its transfer on ``s_axis`` and its last word
10 to 14 cycles after, and ``ing_valid`` may show gaps inside a frame when the modem pauses
within the frame's first 16 bytes.

The core reset passes two synchronizer flops (``u_reset_sync``) and then the three band
stages, so a partition's ``rst_n`` follows the top's pin after 6 clock edges, and the
partition registers it once more. ``s_axis_tready`` is a twin of the top's synchronized reset
and falls and rises 3 edges after ``rst_n``.

Every bus to the partitions passes three band stages, each an instance of ``dstt_band_stage``
that carries the reset bit, the ingress bus, the time and the register bus down, and the
register bus's read data back. The band flops have no reset. Each stage clears the valid bits
it carries while the reset bit is low.

==========================  =====  ==============================================================
Stage                       Flops  Place
==========================  =====  ==============================================================
u_band_hub                  322    over the channel between u_port1 and u_port2, x about 444 um
u_band_west                 316    beside the hub, 15 um west of it, and feeds u_port0 to u_port2
u_band_east                 316    over the channel between u_port3 and u_port4, x about 838 um, and feeds u_port3 to u_port5
u_band_feed0 to 5           312    along the pins of u_portN in the band's lower third
==========================  =====  ==============================================================

The west side stage stands beside the hub rather than over the channel after u_port0, because
there it made the band carry three copies of the bus above u_port1. Each stage's fence also
takes the gates that feed its registers or are fed by them alone. The longest hops are from
the west block to the hub and from the hub to the east side stage, each about 395 um in the
first routed layout, just within the limit of a stage.

The launch registers of the ingress bus, the register bus, the advanced time and the core
reset stand at the west block's east edge. The MAC ports have no top register, and ``mac<n>_*`` connect to the partition's
``m_axis_*`` through the port buffers alone.

The time bus reaches every partition's time register ``TIME_LATENCY`` (6) cycles after the
``t5g_time`` pins, through the top's input register, the advance register, the three band
stages and the partition's input register. A new ``TIME_STEP`` reaches partition time 6 cycles
after the register changes. The top adds ``TIME_LATENCY`` x ``TIME_STEP`` to the time it
sends, where ``TIME_STEP`` is the nominal step register, so while the 5G time counts at its
nominal rate every partition sees the time at the top's pins. The advance is never formed from
the last measured difference, because that would multiply a step of the 5G time by six.

Data flow in a partition
------------------------

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
dstt_port_ingress      Packs two words into a 128-bit line, takes cells from the free list and writes the lines to the payload banks. Each bank queues its closed lines in order while release reads hold it, two lines on bank 0, which alone can close lines in two cycles running, and one on each other bank. Two are enough because a bank is never read in two cycles running and the input spacing of the interface description (section Partition ports) lets no third line wait. At the frame's end it writes the descriptor and inserts the heap entry, or drops the frame.
dstt_buffer_manager    Keeps the 256-entry cell link table and the free list threaded through it, both in flops. Line k of cell c is row c of payload bank k.
dstt_heap              One per class. Holds 255 entries ordered by release key.
dstt_release           Compares every heap's root with the partition time each cycle, picks the lowest due class and pops it, and drops stale roots.
dstt_egress            Reads lines ahead, unpacks them to words and drives m_axis through a registered skid buffer. Returns the frame's cells at its last word.
dstt_correction        Forms the scaled residence time while the frame waits and adds it to the correction field in flight.
dstt_port_registers    Counters, egress latency and the copies of the four rate deviations, on the register bus.
=====================  ==========================================================================

The descriptor index is the frame's first cell, so the descriptor and the first payload line
are read in the same cycle and no separate descriptor free list is needed. Descriptor bank 0
holds the ingress time, and bank 1 holds the rest.

==========  =========
Bits        Field
==========  =========
[10:0]      length in bytes
[15:11]     stream
[17:16]     class
[25:18]     last cell
[26]        PTP event message
[28:27]     domain
[29]        tagged
[34:30]     cell count
==========  =========

A frame that runs out of cells keeps the cells it holds until its last word and returns them in
the cycle after it.

Heap
~~~~

A heap holds 255 entries in levels 0 to 7. Levels 0 to 4 (31 entries) are flip-flops, and
levels 5, 6 and 7 are one two-port 64x64 register file each, whose word holds a child pair, so
they use 16, 32 and 64 words. An entry holds the 8-bit descriptor index and the 24-bit release
key, 32 bits in all. Every node also has a count of the entries in its subtree, held in flops,
and a node is valid when its count is not zero.

An operation is an insert, a pop, or both at once (a replace, in which the root is popped and
the new entry takes its place). A heap starts one operation every two cycles, and an operation
issued in cycle c is at level k in cycle c + k. ``ready`` is low during reset and in the cycle
after an issue. Level 0 takes the request inputs directly, so ``insert_*`` and ``pop_valid``
must arrive within about 350 ps of the clock edge. The root outputs come from flops and read 0
after reset. In each cycle it compares the node with the registered child pair,
writes the node and addresses the read of the chosen child's pair, so the register file's own
output is the next level's registered pair. Operations stay two levels apart. A register file
write is held in a pending-write register for one cycle, and a read forwards from a write that
lands in the same cycle or the next one, because the register file returns the old word. A
register file word holds the left child in bits 31:0 and the right child in bits 63:32.

=========  ================================================================================
Operation  Path
=========  ================================================================================
insert     Steered by the subtree counts into a child subtree that has a free slot (the left one when both have), incrementing the counts on its path.
pop        Pulls the smaller child up level by level until the hole reaches a node whose children are empty, decrementing the counts on its path.
replace    Sifts the new entry down from the root. The counts do not change.
=========  ================================================================================

A heap is never refilled from its last slot and never steered by its entry count, because pops
leave holes anywhere in the tree, and an insert steered that way can land on an occupied slot.
Keys are compared by the sign of their 24-bit difference (a - b), not against ``now_key``,
which gives a total order while every queued key lies within half the key range (33.55 ms) of
every other. The clamp at the top and the stale drop keep every key within 10 ms ahead of and
6.7 ms behind the current time, which is 16.7 ms in all, and leave room in the half range for
steps of the 5G time (the interface description, section Partition time). ``now_key`` feeds
only an assertion that every inserted key lies from 4,213,607 keys (16.85 ms) below to 8,388,607
keys (33.55 ms) above it, the window that the largest such steps can leave a new key in. Equal
keys leave in any order.

Release and egress
~~~~~~~~~~~~~~~~~~

A root is due when its key is not after the key of the partition time. Among due roots the
lowest class wins. The next frame is popped while the current one is being sent, so due frames
leave back to back. A root is sent only while the egress queue holds fewer than two frames (the
one being sent and the next). A frame leaves the queue once its last word is in the port's output
buffer, so while the MAC holds that word or the one before it, a third frame may already be
popped. The release picks at most one root every two cycles, whether to send it or to drop it as
stale.

=====  ==========================================================================
Cycle  Step of a release
=====  ==========================================================================
0      the root is due with the egress free, the lowest class is picked and popped
1      descriptor read and first payload line read issued
2      descriptor out of its bank, the correction tracker starts on its ingress time
3      line 0 out of its bank into the read-ahead ring
4      word 0 offered to the skid buffer
5      word 0 on m_axis
=====  ==========================================================================

An isolated frame leaves in 5 cycles. One bank conflict makes it 6, because the reader never
reads one bank two cycles running. Release reads of the payload banks take priority over ingress writes, and
the release latency bound of 6 cycles includes one such bank conflict. A root more than 6.7 ms
overdue is popped, dropped and counted whether or not the MAC is ready.

The correction unit computes the product of the residence time and the domain's deviation while
the frame waits for the MAC, so after the first word only one three-input 64-bit add remains.
Its pipeline runs every cycle on the frame that awaits its first transfer. The first stage forms
T + L - I, the second multiplies six byte-wide pieces of the clamped residence by the deviation,
and the third adds them. In the cycle after the first transfer the egress adds the field, the
unscaled term of cycle c and the scaled term of cycle c - 2, and writes the field's first bytes
from that sum straight into the skid buffer.
The field lies at byte 22 (untagged) or 26 (tagged), so it can straddle two words and two lines,
and the read-ahead makes both available. The egress holds the first word until the product is
ready, and this wait lies within the release latency bound.

Memories
--------

Every memory stands behind a wrapper with its own behavioural model, because the kit's fakeram
models OR a write into the old word and the kit's register file model has the wrong ports.

==================  ==================  ============  =============  ==================
Wrapper             Macro               Size (um)     Per partition  Use
==================  ==================  ============  =============  ==================
dstt_sram_256x128   fakeram_256x128     16.72 x 84.0  4              payload, 16 KB
dstt_sram_256x64    fakeram_256x64      16.72 x 42.0  2              descriptors
dstt_rf_64x64       fakeregfile_64x64   8.36 x 28.0   3 x HEAPS      heap levels 5 to 7
==================  ==================  ============  =============  ==================

The macros have typical timing views only (218 ps clock to output, 50 ps setup and hold), and
sign-off derates them by 10%. Every figure in this document that rests on these views is marked
as an estimate. SRAM contents are undefined after reset, and no behaviour depends on them.

Each wrapper clocks its macro through a clock gate (``dstt_clock_gate``), since the macros'
views charge the clock pin's energy on every edge, enabled or not. The SRAM's ``clk`` is opened
by its chip enable, and the register file's ``rclk`` and ``wclk`` by its read and write enables.
The test enable of every memory gate is ``test_mode``, as for every other gate, so all memories
are clocked in shift and capture. The models act and change their read data only when enabled,
so the gates change no function. A read and a write of one register file address in the same
cycle still go through the heap's forwarding, with the read and write sides on gates of their
own. The enables come from flops that reset to 0, so every memory gate is closed through reset
and in the first cycle after it.

Floorplan
---------

The die is a strip of about 6:1 between the modem's user-plane block to the north and the
Ethernet MAC block to the south. From west to east it holds the top's west block and then the
six partitions in one row, each a placement of the same partition GDS. A band along the north
edge of the partition row carries the ingress, time and register buses with their pipeline and
feed registers and the clock trunk. A thin strip along the south edge holds the top's buffers
for the MAC ports.

::

    north: s_axis, t5g_time
   +------+--------------------------------------------------------------+
   | west | band: buses, pipeline and feed registers, clock trunk        |
   | block+--------+--+--------+--+--------+--+--------+--+------+--+----+
   | APB, | port 0 |  | port 1 |  | port 2 |  | port 3 |  |  ... |  | p5 |
   | table|        |  |        |  |        |  |        |  |      |  |    |
   | time +--------+--+--------+--+--------+--+--------+--+------+--+----+
   |      | south strip: mac0 to mac5 port buffers                       |
   +------+--------------------------------------------------------------+
    west: clk, pclk, resets, APB, scan            south: mac0 ... mac5

Partition size
~~~~~~~~~~~~~~

The partition's core is sized from its macros and an estimate of its cells after scan and
repair, at 62% utilization (cells, taps and macros over the core).

=======================================  ====================
Item                                     Area (um2)
=======================================  ====================
payload macros, 4 x 16.72 x 84.0         5,618
descriptor macros, 2 x 16.72 x 42.0      1,404
heap register files, 9 x 8.36 x 28.0     2,107
macros in all                            9,129
cells, 50,000 at about 0.15 um2          7,500 (estimate)
core at 62%                              26,800
=======================================  ====================

A core of 175 x 153 um (26,775 um2) meets this and is wider than tall, so the pin edges, north
for the buses and south for the MAC port, are the long ones. The floorplan script sizes the core
from the synthesized netlist in the same way. It counts every flop as its scan version, adds
about 8% to the cells for placement repair and port buffers and about 0.6% of the core for taps
at a 25 um tap distance, keeps the core 1.2 times wider than tall, and leaves a margin of 16
sites and 4 rows round it.

The macros stand with their pin edges toward the logic that uses them, each with a halo of
1.08 x 0.54 um.

=======================  ====================================================================
Macros                   Place
=======================  ====================================================================
payload banks            in pairs at the west and east edges, each pair facing one 17.28 um channel that carries the write line, the read muxes and the hold buffers of both banks (room for five buffers on each of the 276 inputs)
descriptor banks         in the north corners, pins toward the ingress writer
heap register files      one column a heap, levels 5 to 7 from the bottom, between the inner payload banks half way up, so that the release logic and the egress below reach the roots; two heaps share a spine back to back
=======================  ====================================================================

The north pins are spread on M5 tracks over the logic and off the macro corners, with the
ingress bus west of the clock pin, the reset and test pins beside it and the time and register
buses east of it. The egress stream leaves on the south edge between the inner payload banks. No macro is rotated by 90 degrees, because its pins are on
M4. The floorplan script finds the macros by master and orders them by instance name, so the
payload banks 0 to 3, the descriptor banks 0 and 1 and the register files, three a heap with
level 5 first, always take the same places. With ``HEAPS`` = 1 the register files drop to 702 um2, and the outline shrinks to match.

Die size
~~~~~~~~

The plan's die follows from the partition size and the limits on the channels and the band.
The first routed layout of both levels came out larger, because the partition's macro columns
needed more height and the band needed more tracks.

==========================================  ============  ==========================
Width item (um)                             Plan          First route
==========================================  ============  ==========================
west block and its channel                  40            54.43
six partitions                              6 x 175       6 x 188.35
five channels                               5 x 8         5 x 8.64
east edge                                   0             0.86
die width                                   1,130         1,228.61
==========================================  ============  ==========================

==========================================  ============  ==========================
Height item (um)                            Plan          First route
==========================================  ============  ==========================
die edge and south strip                    4 + 4         5.40
partition                                   153           159.84
north band                                  20            30.24
die edge                                    4             1.08
die height                                  185           196.56
==========================================  ============  ==========================

The routed die of 1,229 x 197 um has an aspect ratio of 6.25, and the routed partition's die is
188.35 x 159.84 um. The rows are cut 4.32 um on each side of a partition, so no cell stands in
a channel, and the west block is made wider by that halo to keep its rows at 60%. The die is
then 1,233.79 um wide. At its first placement the partition's core was 188.35 x 157.68 um inside a
die of 190.08 x 159.84 um, with 60.1% of it used.
The channels between partitions are plain and must be at most 12 um wide, so 8.64 um leaves
3.36 um of margin. The band grew from 20 um to 30.24 um, because no horizontal signal layer is
free over the partitions and up to about 800 nets run side by side in it, and the band of
19.44 um tried first overflowed. The west block holds the APB bridge, the register file, the
stream table and the time translator. The trial synthesis gave the top 5,706 um2 of cells, of
which the band's 2,817 flops sit in the band.

The band's pipeline stages hold at most 400 um of wire each. From the west block's east edge to
the feed registers above the far partition (u_port5, centre at about 1,134 um) is about 1,090
um, so three stages are needed. They are the hub, a side stage for each half of the row and the
feed register above each partition, so all six partitions see the same latency.

RTL freeze
~~~~~~~~~~

The RTL is frozen. Before release 1.0 its last change took the MAC ready input off the skid
buffer's clock gates, which flat timing of both levels had shown to be short at SS
(``flat_timing_1``). From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and neither outline grows. Release 1.1 changed the memory wrappers alone,
which now gate their macros' clocks (section Memories), because sign-off's power report put 71
of the partition's 108.4 mW in the memories' clock pins. Release 1.2 added FREE_CELLS_MIN
(section Functional ECO (release 1.2)), and release 1.3 repaired five defects that tests at the
top's pins found (release notes, Kariba-DSTT release 1.3). The outlines stand in the layout settings (``DIE_AREA`` and ``CORE_AREA`` in
``flow/dstt_port/config.mk`` and ``flow/dstt_top/config.mk``), and the floorplan scripts stop
where a netlist needs more core than they give.

=========  ======================  ===========  ======================  ============
Level      Die (um)                Die (um2)    Core (um)               Core (um2)
=========  ======================  ===========  ======================  ============
dstt_port  188.352 x 159.840       30,106       186.624 x 157.680       29,427
dstt_top   1,233.792 x 196.560     242,514      1,232.064 x 194.400     239,513
=========  ======================  ===========  ======================  ============

The partition's core is sized for 62% utilization from the frozen netlist, which needs
29,358 um2 of it by the estimate above, and the top's die follows from six partitions, five
channels of 8.64 um, the west block, the band and the south strip.

Functional ECO (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes release 1.2 as built at commit ``a5bf3c9``, where ``make release-1.2``
runs it. Since release 1.3 the sources carry FREE_CELLS_MIN themselves and both levels are laid
out from them; the ECO's scripts, patches and sign-off configurations stay in the tree outside
the build.

Release 1.2 added FREE_CELLS_MIN and PORT_STATUS bit 4 to the partition (the interface,
Port window) as an ECO on release 1.1's routed partition. ``rtl/``, ``constraints/``, the
testbench, the model and the layout scripts of release 1.1 stayed as they were, so make still
rebuilt release 1.1's databases, and ``make check-base-eco`` held both rebuilt routed DEFs
to release 1.1's by the SHA-256 values in ``eco/release_1.1.sha256``. The RTL, model and
testbench changes were the patches in ``eco/``, which make applied to a copy under
``build/eco/src``.

The ECO stage (``flow/dstt_port/eco.tcl``, settings in ``flow/dstt_port/eco.mk``) worked on
the routed partition database and wrote only to ``build/eco/``:

1. The patched copy was synthesized with the unchanged script and settings.
2. ``scripts/eco_cones.py`` simulated the cones of every register, memory input and output of
   both synthesized netlists from the same random register states, and listed the ends whose
   function changed: the nine FREE_CELLS_MIN flops and read data bits 8:0. It wrote their
   fan-in cones, up to registers and ports and without synthesis's buffers, as a patch.
3. The stage copied those cones into the database, drove the changed register pins from them,
   and removed the old cells that then drove nothing. Every start cell was locked while the new
   cells were legalized next to the cells they join, with the fillers taken out first and put
   back last.
4. The new flops became scan flops on the leaf of the ungated tree that clocks most of their
   neighbours, with no new tree cell, and were stitched into that leaf's chain ahead of one of
   its flops. Each scan flop inverts, so the nine got one inverter on the link back into the
   chain, and the chain kept its ends and polarity.
5. Every net whose pins changed was routed again, globally and then in detail, with the
   wiring of every other clock net held as special wires, which the router neither moves nor
   rips up. Every end was then timed again at SS and FF on extracted wires, with a repair
   where one failed. The 24 macro clock arrivals were reported against the start.

The flow's finish then filled, merged the GDS and extracted, and the partition's views were
written one corner a session, as for the base. The top was not built again. A merge-only step
streamed release 1.1's routed top DEF with the ECO partition's GDS into the release 1.2 top
GDS in ``build/eco/top/final``. The sign-off configurations ``signoff/dstt_port_eco.toml`` and
``signoff/dstt_top_eco.toml`` take the release limits under their own names, the patched RTL
and testbench, a ``[frozen]`` table against release 1.1's routed database of the level, and
goals on the size of the ECO. ``make release-1.2`` built and checked all of it from a clean
clone at that commit (release notes, Kariba-DSTT release 1.2).

Pins
~~~~

==============================================  =========================================
Pins                                            Edge
==============================================  =========================================
s_axis_*, t5g_time                              die north, over the west block
mac0_* to mac5_*                                die south, under partition n, west to east
apb_*, clk, pclk, rst_n, presetn, scan, test    die west
partition ingress, time and register buses      partition north
partition clk, rst_n, scan_en, test_mode, scan  partition north, clk at the centre
partition m_axis_*                              partition south
==============================================  =========================================

Clocking and budgets
--------------------

``clk`` enters at the west edge and runs on a buffered trunk along the band to the row's centre,
and the tree fans out both ways from there to the six partition clock pins and the band's
register groups. The tree builder balances the partitions by the internal latency of their
timing views, and a script then measures each partition's registers against the top's mean
arrival and pads the clock pin of any partition that leads (all within 13 ps at SS at the first
route). ``pclk`` has a small tree in the west block.

Inside a partition the tree uses LVT buffers (``BUFx4f`` to ``BUFx16f``) built for a 60 ps slew
and 25 ps of skew. The memory clock gates are taken off the clock net before the tree is built.
Once it stands, each gate becomes an ``ICGx8DC`` beside the macro pin that it drives, and is
fed from a point of the ungated register tree through a buffer of its own and a short chain of
delay buffers, so that the memories hang on the register tree and no register's gate ever
clocks a memory. The tree points are chosen once for all gates, and the chains are fitted to
bring each macro clock pin to its release 1.0 clock arrival at SS and FF, within about 10 ps as
the aim (the integration notes, Clocking, give how far the routed pins lie).
The wrapper's ``ICGx1`` would give a 246 ps edge at the macro pin at TT, where the strong gate
gives about 35 ps. Its delay into the pin equals that of the ``BUFx12f`` that drove each memory
clock pin in release 1.0 within 2 ps at SS by the library's tables. The gate's enable is timed
against the clock at the gate's input, about 40 ps before the macro pin at SS, and the gate's
setup is about 85 ps at SS. Any clock path slew limit in the constraints is met at the slow
corner.

The top's port budgets are given in the functional mode, counted from the mean clock arrival at
the registers, with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port.

=================  ==============  ==============
Interface          Input (ps)      Output (ps)
=================  ==============  ==============
modem stream       410             410 (s_axis_tready)
5G time bus        500
MAC ports          365 (tready)    365
APB                1,800 on pclk   1,800 on pclk
=================  ==============  ==============

Every north input of a partition comes from a top register in the band directly above it,
and every north output goes to one there. The south pins pass through the top's port buffers in
the south strip straight to the MAC pins. One constraint set holds in all six placements. The
first partition budget gave the top side 30% of the period (273 ps) on the north pins and
400 ps on the south pins. Flat timing with extracted parasitics across both levels showed what
each context needs (``flat_timing_1``), and the partition was rebudgeted once from it:

================================  =================  =================
Partition pins                    First (max, min)   Rebudget (max, min)
================================  =================  =================
north inputs and outputs          273, 0 ps          500, 0 ps
``m_axis_tready``                 400, 0 ps          490, -18 ps
other ``m_axis_*`` outputs        400, 0 ps          560, 0 ps
scan pins, ``shift``              273, 0 ps          3,000, 0 ps
scan pins, ``func``               273, 0 ps          500, 0 ps, no setup check
================================  =================  =================

The MAC ready input reached the skid buffer's clock gate enables, whose clock runs about
135 ps ahead of the registers', and could not meet any budget there. It now ends on register
data pins. With the rebudget every context meets setup and hold in flat timing
(``flat_timing_2``).

At the top, ``scan_in[4:0]`` and ``scan_out[4:0]`` are timed on ``clk`` with 273 ps, and
``scan_in[5]`` and ``scan_out[5]`` on ``pclk`` with 1.8 ns. Outside the mode ``shift`` the
scan outputs and the scan links into the partitions have no setup check (see the exceptions
below).

The constraints have these exceptions, each for the reason given.

==================================  ====================================================  ==========================================
Paths                               Exception                                             Reason
==================================  ====================================================  ==========================================
clk to pclk and pclk to clk         max delay of 909 ps without clock latency, no hold    the bridge's words are held stable while its request crosses, so only the skew of the held word against its synchronized request matters
rst_n and presetn                   max delay of one period of their own clock, no hold   asynchronous inputs that are synchronized before use
to the top's scan_out ports         no setup check in the modes func and flow             the outputs carry data only in shift mode, where the tester strobes them at 100 MHz; chains 0 to 3 end in u_port5, 1.2 mm from their pins
scan links into the partitions      no setup check in the modes func and flow             the scan inputs reach only scan data pins of registers whose scan enable is held at 0; the scan capture simulation asserts that no register takes their value
==================================  ====================================================  ==========================================

Every other path between ``clk`` and ``pclk`` is a fault, so the RTL keeps every crossing inside
the APB bridge's synchronizers and held words.

The heap's compare-and-swap path runs from the register file's output (218 ps plus the 10%
derate, 240 ps) through the forwarding mux, whose selects come from flops, three 24-bit compares
in parallel, the child select and the write-data mux, and ends at the level's pending-write
flops, not at the register file. Those flops drive every write pin of the register file a cycle
later, so hold buffers at those pins never lie on the compare path. Five hold buffers there
(130 to 170 ps at SS) would otherwise push the path past the period. The one compare-driven
register file input is ``raddr_in[0]`` (the sift's choice), and its hold delay goes on the flop
outputs that feed the read-address mux, never at the pin. Trial synthesis of the heap alone at
SS gave 8,069 cells and met 909 ps, and a build for speed met 676 ps (estimates, from the
register file's typical view).

Power
-----

The static IR drop limit of 3% per rail is shared out as 0.5% inside a partition and 2.5% at
the top, because the drops of the two levels add. A partition's grid has rails on M1 and M2 and
straps on M5 and M6 crossing every macro, and its supply pins are its M6 straps.

=========  ================================================================================
Layer      Top grid
=========  ================================================================================
M1, M2     rails in the top's own rows
M5, M6     straps over the top's own rows
M7         straps 0.544 um wide at a 10.944 um pitch (1/18 of the partition pitch) over the whole die, a VDD and a VSS strap straddling each partition's centre line, joined to every partition's M6 pins
M8         straps 2 um wide at a 6.08 um pitch
M9         straps 1.6 um wide at a 5.472 um pitch (1/36 of the partition pitch), the supply pins, fed from the bumps
=========  ================================================================================

The bumps stand 49.248 um apart on each rail, in 4 rows over the die, and the M9 straps of each
rail lie under its bump columns. Sign-off gets each bump as points along the M9 straps under
its 16 um pad, because a single point a bump overstates the drop by about half. IR analysis
counts the SRAMs at 3.0 mW (256x128), 1.8 mW (256x64) and 1.2 mW (64x64 two-port), which are
estimates.

Partitions route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power only.

Scan and clock gating
---------------------

Full scan uses mux-D scan flops. After the floorplan a script swaps every flop for its scan
version (``DFFHQNx1`` to ``x3`` for ``SDFHx1`` to ``x3``) with its scan enable on ``scan_en``,
and after the first global placement it stitches the chains by location. Once the clock tree
is built, a second script stitches them again along the tree, with the flops of one leaf or
gated leaf together and each link between leaves placed where its hold slack allows, keeping
every chain's ends and length. Links that cross clock branches had carried most of release
1.0's hold buffers. ASAP7's scan flop has
only an inverted output, and with the inverters that the flow adds a chain's polarity follows
from the build; the integration notes give it for the handed-over netlist. No chain mixes clock domains, and none ends on
a synchronizer's first stage, which the stitch script finds by its instance name.

=======  =============================================  ====================================
Chain    Contents                                       Flops at first placement
=======  =============================================  ====================================
0 to 3   chain c of u_port0 to u_port5, west to east    2,754 or 2,755 a partition, about 16,500 in all
4        the top's clk flops                            11,455
5        the top's pclk flops                           86
=======  =============================================  ====================================

Chains 4 and 5 start and end next to their pins on the west edge. A shift
of the longest chain takes 16,530 cycles, 165 us at 100 MHz. Every clock gate is an
integrated clock gate behind ``dstt_clock_gate``, whose test enable is driven by
``test_mode``.

Verification approach
---------------------

The specification and an untimed reference model in SystemVerilog come before the RTL. A
self-checking top-level testbench, written from the specification by a different author than
the RTL's, compares every frame, its port, its release time and its correction field with the
model, and the partition is tested where it stands, inside the top. The heap has a cycle-level
unit test of its own. Scan shift and four-state reset simulations, flat timing across both
levels and the targets that sign-off does not measure are covered by the project's scripts. The
runs and what each checks are listed in the verification plan (Kariba-DSTT verification plan).
