=====================
Iguana-ACF interface
=====================

This document specifies what is seen at the ports and registers of
``iguana_acf``. The parameter ``KEYS`` (24 to 40, 32 in the tables) sets the
width of the hit bus, and ``W`` = ``KEYS`` + 4 is the number of wire groups
per layer. The algorithm and its derivations are in "Iguana-ACF specification".

Ports
=====

Inputs are sampled on the rising edge of their clock. Budgets are the
external input or output delays in the functional mode. Each counts from the
mean arrival of the port's clock at the block's port registers, which lies
one clock insertion delay after the block's clock pin ("Iguana-ACF
integration", section Clocks, gives that delay for each corner). Every port
is driven by an sg13g2_buf_4 and every output is loaded with 20 fF. Minimum
delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 10 6 10 45

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - north
     -
     - core clock, 120.24 MHz (8.3166 ns)
   * - ``fabric_clk``
     - 1
     - in
     -
     - north
     -
     - AHB-Lite clock, 40 MHz (25 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - north
     -
     - core reset, active low
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - north
     -
     - fabric reset, active low
   * - ``hit_data``
     - 8W (288)
     - in
     - core_clk
     - west
     - 3.0 ns in
     - one beat of hits and fine times
   * - ``hit_valid``
     - 1
     - in
     - core_clk
     - west
     - 3.0 ns in
     - the beat on ``hit_data`` is valid
   * - ``hit_first``
     - 1
     - in
     - core_clk
     - west
     - 3.0 ns in
     - the beat is beat 0 of a crossing
   * - ``l1a``
     - 1
     - in
     - core_clk
     - north
     - 4.0 ns in
     - Level-1 accept, sampled in phase 0
   * - ``cand_valid``
     - 1
     - out
     - core_clk
     - east
     - 3.5 ns out
     - one cycle per window, marks new candidate words
   * - ``cand_first``
     - 16
     - out
     - core_clk
     - east
     - 3.5 ns out
     - best candidate of the window
   * - ``cand_second``
     - 16
     - out
     - core_clk
     - east
     - 3.5 ns out
     - second best candidate of the window
   * - ``ro_valid``
     - 1
     - out
     - core_clk
     - east
     - 4.2 ns out
     - readout word valid
   * - ``ro_data``
     - 64
     - out
     - core_clk
     - east
     - 4.2 ns out
     - readout word
   * - ``ro_last``
     - 1
     - out
     - core_clk
     - east
     - 4.2 ns out
     - the word is the trailer of a packet
   * - ``ro_ready``
     - 1
     - in
     - core_clk
     - east
     - 4.2 ns in
     - the receiver takes the word in this cycle
   * - ``ahb_hsel``
     - 1
     - in
     - fabric_clk
     - north
     - 11 ns in
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - fabric_clk
     - north
     - 11 ns in
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - fabric_clk
     - north
     - 11 ns in
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric_clk
     - north
     - 11 ns in
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - fabric_clk
     - north
     - 11 ns in
     - transfer size, only 3'b010 (word) is served
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric_clk
     - north
     - 11 ns in
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - fabric_clk
     - north
     - 11 ns in
     - the previous transfer on the bus ends in this cycle
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric_clk
     - north
     - 10 ns out
     - this slave ends the data phase
   * - ``ahb_hresp``
     - 1
     - out
     - fabric_clk
     - north
     - 10 ns out
     - ERROR response when high
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric_clk
     - north
     - 10 ns out
     - read data
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     -
     - scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - shift
     - north
     - 10 ns in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 9
     - in
     - shift
     - north
     - 10 ns in
     - chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``
   * - ``scan_out``
     - 9
     - out
     - shift
     - north
     - 10 ns out
     - chain outputs, tied low in the RTL before scan insertion

Crossings and phase
===================

A crossing is three ``core_clk`` cycles, one per beat, unless a realignment
cuts it short (section Hit bus). The phase of a cycle is the index (0, 1 or
2) of the beat that is on the hit bus port in that cycle, and "phase p of
crossing n" names that cycle. Read slots are the cycles of phase 2 and
phase 0, apart from the cycles around a realignment given under Lost words.

Hit bus
=======

Beat b of a crossing carries layers 2b and 2b + 1. Wire group w (0 to W - 1)
occupies bits 8w + 7 to 8w of the beat.

============== ==================================
bits           content
============== ==================================
8w             hit of layer 2b
8w + 3 : 8w+1  fine time of layer 2b
8w + 4         hit of layer 2b + 1
8w + 7 : 8w+5  fine time of layer 2b + 1
============== ==================================

The fine time is in 3.125 ns steps from the start of the crossing, and a fine
time without its hit bit is ignored. A beat with ``hit_valid`` low is taken
as carrying no hits, and the phase still advances.

``hit_first`` is honoured only together with ``hit_valid``. After a core
reset the core is not aligned and ignores the hit bus and ``l1a`` until the
first beat with ``hit_first`` and ``hit_valid``. That beat is beat 0 of
crossing 0, and each later beat 0 increments the 12-bit crossing number,
which wraps at 4096. The phase then runs 0, 1, 2 freely. A ``hit_first`` on a
beat that is not the expected beat 0 realigns: that beat becomes beat 0 of
the next crossing, and the missing beats of the cut crossing are taken as
empty. The cut crossing still has its window and its word in the hit buffer,
like every other crossing.

Level-1 accept
==============

``l1a`` is sampled only in phase 0, once aligned, and the accept belongs to
crossing a, the crossing whose beat 0 is on the port. This includes the beat
that carries the first ``hit_first``. ``l1a`` in phase 1 or phase 2 is
ignored.

Candidates
==========

Once aligned, ``cand_valid`` is high for exactly one cycle per window. Outside
a realignment that cycle is phase 2 of crossing n + 6 for the window whose
last crossing is n, which is 18 cycles after beat 2 of crossing n was on the
port. ``cand_first`` and ``cand_second`` carry that window's result from that
cycle and hold it until the next ``cand_valid``, three cycles later. The first
``cand_valid`` after alignment belongs to window 0. While the core is in reset
or not aligned, ``cand_valid``, ``cand_first`` and ``cand_second`` are 0, and
``cand_first`` and ``cand_second`` stay 0 from the alignment until the first
``cand_valid``.

A realignment that cuts crossing n shifts the timing of the windows around
it. Crossings are then counted by the new alignment, in which the realigning
beat is beat 0 of crossing n + 1.

- Windows n - 6 to n - 4 come 18 cycles after their last beat, in phase 0
  (cut after two beats) or phase 1 (cut after one beat) of crossings n + 1
  to n + 3.
- Windows n - 3 to n come in phase 2 of crossings n + 3 to n + 6. Windows
  n - 3 to n - 1 come 17 cycles (cut after two beats) or 16 cycles (cut
  after one beat) after their last beat, and window n 18 cycles after its
  last beat on the port.
- Later windows come as above.

No window is skipped or sent twice, and no candidate comes later than 18
cycles after the last beat of its window on the port. A ``cand_valid`` in
phase 2 of crossing m belongs to window m - 6, and one in phase 0 or 1,
which occurs only in the three crossings after a realignment, to window
m - 7. Two ``cand_valid`` can then be one or two cycles apart, and the words
hold only until the second. This naming needs realignments at least four
crossings apart. Closer realignments still send every window once, in order
and within 18 cycles, but the phase of a ``cand_valid`` no longer names its
window, and a receiver must then count ``cand_valid`` from a window it knows.

======= =====================================================
bits    candidate word
======= =====================================================
15      valid
14:13   quality (0 to 3)
12      accelerator pattern chosen
11:6    key (0 to ``KEYS`` - 1), on wire group key + 2
5:2     0
1:0     bin of the named crossing (0 to 3)
======= =====================================================

The word names crossing n - 3 + bin of its window. A receiver that sees
``cand_valid`` in phase 2 of crossing m by its own count takes the candidate
as crossing m - 9 + bin, and one in phase 0 or 1 as crossing m - 10 + bin,
whatever the core's crossing counter holds, so chips that left reset in
different cycles agree on every candidate.

An invalid word is all zeros, and ``cand_second`` is zero when fewer than two
candidates are kept.

Readout stream
==============

Handshake
---------

The stream is a valid/ready stream on ``core_clk``. A word is transferred in
a cycle in which ``ro_valid`` and ``ro_ready`` are both high. While
``ro_valid`` is high and ``ro_ready`` is low, ``ro_valid``, ``ro_data`` and
``ro_last`` hold. ``ro_valid`` never waits for ``ro_ready``, and
``ro_ready`` may be high or low in any cycle, including cycles without a
word. No word is dropped or repeated for any pattern of ``ro_ready``.
``ro_last`` is high only with the trailer.

Packet
------

Each accept gives one packet, in this order:

1. the header,
2. for i = 0 to W\ :sub:`R` - 1 and, within each i, for layer L = 0 to 5,
   the stored word of window crossing c\ :sub:`i` and layer L, if its low
   record is valid and the word is not lost,
3. the trailer, with ``ro_last`` high.

W\ :sub:`R` is the readout width (``READOUT.width`` + 1, 1 to 8) and the
window crossings are c\ :sub:`i` = a - ``READOUT.latency`` + i, modulo 4096.
The engine takes the latency and width when it starts the accept and uses
them for the whole packet.

======= ===================================================================
bits    header
======= ===================================================================
63:60   4'hA
59:48   accept crossing a
47:36   first window crossing c\ :sub:`0`
35:32   W\ :sub:`R`
31:16   accept number, the number of accepts taken before this one since
        the core reset, modulo 65536
15:0    accepts dropped on a full queue after the previous accept taken (or
        after the core reset) and before this one, saturating at 65535
======= ===================================================================

A data word is the SRAM word as stored, with the low record in bits 31:0 and
the high record in bits 63:32. The low record holds the lowest-numbered
unmasked hit wire group of the layer in that crossing and the high record the
second-lowest.

======= ===================================================================
bits    hit record
======= ===================================================================
31      valid
30:28   layer
27:16   crossing number c
15:10   wire group (0 if not valid)
9:7     fine time (0 if not valid)
6:1     number of unmasked hit wire groups of the layer in crossing c,
        the same in both records
0       0
======= ===================================================================

A record without a hit has valid 0 and still carries the layer, the crossing
number and the hit count.

======= ===================================================================
bits    trailer
======= ===================================================================
63:60   4'hE
59:48   accept crossing a
47:0    lost mask, bit 6i + L for the word of c\ :sub:`i` and layer L,
        bits for i >= W\ :sub:`R` are 0
======= ===================================================================

Lost words
----------

The word of crossing c is written in phase 1 of crossing c + 2. Reads take
place in read slots, and the read slot of crossing n is phase 2 of crossing
n and phase 0 of crossing n + 1. A word read in the slot of crossing n is
lost unless all of these hold:

- 2 <= n - c <= 513, counted with the accept's own age and not from the
  wrapping crossing numbers, so a stall of any length never makes an old
  word look current,
- crossing c is not earlier than crossing 0 of the alignment that followed
  the last core reset,
- the crossing number of the stored low record equals c modulo 4096.

A lost word is not sent and its bit is set in the trailer. An empty word
(low record not valid) that is not lost is not sent and has no bit.

Around a realignment that cuts crossing n, writes and reads keep the cycles
of the old count up to the cycle in which the realigning beat is registered.
The word of crossing n - 1 is written in the next cycle, in which nothing is
read, and the new count applies from then on. The cut crossing's word, with
its missing beats empty, is written in phase 1 of crossing n + 2. With the
realigning beat on the port in cycle x (phase 0 of crossing n + 1):

======== ============================ ============================
cycle    cut after one beat           cut after two beats
======== ============================ ============================
x - 1    read slot of crossing n - 1  write of crossing n - 2
x        write of crossing n - 2      read slot of crossing n
x + 1    read slot of crossing n      read slot of crossing n
x + 2    write of crossing n - 1      write of crossing n - 1
x + 3    read slot of crossing n + 1  read slot of crossing n + 1
x + 4    write of crossing n          write of crossing n
======== ============================ ============================

Cycle x + 2 is phase 2 of crossing n + 1 and is no read slot, so the slot of
crossing n + 1 is phase 0 of crossing n + 2 alone. The rule above holds for
every word around a realignment.

Read schedule
-------------

The engine reads one address from all six SRAMs in a read slot. With
``ro_ready`` held high the schedule is fixed, and the lost mask follows from
it:

- The first address of an accept is read in the first read-slot cycle at or
  after phase 0 of crossing a + 1 in which the engine is free, and no
  earlier than three cycles after ``l1a`` was sampled, which matters only
  when a realignment cuts crossing a.
- Address i + 1 is read in the first read slot at or after cycle
  r\ :sub:`i` + max(3, k\ :sub:`i`), where r\ :sub:`i` is the cycle in
  which address i stands at the SRAMs and k\ :sub:`i` the number of its words that are sent.
- The header is on the port two cycles after the first cycle at or after
  phase 0 of crossing a + 1, and no earlier than three cycles after ``l1a``
  was sampled, in which the engine is free. That is cycle
  r\ :sub:`0` + 2 when that cycle is a read slot, and r\ :sub:`0` + 1
  otherwise (normally a phase-1 cycle).
- The words of address i are on the port from cycle r\ :sub:`i` + 4, one per
  cycle, and the trailer in cycle r\ :sub:`W-1` + 4 + max(1, k\ :sub:`W-1`),
  because the lost mask of the last address takes one cycle to join the
  trailer.
- The engine is free for the next accept from cycle
  r\ :sub:`W-1` + max(1, k\ :sub:`W-1`) + 3.

At full occupancy address i of a lone accept is read in phase 0 of crossing
a + 1 + 2i, the packet of 6W\ :sub:`R` + 2 words spans 6W\ :sub:`R` + 3
cycles (51 for W\ :sub:`R` = 8, with one cycle without a word after the
header) and the engine takes 2W\ :sub:`R` + 1 crossings per
accept. With at most three words at every address, address i is read in
phase 0 of crossing a + 1 + i, and a lone accept without words has its
header in cycle r\ :sub:`0` + 2 and its trailer in cycle
r\ :sub:`0` + 3W\ :sub:`R` + 2. "Iguana-ACF specification", section Readout
time and loss, derives the accept spacing that is served without loss.

When ``ro_ready`` is low in some cycles, an address is read no earlier than
in the schedule above, and no later than the first read slot after the last
word of the previous address (for the first address, the previous packet's
trailer) was transferred. A word is lost exactly when the rule of Lost
words fails at the read crossing in which it is read, which lies between the
earliest and the latest.

Accept queue
------------

The queue holds four accepts. The accept that the engine serves keeps its
entry until the engine passes its trailer to the output registers, which
with ``ro_ready`` high is two cycles before the trailer is on the port. With
``ro_ready`` low the entry can be freed while the trailer waits in the
output registers. An accept that finds four accepts in the queue is dropped,
counted in ``ACCEPTS``, and gets no packet and no accept number. With the
queue full and ``ro_ready`` high, an ``l1a`` sampled three or more cycles
before the trailer is on the port is dropped, and one sampled two cycles
before it or later is taken.

The next accept taken carries the number of accepts dropped since the one
before it in its header, so a receiver that expects one packet per accept
knows which accepts have no packet. A count of 65535 means that 65535 or
more were dropped, and the receiver must resynchronize by other means, for
example by a core reset.

AHB-Lite slave
==============

The slave is an AHB-Lite slave on ``fabric_clk`` with 32-bit data. The
address phase is captured when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. SEQ and NONSEQ transfers are served alike. IDLE and
BUSY transfers, and cycles without ``ahb_hsel``, get OKAY with no wait state,
also in the first cycles after a fabric reset (section Resets).

Only word transfers (``ahb_hsize`` = 3'b010, ``ahb_haddr[1:0]`` = 0) to a
listed register address are served. Any other size, an unaligned address, an
unlisted address or any transfer while the core is in reset ends with ERROR
and has no effect. A transfer counts as one while the core is in reset when
its address phase is sampled at the first rising edge of ``fabric_clk`` after
``core_rst_n`` falls or later, until the core has left reset (section
Resets). One sampled before that edge is in flight and ends with OKAY or
ERROR. Writes to read-only registers end with OKAY and are ignored. Unused
bits read as 0.

A served transfer holds ``ahb_hreadyout`` low from the first cycle of its
data phase until the core has answered, then ends with OKAY, or with ERROR
for an unlisted address or a core reset. ERROR is the usual two-cycle
response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).
Size and alignment errors are detected in the fabric domain and get the
ERROR response after one wait state. So does a transfer while the core is in
reset whose address phase is sampled from the third rising edge of
``fabric_clk`` after ``core_rst_n`` falls, and one sampled at the first or
second edge can take more wait states. ``ahb_hwdata`` is taken in the first
cycle of the data phase. ``ahb_hrdata`` is valid in the last cycle of an
OKAY read and is 0 after a fabric reset. In other cycles its value is
undefined.

The number of wait states depends on the clock phases and is not fixed. With
no reset in progress a transfer ends within 16 ``fabric_clk`` cycles of its
address phase, and a transfer that follows another at once takes longer than
a single one because the acknowledge of the previous one has to fall first.

Registers
=========

Byte addresses are in ``ahb_haddr[11:0]``. Every register is reset by the
core reset alone. Reset values are given at ``KEYS`` = 29.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 13 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1ACF1D01
     - [31:16] 16'h1ACF, [15:8] ``KEYS``, [7:0] version 8'h01, which a
       metal-only fix raises
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] aligned, [1] buffer filled (512 crossings written since the
       alignment that followed the core reset), [4:2] accepts in the queue,
       the one being read out included (0 to 4), [5] readout busy
   * - 0x008
     - ``CROSSING``
     - RO
     - 0x00000000
     - [11:0] crossing number of the beat in the input register
   * - 0x00C
     - ``ACCEPTS``
     - RO
     - 0x00000000
     - [15:0] accepts taken, wrapping, [31:16] accepts dropped on a full
       queue, saturating at 65535
   * - 0x010
     - ``READOUT``
     - RW
     - 0x000301F5
     - [8:0] latency in crossings (501), [18:16] width - 1 (3, four
       crossings)
   * - 0x020
     - ``COLL_THRESH``
     - RW
     - 0x00006544
     - collision pattern, [2:0] V (4), [6:4] Q1 (4), [10:8] Q2 (5),
       [14:12] Q3 (6)
   * - 0x024
     - ``ACCEL_THRESH``
     - RW
     - 0x00006544
     - accelerator pattern, same fields and values
   * - 0x040 + 4L
     - ``ENVELOPE_L`` (L = 0 to 5)
     - RW
     - see below
     - [4:0] collision envelope, [12:8] accelerator envelope, [20:16] vote
       envelope, bit j selects wire group key + j (offset j - 2)
   * - 0x060 + 4L
     - ``OFFSET_L``
     - RW
     - 0x00000000
     - [4:0] offset subtracted from the window time, in 3.125 ns steps
   * - 0x080 + 8L
     - ``MASK_LO_L``
     - RW
     - 0x00000000
     - [31:0] mask of wire groups 0 to 31, 1 masks the channel
   * - 0x084 + 8L
     - ``MASK_HI_L``
     - RW
     - 0x00000000
     - [W - 33:0] mask of wire groups 32 to W - 1, no bits for
       ``KEYS`` < 29

====== ============ ============ ============ ============
layer  collision    accelerator  vote         reset value
====== ============ ============ ============ ============
0      5'b00111     5'b00110     5'b00111     0x00070607
1      5'b00110     5'b00100     5'b00110     0x00060406
2      5'b00100     5'b00100     5'b00100     0x00040404
3      5'b01100     5'b00100     5'b01100     0x000C040C
4      5'b11100     5'b00100     5'b11100     0x001C041C
5      5'b11100     5'b01100     5'b11100     0x001C0C1C
====== ============ ============ ============ ============

A masked channel starts no history record and appears in no hit record or
hit count. Masks, thresholds, envelopes and offsets act on the windows and
words built after the core has taken the write.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - SRAM write and read on one SRAM
     - Never in one cycle. Each SRAM is written in phase 1 and read in
       phases 2 and 0, apart from the cycles around a realignment given
       under Lost words, and a read in the slot of crossing c + 2 returns
       the word of crossing c.
   * - AHB-Lite write to a setting while a window uses it
     - The window in progress may use the old or the new value, and each key
       may differ (order free). Every window whose last crossing starts after
       the OKAY response uses the new value.
   * - AHB-Lite write to ``READOUT`` while accepts wait or a packet is sent
     - The packet in progress keeps the values it started with. A waiting
       accept uses the old or the new value for its whole packet (order
       free). Accepts whose packet starts after the OKAY response use the new
       value.
   * - AHB-Lite write to a mask while hits arrive
     - A crossing in progress may be masked or not, per channel (order
       free). A history record that was live when its mask bit was set runs
       out normally.
   * - AHB-Lite read of ``STATUS``, ``CROSSING`` or ``ACCEPTS`` while the
       core updates them
     - The value is sampled when the core serves the read. An accept in that
       cycle may or may not be counted (order free).
   * - AHB-Lite read after a write to the same register
     - Returns the written value, because transfers are served one at a time
       in order.
   * - ``l1a`` while four accepts wait
     - Dropped and counted in ``ACCEPTS[31:16]``. No packet, and the accept
       number is not used.
   * - ``l1a`` while a packet is sent
     - Queued, served in order of arrival.
   * - ``l1a`` outside phase 0 or before alignment
     - Ignored.
   * - hit on a channel with a live record
     - Ignored by the history until the record expires. The hit buffer
       records it.
   * - ``hit_first`` on an unexpected beat
     - Realigns, as under Hit bus.
   * - AHB-Lite transfer while the core is in reset (address phase sampled
       at the first rising edge of ``fabric_clk`` after ``core_rst_n``
       falls or later)
     - ERROR, with no effect.
   * - AHB-Lite transfer in flight when the core reset is asserted (address
       phase sampled before that edge)
     - OKAY or ERROR (order free). Every register holds its reset value
       after the reset either way, because no request from before the reset
       reaches the core after it. Read data captured before the reset may be
       returned with OKAY.
   * - AHB-Lite transfer when the fabric reset is asserted
     - Its data phase waits with ``ahb_hreadyout`` low until the slave
       leaves reset and then ends with ERROR. If its request has reached the
       core it completes there with the issued address and data, otherwise
       it has no effect. A register never takes a mix of old and issued bits.
   * - AHB-Lite transfer sampled at the first or second rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` rises
     - ERROR, with no effect. The slave is still in reset, so the data phase
       waits with ``ahb_hreadyout`` low and gets the ERROR response that the
       slave gives when it leaves reset.
   * - AHB-Lite transfer in the first cycle after the fabric reset ends
       (address phase sampled at the third rising edge of ``fabric_clk``
       after ``fabric_rst_n`` rises)
     - Served, when no data phase from before is still waiting. It waits
       with ``ahb_hreadyout`` low until the acknowledge of a request from
       before the reset has fallen.
   * - AHB-Lite transfer sampled at the fourth rising edge, while the slave
       gives the ERROR response of its release
     - Served. Its address phase can be sampled only when no data phase of
       this slave is waiting, so the ERROR response ends nothing, and the
       transfer's data phase starts with a wait state.
   * - cycle with ``ahb_hready`` high and no address phase (``ahb_hsel``
       low, IDLE or BUSY), sampled at the third or fourth rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` rises
     - OKAY with no wait state (``ahb_hreadyout`` high and ``ahb_hresp``
       low in the next cycle). No data phase of this slave can be waiting,
       so the ERROR response of the release is left out (third edge) or
       cut after its first cycle (fourth edge).
   * - hit bus, ``l1a`` and ``ro_ready`` while the core is in reset
     - Ignored.
   * - hit bus, ``l1a``, candidates and readout during a fabric reset
     - Not affected.

Resets
======

Both resets are asserted asynchronously. Each is released through a
two-register synchronizer in its own clock domain, so the logic leaves reset
at the second rising edge of its clock after the pin rises, and inputs
sampled from the third edge on are taken. With ``test_mode`` high the reset
comes straight from the pin. Each reset pin must be held low for at least
four ``fabric_clk`` cycles (100 ns). With that pulse the fabric side sees
every core reset, and no request from before a core reset reaches the core
after it, whatever state the slave is in when the reset is asserted.

================== ========================== ==========================
port               core reset alone           fabric reset alone
================== ========================== ==========================
``cand_valid``     0, words 0                 not affected
``ro_valid``       0, a packet in progress    not affected
                   is cut without trailer
hit bus, ``l1a``   ignored, not aligned       not affected
                   after release
``ahb_hreadyout``  not affected               0, then at most one ERROR
                                              response on release
``ahb_hresp``      not affected               0, then at most one ERROR
                                              response on release
``ahb_hrdata``     not affected               0
AHB-Lite transfer  ERROR                      none accepted, its data
                                              phase ends with ERROR
registers          reset values               not affected
================== ========================== ==========================

After a core reset the core waits for ``hit_first`` to align. Accept numbers,
``ACCEPTS`` and ``CROSSING`` start again from 0, and every word of a crossing
before the new alignment is reported lost, because the SRAMs are not cleared.
The fabric side sees the core leave reset within four ``fabric_clk`` edges of
the core's own release. AHB-Lite transfers whose address phase is sampled
from the fifth rising edge of ``fabric_clk`` after ``core_rst_n`` rises are
served normally, and earlier ones may end with ERROR.

After a fabric reset the settings stay in force and the core keeps running.
The slave holds ``ahb_hreadyout`` low while it is in reset, so no transfer
completes on the bus while nothing behind the port can take it. In the first
cycle after its release it gives the two-cycle ERROR response (``ahb_hresp``
high with ``ahb_hreadyout`` low, then both high), which ends any data phase
left waiting. ``ahb_hready`` high at that edge shows that no data phase of
this slave was waiting, and the slave then gives no ERROR response. It serves
an address phase sampled there and gives OKAY to any other cycle. A cycle with
``ahb_hready`` high and no address phase sampled at the next edge ends the
ERROR response after its first cycle with OKAY. The slave starts no request until it sees the acknowledge low. Note that
AHB-Lite masters and interconnects in reset drive IDLE, so the low
``ahb_hreadyout`` matters only when the fabric reset of this block is asserted
alone.

Test
====

``test_mode`` is static, high for scan test and low in the functional mode.
In shift both clocks run at 20 MHz. ``scan_en`` selects shift and holds every
clock gate open. Chains 0 to 7 run on ``core_clk`` and chain 8 on
``fabric_clk``.
