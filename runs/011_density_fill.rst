Density fill on the manufacturing grid
======================================

The first sealed chip's back-end DRC gave about 2.95 million markers of fill
off the 5 nm grid, fill on wires and on other fill (MnFil.c, MnFil.a2), fill
squares under the 1 um minimum (MnFil.a1) and GatPoly fill partly over Activ
fill (GFil.j). ``flow/chip_fill.py`` was rewritten: the fill raster is locked
to a point on the grid and every size, pitch and margin is checked against
it; the wiring goes into the fill's exclude area instead of being cut into
pieces; metal layers get 3.5, 2.0 and 1.0 um squares kept 0.45 um from wires
and other fill; each Activ square is crossed by a GatPoly bar that ends
0.6 um past it; metal fill stays out of the bond pads. A stop in the script
now fails the run (KLayout had exited 0 on one before).

Judged by ``signoff run --only drc`` on the 3,860 um layout, refilled (110
minutes):

.. list-table::
   :header-rows: 1

   * - Rule class
     - First sealed chip, old fill
     - Frozen outline, new fill
   * - Fill off the 5 nm grid, Metal1 to TopMetal2
     - 2,954,344
     - 0
   * - MnFil.c, MnFil.a2, MnFil.a1, M1Fil.b
     - 587,764
     - 0
   * - AFil and GFil rules
     - 457
     - 0
   * - Density (the kit's density deck)
     - run did not finish
     - 0
   * - NW.b in the standard-cell rows
     - 15
     - 17

The drc check stays open on the 17 NW.b markers, NWell notches of 0.48 um
between cells, which come from placement. The 801 Pad.fR markers where each
bond pad meets its I/O cell are the kit cells' own and are not counted by
sign-off. Global densities after the fill: Activ 43.0%, GatPoly 19.8%, Metal1
to Metal5 43.2, 42.9, 50.0, 51.3 and 53.4%, TopMetal1 52.2%, TopMetal2 46.2%.
The fill step takes 16 to 17 minutes. Not checked: LVS of the refilled GDS.
