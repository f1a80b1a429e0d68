015: Clock skew within each domain
==================================

The own clock check of release 2.0 (run 013) gave a largest skew of
0.489 ns, against 0.241 ns in 1.2. That figure is ``scan_clk`` in ``shift``,
between a ``clk_acq`` memory and a ``clk_core`` flop that no path joins. The
skew that counts lies within a domain, and there ``clk_core`` had risen to
0.381 ns in ``func``. The aim of this run was at most 0.30 ns within
``clk_core``, ``clk_acq`` and ``clk_axi`` in every mode at the slow corner,
with every other timing target held. The layout was built with ``make finish
THREADS=4`` in a fresh build folder, first at commit ``f7e0598`` (the flow of
2.0 on the RTL of 2.1 so far) and last at commit ``6bb6c5f``, whose final DEF
has the md5 ``e27ecbd76b62bbe9f59d7cd40fb04cb8``. A fresh clone of commit
``4bfbb59`` with an empty build folder gave the same DEF from synthesis in
under three minutes.

Cause
-----

The routed trees of 2.0 were traced sink by sink, with the arrival at every
register and SRAM clock pin, the clock gate above it, its level and the
cells on its way. In ``clk_core`` the eight SRAM clock pins came first, at
1.538 to 1.648 ns. They hung at level 9 from ``sg13g2_buf_1`` and
``sg13g2_buf_2`` cells on short free branches, while every flop sat at
level 10 or 11. The flops spread from 1.732 to 1.919 ns, and that spread lay
between gated groups: the flops behind one gate lay within 0.09 ns of each
other, but the means of the 84 gates ran from 1.742 ns
(``u_ring.u_writer.u_sample_gate``) to 1.891 ns
(``u_fft.u_crossbar.u_store_gate``). ``clk_acq`` had the same two parts,
with its SRAMs at 1.429 ns and its flops from 1.571 to 1.721 ns.
``clk_axi`` stayed at 0.025 ns.

The tree builder sets each gate's clock arrival from an estimate of the
tree behind the gate, 0.37 to 0.77 ns deep here, and with 5,453 of 6,225
flops behind gates the balance of a domain rests almost wholly on those
estimates. The builder's log states that it keeps back about 0.23 ns of its
skew bound for what cells, legalization and routing may add. With the bound
of 0.25 ns it stopped at a coarse balance. On the same placement, a bound of
0.1 ns and nothing else took ``clk_core`` at the route stage from 0.355 to
0.171 ns and ``clk_acq`` from 0.156 to 0.117 ns, and the SRAM pins moved
into the band of the flops.

Fix
---

The bound is now 0.1 ns (``tools/layout_options.tcl``, commit ``c48e403``).
``flow/cts.tcl`` then groups the sinks of each domain by the gate above
them, or by their leaf buffer, and delays every group whose earliest sink
arrives more than 0.06 ns before the domain's latest sink with one
``sg13g2_buf_1`` a round (commit ``7957d77``). In this run that took
3 buffers in ``clk_core`` (two leaf buffers and ``u_fft.u_crossbar.u_distance_gate``)
and 6 in ``clk_acq``::

   cts: clk_core round 0, 116 branches from 1.451 to 1.588 ns after 0 buffers
   cts: clk_core round 1, 116 branches from 1.494 to 1.588 ns after 3 buffers
   cts: clk_acq round 0, 109 branches from 1.387 to 1.514 ns after 0 buffers
   cts: clk_acq round 2, 109 branches from 1.400 to 1.514 ns after 6 buffers

The own clock check now also gives the skew within each domain in every
mode, with its earliest and latest pin, held to the 0.6 ns limit and
reported against the 0.30 ns aim (commit ``6bb6c5f``)::

   PASS domain skew clk_core     shift slow: 0.125 ns over 4425 registers by scan_clk (limit 0.600, aim 0.300),
     u_fft.u_crossbar.g_bank[2].u_memory.u_macro/A_CLK at 1.743 to u_fft.u_crossbar.load_ring$_DFF_P_/CLK at 1.869

Attempts
--------

Each attempt started from the same placement. Skew is within the domain in
``func`` at the slow corner, on the routed layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``clk_core``
     - ``clk_acq``
     - ``clk_axi``
     - Result
   * - Bound 0.25 ns, the groups delayed to a band of 0.1 ns
     - 0.254
     - 0.179
     - 0.054
     - Final layout, 8 buffers. The SRAMs moved up, but a reset
       synchronizer and the estimate's error set the ends.
   * - Bound 0.25 ns, band 0.05 ns, the mark taken anew each round
     - 0.183
     - 0.092
     - 0.027
     - At the route stage, with 204 buffers. Groups that overshot raised
       the latest sink, and the mark with it, by 0.18 ns over six rounds.
   * - Bound 0.1 ns alone
     - 0.171
     - 0.117
     - 0.032
     - At the route stage. A bound of 0.05 ns gave the same tree.
   * - Bound 0.1 ns, band 0.06 ns, the mark of the first round kept
     - 0.125
     - 0.125
     - 0.036
     - 9 buffers, the final layout of this run

Figures
-------

The column "before" is the layout of commit ``f7e0598``. Within a domain the
skew is the same in every mode to 1 ps, because every mode clocks a domain
through the same tree below its root. That was checked on 2.0 and on this
run in all three modes at both corners. For ``f7e0598`` it was checked in
``func``, ``capture`` and ``shift`` at the slow corner, and in ``func`` and
``capture`` at the fast corner.

.. list-table:: Skew within each domain, every mode (ns)
   :header-rows: 1

   * - Domain
     - 2.0, slow
     - 2.0, fast
     - before, slow
     - before, fast
     - 015, slow
     - 015, fast
   * - ``clk_core``
     - 0.381
     - 0.198
     - 0.369
     - 0.225
     - 0.125
     - 0.083
   * - ``clk_acq``
     - 0.292
     - 0.128
     - 0.163
     - 0.113
     - 0.125
     - 0.095
   * - ``clk_axi``
     - 0.025
     - 0.034
     - 0.039
     - 0.053
     - 0.036
     - 0.010

.. list-table:: Timing and clocks (sign-off ``clocks`` and ``slack``, own clock check)
   :header-rows: 1

   * - Figure
     - 2.0
     - before
     - 015
   * - Setup, slow corner (ns)
     - +0.675
     - +0.717
     - +0.377
   * - Hold, fast corner (ns)
     - +0.102
     - +0.047
     - +0.104
   * - Largest port skew (ns)
     - 0.144
     - 0.160
     - 0.110
   * - Largest insertion, ``scan_clk`` in ``shift``, slow (ns)
     - 2.047
     - 2.041
     - 1.869
   * - Largest insertion, ``clk_core`` in ``func``, slow (ns)
     - 1.919
     - 1.875
     - 1.730
   * - Clock tree buffers, ``clk_core`` / ``clk_acq`` / ``clk_axi``
     - 895 / 348 / 29
     - 902 / 352 / 39
     - 872 / 311 / 35, and 9 group buffers

Both sign-off checks passed before and after, 63 of 63 slack items and 27
of 27 clock items. Setup fell to +0.377 ns, on the read of ring bank 3
(``u_ring.g_bank[3].u_memory.u_macro/A_DOUT[39]`` to
``u_fft.u_crossbar.ring_data[39]$_DFF_P_/D``). The ring banks' clocks used
to arrive about 0.2 ns before the flops that take their data, which gave
that path time it no longer has. The clock gates' enables, timed at their
``GATE`` pins on the final layout's parasitics by the flow's timer, had at
worst +1.607 ns of setup at the slow corner
(``u_ring.u_writer.u_sample_gate``, +2.057 ns in 2.0) and +0.154 ns of hold
at the fast corner (``u_core_clock.u_functional_gate``, +0.162 ns in 2.0).
The clock check was seen to fail with ``CLOCK_SKEW_LIMIT=0.1`` and on the
tree stage's database without estimated wires.

The spare flops of release 2.1 were stood in for by 80 ``sg13g2_sdfrbpq_1``
with ``Q`` fed back to ``D``, two at each point of an 8 by 5 grid over the
core, legalized into the placed database and hung on the free root of
``clk_acq`` in the western 30% of the core and of ``clk_core`` elsewhere.
At the route stage the fix gave 0.173 ns in ``clk_core`` and 0.116 ns in
``clk_acq`` with them, and the settings of 2.0 gave 0.353 and 0.142 ns.

Not checked
-----------

No whole sign-off was run, so power, equivalence, the bench on the final
netlist, DRC, LVS and the record check were not run on this layout. The
trees have fewer buffers, but their power was not measured. The spare
flops were only stood in for, without their marking after the tree and
taken no further than the route stage. The ring banks' read path was not given back
its lead by a deliberate early SRAM clock. The stage stamps do not list
``tools/layout_options.tcl``, so a change to it needs the tree stage's stamp
removed by hand.
