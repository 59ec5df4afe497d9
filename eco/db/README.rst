ECO on the routed database
==========================

A functional change after release 1.0 is made on the 1.0 routed database
(``6_final.odb``) by explicit edits. New cells and nets are added under a
common prefix (``eco_``), the pins that the change moves are reconnected, and
every other instance and net keeps its name. ``make eco-db`` runs the stages
below, each in its own OpenROAD session and each writing its own database
under ``build/eco/flow/results/asap7/dem/eco``. A stage runs again when the
content of its scripts or inputs changes.

======================  ==========================================================
Stage                   Result
======================  ==========================================================
edit list               ``build/eco/edits.tcl``, from the netlist and bindings
edit                    ``eco_1_edit.odb``: edits applied, new registers stitched
place                   ``eco_2_place.odb``: new cells placed, fill mended
repair choice           ``build/eco/repairs.tcl``, chosen on estimated parasitics
repair                  ``eco_3_repair.odb``: the chosen repairs applied
route                   ``eco_4_route.odb``: changed nets routed again
fill                    ``6_1_fill.odb`` and ``6_1_fill.sdc``
final                   ``6_final.*`` and the GDS, by the flow's final report
======================  ==========================================================

The change is given as a mapped Verilog netlist of one module
(``ECO_NETLIST``) and a bindings file (``ECO_BINDINGS``) that ties each port
to the database. The stage's own test input, ``test/lock_standin.v`` with
``test/lock_standin.bind``, is the default until the real change is committed.
It is shaped like the lock detector change and is not a design change.

Bindings
--------

One port a line:

=================================  =================================================
Line                               Meaning
=================================  =================================================
``PORT pin INSTANCE PIN``          input: the net on that pin (a new net if none)
``PORT net NET``                   input: that net
``PORT drive INSTANCE PIN``        output: the pin leaves its net for the port's
=================================  =================================================

An output may drive several pins. A cell left driving nothing once its loads
have moved (a tie cell on a spare macro input, say) is removed with its net,
and so is the logic that fed only it. Flip-flops of the netlist become their
scan twins (``DFFHQNx1`` becomes ``SDFHx1``).

Edit list
---------

The edit list is a Tcl file of plain commands, applied by ``edits.tcl``:

=====================================  ==========================================
Command                                Action
=====================================  ==========================================
``eco_add_cell NAME MASTER``           new instance, unplaced
``eco_add_net NAME``                   new net
``eco_connect INSTANCE PIN NET``       the pin leaves its net, if any, for NET
``eco_disconnect INSTANCE PIN``        the pin leaves its net
``eco_remove_cell NAME``               instance removed
``eco_remove_net NAME``                net removed; it must have no pins left
``eco_resize INSTANCE MASTER``         master swapped in place
``eco_place INSTANCE X Y ORIENT``      placed at X, Y in microns
=====================================  ==========================================

Every net whose pins change is marked in the database, and the routing stage
removes the wires of exactly those nets.

Scan, placement and fill
------------------------

A new flip-flop joins the shortest chain that has a flip-flop on its own clock
leaf (the same tree buffer on CLK), right after that flip-flop, so that the
chain needs no new lockup latch. A leaf usually lies in one chain, because the
chains are cut by leaf, so new flip-flops of one leaf lengthen that chain. The
clock bindings choose the leaf, and with it the chain.

A new cell is first put at the centre of the placed cells on its nets, then
legalized by ``detailed_placement`` with every other cell locked. Fill around
the seeds is taken out first and put back under its own name wherever no new
cell covers it. The rest of each freed row span takes new fill cells, widest
first. ``filler_placement`` is not used, because it places fill over the fill
that is already there. Taps are never moved.

Repairs
-------

Setup is repaired to 50 ps at SS and hold to 17 ps at FF, with 24 ps of hold
uncertainty at the macro clock pins, as in the flow. Every existing instance
and every unchanged net is marked dont_touch, so that only new cells are sized
and only changed nets are buffered. The session uses placement parasitics and
writes no database. Its repairs are written as edit commands and applied in the
next session, which never extracts, because extraction drops the router's
patch wires from the database in memory.

Routing
-------

The changed nets lose their wires, the design is routed globally, and every
other net then loses its guides, so that ``detailed_route`` routes only the
changed nets and takes the other wires as they are. Two things that looked
simpler failed. In a fresh session ``global_route -start_incremental`` holds
no routes, so ``-end_incremental`` gave a changed net no guide. With the 1.0
guides put back on the unchanged nets, the detailed router's track assignment
took every net (86,000 wires, as in the full route) and its first iteration
ran at the full route's pace.

Where the router stops on a pin without an access point (DRT-1231), the nets
of the cells it names lose their wires too and it runs again. The routing
stage writes its figures (minutes, nets rerouted) to ``eco_route.txt`` among
the reports.

Final report
------------

The 1.0 database already carries its SLVT swaps, so the ECO's final report is
given an empty swap list, and the SLVT recovery is not run again: it would
swap cells off the changed paths and extract in the session that writes the
database. ``make eco-db-report`` compares the ECO's DEF with 1.0's and times
both from their extracted parasitics, overall and on the paths through the
changed nets. ``make eco-scan-shift`` runs the scan shift simulation on the
ECO database.
