==============================
008 M2.b marker of run 006
==============================

Run 006 (layout from commit 81c6730) left one marker in the sign-off DRC,
which the detailed router's own checker had not reported. The sign-off line
and the marker database entry (``back.lyrdb``) read::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1056.96, 991.03) in sce
    edge-pair: (1056.855,991.01;1056.855,991.01)|(1057.06,991.055;1057.06,991.055)

Both edges of the pair are single points, so the deck measured corner to
corner: 0.205 um across and 0.045 um up, 0.2099 um in all. The spot was
studied on ``final.gds``, ``route.odb`` and ``final.def`` of run 006, with
the kit's deck run on 20 x 20 um windows cut from the GDS (flat mode,
off-grid checks off, markers counted in the inner 19 x 19 um only, since the
cut edges make width markers).

Shapes
======

Both corners belong to one merged Metal2 polygon of net ``_04353_``, which
joins ``_27167_`` (sg13g2_nand2_1, Y), ``_27170_`` (sg13g2_a21o_1, A2) and
``_27171_`` (sg13g2_nand3_1, B). Every shape in it was drawn by the
detailed router. There is no Metal2 in the cells, the fill or the power grid
at this spot, and the GDS is the DEF: the polygon rebuilt from the DEF route
of ``_04353_`` matches ``final.gds`` exactly, and ``checked.gds`` matches
``final.gds`` in the window.

.. list-table::
   :header-rows: 1

   * - shape (DEF)
     - Metal2 extent (um)
   * - wrong-way segment (1056.480 to 1056.955, y 990.910)
     - 1056.380 to 1057.055, 990.810 to 991.010
   * - vertical segment at x 1056.955 (990.910 to 991.200)
     - 1056.855 to 1057.055, 990.810 to 991.300
   * - wrong-way jog (1056.955 to 1056.960, y 991.200)
     - 1056.855 to 1057.060, 991.100 to 991.300
   * - Via1_YY at (1056.960, 991.180), onto the A2 pin
     - 1056.860 to 1057.060, 991.035 to 991.325
   * - Via2_YX at (1056.960, 991.200)
     - 1056.855 to 1057.065, 991.055 to 991.345
   * - min-area patch at (1056.960, 991.200)
     - 1056.860 to 1057.060, 991.200 to 991.770

The first corner, (1056.855, 991.010), is the inside corner where the top of
the wrong-way segment meets the vertical segment. The second,
(1057.060, 991.055), is on the right side of the wire, which steps out twice
within 20 nm: 5 nm onto the Via1 pad at 991.035 and 5 nm onto the Via2 pad
at 991.055. Both y values of the net's Metal2 come from the A2 pin of
``_27170_`` (Metal1, 990.765 to 991.325), not from the track grid: 990.910
and 991.180 are its bottom and top plus or minus half the Via1 pad. The
vertical segment is the only off-track one, 5 nm west of the 1056.96 track.

Cause
=====

The kit's Via2 cells carry a Metal2 pad 0.21 um wide (0.01 um of enclosure
across the cut), so on a 0.20 um wire every Via2 stands out 5 nm on each
side. Here the Via2 sits 0.045 um above the wrong-way segment. With the
vertical segment on its track, the pad's west overhang and the segment's top
leave a same-net gap of 0.005 by 0.045 um, and the router's checker reports
it::

    violation type: Metal Spacing
            srcs: net:_04353_
            bbox = (1056.8550, 991.0100) - (1057.0600, 991.0550) on Layer Metal2

(``drt::check_drc -box`` on ``final.def`` with that segment moved to
x 1056.960.) The routed wire instead sits 5 nm west, flush with the pad's
west side, which clears that check and is the likely reason for the shift.
The overhang then moves to the east side, where it forms the two 5 nm steps
that the deck measures against the inside corner. The deck flags the
on-track layout too, at the 5 nm notch itself.

Why the router missed it
========================

For Metal2 spacing the tech LEF gives only a spacing table (0.21 um at any
parallel run for wires narrower than 0.39 um, 0.24 and 0.60 um for wide
wires on long runs) and no MINSTEP, notch or same-net rule. The router
applies the table between maximal rectangles, and all rectangles of one
merged polygon touch, so it never measures inside a polygon. The deck's M2.b is a Euclidean space check on the merged layer, so
it also measures a polygon against itself (space or notch), corner to corner
included. ``drt::check_drc -box`` on ``route.odb`` reports nothing at the
spot. With a MINSTEP 0.05 MAXEDGES 1 set on Metal2 for the check only, it
reports the east steps::

    violation type: Min Step
            srcs: net:_04353_
            bbox = (1057.0550, 991.0350) - (1057.0650, 991.0550) on Layer Metal2

but the same rule gives 3,758 Min Step markers over the chip, and only this
one of them is an M2.b marker in run 006. The most common (2,697) are 5 by
45 nm steps such as a Via2 in the bend of an L. Such a rule would make the
router rework thousands of steps that the deck accepts, and it stays out of
the fix.

Fix
===

The tech LEF allows 0.005 um of Metal2 enclosure across a Via2 cut
(``ENCLOSURE 0.005 0.05`` on Via2, and the same in its via2Array rule), and
V2.c asks for 0.005 um. The router is given a Via2 with a 0.20 um Metal2
pad, flush with the wire, so no Via2 overhangs a Metal2 wire and neither the
notch nor the router's 5 nm repair can arise at any of the 144,190 Via2
of the layout. The via is defined in ``flow/vias.tcl``,
which ``flow/route.tcl`` and ``flow/eco.tcl`` source ahead of detailed
routing::

    set via2 [odb::dbVia_create [ord::get_db_block] Via2_YX_w200]
    odb::dbBox_create $via2 [$tech findLayer Metal2] -100 -145 100 145
    odb::dbBox_create $via2 [$tech findLayer Via2] -95 -95 95 95
    odb::dbBox_create $via2 [$tech findLayer Metal3] -145 -100 145 100
    drt::detailed_route_set_default_via Via2_YX_w200

The via is a block via, so ``write_def`` puts it in the VIAS section and the
stream step draws it from there (checked: the streamed GDS holds a
``VIA_Via2_YX_w200`` cell with the 0.20 um pad). Via3_XY and Via4_YX have the same 0.21 um
pad on Metal3 and Metal4, but run 006 has no 5 nm jog on those layers (all
351 jogs of 5 nm or less are on Metal2), so they are left as they are.

The fix was tried on ``route.odb`` with two threads. The wire of
``_04353_`` was removed, the via was set as above, and ``detailed_route``
ran incrementally for 20 minutes. Its first three iterations reported 522
markers (478 of them Metal1 spacing, whose cause was not studied), and it
ended at 0 after five, with ``_04353_`` and 117 other nets rerouted and
284 of the new vias placed. The net now runs on its track, with Via1_YY at
(1056.960, 990.910), Via2_YX_w200 at (1056.960, 991.200) and no jog.
Filled, streamed as in ``flow/finish.tcl`` and cut to the same window, it
passes the kit's deck with no marker of any rule.

.. list-table::
   :header-rows: 1

   * - layout at the spot
     - router's check
     - kit's deck, 19 um window
   * - run 006 as routed
     - no marker
     - M2.b 1
   * - vertical segment moved onto its track (edited)
     - Metal Spacing 1
     - M2.b 1
   * - run 006 wires with 0.20 um Via2 pads (edited)
     - not run
     - none
   * - rerouted with Via2_YX_w200 as default
     - 0 for the chip
     - none

Open items
==========

This trial did not reroute the whole flow, so its effect on
detailed routing time, marker convergence and wire length is not known, and
the full-chip deck has not run on a layout routed with it. The trial reroute
made two new 5 nm jogs on other nets (``_17070_`` at (1364.64, 564.90),
from an off-track Via1 access point, and ``_18799_`` at
(1417.92, 727.44)). Both windows pass the kit's deck, but jogs of this kind
remain possible after the fix. Parasitic extraction and LVS of a layout
with the new via have not been run.
