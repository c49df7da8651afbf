Kariba-DSTT interface
=====================

This is what you see at the pins and registers of Kariba-DSTT. The top level ``dstt_top`` takes
downlink frames from the modem's user-plane block, six MAC ports send them on, and an APB slave
holds the registers. The port partition ``dstt_port`` is hardened once and placed six times, so
its own pins are given as well. Every number and rule that a testbench needs is given here once.

Conventions
-----------

On every 64-bit stream the first byte on the wire is ``tdata[7:0]``, and byte i is
``tdata[8i+7:8i]``. ``tkeep`` is contiguous from bit 0, and only the last word of a frame may be
partial. Multi-byte protocol fields are big-endian in the byte stream.

Times are unsigned Q48.16 nanoseconds in 64 bits and wrap modulo 2^64. The release key of a time
t is ``key(t) = t[41:18]``, the time in 4 ns units modulo 2^24 (67.11 ms). Key a is not after key
b when (b - a) mod 2^24 < 2^23, and a is before b when b is not after a and a differs from b.
Deviations are signed 32-bit rate ratios minus one, in units of 2^-40.

Top level ports
---------------

==================  =====  =====  ======  =====================================================
Port                Dir    Width  Clock   Meaning
==================  =====  =====  ======  =====================================================
clk                 in     1              core clock, 909 ps
pclk                in     1              APB clock, 4 ns, asynchronous to clk
rst_n               in     1      async   core reset, active low
presetn             in     1      async   APB reset, active low
scan_en             in     1              scan shift enable
test_mode           in     1      static  clock gates open, scan test
scan_in             in     6              scan chains 0 to 5
scan_out            out    6              scan chains 0 to 5, polarity as built (integration notes)
s_axis_tdata        in     64     clk     modem stream data
s_axis_tkeep        in     8      clk     byte enables
s_axis_tlast        in     1      clk     last word of a modem frame
s_axis_tvalid       in     1      clk     word valid
s_axis_tready       out    1      clk     high in every cycle while the core is out of reset
t5g_time            in     64     clk     5G system time, Q48.16 ns, a new value every cycle
mac<n>_tdata        out    64     clk     MAC port n data (n = 0 to 5)
mac<n>_tkeep        out    8      clk     byte enables
mac<n>_tlast        out    1      clk     last word of a frame
mac<n>_tvalid       out    1      clk     word valid
mac<n>_tready       in     1      clk     MAC ready
apb_psel            in     1      pclk    APB select
apb_penable         in     1      pclk    APB access phase
apb_pwrite          in     1      pclk    write when high
apb_paddr           in     12     pclk    byte address, bits 1:0 ignored
apb_pwdata          in     32     pclk    write data
apb_prdata          out    32     pclk    read data
apb_pready          out    1      pclk    access complete
apb_pslverr         out    1      pclk    access failed and had no effect
==================  =====  =====  ======  =====================================================

Scan chains 0 to 3 run through chain c of ``u_port0`` to ``u_port5`` from west to east. Chain 4
holds the top's ``clk`` flops and chain 5 its ``pclk`` flops. In the RTL ``scan_out[5:4]`` are 0
and ``scan_out[3:0]`` come from ``u_port5``, and the flow stitches the rest.

Partition ports
---------------

Every partition port is on ``clk``. The partition registers every input on entry and every
output at exit, so no input reaches an output combinationally.

==================  =====  =====  ==============================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==============================================================
clk                 in     1      core clock
rst_n               in     1      synchronized and pipelined core reset, active low, synchronous
scan_en             in     1      scan shift enable
test_mode           in     1      clock gates open, scan test
scan_in             in     4      scan chains
scan_out            out    4      scan chains (0 in the RTL)
ing_valid           in     1      ingress word valid
ing_data            in     64     ingress word
ing_keep            in     8      byte enables
ing_last            in     1      last word of the frame
ing_drop            in     1      with ing_last, discard the frame
ing_time            in     64     with ing_last, ingress time from the trailer
ing_key             in     24     with ing_last, clamped release key
ing_stream          in     5      with ing_last, stream table index
ing_class           in     2      with ing_last, class, already below HEAPS
ing_ptp             in     1      with ing_last, PTP event message
ing_domain          in     2      with ing_last, domainNumber[1:0]
ing_tagged          in     1      with ing_last, 802.1Q tag present
t5g_time            in     64     time, already advanced by the top
cfg_valid           in     1      register request, one cycle
cfg_write           in     1      write when high
cfg_addr            in     6      word address in the 256-byte port window
cfg_wdata           in     32     write data
cfg_rvalid          out    1      read data valid
cfg_rdata           out    32     read data
m_axis_tdata        out    64     egress data
m_axis_tkeep        out    8      byte enables
m_axis_tlast        out    1      last word of a frame
m_axis_tvalid       out    1      word valid
m_axis_tready       in     1      MAC ready, loads only registers
==================  =====  =====  ==============================================================

``ing_valid`` qualifies every word. The words of a frame arrive in order and need not be back to
back. The top never sends a word in the cycle after a frame of one word, and the partition relies
on that. The fields that go with ``ing_last`` are valid only on that word. The register bus takes a
request in every cycle. A write has no response. A read pulses ``cfg_rvalid`` with ``cfg_rdata``
exactly 2 cycles after the cycle in which ``cfg_valid`` is seen at the partition's pins.

Stream formats
--------------

A modem frame is an Ethernet frame without FCS followed by an 8-byte trailer, the ingress time in
Q48.16 ns, big-endian. The trailer is the last 8 bytes of the modem frame. The top holds back one
word, so the stripped frame ends one word earlier and its last word takes the ``tkeep`` of the
modem frame's last word. The length of a frame is its stripped length in bytes.

The top parses the stripped frame as follows.

==================  ==========================================================================
Field               Where
==================  ==========================================================================
destination MAC     bytes 0 to 5
802.1Q tag          present when bytes 12 and 13 are 0x8100, VLAN ID = low 12 bits of bytes 14 and 15
EtherType           bytes 12 and 13 untagged, 16 and 17 tagged
PTP messageType     low nibble of byte 14 untagged, 18 tagged, when EtherType is 0x88F7
PTP domainNumber    byte 18 untagged, 22 tagged
correctionField     bytes 22 to 29 untagged, 26 to 33 tagged
==================  ==========================================================================

A frame is a PTP event message (``ing_ptp``) when its EtherType is 0x88F7 and its messageType is
0 to 3. Its domain is domainNumber[1:0], and 0 for any other EtherType. A stripped frame of
fewer than 6 bytes has destination MAC 0, and a tag is seen only when bytes 12 to 15 are all
present. A modem frame of one word (8 bytes or fewer) leaves no word to send and is always
dropped as unmatched.

A MAC port sends the stripped frame with its own ``tkeep``. Every byte is as received, except the
correction field of a PTP event message. Once a frame's first word is on the port, its words
follow one a cycle while ``mac<n>_tready`` is high.

Frame handling
--------------

Lookup
~~~~~~

All 32 stream table entries are compared in parallel. Entry e matches when its valid bit is set,
its MAC equals the destination MAC and either its tagged bit is 1, the frame is tagged and the VLAN
IDs are equal, or its tagged bit is 0 and the frame is untagged. The lowest matching index wins.
The frame goes to the entry's port with class min(entry class, HEAPS - 1). An entry whose port is
6 or 7 drops the frame as unmatched.

Drops and counters
~~~~~~~~~~~~~~~~~~

Each dropped frame is counted once at the top, in the first counter of this order that applies,
and a frame dropped in a partition is counted once there.

==========  ========================================================  ==============  ===========
Where       Cause                                                     Counter         Sent
==========  ========================================================  ==============  ===========
top         no entry matches, or the entry's port is 6 or 7           DROP_UNMATCHED  never
top         length below 60 or above 1522 bytes                       DROP_LENGTH     with ing_drop
top         bad trailer (below)                                       DROP_TRAILER    with ing_drop
partition   ing_drop on the last word                                 DROP_INGRESS
partition   no free cell when one is needed                           DROP_NO_CELL
partition   heap of the frame's class holds 255 entries at its end    DROP_HEAP_FULL
partition   root more than 6.7 ms overdue                             DROP_STALE
==========  ========================================================  ==============  ===========

A partition checks its causes in the order of the table, so a frame with ``ing_drop`` counts
only in DROP_INGRESS. A dropped frame's cells are returned. FRAMES_IN counts every modem frame
(every word with ``s_axis_tlast``), drops included, and FRAMES_OUT counts every frame whose last
word left the port. A frame without cells is discarded from the first word that found none, the
rest of it is not stored, and the cells it holds are returned in the cycle after its last word.
FRAMES_IN counts 2 cycles after the last word's transfer, and the top's drop counters when the
frame's last word leaves the ingress queue. Each port counter counts within 4 cycles of its
event: the transfer of the frame's last word (FRAMES_OUT) or first word (PTP_CORRECTED), its
last word at the partition's pins (DROP_NO_CELL, DROP_HEAP_FULL, DROP_INGRESS), or the pop of
the stale root (DROP_STALE).

The trailer is bad when its ingress time I is after T modulo 2^64, that is when (I - T) mod 2^64
lies in 1 to 2^63 - 1, where T is ``t5g_time`` at the top's pins in the cycle in which the modem
frame's last word is transferred.

Release key
~~~~~~~~~~~

The release time is R = I + (hold << 16) mod 2^64, where I is the ingress time and hold is the
entry's STREAM_HOLD in nanoseconds. R is clamped against the time T = ``t5g_time`` at the top's
pins 6 cycles before the cycle in which the frame's last word (``ing_last``) is at the
partition's pins, which is 4 to 8 cycles after the last word's transfer on ``s_axis``. With the
lead L = R[63:18] - T[63:18] as a signed 46-bit number:

=====================================  ==============================
Case                                   Key sent (ing_key)
=====================================  ==============================
L < 0 (R before T)                     key(T)
L > 2,500,000                          key(T) + 2,500,000 mod 2^24
otherwise                              key(R)
=====================================  ==============================

A late frame is therefore due at once, unless R lies about 2^47 ns (39 hours) or more before T,
and a hold bound above 10 ms acts as 10 ms. Set every hold bound to at most 10,000,000 ns.

Due rule and release latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle each heap's root is compared with now = key(T), where T is the partition time
(below). A root is due when its key is not after now. Among due roots the lowest class wins.

A frame's entry is in its heap, and can be popped, at most 6 cycles after its last word is at
the partition's pins, which is at most 20 cycles after its last transfer on ``s_axis``. While
``t5g_time`` counts by exactly TIME_STEP per cycle, the first word of a frame is on ``mac<n>``
at most 6 cycles after the first cycle in which its root is due against the time at the top's
pins, while the port sends no other frame and ``mac<n>_tready`` is high. The bound includes one
payload bank conflict and the wait for the correction product. A frame that has been due for at
least 4 cycles when the last word of the frame before it is transferred follows that word with
no idle cycle, while ``mac<n>_tready`` is high and no root is dropped as stale. After a step of
the 5G time, a root made due by the step is sent within TIME_LATENCY + 6 = 12 cycles, plus 2
cycles for each stale root that the release drops ahead of it.

Stale drop
~~~~~~~~~~

A root whose key is more than 1,675,000 (6.7 ms) before now, that is 1,675,000 <
(now - key) mod 2^24 < 2^23, is popped, dropped and counted in DROP_STALE, whether or not the MAC
is ready. Together with the clamp this keeps every queued key from 6.7 ms before to 10 ms after
now, so the order of queued keys never changes as time advances, and half the key range
(33.55 ms) leaves room beyond that for steps of the 5G time (Partition time).

The release takes one root every two cycles, the lowest class first among the stale roots and
the due roots that the egress has room for, so stale roots are dropped one every two cycles
while no lower class is sent. A frame popped for sending is sent however long the MAC then
stalls. A port holds at most three such frames.

Correction field
~~~~~~~~~~~~~~~~

For a frame with ``ing_ptp`` = 1, let c be the cycle in which its first word is transferred on
the port (``tvalid`` and ``tready``), T the partition time, I the ingress time, L the port's
EGRESS_LATENCY and dev the port's copy of the domain's deviation.

========================  ====================================================================
Term                      Value
========================  ====================================================================
egress time E             T(c) + L
residence D               T(c - 2) + L - I, as a signed 64-bit value, then 0 if negative and 2^48 - 1 if at least 2^48
scaled term S             floor(D x dev / 2^40), signed
field out                 field in + (E - I) + S, mod 2^64
========================  ====================================================================

The field is the 8-byte correctionField, big-endian, in the same Q48.16 ns units. Against the
exact (E - I) x (1 + dev) the result is off by (T(c) - T(c - 2)) x dev plus the rounding of S,
which is under 4 ps for deviations of magnitude below 2^-9 (1,953 ppm). The rewrite adds no
cycle, and PTP_CORRECTED counts each rewritten frame.

Time
----

Partition time
~~~~~~~~~~~~~~

Every partition unit reads one time register, which holds in cycle k

  T(k) = t5g_time(k - 6) + 6 x TIME_STEP

where t5g_time(j) is the value at the top's pins in cycle j and TIME_STEP is zero-extended. The
advance is 6 x 59578 = 357,468 (5.45 ns) after reset. A step of the 5G time therefore appears in
partition time 6 cycles later and exactly once, never amplified, and a TIME_STEP write steps
partition time by 6 times its change.

A step of up to 16.8 ms forward or 23.5 ms back keeps every queued frame in key order and judges
it due and stale against the stepped time. Steps in one direction add up until every frame
queued before the first of them has left. After a larger forward step, a root that is not yet
due can hold back frames that are due or stale, frames can leave out of key order, and a frame
whose key lies 33.55 ms or more behind the stepped time reads as ahead and is sent about 67.1 ms
less its age late. After a larger backward step, a frame more than 33.55 ms ahead reads as
overdue and is dropped as stale, or sent at once where it reads as at most 6.7 ms overdue.

Time domains
~~~~~~~~~~~~

Domain d keeps TSN(t) = t + offset + floor((t - ref) x dev / 2^40) mod 2^64, where t is the top's
registered 5G time and t - ref is a signed 64-bit value. Writing OFFSET_HI commits {OFFSET_HI,
OFFSET_LO} as the offset and sets ref = t. Writing DEVIATION first folds offset = offset +
floor((t - ref) x old dev / 2^40) and sets ref = t, then sets dev and sends it to the DEV copy of
every partition, so a rate change never steps the domain's time. Writing CAPTURE with a domain
number latches t in CAPTURE_5G and TSN(t) in CAPTURE_TSN, so you can check one against the other
with OFFSET, REF and DEVIATION.

Registers
---------

Address map
~~~~~~~~~~~

The map holds 4 KB of 32-bit registers. Reserved addresses read 0 and ignore writes without an
error, and so do writes to read-only registers.

=================  ================  ===========  ===========  ============================================
Address            Name              Access       Reset        Meaning
=================  ================  ===========  ===========  ============================================
0x000              ID                RO           0x44535454   "DSTT"
0x004              CONFIG            RO           0x00042063   [3:0] HEAPS, [7:4] PORTS, [15:8] STREAMS, [19:16] DOMAINS (value for HEAPS = 3)
0x008              STATUS            RO           0x00000001   bit 0 core out of reset
0x00C              TIME_STEP         RW           59578        Q16.16 ns per clk cycle, used for the time advance
0x010              FRAMES_IN         RO           0            modem frames seen
0x014              DROP_UNMATCHED    RO           0
0x018              DROP_LENGTH       RO           0
0x01C              DROP_TRAILER      RO           0
0x020              CAPTURE           WO, reads 0               [1:0] domain to capture
0x028, 0x02C       CAPTURE_5G_*      RO           0            5G time used by the last capture
0x030, 0x034       CAPTURE_TSN_*     RO           0            TSN time of the last capture
0x100 + 0x40 d     OFFSET_LO         RW           0            domain d offset [31:0], a write is staged and a read gives the committed offset
0x104 + 0x40 d     OFFSET_HI         RW           0            offset [63:32], a write commits the staged word with it, which stays staged, and sets ref
0x108 + 0x40 d     DEVIATION         RW           0            signed, 2^-40, a write folds the old rate into the offset first
0x110, 0x114       REF_LO, REF_HI    RO           0            domain d reference, at + 0x40 d
0x200 + 0x10 e     STREAM_MAC_LO     RW           0            entry e, [31:24] MAC byte 2 to [7:0] byte 5
0x204 + 0x10 e     STREAM_MAC_HI     RW           0            [15:8] MAC byte 0, [7:0] byte 1, [27:16] VLAN ID, [28] tagged, [31] valid
0x208 + 0x10 e     STREAM_DEST       RW           0            [2:0] port (6 and 7 drop), [5:4] class
0x20C + 0x10 e     STREAM_HOLD       RW           0            [23:0] hold bound in ns
0x400 + 0x100 p    port p window                               word w is cfg_addr w of partition p (p = 0 to 5)
=================  ================  ===========  ===========  ============================================

Bits that a register does not name read 0 and ignore writes. Domains d are 0 to 3 and entries e
are 0 to 31. Counters are 32 bits, wrap, are cleared by the core reset and are not cleared on
read.

Port window
~~~~~~~~~~~

==========  ===============  ======  ======  ==============================================
cfg_addr    Name             Access  Reset   Meaning
==========  ===============  ======  ======  ==============================================
0x00        PORT_STATUS      RO              [3:0] HEAPS, [4] 1 where FREE_CELLS_MIN exists (release 1.2)
0x01        EGRESS_LATENCY   RW      0       unsigned Q16.16 ns, zero-extended, from the port to the MAC's timestamp point
0x02        FREE_CELLS       RO      256     free cells, 0 to 256
0x03        HEAP_COUNT       RO      0       [7:0] class 0, [15:8] class 1, [23:16] class 2 entries
0x04        FRAMES_OUT       RO      0       frames whose last word left
0x05        DROP_NO_CELL     RO      0
0x06        DROP_HEAP_FULL   RO      0
0x07        DROP_STALE       RO      0
0x08        DROP_INGRESS     RO      0       frames with ing_drop
0x09        PTP_CORRECTED    RO      0       frames whose correction field was rewritten
0x0A        FREE_CELLS_MIN   RW      256     [8:0] lowest free count since the last write or core reset (release 1.2)
0x10-0x13   DEV0 to DEV3     RO      0       copies of the domain deviations
==========  ===============  ======  ======  ==============================================

The DEV copies are written only by the top's broadcast after a DEVIATION write, and the top never
forwards an APB write to them. HEAP_COUNT fields of classes at or above HEAPS read 0.

FREE_CELLS_MIN is present from release 1.2 on. In every clk cycle it takes the lower of its own
value and the free count, which is the registered value that FREE_CELLS reads, so you can read
how close the port's payload buffer came to running dry under the traffic since you last looked.
A write sets it to the free count of the write's cycle, whatever the write data, and starts a new
watch from there. A core reset sets it to 256. A read is answered from the window's read
register one cycle after the address is seen, so a read in the cycle in which the value falls
may give the value from before or after the fall.

On a release 1.1 port, word 0x0A is reserved and reads 0, which is also a value that
FREE_CELLS_MIN can hold when the buffer ran dry. Check PORT_STATUS bit 4 first: it reads 1 on a
port that has the register and 0 on a release 1.1 port.

APB bridge
----------

An access has zero or more wait states and then one cycle with ``apb_pready`` = 1, which carries
``apb_prdata`` and ``apb_pslverr``. On an error ``apb_prdata`` is 0.

============================================================  ===========================================
Access                                                        Outcome
============================================================  ===========================================
core out of reset and the handshake idle                      performed, pslverr = 0
core in reset as seen in pclk                                 completes after one wait state, pslverr = 1, no effect
handshake not yet back to idle (acknowledge still high)       completes after one wait state, pslverr = 1, no effect
in flight when rst_n asserts                                  completes with pslverr = 1, or without an error if it completes within 4 pclk cycles after rst_n falls. Either way the reset then clears what it wrote.
during presetn                                                nothing is accepted, pready = 0, pslverr = 0
cut by presetn                                                a write may or may not take effect
============================================================  ===========================================

The handshake is left unfinished only by a reset of one side, because in normal operation an
access completes only when its handshake is back to idle. A ``presetn`` of at least its minimum
length gives the core side time to finish, so the first access after it completes without an
error while the core is out of reset. The core side serves an access in at most 20 clk cycles
(a port window read takes about 15, a time domain write about 10, and every other access 3 or
4), so with the synchronizers an access completes within 16 pclk cycles, counted from its setup
cycle to its ``apb_pready`` cycle, both included. An access that starts within 8 pclk cycles
after ``rst_n`` rises may complete either with the error or normally, and every later one
completes normally. After the core leaves reset it ignores a request raised before that until it
has seen the request low.

Resets
------

==========  ============  ====================================================================
Reset       Minimum       What it does alone
==========  ============  ====================================================================
rst_n       32 clk        ``s_axis_tready`` falls within 3 cycles and every ``mac<n>_tvalid`` within 12. Every frame in flight is discarded. Heaps, free lists, counters and core registers return to their reset values (stream table entries invalid, TIME_STEP 59578, offsets, references, deviations, DEV copies, captures and EGRESS_LATENCY 0). APB accesses complete as the APB bridge table gives. ``s_axis_tready`` rises within 16 cycles after ``rst_n`` rises.
presetn     8 pclk        The APB side's request returns to idle and nothing is accepted. ``apb_pready`` and ``apb_pslverr`` are low from the third pclk edge after presetn falls until the third edge after it rises, and an access begun in that time waits and then completes as the APB bridge table gives. The core keeps every register and frame, and traffic flows on.
==========  ============  ====================================================================

Either clock may run slower than nominal, with TIME_STEP set to the clk period. rst_n must then
also last at least 3 pclk cycles and presetn at least 24 clk cycles. The 16-cycle bound, the
4-cycle window after rst_n falls and the 8-cycle window after rst_n rises hold at the nominal
periods.

Both clocks must run during a reset. At other times pclk may stop between accesses. After the
core reset the top's ingress takes the first word it accepts as the start of a frame. The
modem's stream output and the stream input of every MAC must be reset by the same core reset, so
that no frame cut by the reset is continued or joined to the next one afterwards.

Requests that meet
------------------

==============================================================  ================================================
Case                                                            Outcome
==============================================================  ================================================
APB write to a stream table entry while a frame is looked up    each register word is seen either old or new (order free). Clear the valid bit first to change an entry safely.
insert and pop on one heap at once                              one replace operation: the root shown in the issue cycle leaves and the new entry is held, and it may be the next root
frame ends on a full heap while a pop of that class is due      order free: either dropped (DROP_HEAP_FULL) or taken as a replace
ingress write and release read on one payload bank              the read goes first and the write follows a cycle later, no data is lost, and the release bound covers it
two roots due in one cycle                                      the lower class is sent first, and the other follows
cell needed in the cycle in which cells are returned            order free: the returned cells may or may not serve it
TIME_STEP write while traffic flows                             partition time takes the new advance 6 cycles after the register changes, which is before the APB access completes
EGRESS_LATENCY or DEVIATION write while a PTP frame waits       a frame whose first word is transferred at least 64 cycles after the write reaches the partition's register bus uses the new value, and a closer one may use either value in each term (E uses L of cycle c, D uses L of cycle c - 2 and the deviation of cycle c - 1). The write reaches every partition before its APB access completes, so 64 clk cycles after ``apb_pready`` is always late enough.
OFFSET write while traffic flows                                no effect on frames
FREE_CELLS_MIN write in a cycle in which the free count falls   the write takes that cycle's count, and the lower count replaces it one cycle later (release 1.2)
FREE_CELLS_MIN read in the cycle in which it falls              order free: the value before or after the fall (release 1.2)
counter read in the cycle in which it counts                    the value before or after the count
APB access during rst_n or presetn                              as in the APB bridge table
==============================================================  ================================================

