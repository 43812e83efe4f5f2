Runs
====

Each row is one run that decided something. Timing is at SS with the grade's
derates, in ps. Figures of the layout stages come from the flow's reports, those
of the sign-off rows from the sign-off command. A dash marks a figure that the
run did not record. The global router's overflow was kept from the closure runs
on, in tracks over capacity and the edges they lie on; the detailed router ended
every run with no violation.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 10 9 9 8 8 21

   * - Run
     - Lanes
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells, core)
   * - synthesis at 32 lanes
     - 32
     - synthesis
     - -150 (ideal)
     - -26,555
     - -
     - -
     - -
     - 24,204 um2
   * - synthesis at 16 lanes
     - 16
     - synthesis
     - -147 (ideal)
     - -23,810
     - -
     - -
     - -
     - 22,981 um2
   * - placement 1
     - 32
     - placement
     - -82.5
     - -2,774
     - -
     - -
     - -
     - 54.9% of 316 x 157 um
   * - placement 2
     - 32
     - placement
     - +41.3
     - 0
     - -
     - -
     - -
     - 54.5%
   * - routing 4
     - 32
     - GDS
     - +40.0
     - 0
     - -46.3
     - -
     - 0 router
     - -
   * - routing 7
     - 32
     - GDS
     - +27.8
     - 0
     - +8.3
     - -
     - 0 router
     - -
   * - routing 9
     - 16
     - GDS
     - +25.4
     - 0
     - +6.4
     - -
     - 0 router
     - 53.8% placed of 307 x 152 um
   * - full sign-off 1 (commit a5c0d90)
     - 16
     - sign-off
     - +21.8
     - 0
     - +7.2
     - -
     - 555 deck
     - 10,430 um2 in 46,757 um2
   * - full sign-off 2 (commit e166314)
     - 16
     - sign-off
     - +29.3
     - 0
     - +8.8
     - -
     - 0 deck
     - 10,333 um2 in 46,773 um2
   * - routing, clock gate buffers and ``cfg_clk`` delay (commit 5433df4)
     - 16
     - GDS and ECO
     - +21.1
     - 0
     - +5.5
     - 214 on 210
     - 0 router
     - -
   * - routing, trunk pins clear of the grid (commit d683fad)
     - 16
     - GDS and ECO
     - +46.4
     - 0
     - +6.4
     - 290 on 284
     - 0 router
     - -
   * - closing sign-off (commit 78b9a5c)
     - 16
     - sign-off
     - +54.4
     - 0
     - +7.0
     - 290 on 284
     - 0 deck
     - 10,422 um2 in 46,773 um2
   * - release 1.0 (commit 1b67ae1)
     - 16
     - sign-off, ``--release``
     - +54.4
     - 0
     - +7.0
     - 290 on 284
     - 0 deck
     - 10,422 um2 in 46,773 um2
   * - release 1.0.1 (commit 91cf956)
     - 16
     - sign-off, ``--release``
     - +63.8
     - 0
     - +4.9
     - 230 on 227
     - 0 deck
     - 10,421 um2 in 46,773 um2
   * - release 1.1 ECO on release 1.0.1 (commit b7483dd)
     - 16
     - sign-off, ``--release``
     - +64.0
     - 0
     - +4.9
     - -
     - 0 deck
     - 10,443 um2 in 46,773 um2
   * - release 2.0, new base with spare cells (commit bc367bd, layout of c0ddd9a)
     - 16
     - sign-off, ``--release``
     - +23.3
     - 0
     - +4.3
     - 190 on 186
     - 0 deck
     - 10,569 um2 in 46,773 um2, 165.5 um2 of it spares
   * - release 2.0.1, metal-only ECO on release 2.0, first layout (development
       build)
     - 16
     - sign-off
     - +25.6
     - 0
     - -43.6 (FF, new path between the clocks)
     - -
     - 0 deck
     - 10,569 um2 in 46,773 um2, 186 ps transitions at four spare inputs
   * - release 2.0.1 (commit 71fa154)
     - 16
     - sign-off, ``--release``
     - +25.6
     - 0
     - +4.3
     - -
     - 0 deck
     - 10,569 um2 in 46,773 um2, 20 spares used
   * - release 3.0 at 1.111 ns, release 2.0's tree settings (attempt 1)
     - 16
     - post-route repair, stopped on three clock pins
     - +15.1 (flow)
     - 0
     - +7.0 (flow)
     - 209 tracks on 208 edges
     - 0
     - 3 clock pins at 70.4 to 71.5 ps
   * - release 3.0, SLVT tree, three delay stages (attempt 3)
     - 16
     - sign-off
     - +27.0
     - 0
     - +5.9
     - -
     - 0 deck
     - 10,526 um2 in 46,773 um2; 9 trunk segments away from pins
   * - release 3.0, feed drivers sized (attempt 7)
     - 16
     - sign-off slack and electrical
     - +22.1
     - 0
     - +3.7
     - -
     - -
     - no trunk segment away from pins
   * - release 3.0, threshold step and moved hold buffers (attempt 10, commit 89f3235)
     - 16
     - sign-off
     - +21.8
     - 0
     - +8.8
     - 364 tracks on 358 edges
     - 0 deck
     - 10,650 um2 in 46,773 um2, 106.37 mW
   * - release 2.0.1's sign-off again on the rebuilt layout, for release 2.0.2 (build/rel201/signoff)
     - 16
     - sign-off
     - +25.6
     - 0
     - +4.3
     - -
     - 0 deck
     - 10,569 um2 in 46,773 um2; hand-off parasitics of release 2.0.1 as issued +28.8%/+35.9% resistance, of
       release 2.0.2 -1.7%/-2.4%
   * - release 4.0, 32 lanes, first synthesis
     - 32
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 61,916 logic cells, 24,219 um2 with macros
   * - release 4.0, first placement at 1.25 ns (outline 321.84 x 160.92 um)
     - 32
     - placement
     - +57.3 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 11,449 um2 in 49,724 um2, 51.74% at the floorplan
   * - release 4.0, release 3.0's tree settings, trunk pins 9 um apart (attempt 1)
     - 32
     - sign-off
     - +26.3
     - 0
     - +8.8
     - 362 tracks on 352 edges
     - 0 deck
     - 12,281 um2 in 49,724 um2; 5 trunk segments away from pins
   * - release 4.0, trunk pins 12 um apart (attempt 2, commit 734c91b, first pass)
     - 32
     - sign-off, ``--record``, then a plain run (31 checks)
     - +71.2
     - 0
     - +8.4
     - 363 tracks on 353 edges
     - 0 deck
     - 12,345 um2 in 49,724 um2, 104.93 mW; one clock pin at 71.4 ps, one trunk segment away from pins
   * - release 4.0, attempt 2 rebuilt from an empty build folder (commit 60bc49e, sign-off at f7c84f2)
     - 32
     - sign-off (31 checks)
     - +71.2
     - 0
     - +8.4
     - 363 tracks on 353 edges
     - 0 deck
     - the committed record row held; own checks as attempt 2
   * - release 4.0, tree spans bound to 50 um (attempt 3, not kept)
     - 32
     - post-route repair
     - +43.9 (flow)
     - 0
     - +8.0 (flow)
     - 350 tracks on 344 edges
     - 0
     - worst clock pin 59.8 ps; 6 trunk segments away from pins
   * - release 2.0.3, the repaired function with release 2.0's settings (try 1, not kept)
     - 16
     - post-route repair, stopped
     - +17.1 (flow)
     - 0
     - +4.0 (flow)
     - -
     - -
     - three gate buffer inputs at 73.4 to 73.9 ps against 70 ps
   * - release 2.0.3 with release 3.0's tree settings, trunk pins 9 um apart (try 2, not kept)
     - 16
     - GDS
     - +61.5 (flow)
     - 0
     - +6.9 (flow)
     - -
     - 0
     - three trunk segments of 1.6 to 3.0 um away from pins
   * - release 4.0 on the repaired function, 60 ps aim from the tree on (try 1, not kept)
     - 32
     - post-route repair, stopped
     - +57.4 (flow)
     - 0
     - +5.5 (flow)
     - -
     - 0
     - three leaf pins at 60.01 to 60.12 ps over the aim; try 3 is this layout with the repair stopping only over 70 ps
   * - release 4.0, the tree built at 56 ps (try 2, not kept)
     - 32
     - post-route repair, stopped
     - +64.4 (flow)
     - 0
     - +4.3 (flow)
     - -
     - 0
     - eight gate and leaf buffer inputs at up to 78.0 ps
   * - release 2.0.3, the repaired function with release 3.0's tree settings, trunk pins 12 um apart (commit 58dd682)
     - 16
     - sign-off, ``--record`` (29 checks), then its faults alone
     - +68.7
     - 0
     - +6.6
     - 247 tracks on 236 edges
     - 0 deck
     - 10,560 um2 in 46,773 um2, 100.13 mW
   * - release 3.0.1, the repaired function at 1.111 ns, release 3.0's settings (commit 69fdb17)
     - 16
     - sign-off, ``--record`` (30 checks)
     - +53.2
     - 0
     - +6.9
     - 226 tracks on 220 edges
     - 0 deck
     - 10,594 um2 in 46,773 um2, 106.40 mW
   * - release 4.0 on the repaired function, 60 ps clock aim from the tree on (commit 49817d4)
     - 32
     - sign-off, ``--record`` (30 checks)
     - +64.2
     - 0
     - +5.8
     - 340 tracks on 330 edges
     - 0 deck
     - 12,282 um2 in 49,724 um2, 104.92 mW; two trunk segments away from pins
   * - make signoff, clean checkout of commit a173a3a (releases 2.0.3, 3.0.1 and 4.0)
     - 16, 32
     - sign-off with the record check (31 checks each), own checks, views, bench on the final netlist
     - +68.7, +53.2, +64.2
     - 0
     - +6.6, +6.9, +5.8
     - as the rows above
     - 0 deck
     - the same final DEFs as the development build; exit 2 for the derivative's clock wiring miss alone

Records
-------

* Lane count from the first synthesis
* Placement of the first full synthesis
* Clock tree, routing and GDS
* The first full sign-off run
* Grid vias and the DRC deck
* The second full sign-off run
* The project's own checks
* RTL freeze
* Scan port constraints in shift mode
* Closure of the layout
* Hand-off views
* Release 1.0
* Release 1.0.1
* Release 1.1 ECO layout
* Release 2.0
* Release 2.0.1
* Release 3.0
* Release 2.0.2
* Release 4.0, first part
* Releases 2.0.3 and 3.0.1, the repair
