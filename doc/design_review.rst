====================
Design review
====================

The plan was reviewed against the requirements by reviewers who had no part
in it. Every fault below was shown with a concrete case, accepted and fixed
in the plan before design work started.

Rows DR-21 to DR-28 come from the review of the clock gates of release 1.2.
The reviewer had the requirements, the specification and the change alone,
and ran the old and new history, vote and skid buffer side by side on
concrete cases.

Rows DR-29 to DR-38 come from the review of the spare-cell plan of release
1.3. The reviewer had the requirements, the specification with the plan,
the insertion scripts and one trial placement of them (run b13), and broke
the plan with concrete cases on that layout and on release 1.2.1's.

Rows DR-39 to DR-44 come from the review of the RTL mends of release 1.3.1.
The reviewer had the requirements, the specification and interface after the
mends and the change, and ran scratch benches on it: single and back-to-back
realignments at random places, core resets swept around transfers with both
synchronizer outcomes forced, and the one-cycle vote against the three steps
in all 262,144 cases of six hit bits and twelve bin bits.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - An AHB-Lite read that follows an idle cycle got the ready flag of the
       idle cycle, because every input was only registered, so the master
       took stale read data. No wait state or ERROR could start in time.
     - The slave decodes ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
       from the pins into its ``ahb_hreadyout`` and ``ahb_hresp`` registers,
       a stated exception to the port rule with about 13.4 ns of budget.
     - Bench run ``test=ahb`` with the AHB-Lite protocol assertions: read
       after idle, back-to-back transfers, ERROR during a core reset. Port
       budget in sign-off timing (run ``full1``, commit 1f2dd16).
   * - DR-2
     - high
     - A single cycle of ``ro_ready`` low, seen only through a register,
       dropped or repeated the word on offer, or halved the stream rate so
       that a full window lost crossings 4 to 7.
     - ``ro_ready`` drives the load enable of the output registers directly,
       with a two-entry skid buffer behind them.
     - Bench run ``test=ready``: random ``ro_ready`` patterns with
       single-cycle lows, every word counted exactly once, and an assertion
       that data holds while valid and not ready.
   * - DR-3
     - high
     - A track whose hits span two crossings gave six layers at equal
       quality in three consecutive windows naming one crossing, and wide
       envelopes gave six layers on keys 8 to 12, so best two returned keys 8
       and 9 for one track.
     - The ghost filter also drops on equal quality in the window before and
       on equal quality with a lower key in the same window. The reset
       envelopes are narrowest in the key layer.
     - Bench run ``test=tracks``: 16 tracks split over two crossings give
       exactly one candidate each, on their own key. Run ``test=workload``
       compares random tracks with the reference model.
   * - DR-4
     - medium
     - Age and fine time were voted as one number although age grows with
       time since the hit, so the latest hits voted. Hits in crossings 100 to
       103 named 102 instead of 101.
     - Window time (3 - age) x 8 + fine, 0 at the start of the oldest
       crossing, and named crossing = last crossing - 3 + bin.
     - Bench run ``test=tracks``: the six-layer case of "Iguana-ACF
       specification", section Time vote, names crossing 101. Run
       ``test=workload`` compares with the reference model.
   * - DR-5
     - medium
     - With a threshold below 3, or an offset larger than the drift time,
       vote steps counted layers without hits, and a negative corrected time
       wrapped to 29 and named a crossing three crossings late.
     - Hit flag per layer, a step without a hit layer adds nothing, the
       corrected time is clamped at 0, and a key without a vote gives no
       candidate.
     - Bench run ``test=thresholds``: thresholds 0, 1, 2 and 7 and offsets
       of 25 to 31, compared with the reference model.
   * - DR-6
     - medium
     - A readout stalled for more than 4,096 crossings read a word rewritten
       eight times whose 12-bit crossing number matched again, and sent later
       hits as its own.
     - Each waiting accept counts its own crossings, saturating, and a word
       older than the buffer depth is lost whatever number it holds.
     - Bench run ``test=stall``: ``ro_ready`` low for 4,250 crossings, then
       every word of the waiting accept flagged lost.
   * - DR-7
     - medium
     - A fabric reset between the core's synchronized request and its
       register write cleared the held address and data, so the core wrote
       zero or a mix of old and cleared bits.
     - The held address, direction and data have no reset. The fabric reset
       clears only request, state and response, a request that reached the
       core completes, and the slave waits for the acknowledge to fall.
     - Bench run ``test=fabric_reset``: a fabric reset at 36 points of a
       write in flight, the register holds the old or the issued value, and
       an access in the first cycle after the reset ends. Run
       ``test=channels`` checks the two edges in which the slave is still
       in reset.
   * - DR-8
     - medium
     - Reads issued at one address per read slot overwrote the single
       capture register of an SRAM before its word was sent, and back-to-back
       full-window accepts went past the overwrite margin.
     - Capture registers hold until their non-empty words are sent, the
       stream carries three words per crossing, and "Iguana-ACF specification",
       section Readout time and loss, derives the accept spacing of 2W + 1 crossings.
     - Bench run ``test=occupancy`` at full occupancy with W = 8: a lone
       accept loses nothing, accepts 17 crossings apart lose nothing, and
       back-to-back accepts lose the words that the lost rule of "Iguana-ACF
       interface", section Lost words, gives.
   * - DR-9
     - medium
     - A 0.5 ns SRAM clock advance left A_DIN hold at -0.25 ns at slow and
       -0.06 ns at fast, about 438 failing pins and some 1,300 hold buffers
       after the ECO.
     - The SRAMs are clocked about 0.9 ns ahead at slow and 0.4 ns at fast,
       so SRAM input hold closes without hold buffers.
     - Sign-off run ``full5`` (commit 8da3b8f): hold met at slow and fast.
       The clock-tree step of that layout gives an advance of 0.91 to
       1.03 ns at slow and 0.42 to 0.45 ns at fast, and its cell report no
       hold buffer on an SRAM input net.
   * - DR-10
     - medium
     - The first core of 1,950 x 1,500 um gave 54.2% utilization because the
       keep-out was not added back.
     - Core area = (cell area + 900,614 um\ :sup:`2`) / 0.53 + 62,500
       um\ :sup:`2`, about 1,971 x 1,516 um at 650,000 um\ :sup:`2` of cells.
     - ``make layout-check``: 53.00% starting utilization at the frozen
       outline (commit b0f472a).

Second review
=============

A second reading of the plan against the requirements, after RTL freeze,
gave the six cases below. Each got a directed bench case, and the four that
failed on the frozen RTL were fixed at their cause. The fixes changed the
RTL, so the layout was built again inside the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - high
     - If the engine read the next address only after the six words of the
       previous one had been sent, an address would take nine cycles, the
       eighth address of a full W = 8 window would be read 21 crossings
       after a lone accept, and its words would be overwritten.
     - None needed for the rate. The engine reads the next address six
       cycles after the previous one, so that its words reach the capture
       registers as the last word of the previous address leaves. The
       bench showed that the specification's read schedule was one cycle
       late against the RTL (first read in phase 0 of crossing a + 1, words
       four cycles after a read), and the specification was corrected: a
       full window spans 51 cycles and is lossless up to latency 506.
     - Bench run ``test=occupancy`` (commit c31d5d7): a lone W = 8 accept
       at full occupancy keeps every word at latency 506, exactly the six
       words of the last crossing are lost at latency 507, and the packet
       spans 51 cycles.
   * - DR-12
     - high
     - The echoes of a track in the three windows after it dropped a new
       track of equal quality on a neighbouring key four crossings later,
       and the new track's own echoes dropped it in the windows after, so
       it was never sent.
     - Ghost comparisons count only candidates whose named crossings differ
       by at most one, so an echo that names an old crossing no longer
       drops a new track. The same key in the window before is also
       compared over three crossings back, to remove the last echoes of a
       track whose earliest hits have expired.
     - Bench run ``test=review``, case 2, and the model comparison of run
       ``test=workload``.
   * - DR-13
     - medium
     - A track whose later hits arrived two crossings after its first ones
       rose from quality 1 to 3 in its third window. The filter looked one
       window ahead only, so the first window and the third were both sent,
       naming the same crossing.
     - The filter compares with the three windows ahead, which cover the
       whole drift window. The decision waits for the votes of window
       n + 3, and the latency becomes 18 cycles, exactly the limit.
     - Bench run ``test=review``, case 3, and the latency measured by run
       ``test=workload``.
   * - DR-14
     - high
     - A transfer whose address phase came while the synchronizer still
       held the slave in reset was completed with OKAY by the high
       ``ahb_hreadyout`` of the reset state and lost, and a transfer in
       flight at a fabric reset was completed the same way.
     - ``ahb_hreadyout`` is low while the slave is in reset, and the slave
       gives one two-cycle ERROR response on release, which ends any data
       phase left waiting.
     - Bench run ``test=review``, case 4, with the AHB-Lite protocol
       assertions of the port checker, and run ``test=fabric_reset``.
   * - DR-15
     - high
     - The candidate named its crossing by the chip's own counter, which
       starts at the alignment after a core reset. Chips released a cycle
       apart around ``hit_first`` differ by one for good, so one muon is
       given two crossings.
     - The word carries the bin of the named crossing. The latency is
       fixed, so the receiver takes crossing m - 9 + bin for a candidate
       seen in crossing m.
     - Bench run ``test=review``, case 5: one hit sequence after core
       resets released at different cycles gives the same words at the same
       times.
   * - DR-16
     - medium
     - An accept that found the queue full was dropped with no trace in the
       stream, so a receiver that expects one packet per accept assigned
       every later packet to the wrong event.
     - The next accept taken carries the number of accepts dropped before
       it in its header, saturating at 65,535, which asks the receiver to
       resynchronize.
     - Bench run ``test=review``, case 6, with saturation.
   * - DR-17
     - high
     - The keep-out was obstructed on Metal1 to TopMetal1, and the abstract,
       written with bloated occupied layers, covered the whole block on each
       of these layers with one rectangle. A process monitor placed by the
       chip in the 250 um square overlapped the block's obstructions, and no
       chip wire could reach it below TopMetal2.
     - The abstract leaves the keep-out open on every layer and the margin
       from the die corner to the keep-out open on Cont to Metal4, under the
       ring, so the chip reaches the monitor from there or from TopMetal2.
       The block draws nothing in the keep-out, and its rows start 0.24 um
       further east, since a cell's n-well reached 0.16 um into it.
     - Layout check and hand-off check, each with negatives (an obstruction
       and a fill in the keep-out, a GDS shape in the keep-out or on
       TopMetal2), run ``c11``.
   * - DR-18
     - high
     - The block delivered no metal fill and covered Metal1 to TopMetal1 in
       its abstract, so the chip could not fill inside it, and the kit's
       density rules over the merged chip missed their minimum on Activ and
       on Metal1 to TopMetal1 inside the block (Metal2 at 15.9% against
       35%, TopMetal1 at 6.6% against 25%).
     - Metal fill on Metal1 to TopMetal1 in the database, with rules written
       from the platform's and the kit's at build time, and decap cells in
       the rows' gaps for Activ. TopMetal2 stays empty for the chip to fill.
       The density rules, which include TopMetal2, are the merged chip's
       check, and the block's sign-off runs the extra rules.
     - Sign-off's density rules in runs ``xr10`` (before), ``c11`` and
       ``c11-eco`` (after), every rule of the block's own layers met;
       ``make fill-effect``.
   * - DR-19
     - medium
     - The hand-off SPEF was extracted once with the nominal rules and served
       all three corners, and by a different extractor than sign-off's,
       while sign-off extracts with 12% more capacitance at slow and 12%
       less at fast. A chip's flat timing at slow with the hand-off SPEF was
       more optimistic than the block's own sign-off on the same paths.
     - One SPEF per corner, extracted from the DEF as sign-off extracts it,
       with each corner's Liberty model written from its own SPEF. The
       files equal sign-off's apart from the date line.
     - Hand-off check, which reads the matching pairs and fails on a missing
       corner (negative without the slow SPEF), run ``c11``.
   * - DR-20
     - medium
     - The session that writes each corner's Liberty model read the
       constraints before the SPEF, so the port budgets took a reference
       register chosen by arrivals without wires, and the fast session
       printed -0.043 ns of hold at ``scan_out[7]``. Nothing showed whether
       the model gave the chip the block's real output timing.
     - The session reads the SPEF first, as sign-off does. Each corner's
       model is placed alone in a top and its clock-to-output arrivals are
       compared with flat timing, and the integration notes give the hold
       margin that a chip register sees at the scan outputs.
     - ``make model-check`` at both levels, with a negative (the fast
       arrivals against the typical model), run ``c111``.
   * - DR-21
     - medium
     - A hit flag on a beat with ``hit_valid`` low would start a record
       without loading its fine time, and the old and new history would then
       hold different stale fine times (the vote's bin differed in 1,005 of
       20,000 cycles when the flags were left on invalid beats).
     - None needed: the input stage clears the hit bus of a beat with
       ``hit_valid`` low, so no record starts on such a beat. The fine-time
       gate keeps ``beat_valid`` in its enable.
     - The bench's runs with ``hit_valid`` low (``test=workload``) and the
       comparison with release 1.1.1, whose stimulus has invalid beats with
       random hit flags on them.
   * - DR-22
     - medium
     - Section Hit history said that a layer pair's history is clocked by a
       gate that opens for its beat alone, which the gates per slice and the
       fine time loaded only at a record start made wrong.
     - Section Hit history rewritten for the slices, their age and fine-time
       gates and the fine time.
     - Document.
   * - DR-23
     - medium
     - Section Scan and clock gating listed the gates without the ones per
       history slice and per vote key, and the cell count and utilization
       figures came from before the change.
     - Gate list rewritten; the cell count in section Key count taken from
       the release 1.2 sign-off run.
     - Run ``c12``.
   * - DR-24
     - medium
     - The change cannot be proved against release 1.1.1 register by
       register: the fine time of a channel without a record differs, and a
       shut age gate is right only because such a channel has age 0, which a
       scan load can break until the next core reset.
     - Each netlist is proved against its own RTL as before. The ports are
       compared with release 1.1.1 by simulation side by side, and the vote,
       the only reader of the fine times, masks them with the valid bits.
       Since release 1.2.1 the specification (section Scan and clock gating)
       and the integration notes require a core reset after a scan load,
       before functional operation.
     - The comparison with release 1.1.1, the bench, the extra bench of the
       history slices, and the equivalence checks of run ``c12``.
   * - DR-25
     - low
     - The age gate of layers 2 to 5 also opened on the layer's own beat
       when the slice only held records, an edge that changes nothing.
     - The age gate opens at beat 0 for a held record and at the layer's
       beat for a start.
     - Power of run ``c12``; the comparison with release 1.1.1.
   * - DR-26
     - low
     - With ``scan_en`` high in RTL simulation, the gated skid buffer
       entries took the pushed data in every cycle.
     - No longer applies: the skid buffer gates were withdrawn after their
       path failed the ECO's fill-effect bound (run record "Power of release
       1.1.1 and the fixes of release 1.2").
     - Run ``p12-eco-fill``.
   * - DR-27
     - low
     - The new enables depend on data (the window hits of a key, the starts
       of a slice), and ``scan_en`` drives 86 more gates, so new setup paths
       end at gate enables.
     - None needed: an enable that comes from the registers that its gate
       clocks changes only while the clock is high and the gate's latch is
       closed. Sign-off times the gate enables in both modes.
     - Sign-off timing of run ``c12`` at every corner, both modes.
   * - DR-28
     - low
     - The new comments were long paragraphs, and the comment on ``SLICES``
       named wire groups where the parameter counts slices.
     - Comments shortened and the ``SLICES`` comment corrected.
     - Document.
   * - DR-29
     - high
     - The kit-update ECO stopped on the first trial layout with spares. Its
       replacement of ``sg13g2_a22oi_1`` destroys the old gate, and six of
       the revision bits' loads are such gates on dont_touch nets
       (ODB-0372 on ``_38900_``).
     - The replacement clears the mark of a gate's dont_touch nets while it
       rebuilds the gate and sets it again afterwards. The specification
       asks the same of a patch script.
     - ``make eco`` on run b13 and the ECO level of the release's closure
       run, with the ECO check comparing every spare with the frozen layout.
   * - DR-30
     - high
     - The first plan gave the register file and the slave a region along
       the north edge, where the placer had put few of their registers. Only
       34 of the register file's 390 registers and 72 of the slave's 88 were
       within 200 um of that region's clusters, and a slave register could
       be 636 um from a ``fabric_clk`` spare flip-flop.
     - The register file and the slave get regions over the box of their
       placed registers, found by query at insertion, with four
       ``core_clk`` and three ``fabric_clk`` clusters. The north strip goes
       to the west and middle bands.
     - The floorplan check measures every register's distance to a spare
       flip-flop of its own clock (200 um) on every placed and routed
       layout.
   * - DR-31
     - medium
     - A patched flip-flop could not get its reset. 653 of the 683 leaf nets
       of the core reset tree already drive eight pins, the fanout limit,
       and the nearest leaf with room was a median of 150 um away.
     - The spares are inserted before the reset trees are planned, and the
       reset pin of each spare flip-flop is a load of its domain's tree. Its
       data input stays tied low, so it holds 0.
     - The floorplan check traces each spare flip-flop's reset pin to its
       domain's synchronizer mux.
   * - DR-32
     - medium
     - The cost of a patch gate at the reach (0.45 ns) assumed a register
       output as the driver of the patched net. Behind a drive-1 complex
       gate it is about 1.2 ns, more than the ECO level's worst setup slack.
     - The specification gives the cost for both drivers at 100 and 200 um,
       and a patch on a path with less than about 1.3 ns of slack takes the
       nearest cluster.
     - Static timing of the slow Liberty with lumped wire loads. A trial
       patch through spare cells is run on the frozen layout (run record
       "Spare-cell trial of a metal-only fix").
   * - DR-33
     - medium
     - On the output side the ``ro_*`` and ``cand_*`` output registers stood
       about 850 um west of their pins, so the east-strip clusters served
       almost none of them, and one trigger cluster was nearest to 42 of
       the 99.
     - The east-strip clusters stand beside the middle of each SRAM, and the
       output registers are counted on the new layout (run record
       "East-edge output registers").
     - The floorplan check's reach on every register, and the count of the
       east-edge outputs on the release's layout.
   * - DR-34
     - medium
     - A patch that adds a register between the clocks, such as a new
       setting behind the register handshake, would be timed as a
       synchronous path, because the constraints name the crossing
       registers.
     - The specification requires such a patch to add the register to the
       constraints' lists and to run the crossing check again.
     - Document. No such patch has been drawn.
   * - DR-35
     - low
     - The revision field was said to stand beside the register file's read
       logic. It stands at the centroid of the bits' loads, up to about
       300 um from them.
     - The text says where the field stands.
     - The floorplan check finds both tie cells of every bit abutting, one
       of them driving, and must fail on a layout with one moved away.
   * - DR-36
     - low
     - The plan took 1.9% of sign-off's count but summed its regions'
       logic cells by another rule, gave the register clusters three low
       ties where they had four, and said an ``sg13g2_o21ai`` needs one
       inverter where it needs a NOR, an inverter and a NAND.
     - Figures and the cluster table corrected. Every cluster now has 22
       tied inputs and three low ties.
     - The floorplan check's counts of cells and ties by region.
   * - DR-37
     - low
     - One east-strip cluster stood at the east end of the middle pin
       channel. Every cluster's box meets one or two Metal5 shapes of the
       grid.
     - The east-strip clusters moved beside the middle of each SRAM. The
       Metal5 shapes are the grid's via stacks to the rails, which leave the
       cells' Metal1 pins open.
     - Detailed routing and DRC of the release's layout. No route to a
       cluster's pins is drawn until a patch.
   * - DR-38
     - low
     - The reach check measured only the distance from registers to
       cluster centres, so the faults of DR-30 to DR-33 passed it.
     - The check also measures each register's distance to a spare
       flip-flop of its own clock, checks the reset of the spare
       flip-flops, and a scripted trial patch routes through spares in
       metal alone.
     - The floorplan check, its negatives, and the trial patch.
   * - DR-39
     - medium
     - Crossing 40 cut after two beats and crossing 41 after one: windows 35
       to 38 leave in phase 2 of crossing 42, phase 2 of 43, phase 1 of 44
       and phase 2 of 44, which the naming by phase reads as 36, 37, 37 and
       38. Every window is sent once and within 18 cycles. Pairs of cuts one
       to three crossings apart fail alike, and none four or more apart.
     - The interface states that the naming by phase needs realignments at
       least four crossings apart, and that a receiver otherwise counts
       ``cand_valid`` from a window it knows.
     - Interface, section Candidates. Bench run ``test=tracks`` checks the
       timing of single cuts.
   * - DR-40
     - medium
     - At the reviewed commit the bench never realigned, and each mend
       reverted by one line (window load at a realignment, the kept word,
       the request dropped at a core reset, OKAY after the fabric reset, the
       count of the captured row) still passed all twelve runs.
     - Cases for every mend in runs ``test=tracks``, ``test=core_reset`` and
       ``test=occupancy``, each seen to fail on release 1.3's RTL, and every
       one-line reversion of a mend run against the whole bench.
     - The mutant table of run record "Release 1.3.1".
   * - DR-41
     - low
     - An IDLE cycle with ``ahb_hready`` high from another slave at the third
       edge after the fabric reset got OKAY as specified, but the port
       checker reported a missing ERROR response, and at the fourth edge an
       uncompleted one.
     - The checker takes any cycle with ``ahb_hready`` high and no address
       phase at the release edges as the end of the release's ERROR
       response.
     - Bench run ``test=core_reset`` (slave cases), with the checker.
   * - DR-42
     - low
     - Crossing 0 cut after one beat, with ``l1a`` on the aligning beat: no
       word is written yet in the first crossings, so the realigning beat
       issued no write and the read of address 0 fell in a cycle that the
       interface lists as no read slot, and the packet came one cycle early.
     - The realigning beat takes no read, whether or not a word is written
       then.
     - Bench run ``test=tracks`` (cut of crossing 0 with an accept).
   * - DR-43
     - low
     - ``ahb_hsel`` low with ``ahb_hready`` high at the third edge after the
       fabric reset got the release's ERROR response, while the interface
       promised OKAY to cycles without ``ahb_hsel``.
     - ``ahb_hready`` high without an address phase ends the release's
       ERROR response with OKAY, with or without ``ahb_hsel``.
     - Bench run ``test=core_reset`` (slave cases).
   * - DR-44
     - low
     - The requirements fix the vote at one accumulate step per cycle
       (known risks). The mended vote casts all three votes in one cycle,
       and neither the specification nor this review recorded that.
     - Recorded in the specification, section Time vote, with its reason: a
       cut crossing leaves its window one or two cycles before the next.
       The result equals the three steps in all 262,144 cases. The
       departure from the requirements' statement stands for the owner's
       agreement.
     - The bench compares every window with the reference model, which
       makes the three steps. The exhaustive comparison was the review's
       own and is not part of the project.
