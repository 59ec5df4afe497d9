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
edit                    ``eco_1_edit.odb``: edits applied
place                   ``eco_2_place.odb``: new cells placed, fill mended, new registers on their clock leaves and chains
repair choice           ``build/eco/repairs.tcl``, chosen on estimated parasitics
repair                  ``eco_3_repair.odb``: the chosen repairs applied
route                   ``eco_4_route.odb``: changed nets routed again
threshold swaps         ``build/eco/vt_swaps.tcl`` chosen on extracted parasitics, ``eco_4_vt.odb``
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
``REGISTER register NAME``         the module's register REGISTER is NAME once routed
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
removes the wires of those that differ from the start (see Marks).

Scan, placement and fill
------------------------

A new cell is first put at the centre of the placed cells on its nets, then
legalized by ``detailed_placement`` with every other cell locked. Fill around
the seeds is taken out first and put back under its own name wherever no new
cell covers it. The rest of each freed row span takes new fill cells, widest
first. ``filler_placement`` is not used, because it places fill over the fill
that is already there. Taps are never moved.

Once placed, each new flip-flop (``SDFHx1`` with SI open) takes the clock leaf
of a 1.0 flip-flop near it and joins that flip-flop's chain right after it, so
that the chain needs no new lockup latch and every scan hop stays on one leaf.
The leaf must come from the same clock source, through buffers only, as the
register that the bindings name. Of the 1.0 flip-flops within 20 um, the one on
the shortest chain is taken, then the nearest; a leaf takes at most six new
sinks. The chains are cut west to east, so only the chains that pass near the
change can take its registers: the balance rule of 1.0 (one eighth of every
domain a chain) cannot hold, and the stage reports the chain lengths it leaves.
All new flip-flops take scan enable from one new buffer on the smallest scan
enable net among those of the flip-flops they follow, so that only that 1.0
net is routed again; the repair stage buffers the new net for slew.

Marks
-----

A net is marked before its first change, with its pins as they were then. The
stages route again only the marked nets whose pins differ from those at the
mark, that are new, or whose pins moved (a resize to other pin shapes). A clock
leaf that the edit list bound a new register to, and that the scan stitch took
it off again, so keeps its 1.0 wires.

Repairs
-------

Setup is repaired to 50 ps at SS and hold to 17 ps at FF, with 24 ps of hold
uncertainty at the macro clock pins, as in the flow, in up to three rounds.
Each round legalizes its new cells as the edits were and estimates again,
since legalization moves them by some microns and costs setup. During the slew
and setup repair every existing instance and every unchanged or 1.0 net is
dont_touch, so that only new cells are sized and only new nets are buffered.
During hold repair the 1.0 cells are free, since a load on a dont_touch cell
cannot move behind a buffer, and the changed 1.0 nets may take buffers before a
load; a 1.0 cell that hold repair resizes gets its 1.0 master back. The session
uses placement parasitics and writes no database. Its repairs are written as
edit commands and applied in the next session, which never extracts, because
extraction drops the router's patch wires from the database in memory.

Routing
-------

The changed nets lose their wires and the design is routed globally; every
other net then loses its guides. Kept as regular nets with their wires
(``ECO_ROUTE_HELD=0``), the other nets are checked by the detailed router with
every rule and never moved, but each iteration of the router then visits the
whole die: on the third run, 13.3 minutes of pin access, 41.5 minutes for the
first iteration (5,176 violations) and 38.9 for the second (851) at 8
threads, as in a full route. So by default every other net is held as a
special net while the router runs: its wire is detached, its shapes (segments
and vias from the database, patches from the start DEF by ``def_patches.py``,
since OpenROAD's Tcl interface reads no patch) become special wires, and after
the route the special wires go and the detached wire is put back, so that the
held nets keep their 1.0 wires exactly. The access points that the 1.0 route
left in the database are removed first: with them in place the router stopped
with a segmentation fault while writing its own. An iteration then takes 2 to
10 minutes.

A held or kept wire is checked only against the nets being routed, not
against the cells: on run 8128b8f-eco2, 1.0 wires on M2 over new scan
flip-flops, whose layouts have M2 pins and M2 and V1 obstructions, shorted in
the layout (74 shorts in the sign-off's layout trace, and most of the 251 M2
shorts of its routing check, such as ``u_core/u_context_pipeline/_01303_``'s
via23 on the M2 scan enable pin of a new flip-flop, net ``eco_net_6``) while
the router reported none. So the first attempt also routes every unchanged
net with a wire shape or via on a layer on which a new cell has shapes above
M1, within that cell's outline (404 nets on that run's database, 349 on the
third run's).

Each attempt has at most 8 iterations and runs in a session of its own: a
second ``detailed_route`` in one session keeps the router's first reading of
the design, and the guides of a net that the first call had seen held were
then not connected (DRT-0218). Where violations are left, the next attempt
routes the nets that they name and every net of at most 16 pins, clock nets
aside, of the cells within two microns of each violation; routing the named
nets alone among kept neighbours left as many violations again. Where the
router stops on a pin without an access point (DRT-1231), the next attempt
routes the nets of every cell within a micron of that pin's cell as well.
An attempt that leaves work writes ``eco_4_route_part.odb``, its DEF (the
patches of the wires, for a held next attempt) and the list of nets; the
make recipe runs attempts until one writes ``eco_4_route.odb``, at most six.
The last attempt repairs antennas, whose diodes' nets are one more attempt,
and writes the stage's figures (minutes, attempts, nets rerouted,
violations left) to ``eco_route.txt`` among the reports. ``make eco-route-finish
ECO_ROUTE_ATTEMPT=N``, after the attempts were stopped by hand, takes the
database that attempt N - 1 left, with its violations, as the stage's result
and writes the same figures; the make recipe's own attempts never need it.

Threshold swaps
---------------

The routed wires cost the changed paths more than placement parasitics show:
on run 8128b8f-eco2 the shadow adder's paths into macro 4 fell from +50.6 ps
(estimate) to -17.5 ps (extracted). A session extracts the routed database as
the flow's final report does and, in rounds, swaps every new cell on a path
short of ``ECO_VT_TARGET`` (25 ps at SS) to the SLVT master of the same
footprint and pins, which needs no wire change; 1.0 cells are not touched.
The swaps are written as ``eco_resize`` commands and applied in a session that
never extracts, which fails if any swap would mark a net.

Register names
--------------

The stages know the new cells by the prefix. The new registers, however, must
pair with the registers of the changed RTL in the equivalence checks, so the
bindings name each register of the new logic after its register in the RTL
(``REGISTER register NAME``: the bit index and the synthesis suffix follow,
the index escaped as in the names of the flow's own registers, since a bare
bracket reads as a bus bit in the parasitics), the edit list writes the
final name of each new flip-flop to ``register_names.txt``, and the fill
stage renames them once the database is routed; a name changes no shape. The edit list fails on a register of the new
logic without a name and on a name that matches no register.

Final report
------------

The 1.0 database already carries its SLVT swaps, so the ECO's final report is
given an empty swap list, and the SLVT recovery is not run again: it would
swap cells off the changed paths and extract in the session that writes the
database. ``make eco-db-report`` compares the ECO's DEF with 1.0's and times
both from their extracted parasitics, overall and on the paths through the
changed nets. ``make eco-scan-shift`` runs the scan shift simulation on the
ECO database.
