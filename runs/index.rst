Runs
====

One row for each run that decided something. Timing is setup at slow_1p08V_125C and hold at
the worse of slow and fast, in ns, in the functional mode unless the row says otherwise.
Placement timing uses estimated wires and ideal clocks; later stages use the flow's
extraction, and sign-off rows its own extraction.

======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================
run                     commit   stage         WNS       TNS     hold      overflow  DRC    cell area    record
======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================
trial synthesis         c984e4d  synthesis     n/a       n/a     n/a       n/a       n/a    n/a          `trial_synthesis.rst`
first placement (K=32)  c72b84a  placement     +0.235    0       -0.458    n/a       n/a    835,161 um2  `first_placement.rst`
placement (K=29)        935da77  placement     +0.230    0       -0.500    n/a       n/a    613,317 um2  this table
placement, shift mode   935da77  placement     +0.960    0       -0.493    n/a       n/a    613,317 um2  this table
mutant reading          bb78293  sign-off      n/a       n/a     n/a       n/a       n/a    n/a          `mutant_reading.rst`
route (K=29)            935da77  GDS           +0.605    0       +0.015    0         0      645,714 um2  `clock_tree_and_route.rst`
======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================

The placement row's cell area is the placed design area less the six SRAMs
(1,513,931 - 900,614 um2). Hold at placement is before the clock tree and its repair.
