========================
Iguana-ACF specification
========================

Design
======

Iguana-ACF is the trigger core of the chamber trigger ASIC. The chip reads
one 32-wire-group section of the anode plane of a chamber, and four chips
cover a chamber. The core sits between the TDC front-end, which delivers a
hit flag and a 3-bit fine time per channel and bunch crossing, and the
serializers, which take its candidates and its readout stream.

For every bunch crossing the core receives 6 x (``KEYS`` + 4) channels
(198 at ``KEYS`` = 29, six layers of 33 wire groups), finds track candidates on every key wire group,
names the bunch crossing of each candidate by a time vote, drops ghosts and
returns the best two candidates. It also keeps every hit in six SRAMs for
the Level-1 accept latency and reads the accepted crossings out as a 64-bit
stream. Settings and status sit behind a 32-bit AHB-Lite port on the fabric
clock.

The design is one flat level, ``iguana_acf``, on IHP SG13G2 at 120.24 MHz.
It holds six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and 35,888 logic cells
by sign-off's count in run full6 (commit 0414e8f).
The ports, bit layouts and registers are specified in "Iguana-ACF interface", which
is the reference for verification. This document gives the algorithm, the
timing, the floorplan and the derivation of the main sizes and margins.

RTL freeze was declared at ``KEYS`` = 29, and the outline was fixed from the
synthesized scan netlist at that point (section Frozen outline). Later RTL
changes need a reason from a report, a review or a failing test.
``W`` = ``KEYS`` + 4 is the number of wire groups per layer.

Key count
---------

The key count was planned at 32 and may lie between 24 and 40. Trial
synthesis (commit c984e4d) of the whole block with the flow's synthesis
script and the functional constraints gave these logic cells (buffers and
ties aside):

======== ============ ===================
``KEYS`` logic cells  all cells
======== ============ ===================
27       29,186       30,852
28       29,840       31,656
29       30,938       32,754
30       31,777       33,657
32       33,481       35,538
======== ============ ===================

``KEYS`` = 29 comes nearest the planned 31,000 cells and is the design's
value. The planned figure was an estimate. The ghost filter's look-ahead over
windows n + 1 to n + 3 (section Ghost filter and best two), which came after
freeze with the second review, raised the design to 38,193 cells at synthesis
(commit 6d0f099) and 35,888 by sign-off's count (run full6, commit 0414e8f),
about 5,100 more than the frozen design had in run full5 (commit 8da3b8f).
The clock gates of release 1.2 (section Scan and clock gating) raised it to
39,425 cells at synthesis and 37,116 by sign-off's count (run c12). Release
1.2.1 writes the record builder's hit counts as ripple sums, which gives
39,367 cells at synthesis and 37,064 by sign-off's count (run c121).
Release 1.3 reads the version field of ``ID`` from tie cells, which gave
39,280 cells at synthesis and 37,002 by sign-off's count (run c13), and its
layout added the spare cells (section Metal-only fixes). The mends of
release 1.3.1 (the window of a cut crossing with the vote in one cycle, the
register that keeps a word across a realignment, the slave's
synchronizers) give 39,848 cells at synthesis and 37,600 by sign-off's
count (run c131):

=============================== ========= ================
part (run c131)                 cells     area (um2)
=============================== ========= ================
logic, by sign-off's count      37,600    n/a
placed cells less spares        48,967    748,859
spare cells                     780       13,445
tie cells of the spares         312       2,264
revision field tie cells        16        116
=============================== ========= ================

The placed cells include the buffers, clock and hold buffers of the layout
and the revision field, and leave out fill, decap, tap and antenna cells.
``KEYS`` stays at 29 because the pins are frozen, and no function was added
or removed to meet the estimate. The hit bus is then 264 bits wide. A chip
that needs 32 keys per section sets ``KEYS`` = 32 at the cost of about
2,500 more cells.

Clocks, crossings and phase
===========================

``core_clk`` runs at 120.24 MHz (8.3166 ns). A bunch crossing lasts exactly
three ``core_clk`` cycles (24.95 ns). The front-end sends a crossing as three
beats, and beat b carries layers 2b and 2b + 1. ``hit_first`` marks beat 0
and aligns a free-running phase counter. The phase of a cycle is the index of
the beat that is on the hit bus port in that cycle, and "phase p of crossing
n" names that cycle. Cycle 0 of crossing n is its phase 2.

No clock is divided. Work done once per crossing runs on an enable or a
gated clock, and every path is timed as a single cycle with no multicycle
path. The crossing counter is 12 bits wide and counts from 0 at the first
aligned crossing after a core reset.

``fabric_clk`` runs at 40 MHz (25 ns) and is asynchronous to ``core_clk``.
The only crossings between the two domains are the register handshake of the
AHB-Lite slave and the core reset status. The slave holds the address,
direction and write data of a transfer in registers without reset and raises
a request. Two-register synchronizers carry the request into the core domain
and the acknowledge back. Read data and the error flag are captured in the
core domain before the acknowledge rises, so they are stable when the fabric
side uses them, and the core reset does not clear them. The core reset
status reaches the fabric domain through a third two-register synchronizer.
This one and the acknowledge synchronizer have no reset, and the core reset
reaches the slave only through them. Every decision
of the slave follows their outputs, and a core reset that falls just before
a ``fabric_clk`` edge gives the same slave outputs at that edge as one that
falls just after it.

Both clocks run at 20 MHz (50 ns) in scan shift.

Units
=====

Input and phase
---------------

Every bit of the hit bus is registered next to its pin on the west edge. A
beat with ``hit_valid`` low is taken as empty. After a core reset the unit
ignores the hit bus and ``l1a`` until ``hit_first`` arrives with
``hit_valid``, and that beat becomes beat 0 of crossing 0. A later
``hit_first`` on a beat other than the expected beat 0 realigns the phase,
starts a new crossing and treats the missing beats of the cut crossing as
empty. The cut crossing keeps its window and its hit buffer word. ``l1a`` is
sampled only in phase 0, and the accept belongs to the crossing whose beat 0
is on the port.

Hit history
-----------

Every channel (layer L, wire group w) keeps a one-shot record of valid, age
(0 to 3) and fine time. A hit on a channel without a live record starts one
with age 0 and the hit's fine time. Later hits are ignored while the record
is live. The age increments at each new crossing, and a record of age 3
expires at the next, so a hit in crossing n is seen by the windows of
crossings n to n + 3 and a new record can start in crossing n + 4. Masked
channels never start a record, and a record that was live when its mask bit
was set runs out normally.

The window of crossing n is the set of live records after the beats of
crossing n have been taken. The fine time is taken only when a record starts,
and it means nothing while the record is not valid.

Each layer's wire groups are cut into three slices, and each slice has two
clock gates. For layers 2b and 2b + 1, the age gate opens at beat 0 when a
channel of the slice holds a record, and at beat b when a channel starts one.
The fine-time gate opens at beat b only when a channel of the slice starts a
record. A channel without a record has age 0, so a shut gate never holds back
a change.

Pattern coincidence and quality
-------------------------------

Key k (0 to ``KEYS`` - 1) sits on wire group k + 2. Each layer has three
5-bit envelopes (collision pattern, accelerator pattern and vote), and bit j
of an envelope selects wire group k + j, which is offset j - 2 from the key.
For each pattern and layer the unit ORs the live records in the envelope.
The pattern's layer count is the number of layers that have a hit, from 0 to
6.

Quality is graded by layer count against three programmable thresholds, and
a pattern is valid when its count reaches a fourth::

    quality = (count >= Q1) + (count >= Q2) + (count >= Q3)
    valid   = count >= V

If only one pattern is valid it is chosen. If both are valid the higher
quality wins and equal quality goes to the collision pattern. The candidate's
accelerator bit is set when the accelerator pattern was chosen. Grading by
the number of aligned layers follows the high and low quality triggers of
"Local Track Reconstruction for the First Level Trigger in the CMS Muon Barrel
Chambers", section 2 (Description of BTI), and accepting a track with layers
missing follows "Efficiency Studies of the Front-End Trigger Device of the
Muon Drift Tubes for the CMS Detector at LHC", section 3.1 (Working
Principle).

The reset thresholds (V = 4, Q1 = 4, Q2 = 5, Q3 = 6) make four layers the
minimum for a candidate and give quality 1, 2 and 3 to four, five and six
layers. The reset envelopes are narrowest in the key layer (layer 2 sees the
key wire group alone) and open towards the outer layers along the track
slopes the chamber accepts. A neighbouring key then sees fewer layers of a
track than the track's own key, which the ghost filter relies on.

Time vote
---------

For each key and layer the unit takes, over the live records in the layer's
vote envelope, the earliest window time and a hit flag::

    t = (3 - age) x 8 + fine        0 to 31, in 3.125 ns steps

Window time 0 is the start of the oldest crossing of the window (n - 3), so a
smaller t is an earlier hit. The layer's offset (0 to 31) is subtracted and
the result is clamped at 0::

    u   = max(t - offset, 0)
    bin = u / 8                      0 to 3

The three earliest layers with a hit (by u, and on equal u the lower layer)
then each add one vote to their bin of a four-bin histogram, all in one
cycle. A key with fewer than three such layers gives as many votes as it has
such layers. The vote counts the layers of each bin and gives the earliest
bins their votes first, which is the result of three accumulate steps. It
takes one cycle and not one step a cycle, because a crossing cut by a
realignment leaves its window one or two cycles before the next (section
Pipeline). The bin with the most votes wins and a tie goes to the lower bin.
The named crossing is::

    crossing = n - 3 + bin

where n is the window's last crossing. A key without any vote gives no
candidate. The vote needs only the three earliest layers, so it identifies
the crossing from the first drift times to arrive, in the manner of the bunch
crossing identification in "Efficiency Studies of the Front-End Trigger
Device of the Muon Drift Tubes for the CMS Detector at LHC", section 3.1.

As an example, a track with hits in layers 0 to 5 in crossings 100, 101, 101,
102, 102 and 103, fine times 5, 1, 3, 0, 4 and 2 and zero offsets gives in
window 103 the window times 5, 9, 11, 16, 20 and 26. The three earliest vote
into bins 0, 1 and 1, bin 1 wins, and the named crossing is 101.

A key gives a valid candidate when its chosen pattern is valid and its vote
holds at least one vote. The candidate word carries valid, quality,
accelerator bit, key and bin, and an invalid word is all zeros. The word
names its crossing by the bin and not by the crossing counter, because the
counter is private to the chip and starts at an alignment that the chips of
a chamber do not share. The candidates leave at a fixed cycle after the
window's last crossing, except for a few windows around a realignment, which
the phase of their arrival marks (section Pipeline). The receiver therefore
recovers the named crossing from the arrival time and the bin.

Ghost filter and best two
-------------------------

A track appears on its own key and, at lower layer count, on neighbouring
keys. Its hits also stay in the history for four crossings, so it appears in
several consecutive windows, and its quality can rise in the later ones when
hits of later crossings join it. Two candidates are near in time when their
named crossings differ by at most one. Between windows n and n + j the
difference is j + b' - b for bins b and b', so it is found from the bins
alone. Every crossing has a window, a crossing cut by a realignment included
(with its missing beats empty), so windows n - 1 to n + 3 are always
consecutive crossings.

The filter drops the valid candidate of key k in window n when a key k' with
\|k' - k\| <= 2 has a valid candidate that is

- in window n, with k' not equal to k, near in time and of higher quality, or
  of equal quality and k' < k,
- in window n - 1, of equal or higher quality, and near in time, or for
  k' = k named from three crossings before to one crossing after the
  candidate,
- in window n + 1, n + 2 or n + 3 (k' = k included), near in time and of
  strictly higher quality.

The comparisons use the candidates before filtering, so the decision does
not depend on the order in which keys are examined. The temporal and spatial
suppression follow "Local Track Reconstruction for the First Level Trigger in
the CMS Muon Barrel Chambers", sections 4.1 (Noise generation mechanisms) and
4.2 (Noise reduction methods).

The three windows ahead cover the whole drift window, so a track whose
quality rises while its later hits arrive is kept once, in the first window
of its highest quality. The test for nearness keeps a new track that starts
four or more crossings after an old one on a neighbouring key, whose echoes
still name the old crossing. The wider test on the same key in window n - 1
removes the last echoes of a track, which name a later crossing once its
earliest hits have expired.

A two-stage tournament then picks the best two of the kept candidates,
highest quality first and lower key on equal quality. ``cand_first`` carries
the best and ``cand_second`` the next, and a missing candidate is a zero
word.

Hit buffer
----------

Each layer has its own SRAM, addressed by the crossing number modulo 512. The
record builder writes the word of crossing c in phase 1 of crossing c + 2,
whether or not the layer had hits. A word holds two 32-bit records, the low
one for the lowest-numbered unmasked hit wire group of the layer and the high
one for the second. Each record carries a valid bit, the layer, the 12-bit
crossing number, the wire group, the fine time and the number of hit wire
groups of the layer in that crossing, so a layer with more than two hits is
marked and a word that was never written or was overwritten is recognised.
The bit layout is in "Iguana-ACF interface", section Readout stream.

Reads take place in phase 2 of a crossing and phase 0 of the next, the two
cycles of the read slot of the first crossing. They belong to the readout
engine alone, so a write and a read never meet on one SRAM. The SRAM side
counts its phases from the registered beat, one cycle behind the port, so
in its own count it writes in phase 0 and reads in phases 1 and 2.

At a realignment that cuts crossing n, the cut crossing moves into the
builder's ``previous`` registers before the word of crossing n - 1 has been
written. That word is therefore kept in a register of its own and written in
the cycle after the realigning beat is registered, phase 2 of crossing n + 1
by the new count, where no read takes place. The next read comes in phase 0
of crossing n + 2, and the cut crossing's word, with its missing beats
empty, is written in phase 1 of crossing n + 2 as usual. Up to the cycle in
which the realigning beat is registered, writes and reads keep the cycles of
the old count. "Iguana-ACF interface", section Lost words, lists the cycles.

Readout
-------

An accept enters a queue of four entries, and the accept being read out keeps
its entry until the engine passes its trailer to the output registers, two
cycles before the trailer is on the port when ``ro_ready`` is high. With
``ro_ready`` low the entry can be freed while the trailer waits in the output
registers. An accept that finds the queue full is dropped and counted, and an
accept that arrives during a readout waits in the queue. Each queued accept
keeps its crossing a, the number of accepts dropped since the accept queued
before it (saturating at 65,535) and a count of the crossings since it arrived
(saturating at 1,023). The dropped count goes into the header, so the receiver
can match packets to accepts.

The window of accept a is ``W_R`` crossings (1 to 8) starting at
``a - latency``. The engine reads one address from all six SRAMs at once into
six capture registers and sends the non-empty words of that address in layer
order before their capture registers are reused. The packet is a header, the
non-empty words that are not lost and a trailer that carries a mask of the
lost words and ``ro_last``. The capture registers hold their words while the
stream is stalled, and the output registers take ``ro_ready`` straight into
their load enable with a two-entry skid buffer behind them.

The lost rule and its derivation are given under Readout time and loss.

Registers and AHB-Lite slave
----------------------------

The slave runs on ``fabric_clk`` and the register file on ``core_clk``.
Every register is cleared by the core reset alone, so a fabric reset leaves
the settings in force. The register map, the reset values and the access
rules are in "Iguana-ACF interface", section Registers.

The slave decodes ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` from the
pins straight into its ``ahb_hreadyout`` and ``ahb_hresp`` registers, because
the data phase response must be ready in the cycle after the address phase.
This and the ``ro_ready`` path are the two exceptions to the rule that every
port is registered next to its pin with no logic between.

Pipeline
========

The table gives, for the window of crossing n, the cycle in which each result
stands in its register. Cycle 0 is the cycle in which beat 2 of crossing n is
on the port.

===== ==============================================================
cycle result
===== ==============================================================
0     beat 2 (layers 4 and 5) on the port
1     beat 2 registered
2     window taken from the history, whose layers 4 and 5 are updated
      in this cycle (layers 0 and 1 in cycle 0, layers 2 and 3 in
      cycle 1)
3     envelope ORs of both patterns, and per layer the earliest window
      time in the vote envelope less its offset, clamped at 0
4     layer counts, quality and pattern choice, and the vote
5     winning bin and candidate word of every key, in the filter's
      first slot
6-12  candidate words held while windows n + 1 to n + 3 are voted
13    ghost decision from windows n - 1 to n + 3, made in the cycle in
      which the votes of window n + 3 stand
14    tournament stage 1
15    tournament stage 2
16-17 two delay registers
18    ``cand_valid``, ``cand_first`` and ``cand_second`` at the east
      edge
===== ==============================================================

The filter keeps the candidate words of windows n - 1 to n + 2 in four
registers and takes those of window n + 3 straight from the vote, so the
decision for window n is made in the cycle in which the last of them
exists. The latency is 18 cycles, exactly the limit. ``cand_valid`` rises in
phase 2 of crossing n + 6 and the candidate words hold until the next
``cand_valid``, so a candidate seen with ``cand_valid`` in phase 2 of
crossing m names crossing m - 9 + bin.

A realignment that cuts crossing n gives the cut crossing a window as well.
It is taken in the cycle in which the realigning beat is registered, with
the missing beats empty, which is two cycles after the window of crossing
n - 1 when the cut comes after two beats and one cycle after it when the cut
comes after one beat. Each stage, the vote included, takes one cycle, so the
pipeline takes windows that close in. The decision for a window waits for
the votes of the third window after it, so windows n - 3 to n - 1 are
decided early and reach the port 17 cycles (cut after two beats) or 16
cycles (cut after one beat) after their last beat, in phase 2 of crossings
n + 3 to n + 5 by the new count. Window n and the later windows keep 18
cycles. Windows n - 6 to n - 4 are decided on the old count, keep 18 cycles
and reach the port in phase 0 or phase 1 of crossings n + 1 to n + 3. A
candidate seen with ``cand_valid`` in phase 0 or 1 of crossing m, which
happens only in the three crossings after a realignment, therefore names
crossing m - 10 + bin. Two ``cand_valid`` can be one or two cycles apart
there, and no window is skipped or sent twice.

Readout time and loss
=====================

Lost rule
---------

A word is stored for crossing c in phase 1 of crossing c + 2 at address
c mod 512. The same address is written next with crossing c + 512, in phase 1
of crossing c + 514. A read of the word of crossing c in the read slot of
crossing n therefore returns it exactly when::

    2 <= n - c <= 513

The word of the crossing before a cut crossing is written one cycle later,
in a cycle without a read (section Hit buffer), and the bounds hold for it
as well.

The engine evaluates the rule from the accept's own age counter, as
``n - c = age + latency - i`` for window crossing ``c_i = a - latency + i``,
and not from the wrapping crossing numbers. It also reports a word as lost
when crossing c came before the alignment that followed the last core reset,
or when the crossing number in the stored low record is not c mod 4096. A
lost word is never sent and is never taken as the hits of another crossing.

At the reset latency of 501, the oldest crossing a - 501 of an accept shares
its address with crossing a + 11. That word is written in crossing a + 13, so
the oldest word can be read up to the read slot of crossing a + 12.

Schedule
--------

With ``ro_ready`` held high, a lone accept of crossing a is served as follows.
``l1a`` is sampled in phase 0 of crossing a, the accept is queued and the
engine presents the first address to the SRAMs in phase 0 of crossing a + 1,
the second cycle of the read slot of crossing a (cycle r\ :sub:`0`). The
header stands at the port in cycle r\ :sub:`0` + 2, and the words of each read
follow from four cycles after the read, one per cycle, so one cycle without a
word follows the header. At full occupancy the next address is read six cycles
after the previous one, so its words follow the last word of the previous
address without a gap, and address i is read in the slot of crossing a + 2i.
The trailer stands in the cycle after the last word.

A packet at full occupancy is 6W\ :sub:`R` + 2 words long and spans
6W\ :sub:`R` + 3 cycles, 51 for W\ :sub:`R` = 8. The next accept's header
must follow the trailer, so its first read comes no earlier than nine cycles
after the last read of the previous accept, and the engine is occupied for
6W\ :sub:`R` + 3 cycles, exactly 2W\ :sub:`R` + 1 crossings, per full
accept.

Lone accept
-----------

At full occupancy the read of address i takes place in the slot of crossing
n = a + 2i, so::

    n - c_i = (a + 2i) - (a - latency + i) = latency + i

With fewer words the read comes earlier, but never before the slot of
crossing a + i, so n - c\ :sub:`i` lies between latency and latency + i.

No word of a lone accept is lost when latency >= 2 and
latency + W\ :sub:`R` <= 514. At latency 501 and W\ :sub:`R` = 8 the last
address is read at n - c = 508, five crossings inside the limit, and the
largest lossless latency at that width is 506.

Accept spacing
--------------

An accept that has to wait D crossings for the engine is read D crossings
later, so it keeps every word while::

    D <= 514 - latency - W_R          5 at latency 501 and W_R = 8

At full occupancy the engine is free again 2W\ :sub:`R` + 1 crossings after
it started an accept. An accept that arrives s < 2W\ :sub:`R` + 1 crossings
after the previous one waits 2W\ :sub:`R` + 1 - s crossings longer than that
one, and an accept that arrives later finds the engine free. For any sustained
train of accepts the waiting time therefore stays at zero only with a spacing
of 2W\ :sub:`R` + 1 crossings or more. A shorter spacing adds
2W\ :sub:`R` + 1 - s crossings per accept until the margin above is used up
and words are lost, and the queue of four fills soon after. At full occupancy
one accept is served without loss every 2W\ :sub:`R` + 1 crossings, 17
crossings for W\ :sub:`R` = 8.

Two accepts alone may come closer. At latency 501 and W\ :sub:`R` = 8 the
second accept waits 17 - s crossings and keeps every word for s >= 12. At
s = 11 it loses the six words of its last crossing (i = 7), and at s = 1 it
waits 16 crossings, reads every address at n - c >= 517 and reports all 48
words lost.

Resets of one domain
====================

Each domain has an active-low reset, asserted asynchronously and released
through a two-register synchronizer behind a wrapper. ``test_mode`` bypasses
both synchronizers.

A core reset alone clears the trigger pipeline, the history, the register
file, the accept queue and counters, and the readout engine. The hit bus and
``l1a`` are ignored and ``cand_valid`` and ``ro_valid`` are low. A packet in
progress is cut without its trailer. After the reset the core waits for
``hit_first`` to align, and the hit buffer counts as empty until its words
have been written again since the alignment. An AHB-Lite transfer to the core
during its reset ends with an ERROR response. Once the core reset status
reads low in the fabric domain, the slave drops its request in every state
and ends a waiting transfer with ERROR. The request synchronizer in the core
domain stays clear while the core is in reset, so with the minimum pulse of
100 ns no request from before a core reset reaches the core after it.

A fabric reset alone clears the slave's request, state and response. The
core keeps running with its settings, and candidates and readout go on. A
request that had reached the core completes there with the address and data
that were issued, because these are held in registers without reset. While
the slave is in reset its ``ahb_hreadyout`` is low, so a data phase that was
in progress or that began while the synchronizer still held the reset waits,
and the slave ends it with an ERROR response in the first cycles after its
release. ``ahb_hready`` high in the first cycle after the release shows that
no data phase of the slave is waiting. An address phase sampled then is
served at once, and any other cycle gets OKAY with no wait state. After the fabric reset the slave starts
no new request until it sees the acknowledge low.

The outcomes at the ports, the release timing and the minimum reset pulse are
in "Iguana-ACF interface", section Resets.

Sizes and margins
=================

Outline
-------

The outline is a rectangle, 1.3 wide to 1 high, placed west to east. It is
set so that the cell area of the synthesized scan netlist plus the six SRAMs
fill 53% of the core area less the 250 um square keep-out at the south-west
corner. One SRAM is 784.48 x 191.34 um = 150,102.40 um\ :sup:`2` (the LEF
size and the Liberty area agree), so six take 900,614.42 um\ :sup:`2` and::

    core area = (cell area + 900,614 um2) / 0.53 + 62,500 um2
    height    = sqrt(core area / 1.3)
    width     = 1.3 x height

At the estimate of 650,000 um\ :sup:`2` of cells the core area is
2,988,188 um\ :sup:`2`, which gives 1,971 x 1,516 um. Without the keep-out
added back the same cells would fill 54.2% of a 1,950 x 1,500 um core.

Frozen outline
--------------

At RTL freeze (commit b0f472a) the synthesized netlist at ``KEYS`` = 29 held
497,300 um\ :sup:`2` of cells, and the scan swap of its 5,127 flops adds
74,419 um\ :sup:`2`, so the scan netlist has 571,719 um\ :sup:`2` of cells.
The formula gives a core area of 2,840,477 um\ :sup:`2`. The outline script
rounds the height up to whole rows (3.78 um) and the width up to whole sites
(0.48 um), and adds a margin of about 20 um on each side for the power ring.
The frozen outline is:

=================  ======================  ======================
item               die                     core
=================  ======================  ======================
width              1,957.44 um             1,917.12 um
height             1,527.12 um             1,481.76 um
area               2,989,245.8 um2         2,840,711.7 um2
=================  ======================  ======================

The core aspect ratio is 1.294, and the scan netlist and the SRAMs fill
53.00% of the core less the keep-out. The outline is kept in the flow's
settings as fixed numbers from freeze on, and later netlists no longer move
it.

The fixes of the second review (review table, DR-11 to DR-16) came after
freeze and added 5,622 cells at synthesis (commit 6d0f099), most of them in
the ghost filter. Their scan netlist fills 55.6% of the same core less the
keep-out in the placement run of the second review (commit 16a823a), and the
outline was kept.

SRAM stack
----------

The stack holds three facing pairs. Each pair has a 60 um channel between
the two pin edges, and the pairs stand 30 um apart::

    6 x 191.34 + 3 x 60 + 2 x 30 = 1,388 um

This leaves 94 um of the frozen 1,481.76 um core height for the north and
south margins of the stack. The stack is 784.48 um wide, so about 1,130 um of the frozen core width remain
for the trigger band and the east strip.

The west edge above the keep-out is about 1,232 um long and carries the 264
data pins and two control pins of the hit bus, about 4.6 um apart.

SRAM clock advance
------------------

The figures below were read from the SRAM's Liberty models at
slow_1p08V_125C and fast_1p32V_m55C. The fast model of the SRAM is at
-55 C and is used in the fast_1p32V_m40C corner. Hold figures are taken at
the smallest data transition and clock transitions up to about 60 ps, and
the other figures cover the whole transition and load tables.

============================== ================== ==================
arc                            slow               fast
============================== ================== ==================
A_DIN hold                     1.05 to 1.07 ns    0.41 to 0.42 ns
A_ADDR hold                    0.85 to 0.90 ns    0.34 to 0.37 ns
A_DIN setup                    -1.10 to -0.31 ns  not limiting
A_MEN and A_WEN setup          up to 0.85 ns      not limiting
A_CLK to A_DOUT                6.31 to 6.73 ns    2.32 to 2.48 ns
============================== ================== ==================

A register that drives an SRAM input with clock-to-output q, when the SRAM
is clocked d ahead of that register, meets hold when::

    d >= hold + 0.05 ns hold uncertainty - q - wire

With q of about 0.30 ns at slow and 0.12 ns at fast (the scan flip-flop at
light load), A_DIN needs d >= 0.80 ns at slow and d >= 0.34 ns at fast. The
SRAMs are therefore clocked about 0.9 ns ahead at slow and about 0.4 ns ahead
at fast, from a tap one buffer level above the leaves of the register tree.
The advance scales with the corner because it is the delay of that level.

This estimate takes the launching register at the mean arrival of the tree
and leaves out the 5% OCV of the clock paths. The write data come from the
record builder's ``previous`` registers, or through a multiplexer from the
register that keeps a word across a realignment, whose paths are longer. The
``previous`` registers' gated branch arrives about
0.04 ns before the mean at fast, and their scan flip-flops give q of 0.16 to
0.18 ns at the loads they drive. The OCV takes a further 0.04 ns from the
launching clock and adds 0.02 ns to the SRAM tap. A_DIN hold at fast is
therefore left at about +0.03 to +0.14 ns, below the 0.15 ns margin to which
the flow repairs hold, and the repair puts hold buffers on the A_DIN nets
whose estimate falls under that margin. These buffers are planned. They cost
no setup that matters, because the same pins keep more than 6.8 ns of setup
slack at slow. Without its buffers the closest path would keep +0.03 ns,
less than the 0.05 ns by which sign-off's extraction fell short of the
flow's estimates on other hold paths.

The table gives the six hold buffers of release 1.2.1's layout (sign-off run
``c121``, functional mode, fast corner). The slack without the buffers is the
slack with them less the delay of the buffer chain on sign-off's parasitics,
so the wire of the net is counted once.

===================== =================== ================= ============ ========= =============
SRAM pin              launching register  hold buffers      hold without hold with setup at slow
===================== =================== ================= ============ ========= =============
``u_sram_3`` A_DIN[1] ``previous[3][0]``  3 x ``buf_1``     +0.030 ns    +0.165 ns +6.905 ns
``u_sram_5`` A_DIN[7] ``previous[5][16]`` ``dlygate4sd2_1`` +0.053 ns    +0.198 ns +6.851 ns
``u_sram_5`` A_DIN[5] ``previous[5][4]``  ``buf_1``         +0.123 ns    +0.180 ns +6.917 ns
``u_sram_5`` A_DIN[4] ``previous[5][3]``  ``buf_1``         +0.098 ns    +0.159 ns +7.001 ns
===================== =================== ================= ============ ========= =============

The count can change from one layout to the next, because it follows the
flow's estimate of a population of A_DIN paths near the margin (the closest
unbuffered one, ``u_sram_5`` A_DIN[12], has +0.109 ns in the same run).

The write path then keeps 8.3166 - 0.9 - 0.25 - 0.85 = 6.3 ns from the
launching register to A_MEN, the most demanding SRAM input. On the read
path, A_DOUT is valid 6.73 - 0.9 = 5.83 ns after the register edge that starts
the read, which leaves about 2 ns at slow for the wire from the pin to the
capture register in the pin channel and its setup.

Port budgets
------------

Every port budget is the clock period less the external delay and the setup
uncertainty of 0.25 ns. The port registers on all three edges are balanced to
the mean arrival of the tree, so the clock insertion delay enters every port
budget alike.

=============== ============ ============= =================================
port            period (ns)  external (ns) left inside the block (ns)
=============== ============ ============= =================================
hit bus         8.3166       3.0 in        5.07 to the first register
``l1a``         8.3166       4.0 in        4.07 to its register
``cand_*``      8.3166       3.5 out       4.57 from the clock to the pin
``ro_*`` out    8.3166       4.2 out       3.87 from the clock to the pin
``ro_ready``    8.3166       4.2 in        3.87, about 3.5 after the load
                                           enable multiplexer and setup
AHB-Lite in     25           11 in         13.75, about 13.4 for the
                                           response decode after setup
AHB-Lite out    25           10 out        14.75 from the clock to the pin
=============== ============ ============= =================================

``ro_ready`` fans out to the load enables of 66 output registers and the skid
buffer, which takes two levels of buffers at the fanout limit of eight.

Scan and clock gating
---------------------

Scan is full. Every register is a scan register of the sg13g2_sdfrbpq_1
class, swapped in after the floorplan. Eight chains serve ``core_clk`` and
one serves ``fabric_clk``. The eight core chains are balanced to within 5% of
their mean length, and the fabric chain holds every ``fabric_clk`` register.
Chains are stitched by location after the first global placement, no chain
mixes clocks, and none ends on the first stage of a synchronizer. The scan
ports are on the north edge with 10 ns of budget in shift, and they stand in
the RTL with ``scan_out`` tied low until scan is inserted.

Clock gates are sg13g2_slgcp_1 behind a wrapper whose test enable is
``scan_en``. They gate the history by beat and slice, the per-crossing stages
in the cycles in which they load, the register file by write and the readout
engine while it is idle. The vote of a key is also gated by what the key
holds, and its window registers load only when the new window or the held
one has a hit (and once after reset). A gate of the history or of the vote
that stays shut because its slice or key holds nothing changes no register,
so the candidates and the stream are the same as with that gate open. The
other gates are load enables, and ``scan_en`` is low in the functional mode.

This holds in every state that a core reset and functional operation can
reach. The age gate of a history slice stays shut while its channels hold no
record, which is right only because such a channel then has age 0. A scan
load can leave a channel without a record at another age, and its age would
then stay wrong until a record starts there. The slave's state, request and
response registers are scan registers that only the fabric reset clears, so
a core reset alone does not return the slave to its reset state. After a
scan load, ``test_mode`` must be lowered and then ``fabric_rst_n`` and
``core_rst_n`` asserted for at least 100 ns each before functional
operation.

Floorplan
=========

The hit data enters on the west edge and the candidates and the stream leave
on the east, so the trigger band runs from west to east and the SRAM stack
stands at the east side next to the outputs.

===================== ========================================================
region                place
===================== ========================================================
keep-out              250 um square at the south-west corner of the core,
                      a placement and routing blockage on every layer of the
                      block, reserved for the process monitor of the chip and
                      open to the chip in the abstract
SRAM stack            east side, three facing pairs from south to north
                      (layers 0 and 1, 2 and 3, 4 and 5), lower SRAM of each
                      pair mirrored (MX) and upper SRAM in R0 so both pin edges
                      face the 60 um channel, pairs 30 um apart
pin channels          SRAM input and capture registers and the SRAM clock taps
east strip            between the stack and the east edge, spare cells and
                      the readout cells that the placer puts there
trigger band          west of the stack, keys in order from south to north,
                      hit history near the west edge, pattern and vote in the
                      middle, ghost filter, best two and the candidate output
                      registers at the east end by the channel of the middle
                      pair
north-west            AHB-Lite slave, register file, ``fabric_clk`` tree
===================== ========================================================

The candidate output registers stay beside the best two, so the wire across
the stack to their pins lies in the output path, whose budget of 4.57 ns
carries it with room to spare. Placed in the east strip, they took that wire
into the best-two paths, which lost 1.37 ns of setup at slow for 0.44 ns
gained at the outputs (run record "East-edge output registers").

The readout's output registers and skid buffer stand where the placer puts
them, between the capture registers in the pin channels and the east pins,
which may be on either side of the stack. Held in the east strip they gained
nothing at the ``ro_*`` outputs (+2.00 ns of setup at slow against
+2.21 ns), while the paths from the capture registers into the skid buffer
lost 1.2 ns and the ECO's hold fell to +0.038 ns (same run record).

Hit pins sit on the west edge in wire-group order from south to north,
starting above the keep-out, on Metal3, and the pins of one wire group sit
together. Candidate and readout pins sit on the east edge on Metal3. The
north pins are on Metal2 and Metal4, with ``l1a`` near the stack. Pins and
macros are placed by scripts that find them by name.

Signals route on Metal2 to Metal5. The power grid uses Metal1 rails,
TopMetal1 straps, which are also the supply pins of the block, and Metal5
straps over each SRAM that meet its Metal4 supply pins. TopMetal2 is left to
the chip. The static drop must stay within 3% per rail, which is the share
of this level.

The chip reaches its monitor in the keep-out from TopMetal2, or across the
south and west margin on Metal1 to Metal4, below the ring's Metal5 and
TopMetal1. The block therefore keeps Cont to Metal4 clear from the die corner
to the keep-out's far corner, and its rows start east of the keep-out by the
0.24 um that a cell's n-well reaches past its side. The rows' gaps take decap
cells before fill cells, and Metal1 to TopMetal1 are filled outside the
keep-out and that margin, so that the block meets the kit's density
minimums on the layers it owns.

Clock plan
==========

The ``core_clk`` pin sits on the north edge above the middle of the trigger
band, so the tree reaches the west and east edges with similar depth. The
tree is built from clusters of at most eight sinks, the fanout limit of the
standard cell Liberty. The port registers on the west, east and north edges
are balanced to the mean arrival of the tree. The SRAMs are tapped early, as
derived under SRAM clock advance, and the capture and input registers in the
pin channels are ordinary leaves. The ``fabric_clk`` tree is local to the
north-west region.

Reset distribution
==================

Each reset synchronizer's bypass mux drives the asynchronous reset pin of
every register in its domain: 5,446 registers spread over the whole core for
``core_rst_n`` and 44 in the north-west region for ``fabric_rst_n``, spare
flip-flops included (run c131). The
standard cell Liberty limits every net to a fanout of eight, so each net is
built as a buffer tree after global placement, from the places of its loads,
and before the placement is repaired. A buffer beside the mux drives the
first level. At each level the loads are cut across the longer side of their
box into groups of equal size, as many as the remaining depth needs, and each
group's buffer is placed on the member nearest its centroid, which keeps
every buffer off the SRAMs and out of the keep-out. Every reset pin is then
the same number of buffers from its mux. The tree's buffers and nets are kept
from later repair and hold fixing. The flow repairs in the functional mode
only, where the pins reach the synchronizers alone, so the shift-mode paths
through the trees are never seen by repair and are met by the tree as built.

===== ======================= ================ ===================================
level cells                   fanout           group of loads
===== ======================= ================ ===================================
0     1 x ``sg13g2_buf_16``   2                whole core, 5,446 pins
1     2 x ``sg13g2_buf_16``   6                west and east part, 2,723 pins
2     12 x ``sg13g2_buf_16``  8                about 430 x 400 um, 454 pins
3     96 x ``sg13g2_buf_16``  7 or 8           about 150 x 120 um, 57 pins
4     734 x ``sg13g2_buf_4``, 7 or 8            about 35 x 35 um, 8 reset pins
      8 x ``sg13g2_buf_8``
===== ======================= ================ ===================================

The ``fabric_rst_n`` tree has one ``sg13g2_buf_16`` beside its mux and six
buffers of at most eight pins each (five ``sg13g2_buf_4`` and one
``sg13g2_buf_8``). Every buffer is sized by the
estimated wire and pin load of its group. The insertion delay from the mux to the
reset pins is expected to be 0.86 to 1.42 ns at the slow corner and 0.37 to
0.74 ns at the fast corner, so the shift-mode path from ``core_rst_n`` to
the farthest pin takes about 2.3 ns against its 8.0 ns bound.

Kit-update ECO
==============

After the frozen design closes, the kit update is applied as an ECO on its
routed database. The update bars the drive-1 inverter and buffer
(``sg13g2_inv_1``, ``sg13g2_buf_1``), every delay cell
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and the four-input AND-OR-invert gate
(``sg13g2_a22oi_1``), and raises the wire capacitance on Metal1 to Metal5 by
12%, both in extraction and in the placer's wire estimates. Both changes are
derived by script from the installed kit when the ECO is built: the banned
cells are found by their function and drive in the Liberty, and the
capacitance tables of the extraction rules and the layer values of the wire
estimates are scaled.

The ECO replaces each banned instance by an allowed cell of the same
function (drive-2 inverter and buffer, ``sg13g2_a221oi_1`` with its fifth
input tied low), removes the delay cells that served as hold buffers and
repairs timing, slew and capacitance at the raised capacitance with the
banned cells barred. Only changed cells are legalized and only their nets are
rerouted. The outline, the pins and the SRAM placements stay as frozen, and
hold buffers must stay under 8% of the cell area after the ECO as before it.

Metal-only fixes
================

A functional fix found after the base layers are made must be possible in
the metal layers alone. The base layers therefore carry spare cells spread
over the standard-cell area and a revision field whose value can be changed
in metal, so that a fixed part reads a new version in ``ID``.

Spare cell regions
------------------

The spares are planned by region, from the floorplan's units as they are
placed in release 1.2.1 (run c121). Four regions are bands of the floorplan
from west to east. A band's logic cells are its placed cells less buffers,
inverters and tie cells, and a band gets one cluster of ten spares for every
1.5% of its logic cells, rounded up. Where that leaves a register farther
than the reach (200 um, section Spare cell reach) from a cluster, the band
gets as many clusters as the reach needs. Clusters stand on a regular grid
over the band.

The record builder and the accept queue stand at the west face of the SRAM
stack, next to the SRAM inputs that they drive, so they share the trigger
band with the ghost filter and best two rather than the west band with the
history. The register file and the AHB-Lite slave have no band of their
own: the placer spreads the register file's 390 registers over x 70 to
656 um and y 563 to 1,433 um, among the history and the keys, because its
settings go to every key. Two more regions therefore follow these units'
registers, found by query when the spares are inserted, and their clusters
stand on a grid over the region. The register file's region is the box of
its placed registers from the 5th to the 95th percentile, and its clusters
hold ``core_clk`` flip-flops for a patch behind the register handshake. The
slave's clusters hold the only ``fabric_clk`` flip-flops, so its region is
the box of all its registers, whose held write data the placer draws
towards the register file.

========= ============================= =================== ====== ======= ===== ========
region    units                         place (um)          logic  regis-  by    clusters
                                                            cells  ters    count
========= ============================= =================== ====== ======= ===== ========
west      hit input, hit history        x 20 to 330,        8,682  1,649   14    14
                                        y 273 up, and the
                                        strip east of the
                                        keep-out
middle    pattern and vote of the keys  x 330 to 640        11,387 1,444   18    18
trigger   ghost filter, best two,       x 640 to 1,108      11,355 1,755   18    21
          trigger output, record
          builder, accept queue
readout   pin channels and east strip:  x 1,108 up          940    592     2     15
          SRAM capture, readout, skid
          buffer, output registers
registers register file                 box of its          (in    390     n/a   4
                                        registers           bands)
slave     AHB-Lite slave                box of all its      (in    88      n/a   6
                                        registers           bands)
========= ============================= =================== ====== ======= ===== ========

The logic cells and registers of the bands are those of run c121. The 78
clusters hold 780 spare cells, 2.1% of the 37,600 logic cells by sign-off's
count in run c131. Their places are:

- west: two columns and seven rows.
- middle: two columns and nine rows.
- trigger: three columns and seven rows.
- readout: three clusters in each pin channel, at the middle of each third
  of the channel's length, and six in the east strip, one beside the middle
  of each SRAM, clear of the channels' ends.
- registers: two columns and two rows over the register file's box.
- slave: two columns of three over the slave's box, which keeps every point
  of the box within about 176 um of a cluster's centre (run c131: a box of
  about 210 x 745 um).

Spare cluster
-------------

A cluster holds the gates that the synthesized netlist uses most, at drive
2, because every spare must survive the kit update unchanged (section
Kit-update ECO). Two-input NAND and NOR make up most of the netlist's logic
and build the three- and four-input forms in pairs. The AND-OR-invert and
AND-OR gates stand for the netlist's 2,637 ``sg13g2_a21oi`` and 397
``sg13g2_a21o``. The 3,015 ``sg13g2_o21ai`` have no drive-2 form, and a
patch builds one from a NOR, an inverter and a NAND of the cluster. The kit
has XOR and XNOR only at drive 1, so a patch builds them from the
multiplexer and an inverter.

===================== ====== ===================================================
cell                  count  use in a patch
===================== ====== ===================================================
``sg13g2_nand2_2``    2      NAND, AND with an inverter, OR-AND-invert
``sg13g2_nor2_2``     2      NOR, OR with an inverter, OR-AND-invert
``sg13g2_inv_2``      2      inversion, XOR with the multiplexer
``sg13g2_mux2_2``     1      select, enable of a gated register, XOR
``sg13g2_a21oi_2``    1      AND-OR-invert
``sg13g2_a21o_2``     1      AND-OR
``sg13g2_sdfrbpq_2``  1      register of the region's clock
``sg13g2_tielo``      3      holds the spares' 22 tied inputs low, eight each
``sg13g2_tiehi``      1      open, a constant 1 for a patch
===================== ====== ===================================================

A cluster is two abutting rows about 30 um long: the flip-flop, the
inverters and the tie cells in one and the gates in the other.

Every input of a spare but a flip-flop's clock and reset is on a low tie of
its own cluster, and every output is open. The spares, their tie cells and
the tie nets are dont_touch and fixed in place from insertion on, so
repair, resizing, buffering and dead-logic removal leave them alone and
legalization moves cells around them. The spare flip-flops become
dont_touch once the clock tree is built, because the tree builder refuses a
dont_touch sink. The router's repair and the kit-update ECO lock every
spare while they legalize, and the ECO's check compares each spare's master
and place with the frozen layout.

Spare flip-flops
----------------

Each spare flip-flop has its clock pin on the ungated tree of its clock in
the base layers. A patch that uses it then leaves the tree, its balance and
its timing as signed off, and needs no new clock wiring, which is the part
of a metal-only fix that is hardest to time. The cost is 78 more sinks on
trees of 5,501 registers, which the tree builder balances with the rest, and
about 1 mW of clock power on the workload (0.88 mW in run c131: 0.38 mW at
the spares' clock pins and 0.50 mW in the leaves that serve them), 2.1% of
the block's power and within its goal. With the clock pins tied, a patch
would have to hang its register on a leaf of the tree in metal, which the
tree's balance and the leaves' fanout limit of eight leave no room for. A
register behind one of the clock gates is built from a spare flip-flop and
the cluster's multiplexer as its enable.

The reset pin of each spare flip-flop is a load of its domain's reset tree,
inserted before the tree is planned, so a patched register has its reset
in place. The reset leaf nets are full at the fanout limit of eight, and a
later connection would need a new buffer. Data, scan input and scan enable
are tied low, so the flip-flop holds 0 after reset and never toggles, and
it is in no scan chain. A patched register is therefore not scanned. The
faults of the patch between scanned registers and the spare are then
tested only through the functional path to the next scanned register,
about 50 fault sites for a patch of ten gates, under 0.05% of the block's
stuck-at faults. Where that matters, the patch also moves the spare into
the nearest chain by connecting its scan input and enable, which makes that
chain one register longer (0.15% of a core chain) and keeps the balance
within 5%.

A patch that adds a register between the two clocks, such as a new setting
behind the register handshake, must also add that register to the lists of
crossing registers in the constraints, which name the held registers of the
slave and the read results of the register file, and the crossing check
must be run again.

Spare cell reach
----------------

Every register of the standard-cell area must lie within 200 um, measured
in x plus y, of the centre of a cluster, and within 200 um of a spare
flip-flop of its own clock. The grids above give at most 185 um between
clusters of one band. The floorplan check measures both on every placed
and routed layout.

Distance, not the spare gate, sets the cost of a patch, because the
wire to and from the cluster loads the driver of the patched net. The
figures below come from static timing of the slow Liberty with each 200 um
or 100 um of wire as a lumped load of 0.194 fF/um, which includes the kit
update's 12%, plus the spare's pin. The ECO level's worst setup path keeps
1.07 ns in release 1.2.1.

======================================= ========== ==========
patch, against the same net unpatched   at 200 um  at 100 um
======================================= ========== ==========
NAND behind a register output           0.43 ns    0.2 ns
NAND behind ``sg13g2_a221oi_1``         1.22 ns    0.66 ns
XOR (inverter and multiplexer) behind   1.27 ns    0.80 ns
``sg13g2_a221oi_1``
======================================= ========== ==========

A patch on a path with less than about 1.3 ns of slack therefore takes the
nearest cluster, which lies within 100 um of most registers, or places its
gate where the weak driver's wire is short. Its timing is signed off like
any ECO.

ECO capacity and spare choice
-----------------------------

========= ======== ===== ===== ===== ===== ====== ===== ===========
region    clusters NAND2 NOR2  INV   MUX2  AOI21  AO21  flip-flops
========= ======== ===== ===== ===== ===== ====== ===== ===========
west      14       28    28    28    14    14     14    14
middle    18       36    36    36    18    18     18    18
trigger   21       42    42    42    21    21     21    21
readout   15       30    30    30    15    15     15    15
registers 4        8     8     8     4     4      4     4
slave     6        12    12    12    6     6      6     6 fabric
========= ======== ===== ===== ===== ===== ====== ===== ===========

A patch takes its cells from the cluster nearest the centre of the pins
that it connects. A spare is free while every tied input is on its
cluster's tie net and its output is open. If that cluster lacks a free cell
of the type, the next nearest within the reach serves. The patch moves each
input it uses from the tie net to its signal, connects the output, and
leaves unused inputs of a cell on the tie. The tie nets are dont_touch, so a
patch script clears and restores that mark around each change. A patch
larger than one region's share is planned against this table before it is
drawn.

Revision field
--------------

The version field of ``ID`` (bits 7 to 0, value 8'h01) comes from a wrapper
of tie cells, ``acf_revision``, beside the SRAM, clock-gate and synchronizer
wrappers. Each bit has an ``sg13g2_tiehi`` and an ``sg13g2_tielo`` side by
side, and the bit's net runs to one of them. A metal-only fix raises the
version by moving the nets of the changed bits to their other cell. The
value stays 8'h01 in this release, so the register map, the model and the
testbench are unchanged.

This RTL change came after freeze because a metal-only fix must be visible
to the software that reads ``ID``, and a constant in the read logic can only
change in the base layers. Synthesis keeps both cells of every bit. The
flow holds them and their nets from the floorplan on, so that dead-logic
removal and tie repair leave the open cells, and places the sixteen cells
as one block of two rows at the centroid of the bits' loads in the read
logic. The loads lie up to about 300 um from the block. The ECO's
replacement of the four-input AND-OR-invert gates reconnects the bits'
loads, and clears and restores the mark of the bits' nets around it.

References
==========

- "Local Track Reconstruction for the First Level Trigger in the CMS Muon
  Barrel Chambers", sections 2, 4.1 and 4.2.
- "Efficiency Studies of the Front-End Trigger Device of the Muon Drift Tubes
  for the CMS Detector at LHC", section 3.1.
