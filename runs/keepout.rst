Keep-out given to the chip
==========================

The south-west keep-out is reserved for the chip's process monitor. In release 1.0 the flow
obstructed it on Metal1 to TopMetal1 and their cuts, and the abstract, written with bloated
occupied layers, carried that obstruction into one rectangle over the whole block on each of
these layers::

    LAYER Metal1 ;
     RECT  0 0 1957.44 1527.12 ;

The chip's placer would report an overlap for a monitor placed in the 250 um square, and its
router would find no way into the square below TopMetal2.

Route to the monitor
--------------------

The supply ring lies in the margin between the die edge and the core. On the west side it is
two TopMetal1 verticals (x 3.66 to 8.66 and 10.66 to 15.66 um), and on the south side two
Metal5 horizontals (y 6.18 to 11.18 and 13.18 to 18.18 um). Metal1 to Metal4 are free there.
The chip therefore reaches the monitor in two ways: from TopMetal2 above, which belongs to the
chip over the whole block, and across the south and west margin on Metal1 to Metal4, under the
ring. The route box runs from the die corner to the far corner of the keep-out.

==========  ==================  ==================  ====================================
region      x (um)              y (um)              open in the abstract
==========  ==================  ==================  ====================================
keep-out    20.16 to 270.16     22.68 to 272.68     every layer
route box   0 to 270.16         0 to 272.68         Cont, Metal1 to Metal4, Via1 to Via3
==========  ==================  ==================  ====================================

Inside the flow the keep-out stays obstructed on every layer of the block, and the route box is
now obstructed on Cont to Metal4 as well, so that neither the router nor the fill can use it.
The abstract is still written with bloated layers, and the hand-off rule then cuts the keep-out
from every obstruction and the route box from those of the route layers. It fails when the
obstruction section or a layer of the block is missing. The abstract of run ``c11``::

    LAYER Metal3 ;
     RECT  270.16 0 1957.44 1527.12 ;
     RECT  0 272.68 270.16 1527.12 ;
    ...
    LAYER Metal5 ;
     RECT  0 0 20.16 1527.12 ;
     RECT  270.16 0 1957.44 1527.12 ;
     RECT  20.16 0 270.16 22.68 ;
     RECT  20.16 272.68 270.16 1527.12 ;

Cell wells at the edge
----------------------

The first GDS check on the release 1.0 layouts of both levels found 66 NWell shapes reaching
0.16 um into the keep-out (x 270.00 to 270.16, one in each row from y 24.43 to 270.41). The
rows in the keep-out's band started at the first site east of it, x 270.24, and the n-well of
the fill cell there reaches 0.24 um past the cell's side. The DEF showed nothing, since cell
outlines stayed clear. The rows in that band now start at x 270.72, the first site at least
0.24 um east of the keep-out.

Checks
------

The layout check (routed DEF and abstract) and the hand-off check (hand-off folder and kit
only) cover the keep-out. The layout check fails on a cell, row, wire, fill, supply shape or pin
in the keep-out, on a route-layer shape in the route box, and on an obstruction in either
region. The hand-off check reads the abstract in the same way and the GDS with KLayout, where
any shape in the keep-out other than the boundary marker fails, as does any shape on TopVia2 or
TopMetal2. On the layouts of run ``c11``::

    keep-out clearance 0 cells, 0 rows, 0 supply wires, 0 fills, 0 signal wires, 0 pins inside: met
    keep-out 20.16 22.68 270.16 272.68 and route box 0 0 270.16 272.68: 0 shapes inside: met
    read iguana_acf.lef: 16 obstructions, none in the keep-out or on Cont/Metal1/Via1/Metal2/Via2/Metal3/Via3/Metal4 in the route box
    keep-out and route box in the GDS: 0 shapes inside: met
    chip layers TopVia2 TopMetal2 in the GDS: 0 shapes: met

Each was seen to fail on a bad copy: a DEF with one fill rectangle in the keep-out, abstracts
with an obstruction on Metal3 in the keep-out or on TopMetal2, and GDS files with a Metal2
rectangle in the keep-out or a TopMetal2 rectangle::

    FAIL: fill on Metal2 in the keep-out at 100 100 110 110
    FAIL obstruction on Metal3 in the keep-out: 100 100 110 110
    FAIL: iguana_acf.gds: Metal2 10/0 in the keep-out: (100.000 100.000 110.000 110.000), iguana_acf
    FAIL: iguana_acf.gds: TopMetal2 134/0, a layer of the chip: 1 shapes

Not checked: the chip's own placement of a monitor in the keep-out, which needs the chip's
floorplan.
