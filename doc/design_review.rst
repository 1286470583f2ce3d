====================
Design review
====================

The plan was reviewed against the requirements by reviewers who had no part
in it. Every fault below was shown with a concrete case, accepted and fixed
in the plan before design work started.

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
       budget in sign-off timing (run ``full1``).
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
     - Sign-off run ``full5``: hold met at slow and fast. The clock-tree
       step of that layout gives an advance of 0.91 to 1.03 ns at slow and
       0.42 to 0.45 ns at fast, and its cell report no hold buffer on an
       SRAM input net.
   * - DR-10
     - medium
     - The first core of 1,950 x 1,500 um gave 54.2% utilization because the
       keep-out was not added back.
     - Core area = (cell area + 900,614 um\ :sup:`2`) / 0.53 + 62,500
       um\ :sup:`2`, about 1,971 x 1,516 um at 650,000 um\ :sup:`2` of cells.
     - ``make layout-check``: 53.00% starting utilization at the frozen
       outline.
