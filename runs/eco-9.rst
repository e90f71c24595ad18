eco-9: the ECO round with edits on the routed database
======================================================

The ECO round had passed the routed database on unchanged since route-8,
because an incremental detailed route in a session of its own read the
router's wires back as diagonal (DRT-1010) and, with those nets cleared,
started from 602,063 violations.

Cause of DRT-1010
-----------------

The stored wire of ``axi1_rdata[18]`` in the routed database is three
orthogonal two-point paths on Metal3. Extraction in the same session
rewrites every wire: it drops the router's 85,687 patches and merges the
paths, and this net became one path ending
``POINT 1440 1005060, POINT 1440 1005480, POINT_EXT 960 1005480``. The
detailed router's wire reader looks for a corner only when the next point
is a plain point, so the corner at (1.44, 1005.48) was lost and the segment
read as (0.96, 1005.48) to (1.44, 1005.06), the segment of the error. After
extraction, 2,394 nets read so (147 port nets, 2,247 nets on SRAM pins,
whose pins are off the 0.48 um grid), against none in the stored database.
The port pins are on the track grid, so the round's comment blaming them
was wrong. The extraction of the ECO round now runs in a session of its
own, ``flow/extract.tcl``, and only its SPEF reaches the round
(commit a5e5b82).

The earlier RSZ-0074 (rebuffering on global routes) was not reproduced. In
a new session the stored guides of 11,036 of 55,294 multi-pin nets miss one
of their pins, which is the likely cause.

eco-9b: the round on route-9d
-----------------------------

The first run of the new round on route-9d stopped in the first setup
repair move, with buffering and again without it:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round had started an incremental global route before repair, so every
net that repair touched was rerouted from its stored guide. Repair now runs
with the global router out of the session: the nets that repair changes
are estimated from placement, every other net keeps its extracted values,
and a full global route after the edits gives every net a guide for the
detailed route. Setup repair sizes and swaps cells only. Antenna diodes go
in on the new global routes, and one antenna round follows the detailed
route (commit 3dbc5de).

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -1.40
   worst slack min -0.14
       final |       2 |      55 |        0 |      0 |    27 |    +0.0% |   -0.228 |      -30.1 |       -0.7 |      5 | axi0_arready$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 144 hold buffers.
   eco: 209 new or resized cells, 431 nets to route again
   [INFO GRT-0012] Found 39 antenna violations.
   [INFO GRT-0015] Inserted 59 diodes.

The detailed route of the edited database then stopped in pin access, on
pins of cells that repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin datapath.staging\[0\].words\[212\]$_DFF_P_/SCD does not have access point

Two more runs routed the nets of every cell within 2 um of a changed cell
again (1,188 cells, 2,642 nets), and then added a site of padding each side
of the changed cells before legalization. Both stopped the same way, on
other pins (``clkbuf_leaf_7_...``, ``_29509_/A1``, ``clkbuf_leaf_165_...``).
The same edits had routed clean on the routed database of route-8b in a
scratch run with an incremental global route, which on route-9d stops in
repair (GRT-0703), so the two faults block each other. The round therefore
passes the routed database on again, with its extraction in a session of
its own and the edits switched off (commit 1f5a4ca). Not tried: finding why
pin access fails on those cells (their pins against the track grid after
legalization), and repair in the route stage's own session after the
detailed route.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, slow)
     - before
     - after the edits, estimated
   * - worst setup slack
     - -1.40 ns
     - -0.215 ns (5 endpoints)
   * - worst hold slack
     - -0.14 ns
     - +0.081 ns
   * - cells
     - 
     - 2 buffers removed, 58 resized, 8 buffers and 144 hold buffers added

