signoff-20: make signoff from a clean checkout
==============================================

Run signoff-20 is ``make -j4 signoff SIGNOFF_ARGS=--record`` on a clean
clone of 345b6da with an empty build folder, eight flow threads and 14
pinned cores. Every stage from synthesis to the views ran in that one
command. The sign-off run failed on its rebuilt check, since the IR maps
had been made from the placed database (below). With that fixed in
4c84739, the same command on a pull of 4c84739 into the same clone rebuilt
only the IR maps and passed, with every own check passing beside it.

.. code-block:: text

   PASS  rebuilt      20 of 20 items passed, 15 s
   PASS  lvs          11 of 11 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1294 s
   SIGNOFF PASS halmahera_dmc: 30 passed; not applicable: frozen, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stages
     - Start and end (UTC)
     - Minutes
   * - synthesis, floorplan, scan, grid, placement
     - 19:05 to 19:13
     - 8
   * - clock tree
     - 19:13 to 19:23
     - 9
   * - global and detailed route
     - 19:23 to 20:45
     - 82
   * - ECO round 1
     - 20:46 to 22:26
     - 100
   * - ECO round 2
     - 22:26 to 23:53
     - 86
   * - ``eco_final``, GDS, views
     - 23:53 to 00:06
     - 13
   * - first sign-off run and own checks
     - 00:06 to 00:29
     - 23
   * - IR maps again, second sign-off run and own checks
     - 00:33 to 00:55
     - 22

Every stage's database equals that of signoff-19 byte for byte, from the
placement and the clock tree reports through ``route.odb``, both ECO
rounds and ``final.odb``, and so do both netlists and every committed view.
The GDS and the SPEF files differ only in their dates: ``strmcmp`` finds
the GDS equal to signoff-19's (and reports differences against the
signoff-18 GDS), and the SPEF files are equal with their date line left
out. The checksums of the GDS and SPEF in ``runs/release-1.0.rst``
therefore do not repeat on a rebuild, while those of the netlists and the
committed views do.

IR maps from the placed database
--------------------------------

``flow/ir.mk`` chose the database for the IR analysis with a wildcard:
``final.odb`` where it existed, else ``place.odb``. Make resolves it when
it reads the file, so on a clean checkout the whole run took the placed
database, and ``make -j4`` built the IR maps at 19:15, right after
placement. The own IR check, run later by a make of its own, read the
final database and passed. Sign-off's rebuilt check found the eight map
files different from the committed ones:

.. code-block:: text

   FAIL  rebuilt      12 of 20 items passed, 22 s
           fail views/ir/func_VDD.csv: differs from build/halmahera_dmc/views/ir/func_VDD.csv
   SIGNOFF FAIL halmahera_dmc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Commit 4c84739 names the final database always, so make builds it first.
The maps made again then equal the committed ones byte for byte. The
builds of signoff-19 did not show this, since their IR maps were made by a
later make with the final database already in place.

Figures
-------

``runs/signoff.csv`` as written by the passing run equals the one of
signoff-19, so every figure of the README's table repeats: setup +0.073 ns
(func, slow), hold +0.067 ns, 107.85 mW, 35,130 cells, 4.33 m of wire.

.. code-block:: text

   slow corner, func mode, capacitance*1.12
     group      clock      sinks     min    mean     max    skew
     core 2     clk         2565   2.460   2.547   2.673   0.213
     all        clk        10082   2.460   2.636   2.793   0.333
   check_clock_skew: PASS
   hold buffers 20151 um2 of 1148864 um2 cell area, 1.75% (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, 10440 flops and 0 lockup latches as described, 795 shifts each
   largest drop 0.543% (func, VSS)

The four-state reset check, keep-out, TopMetal2 spacing, the floorplan
and scan targets, the flow SDC against the sign-off modes and the views
checks passed as well. The clock slew check reads N/A, since no SDC sets a
clock-path slew limit.
