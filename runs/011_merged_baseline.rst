011: Release 1.2 built from its RTL, the power baseline
=======================================================

Release 2.0 starts from the RTL of release 1.2. The changes that 1.2 applied
as patches to a copy of the sources (``EVENTS`` and its two bench runs) are
now in ``rtl/``, ``tb/`` and ``design.json``, and the flow runs from that RTL
with the floorplan, pins, outline and grid scripts of 1.0. The layout was
built at ``THREADS=8`` in the working folder (about two minutes from
synthesis to the final database), and the power, slack and clock checks of
sign-off were run on it with ``--only power,slack,clocks``.

Pins
----

The first build (commit ``2bc8e11``) placed the waveform pins by formula as
before, but the pin placer put the AXI, sample, record and test pins in new
places for the new netlist: 232 of the 648 pin shapes of the abstract moved,
for example ``axi_araddr[0]`` from x 1405.82 to 1421.18 um. The hand-off
check against the committed table of 1.0 failed::

   lef_pins: FAIL, the outline or pins differ from doc/lef_pins.csv in 232 rows

The floorplan now places every signal pin at the shape that
``doc/lef_pins.csv`` gives for it, the table written from the 1.0 hand-off
abstract, and stops if a pin has no row (commit ``9ada82f``). The abstract
of the rebuilt layout then equals the table in all 648 shapes, and the
waveform pin table equals ``doc/wave_pins.csv``.

Power baseline
--------------

The baseline is the layout of commit ``9ada82f`` (final DEF md5
``f610efd909897945f9d471e23b135834``). The power check ran the ``workload``
bench run on the final netlist over its whole length, 3,356,375 ns, at the
typical corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 010)
     - Baseline
   * - Power (mW)
     - 27.091
     - 26.621
   * - Internal / switching / leakage (mW)
     - 19.783 / 7.294 / 0.014
     - 19.417 / 7.190 / 0.014
   * - Sequential / clock network / macros / combinational (mW), as the check groups them
     - 11.835 / 5.095 / 6.152 / 4.009
     - 11.782 / 4.695 / 6.153 / 3.992
   * - Workload energy (nJ)
     - 90,926
     - 89,350
   * - Flops / behind a clock gate
     - 5,968 / 3,924
     - 5,972 / 3,924
   * - Clock tree buffers and inverters
     - 1,271
     - 1,211

The baseline has the four ``EVENTS`` flops of 1.2 and the same gating as
1.0. Its clock trees came out with 60 fewer cells than those of 1.0, most of
them in ``clk_acq`` (287 cells against 355), and their 0.40 mW is
most of the 0.47 mW between the two. The first build, with the moved pins,
gave 27.349 mW, so the tree builder's result alone moves the figure by
about 0.7 mW between layouts of one netlist. Each attempt below is
therefore judged on its own routed layout, never on an estimate.

The flop groups come from ``runs/power_units.py``, which traces each flop's
clock pin to a clock gate or a port in the final netlist and checks that its
totals equal the report's. It counts 3,924 flops behind gates in 1.0, where
the power report's grouping by activity gave 3,886: the 38 flops of three
gates that are open in nearly every cycle (``u_round_gate`` of each lane's
multiplier and the rotator's ``u_output_gate``) count as gated here.

Timing of the baseline
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``func``
     - +0.652
     - +0.295
     - +4.225
     - +0.092
   * - ``shift``
     - +4.829
     - +0.295
     - +7.944
     - +0.092
   * - ``capture``
     - +0.652
     - +0.295
     - +4.225
     - +0.092

The clock check passed, with a port skew of 0.127 ns (0.097 ns in 1.0) and
a largest insertion of 1.843 ns. The layout was not taken further than
these three checks.
