Trial synthesis and key count
=============================

The whole block was synthesized with the flow's synthesis script and the functional
constraints at five key counts, to choose ``KEYS`` within 24 to 40 as the value nearest the
planned 31,000 cells. Cells are counted in the written netlist, with buffers and tie cells
left out as logic cells.

======== ============ =========== ========== =========================================
``KEYS`` logic cells  all cells   registers  synthesis estimate of slack at 8.3166 ns
======== ============ =========== ========== =========================================
24       26,312       27,814      4,535      +0.19 ns
27       29,186       30,852      4,898      +0.006 ns
28       29,840       31,656      5,013      +0.03 ns
29       30,938       32,754      5,127      +0.005 ns
30       31,777       33,657      n/a        n/a
32       33,481       35,538      n/a        n/a
======== ============ =========== ========== =========================================

``KEYS`` = 29 comes nearest 31,000 (62 cells short), so it became the design's value.

An earlier count at ``KEYS`` = 32 from the first placement run gave 49,876 cells. That netlist
came from a first form of the time vote that kept the 5-bit corrected time of every layer
through the three steps. The vote now keeps only the bin of the earliest corrected time,
which gives the same votes, and the count at 32 keys fell to 35,538.

The synthesis sizes every path to its clock, so its slack estimate is a target and not a
margin. The worst path at ``KEYS`` = 29 ran from the readout engine's capture crossing to its
row crossing register.

Not run: a sweep of synthesis settings. The counts above all use the same script.
