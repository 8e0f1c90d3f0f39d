r19 An ECO reroute that keeps the other nets' wires, tried on the lane
=====================================================================

The change was not kept. Its second ECO round on the lane ended with 8
router markers (6 shorts, 2 cut spacing) and took 63 minutes of routing
against 18, so the flow's ECO stays as it was, and the reroute scripts
described below stand on a side branch only. What this run found about the
router stands, and the next attempt starts from it.

Every level's ECO takes the wires off the nets whose pins changed, reads
guides for every net from a global route of a wire-free copy, and runs the
detailed router on the routed database. The stack's second round of r13
started at 21,447 markers for 64 changed nets (and 846 freed near a pin
without an access point), and the top's ECO of r16 at 14,886 for 657. We
read how the router treats wires and guides in a fresh session, measured it
on the lane, and changed ``flow/eco_route.tcl`` and the reroute sections of
both ECO scripts. The router is OpenROAD 26Q2 (``openroad -version``). The
source we read is the OpenROAD repository's ``src/drt`` at the revisions
that the code search holds, which need not be exactly 26Q2's; the messages
and pass names in our logs match it.

What the router does with wires and guides
------------------------------------------

- ``io::Parser::updateNetRouting`` (``src/drt/src/io/io.cpp``) reads each
  net's ``dbWire`` into the router's shapes and marks the net
  ``hasInitialRouting`` once a path segment is read. A path of wire type
  ``FIXED`` marks the net fixed.
- Guides come only from the database: ``GuideProcessor::readGuides``
  (``src/drt/src/io/GuideProcessor.cpp``) reads each ``dbNet``'s guides.
  ``read_guides`` first clears every net's guides
  (``GlobalRouter::saveGuidesFromFile``), so the nets missing from a guide
  file have none.
- ``FlexDR::main`` (``src/drt/src/dr/FlexDR.cpp``) sets ``incremental`` when
  any net has initial routing, and then turns each pass of rip-up mode
  ``ALL`` into ``INCR`` while ``iter_ <= 2``
  (``if (hasFixed || (incremental && iter_ <= 2)) args.ripupMode =
  RipUpMode::INCR;``). The pass schedule (``strategy()``) is ``ALL`` for
  passes 0 to 2, 17, 25, 33, 41, 49 and 57 and ``DRC`` or ``NEARDRC`` for the
  others.
- In ``INCR`` the first pass skips guided nets that have initial routing
  (``initNetObjs`` in ``src/drt/src/dr/FlexDR_init.cpp``), and the route
  queue takes only ``!net->getFrNet()->hasInitialRouting()``
  (``route_queue_init_queue``). The other nets' wires stay in each tile as
  obstacles.
- ``canRipup`` allows a net to be ripped up only if it is not fixed, has
  guides, and in ``INCR`` has no initial routing. ``DRC`` passes rip up the
  nets named in markers through it; ``ALL`` passes after the first three
  take every net of a tile with markers and do not ask it.
- The first pass never skips a tile (``FlexDRWorker::main`` skips a tile
  without markers only when ``getDRIter()`` is not 0), so it visits the
  whole block whatever changed: about four minutes on the lane.

So the ECO's first pass was already incremental. What reworked the other
nets were the later passes, which could rip up every net that had a guide,
and the ``ALL`` passes from the 17th on (the stack's second round of r13 ran
46).

The lane's route read back
--------------------------

``detailed_route`` on the lane's ``route.odb`` as it is (its own guides, two
passes, no net changed) reads 177 markers after the first pass and 177 after
the second, all of them Metal Spacing (62 on M1, 114 on M2, 1 on M3). The
route stage had ended at zero. 176 of them lie on clock nets, which carry
the tree's non-default rule (``CTS_NDR_0``: M1 and M2 spacing 36 nm), and
pair them with VSS or a neighbour next to a pin. 46 of the lane's 49 nets
under a non-default rule are named. We did not find why the router sees
them only after reading the wires back. They explain the lane's second ECO
round of r15 (10 nets, first pass 150 markers), and they are part of what
each first pass reads.

Experiment on the lane
----------------------

A test ECO on the lane's ``route.odb`` (scratch scripts, not committed): 45
``HB2xp67`` buffers ahead of the D pins of every 50th of the 2,212 flops,
legalized with every other cell locked as the ECO does, and the wires of the
82 nets whose pins changed taken off. Guides from a global route of a
wire-free copy, as ``route_guides`` makes them. Four threads.

.. list-table:: Reroute of the test ECO (markers after each pass)
   :header-rows: 1

   * - guides on
     - pass 0
     - pass 1
     - pass 2
   * - no net changed, own guides
     - 177 (3 min 55 s)
     - 177 (3 min 59 s)
     - 
   * - every net (11,895), as before
     - 443 (3 min 30 s)
     - 220 (3 min 46 s)
     - stopped, DRT-1231
   * - the 83 nets without wires
     - 456 (4 min 15 s)
     - 222 (4 min 5 s)
     - stopped, DRT-1231
   * - those and the 49 under a non-default rule
     - 453 (4 min 16 s)
     - 222 (4 min 15 s)
     - stopped, DRT-1231

The first pass reads the 177 markers of the read-back route and about 3.4
more for each changed net, with or without the other nets' guides. Each run
then stopped in the third pass on ``u_response.g_store[12].entry_q[34]``'s
SI pin (DRT-1231, a pin without an access point), whose cell sits next to a
new buffer. The retry of ``flow/eco_route.tcl`` freed 645 nets within 5 um
of it. Freeing only the 17 nets on the cell (its clock and scan-enable nets
among them) took the retry's first pass to 792 markers, so the retry now
frees the pin's own net first.

The change
----------

``flow/eco_route.tcl`` reads the guide file of the wire-free copy and clears
the guides of every net that has wires, except the nets under a
non-default rule, whose read-back markers need them. The other nets can no
longer be ripped up, and their wires stay. Each route stops after the
caller's passes, at most 17 (the 17th pass is ``ALL``). Markers that are
left name the nets that keep their guides in the next round, which runs the
route again on the same wires, up to three rounds. On DRT-1231 the retry
frees the pin's own net, then, if the same pin stops the route again, the
nets on its cell and on cells within 2.5 um more each time; the whole
reroute stays the partitions' last resort. The stage prints how many nets
without wires it routed, how many wired nets changed (a checksum of each
wire before and after) and the markers left.

The lane's ECO with the change
------------------------------

``make NUM_CORES=4 build/fla_lane/final.gds`` on commit 986ac47, from the
lane's route in the build folder (the route and ECO of r15), four threads.
"Changed wires" counts nets whose pins stayed and whose wire checksum
differs from the database before the round.

.. list-table:: Lane ECO rounds, before (r15's logs) and after the change
   :header-rows: 1

   * - round
     - nets rerouted
     - markers after each pass
     - route time
     - changed wires
     - after (flow's reading)
   * - ``eco1`` before
     - 105
     - 319, 200, 198, 4, 2, 2, 0
     - 13 min 40 s
     - 198 (48 under a non-default rule)
     - setup +22.3 ps, hold +5.3 ps
   * - ``eco1`` after
     - 106
     - 334, 187, 181, 36, 12, 8, 8, 0
     - 18 min 54 s
     - 47 (all under a non-default rule)
     - setup +22.8 ps, hold +5.7 ps
   * - ``eco`` before
     - 10
     - 150, 129, 135, 8, 4, 4, 0
     - 17 min 56 s
     - 276 (46 under a non-default rule)
     - setup +22.5 ps, hold +5.5 ps
   * - ``eco`` after
     - 9
     - round 1: 231, 184, 177, 60, 49, 49, 13, 13, 10, 10, 10, 7, 7, 5, 5, 5, 5; round 2 (8 nets given guides): 10 to 8; round 3 (11 nets): 8
     - 35 min 47 s, 16 min 19 s, 10 min 44 s
     - 53
     - setup +22.6 ps, hold +6.2 ps, **8 markers left** (6 Short, 2 CutSpacingTable)

The first round kept 151 more wires than before and ended clean. The
second did not: with only the marker nets free to move, three rounds left 8
markers where the old reroute reached zero, and it took 63 minutes against
18. The lane's final database of this run therefore carries 8 router
markers; it is not fit to sign off, and no sign-off was run on it.

What was not run
----------------

- ``signoff run --only routing,drc`` was not run (no time, and the route
  left 8 markers).
- Open: the held nets are too rigid where the new wires land among them.
  A round could free the nets near each leftover marker, not only those it
  names, or the script could fall back to the previous all-guides reroute
  when a round leaves markers.
- Neither the stack's nor the top's ECO ran with this change (memory), so
  their figures above are r13's and r16's. On the top the 14,886 markers of
  the first pass include its own read-back markers, which we did not
  measure.
- The test ECO was not run to its end with the final script: the retry
  after DRT-1231 was stopped once the change to freeing the pin's net was
  made.
- Why the router reads markers on the non-default-rule wires of a route it
  had cleared was not traced.
