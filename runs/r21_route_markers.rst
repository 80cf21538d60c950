r21: the router markers that functional ECO 1 leaves to sign-off
=================================================================

The route stage of functional ECO 1 (``eco/route_nets.py`` and ``eco/check_routes.py``) ends on both revisions with the same line::

   check_routes: 92 markers in 148.489 49.241 205.531 96.109 um, 81 between held nets only, 11 with a routed net
   check_routes: nothing to release, 11 markers left to sign-off, 6_0_fix_route.odb stands

The 81 markers between held nets were in revision A's routed database before the ECO and are not looked at here. Sign-off's routing check and DRC deck passed both delivered databases (run r16) and named none of the 11. ``make route-markers`` (``scripts/route_markers/run.sh``) looks at each of them on the delivered databases of revision A (``fix_a``) and revision B (``revb_2``). It lists the markers with the state of each net, runs the router's checker (``drt::check_drc``) on ``6_0_fix_route.odb`` and ``6_final.odb`` near the markers and over the ECO's area, once with the gcell grid as routed and once with the grid moved by 1 um, measures the merged M2 and M3 polygons at each marker in ``6_final.gds``, and finds the DRC windows of sign-off's own and seeded runs (runs r16 and r18) that hold each marker.

Both revisions have the same 11 markers on the same nets and boxes, at three places. The wires there are the same in both revisions and in both databases, since the later swap and fill stages left them alone.

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule and layer
     - Place (um)
     - Nets
     - Shapes in the GDS
   * - 27, 28, 29, 31, 32, 33, 77, 78, 89
     - end-of-line keep-out, end-of-line spacing and metal spacing on M2 and M3
     - 175.57 to 175.60, 75.78 to 75.98
     - ``net7425`` (a held net released and routed again)
     - one 73 x 18 nm rectangle on M2 and one 18 x 238 nm rectangle on M3
   * - 62
     - corner spacing on M2
     - 163.355, 75.798
     - ``_04084_`` and ``_05148_`` (both routed)
     - two parallel lines 18 nm apart over 1.571 um
   * - 2
     - minimum width on M3
     - 162.936, 79.781
     - ``_03851_`` (routed)
     - one 18 x 67 nm rectangle

None of them is a violation in the layout. Each marker box is a piece of one net that the checker judged without the wire that it merges with:

* ``net7425``: the M2 markers' box is exactly the 8 nm between two of the net's own via pads, and the M3 box the 14 nm between two others. A wire of the same net covers each gap, so each is one rectangle of the minimum width (18 nm). The nearest other metal is 18 nm away, which meets the 18 nm spacing.
* ``_05148_``: taken alone, its via pad has a convex corner 19.7 nm from the end of ``_04084_``, against the 20 nm corner-spacing rule. That pad edge lies inside ``_05148_``'s own wire, so the corner does not exist, and the two lines run side by side 18 nm apart.
* ``_03851_``: the marker box is exactly an 18 x 9 nm router patch, which merges with the via pads and wire under it into an 18 x 67 nm rectangle. That meets the width, the minimum area (1,206 against 666 nm2) and the minimum length (37 nm).

The checker works in tiles of 7 by 7 gcells, whose edges fall every 3.99 um from the die origin, and every one of the three places is within 12 nm of a tile edge. With the grid moved by 1 um none of the 11 markers comes back on either revision or database. Over the ECO's area the moved grid gives 30 markers instead of 92, each within 32 nm of a moved tile edge and none at the three places. Sign-off's routing check runs the same checker with tiles of 17 um and 21.3 um and keeps only the markers seen at both, which is why it reports none of these. Marker 2 appears only when the check covers the whole ECO area, not over a small area around it, with the same grid, and we did not find why. Its merged shape meets the rules, so we count it as an artefact of the checker as well.

The DRC deck checked the window that holds each place, in several runs on each revision, and every run passed. Its marker databases have nothing within 0.1 um of any of the three places, in any rule, judged or not.

.. list-table::
   :header-rows: 1

   * - Place
     - Window (column, row)
     - Revision A
     - Revision B
   * - ``_03851_``
     - (16, 8)
     - sign-off's own run and 9 seeded runs
     - sign-off's own run and 6 seeded runs
   * - ``net7425``
     - (17, 7)
     - sign-off's own run and all 15 seeded runs
     - sign-off's own run and all 10 seeded runs
   * - ``_04084_`` and ``_05148_``
     - (16, 7)
     - 8 seeded runs
     - 4 seeded runs

Not checked here: the 81 markers between held nets only, and why marker 2 depends on the checked area. The tile-edge cause rests on the markers' positions and the moved-grid runs, not on the checker's source. Revision C keeps revision B's wires, so it has the same 11 markers at the same places.
