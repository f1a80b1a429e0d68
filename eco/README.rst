Metal revisions
===============

Release 2.1 is the base of fixes in the metal and via layers alone. Its RTL
stays in ``rtl/``, and ``make`` still builds its final layout, with the DEF
md5 ``b6badb0949b7d5e91f0103e0ecbe6ddc``. A revision comes as a folder here
with its source changes as patches, which ``make eco-source`` applies to a
copy under ``build/eco/``, and the scripts that change the base layout. It
has a sign-off configuration of its own in ``signoff/``, with the same
locked limits and a ``[frozen]`` table against the 2.1 final DEF.

``report_window`` (release 2.2, ``REVISION`` 1)
-----------------------------------------------

The revision adds bit 2 ``REPORT_WINDOW`` to ``EVENTS`` and raises
``REVISION`` to 1 (:doc:`../doc/interface`). ``rtl.patch`` widens the
window events to three bits. The flag is set at the ``clk_core`` edge at
which a report window closes, the edge that sets bits 0 and 1, and is
cleared by the same write rules. Its two registers follow the RTL of bits
0 and 1::

   events[2]            <= window_close & report | events[2] & ~(clear[2] & ~events_clear_last[2])
   events_clear_last[2] <= clear[2]
   clear[2]              = write of EVENTS in DECODE, low byte strobed, hold_data[2]
   read_data[2]          = events[2] while the held address is EVENTS

Every cell, fill cell, diode and placement of the base stays. The fix
rewires spare cells and a revision tie, and routes only the nets whose pins
changed.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Does
   * - ``eco-nets``
     - ``find_nets.py``
     - Finds the base nets that the fix needs by their function
   * - ``eco-connect``
     - ``fix.tcl`` with ``FIX_STOP=connect``
     - Makes the gate-level change on the base database and writes
       ``7_connect.def`` unrouted, for the equivalence checks of the change
   * - ``eco-fix``
     - ``fix.tcl``
     - Makes the change again, routes the changed nets incrementally and in
       detail, and gives a new wire that breaks the antenna rule a spare
       diode, and writes ``7_eco.odb``
   * - ``eco-finish``
     - ``flow/finish.tcl`` of 2.1
     - Writes the netlists, SPEF, abstract and merged GDS
   * - ``eco-splice``
     - ``synth_splice.py``
     - Makes the synthesized netlist that sign-off's ``equiv`` check reads
       (`Equivalence of the change`_)
   * - ``eco-timing``
     - ``timing.tcl``
     - Gives the slack through every pin of the fix in each mode at both
       corners, and the load and slew of each changed net, before (base,
       ``func``) and after

No stage of the base flow that buffers, resizes or inserts diodes runs on
the revised layout. Every stage writes under
``build/eco/report_window/``.

Nets found by function
~~~~~~~~~~~~~~~~~~~~~~

Synthesis names its gates freely, so ``find_nets.py`` simulates the whole
base netlist on 4,096 random patterns of the ports and register outputs.
Each needed function is written over register outputs, which keep their RTL
names, and a net of equal or complementary values is then compared with it
on every combination of its support. The table gives what it found in the
2.1 netlist (``fanout`` before the fix).

.. list-table::
   :header-rows: 1

   * - Role
     - Function
     - Net
     - Driver
     - Fanout
   * - ``hold_data_2``
     - ``hold_data[2]``
     - ``u_axi_slave.hold_data[2]``
     - ``sg13g2_sdfrbpq_1``
     - 6
   * - ``write_events``
     - not (``DECODE``, ``hold_write``, ``hold_low_byte``, address 9)
     - ``_03793_``
     - ``sg13g2_nand3_1``
     - 2
   * - ``window_close``
     - ``window_close``
     - ``net1971``
     - ``sg13g2_buf_1``
     - 5
   * - ``report``
     - ``window_clean`` and ``clean_count`` = 11
     - ``_12062_``
     - ``sg13g2_nor3_1``
     - 2
   * - ``events_address``
     - held address 9
     - ``_03049_``
     - ``sg13g2_nor2_1``
     - 3

No net gives the clear of bit 2, the report window close, or a read of
``EVENTS`` in ``DECODE``, so the fix builds those. The clear of bit 0 must
exist and is found as a check of the method. For the read, the script
replaces each input pin of the cone of ``axi_rdata[2]`` in turn by a mux
that passes the inverted flag while the held address is ``EVENTS``, with
half the patterns aimed at that address and a quarter at ``DECODE``, and
keeps the pins at which the register's next state follows the RTL. Five
pins of the read multiplexer of bit 2 qualify, each an active-low term with
one load, and the fix takes the one nearest the address decode
(``_33892_/A``). The flag therefore passes the slave's own read
qualification, and ``axi_rdata`` cannot change while ``axi_rvalid`` is
high.

The gate-level change
~~~~~~~~~~~~~~~~~~~~~

``change.tcl`` lists the change by role. ``fix.tcl`` finds every object by
query. A gate takes the free spare cell of its master nearest the mean
position of the tapped nets' pins, and a flop the nearest free flop whose
clock net traces back to the ``clk_core`` root. A spare is free when its
output is open and its inputs are on ties, or, for a flop, when ``Q`` still
feeds ``D``.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare cell
     - Function
   * - ``write_data_n``
     - ``spare_x03y03_inv_1``
     - not ``hold_data[2]``
   * - ``clear``
     - ``spare_x03y03_nor2_0``
     - ``clear[2]``, to ``events_clear_last[2]``
   * - ``clear_last_n``
     - ``spare_x03y03_inv_0``
     - not ``events_clear_last[2]``
   * - ``flag_n``
     - ``spare_x03y03_xor2``
     - not ``events[2]``, ``B`` on the group's ``tiehi``
   * - ``flag_kept``
     - ``spare_x03y03_a21oi``
     - ``events[2]`` and not the first clear cycle
   * - ``flag_kept_n``
     - ``spare_x03y03_nor2_1``
     - its inverse, ``B`` on the group's ``tielo``
   * - ``report_close_n``
     - ``spare_x03y03_nand2_1``
     - not (window close and report)
   * - ``flag_next``
     - ``spare_x03y03_nand2_0``
     - the flag's next state
   * - ``read_term``
     - ``spare_x03y03_mux2``
     - the read pin, or the inverted flag at address 9
   * - ``events[2]``
     - ``spare_x03y03_flop_1``
     - the flag, renamed ``u_ring.u_scheduler.events[2]$_DFF_PP0_``
   * - ``events_clear_last[2]``
     - ``spare_x03y03_flop_0``
     - the clear-edge flop, renamed
       ``u_ring.u_scheduler.events_clear_last[2]$_DFF_PP0_``
   * - report buffer
     - ``spare_x03y02_buf``
     - the ``report`` tap, which lies 247 um from every pin of its net

The fix takes 12 cells: all nine logic cells and both flops of group
``x03y03``, which stands about 60 um from the registers of bits 0 and 1
and is clocked from their leaf, ``clknet_leaf_40``, and the ``buf_4`` of
group ``x03y02``, near the window scheduler's count. A tap that lies more
than 150 um from every pin of its net goes through the ``buf_4`` of the
group nearest that net, since a metal fix cannot size the driver. 648 spare
cells stay free. The flops keep ``SCE`` on ``scan_en`` and ``Q`` on their
chain, lose the ``Q``-to-``D`` loop, and take ``RESET_B`` from ``net5724``
of the scan-controlled ``clk_core`` reset tree that drives ``events[0]``.
Its buffer drives 5 pins in the base and 7 after the fix, and the script
prefers such a point, one load below the kit's limit of 8, to the nearest
one at the limit. Bit 0 of ``REVISION`` moves from ``u_revision_0.u_low``
to ``u_revision_0.u_high`` by ``flow/revision_bits.tcl``, the procedure of
``flow/revision_change.tcl``.

Equivalence of the change
~~~~~~~~~~~~~~~~~~~~~~~~~

Before any routing, ``make eco-connect`` wrote the changed netlist of the
base, and ``make eco-equivalence`` compared it with the patched RTL, with
``scan_en`` held low. The equivalence tool reported the two designs
equivalent. Sign-off's ``rtl`` check then compared the revised layout with
the patched RTL and passed, with 571 of 21,331 compare points left to
random cycles, all of them in the interpolator and FFT multipliers as in
2.1 (571 of 21,325).

Sign-off's ``equiv`` check compares the layout with ``files.synth``.
Against the synthesis of the patched RTL it left 23 next states of FFT lane
0's multiplier (``u_multiplier.low_high[25]`` and others) undecided, because
that synthesis built the unchanged multiplier differently from the base,
whose gates the layout keeps. ``synth_splice.py`` therefore makes
``files.synth`` from the base's synthesized netlist. It moves the revision
tie of bit 0 as the patch does and finds the registers that the patch
changed: the two new ones and ``axi_rdata[2]``, whose next state a new
register reaches. It copies their fan-in cones from the synthesis of the
patched RTL, which ran with the base's script and settings, taking 13 base
nets that it proves equal on every combination of their support and making
15 gates. Against that netlist ``equiv`` proved every point in 31 s.

Loads of the tapped nets
~~~~~~~~~~~~~~~~~~~~~~~~

The kit limits every output to 300 fF and 2.507 ns of transition at the
slow corner, and to a fanout of 8. ``make eco-timing`` gives each tapped
net before the fix, on the base, and after it, with its routed wires.

.. list-table::
   :header-rows: 1

   * - Net
     - Fanout before, after
     - Load slow before, after (fF)
     - Slew slow before, after (ns)
   * - ``u_axi_slave.hold_data[2]``
     - 6, 7
     - 86, 98
     - 0.549, 0.625
   * - ``_03793_``
     - 2, 3
     - 15, 21
     - 0.278, 0.359
   * - ``net1971``
     - 5, 6
     - 48, 53
     - 0.311, 0.345
   * - ``_12062_``
     - 2, 3
     - 23, 33
     - 0.496, 0.680
   * - ``_03049_``
     - 3, 4
     - 31, 43
     - 0.426, 0.571
   * - ``net5724`` (reset)
     - 5, 7
     - 28, 51
     - 0.189, 0.327
