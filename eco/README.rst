ECOs
====

Release 1.0 is frozen: its RTL, bench, constraints and flow scripts stay as
they are, and ``make finish`` still rebuilds its database byte for byte. A
later change comes as an ECO on that database. Each ECO has a folder here
with its source changes as patches, which ``make eco-source`` applies to a
copy under ``build/eco/``, and the scripts that change the released layout.
It has a sign-off configuration of its own in ``signoff/``, with the same
locked limits and a ``[frozen]`` table against the 1.0 database.

``window_events`` (release 1.1)
-------------------------------

The ECO adds the ``EVENTS`` register (:doc:`../doc/interface`). Its stages
run after ``8_finish`` of 1.0 and write into
``build/eco/window_events/layout/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Does
   * - ``7_patch``
     - ``patch.tcl``, ``netlist_patch.py``
     - Computes the netlist patch from the synthesis of the patched RTL,
       applies it to the released database, places the new cells in free
       sites with every released cell locked, clocks the new flops from a
       new ``clk_core`` leaf buffer, stitches them into a core scan chain
       and buffers nets that the new loads take over the fan-out limit
   * - ``7_eco``
     - ``route.tcl``, ``limit_guard.py``
     - Routes the touched nets incrementally, fills, repairs antennas and
       routes in detail, then repairs setup on the new cells and splits any
       untouched net that the new wires pushed near its load limit, and
       routes again
   * - ``8_finish``
     - ``flow/finish.tcl`` of 1.0
     - Writes the netlists, SPEF, abstract and the merged GDS

``netlist_patch.py`` copies the fan-in cones of the new registers and of the
registers whose next state the patch changes from the patched synthesis.
Both netlists are simulated with the same random values on ports and
register outputs, and a cone net whose values equal those of a released net
is taken from the released netlist once the two agree on every combination
of their inputs (20 at most). Only the rest is made as new cells. Five bits
of lane 0's low product (``u_multiplier.low_low[8]`` to ``[12]``) are copied
in the structure of the patched synthesis as well, because sign-off's
equivalence check cannot decide them between the two structures, although
the exhaustive simulation shows them equal.

New cells are named ``eco_window_events_*``, and the new registers keep the
names that synthesis gives them (``u_ring.u_scheduler.events*``).
``picture.tcl`` draws the new cells with their routes into
``doc/eco_window_events.png``.
