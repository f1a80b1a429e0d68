ECOs
====

Release 1.0 is frozen: its RTL, bench, constraints and flow scripts stay as
they are, and ``make finish`` still rebuilds its database byte for byte. A
later change comes as an ECO on that database. Each ECO has a folder here
with its source changes as patches, which ``make eco-source`` applies to a
copy under ``build/eco/``, and the scripts that change the released layout.
It has a sign-off configuration of its own in ``signoff/``, with the same
locked limits and a ``[frozen]`` table against the 1.0 database.

``window_events`` (release 1.2)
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
       applies it to the released database, removes the released cells
       that the patch leaves without loads, places the new cells in free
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
registers whose next state the patch changes from the patched synthesis, and
nothing else. Both netlists are simulated with the same random values on
ports and register outputs, and a cone net whose values equal those of a
released net is taken from the released netlist once the two agree on every
combination of their inputs (20 at most). Only the rest is made as new
cells. Once the data pins of the changed registers have moved, their old
cones drive nothing, and ``patch.tcl`` removes each such cell, with any
antenna diode on its output, and lists them in ``7_patch.removed.txt``.
The ``[frozen]`` table of the configuration names the same cells under
``except``.

Every other released gate stays as it is, although the resynthesis builds
some unchanged logic differently. Sign-off's equivalence check cannot decide
five bits of lane 0's low product (``u_multiplier.low_low[8]`` to ``[12]``)
between the released gates and the resynthesis, so that check stands open
in ``signoff/pending``, and ``make unproved-points``
(``checks/unproved_points/``) compares every point that it leaves over the
point's whole support.

New cells are named ``eco_window_events_*``, and the new registers keep the
names that synthesis gives them (``u_ring.u_scheduler.events*``).

Picture
~~~~~~~

``make picture-eco`` draws the new cells with their routes into
``doc/eco_window_events.png``, over the die and core outline, the SRAMs and
the waveform corridor, with a close-up of the change and a scale bar in
each panel. ``picture.tcl`` reads the final DEF in OpenROAD, takes the new
registers from ``netlist_patch.tcl`` beside it and sorts every new cell
into a group:

.. list-table::
   :header-rows: 1

   * - New cells
     - Group
   * - New registers
     - Their own hierarchy (``u_ring.u_scheduler``)
   * - ``eco_window_events_cell_*``, copied from the patched synthesis
     - The hierarchy of the registers that their outputs reach through new
       cells (``u_axi_slave``, ``u_ring.u_scheduler``)
   * - Other ``eco_window_events_<kind>_<n>``
     - The kind: ``clock_buffer`` and ``buffer`` from ``patch.tcl``,
       ``guard`` from ``route.tcl``

A copied cell that feeds registers of several units goes with the first in
name order, and the script names such cells in its log. The corridor is
taken from the fences of the database, stretched across the core. The
script writes every shape into ``picture.shapes.txt`` in the layout folder
and prints the cells, nets and wire length of each group and the links of
the scan stitch. ``picture.py`` then draws that file with KLayout. The
close-up frames every new cell that has another new cell within 150 um, so
that a lone cell far off, such as the limit guard buffer, shows in the
whole-die panel only. Both steps stop with an error when they find no new cell. The
groups come from names, the netlist patch and connections alone, so any
layout of this ECO can be drawn, and a group that a later patch no longer
makes drops out of the legend. Released cells that an ECO removes are not
drawn.
