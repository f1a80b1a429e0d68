020: Report window fix on the 2.1 layout
========================================

This run made metal revision 1 of the 2.1 layout: bit 2 ``REPORT_WINDOW``
of ``EVENTS`` from spare cells, and ``REVISION`` 1. The base was the final
layout of run 017 (DEF md5 ``b6badb0949b7d5e91f0103e0ecbe6ddc``). The
scripts are those of commit ``1c66f0e``, run with ``make eco-nets
eco-connect eco-equivalence eco-finish eco-timing THREADS=8`` and ``make
eco-splice``, and the checks named below. The revised final DEF has md5
``68c47cfc96e7452e382cdfa721b78029``.

Feasibility
-----------

``find_nets.py`` read the 2.1 netlist (46,233 cells), simulated it on 4,096
random patterns and found the needed functions::

   find_nets: write_events    a low-byte write of EVENTS in DECODE          1 nets
   find_nets: clear_0         clear of bit 0 (must exist: the base clears bit 0 so) 2 nets
   find_nets: clear_2         clear of bit 2                                0 nets
   find_nets: report          the closing window carries the report bit     2 nets
   find_nets: read_events     a read of EVENTS in DECODE                    0 nets
   find_nets: 568 of 4096 patterns read EVENTS in DECODE
   find_nets: read_pin        pins of the cone of u_axi_slave.axi_rdata[2] that can take the flag: 5

The first search for a read pin ran on unbiased patterns, in which almost
no pattern read ``EVENTS``, and also accepted pins of the address decode,
which cannot take the flag.
Half the patterns now aim at the address and a quarter at ``DECODE``. The
gate-level change takes nine logic cells and both flops of group
``x03y03`` and the ``buf_4`` of group ``x03y02`` (``eco/README.rst``). The
unrouted change (``7_connect``) was compared with the patched RTL by the
equivalence tool, which reported the designs equivalent.

Layout
------

The fix stage routed the 25 changed nets incrementally, and the whole stage
took 3 s. The detailed router left no violation, and no new wire broke the
antenna rule, so no spare diode was used::

   fix: reset from net5724 (sg13g2_buf_1, 5 loads before, 42 um away), tree root _03575_ of 130 nets
   fix: tap of _12062_ at 247 um from its net goes through spare_x03y02_buf of group x03y02
   fix: round 1, 0 antenna violations
   fix: 0 router violations
   fix: 12 spare cells used

The tapped base nets lose their wires and are routed again whole. Several
already ran on Metal4 and Metal5, so those masks change too.

.. list-table:: Longest changed nets (``net_lengths.txt``)
   :header-rows: 1

   * - Net
     - Length (um)
     - Layers (um)
   * - ``u_axi_slave.hold_data[2]`` (tapped, 514.7 in the base)
     - 555.3
     - Metal2 27.1, Metal3 253.6, Metal4 69.2, Metal5 205.4
   * - ``eco_report_window_report_buffered`` (new)
     - 334.4
     - Metal2 2.1, Metal3 22.1, Metal4 307.8, Metal5 2.4
   * - ``net1971``, window close (tapped, 221.3)
     - 277.6
     - Metal2 123.3, Metal3 37.9, Metal4 116.4
   * - ``_12062_``, report term (tapped, 116.5)
     - 166.7
     - Metal2 0.8, Metal3 71.8, Metal4 94.1
   * - ``_03049_``, ``EVENTS`` address (tapped, 111.1)
     - 139.9
     - Metal2 23.3, Metal3 51.8, Metal4 64.7
   * - ``net5724``, reset (tapped, 47.0)
     - 111.2
     - Metal2 20.7, Metal3 76.2, Metal4 14.3

The other new nets run 3 to 49 um on Metal2 and Metal3, and the read term
86 um with Metal4. Bit 0 of ``REVISION`` moved to its high tie in 12.3 um of
Metal2.

.. figure:: ../doc/eco_report_window.png

   The fix, 125 x 414 um: used spare flops (green), logic (purple) and the
   report buffer (orange) over the placed cells, new nets in red and tapped
   base nets in blue. Group ``x03y03`` is at the top, next to the
   scheduler's registers, and ``x03y02`` with the buffer at the bottom, next
   to the clean count. Drawn by ``eco/report_window/picture.py`` (``make
   picture-eco``), which stays at commit ``9907452`` with the rest of the
   2.2 revision.

Timing of the fix
-----------------

``make eco-timing`` reads the revised layout with its extracted wires and
gives the worst slack through every pin of the fix. Nothing is negative in
any mode. The lowest figures:

.. list-table:: Slack through the fix (ns)
   :header-rows: 1

   * - Path
     - Mode
     - Setup slow
     - Hold fast
   * - ``events[2]/Q`` into its chain neighbour's ``SCD``
     - ``func``, ``capture``
     - +6.420
     - +0.126
   * - ``events_clear_last[2]/Q`` through the flag logic
     - every mode
     - +8.328
     - +0.154
   * - ``events_clear_last[2]/D`` (clear from ``clk_axi``)
     - ``func``
     - +6.694
     - +0.236
   * - ``events[2]/D``
     - ``func``
     - +6.254
     - +0.339
   * - read term into ``axi_rdata[2]``
     - ``func``
     - +6.420
     - +0.581
   * - ``RESET_B`` of both flops, recovery and removal
     - ``func``
     - +5.884
     - +1.188

In ``shift`` and ``capture`` the reset is held by case analysis and has no
recovery check. In ``capture`` the clear has no timed path, as for bits 0
and 1, because the register access captures on ``scan_clk``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-equivalence`` (unrouted change against the patched RTL)
     - equivalent
   * - sign-off ``rtl`` (``7_connect``, then ``8_finish``)
     - pass, 571 of 21,331 points on random cycles
   * - sign-off ``equiv`` against the synthesis of the patched RTL
     - error: 23 next states of ``u_fft.g_lane[0].u_lane.u_multiplier``
       undecided
   * - sign-off ``equiv`` against the spliced netlist
     - pass, 31 s
   * - sign-off ``frozen``, ``antenna``, ``crossings``
     - pass (``frozen``: 5 of 5, the renamed flops need no ``except``
       because ``base_layers`` compares masters and places)
   * - ``make gds-layers``
     - pass: Metal2 to Metal5 and Via1 to Via4 changed, Metal1 geometry
       unchanged, nothing below Metal1 or on the top metals
   * - ``make revision-check`` (2.2)
     - pass, bit 0 on ``u_high``
   * - ``make targets`` (2.2)
     - pass, 12 spare cells used, 2 of them flops, 868 free
   * - ``make spare-hold`` (2.2)
     - pass, 88 spare flops (2 used), worst +0.099 ns (``shift``)
   * - ``make scan-shift``, ``capture``, ``reset-x``, ``clock-check`` (2.2)
     - pass
   * - ``scan_chains.csv`` of 2.2 against 2.1
     - the same 16 chains in the same order, once the two renamed flops
       are mapped back to ``spare_x03y03_flop_1`` and ``flop_0``
   * - ``.ci/run`` on a clean clone of ``b126feb``
     - pass in 19 min 51 s, beside the record run of 2.2. The base DEF
       md5 ``b6badb0949b7d5e91f0103e0ecbe6ddc`` and the revised
       ``68c47cfc96e7452e382cdfa721b78029`` came out again

Not run here: DRC, LVS, power, IR drop and the gate-level bench, which the
sign-off runs of the release take, and the bench with ``REPORT_WINDOW``
cases, which was written beside this run.
