Integration
===========

``harmonic_analyzer`` is delivered as a hard block: a GDS, an abstract LEF,
a Liberty timing model for the slow and fast corners, the routed netlist,
SPEF and the constraints of each mode. ``make finish`` builds the layout and
``make views`` writes the views into ``build/layout``. The pin sides, the
supply grid and the clocking are described in :doc:`floorplan`.

Connecting the block
--------------------

* Supply the block through its TopMetal1 stripes (``VDD`` and ``VSS``), which
  are its supply pins. Drop to them from TopMetal2 at every crossing. The
  block uses no layer above TopMetal1, and none above Metal5 for signals.
* Drive ``clk_axi`` from ``clk_core`` divided by two, with rising edges
  aligned at the block's pins. The block times paths between the two clocks
  as synchronous, so the skew between them at the pins must stay within the
  uncertainty of ``clk_core`` (0.296 ns for setup). The block's own trees
  give both clocks about the same insertion delay.
* ``clk_acq`` and ``scan_clk`` are asynchronous to the other clocks.
* Each reset is asserted asynchronously and released through a two-stage
  synchronizer of its domain. A reset of one domain alone is allowed at any
  time, see :doc:`interface`.
* Tie ``test_mode`` and ``scan_en`` low in functional operation. ``scan_in``
  may float only if the level above ties it, since the block does not.

Port timing
-----------

The constraints give the budget of every port as a share of its clock
period, measured at the pins with the block's clock insertion included.
Give the level above the same budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp_*``
     - ``clk_acq``
     - 4.6
     - 4.6
   * - ``wave_in``, ``wave_out``
     - ``clk_acq``
     - 5.1
     - 4.6
   * - ``rec_*``
     - ``clk_core``
     - 4.1
     - 4.1
   * - ``axi_*``
     - ``clk_axi``
     - 8.1
     - 8.1
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 8.0
     - 8.0

The waveform bus passes through the block in exactly two ``clk_acq`` cycles.
Its pins face each other across the block, on the west and east edges at
the same heights (613.20 to 679.98 um).

Test
----

The block has 16 scan chains, stitched by location inside each clock
domain. ``build/layout/scan_chains.txt`` lists every chain in order. Chains
neither invert nor cross a domain, and each is clocked by ``scan_clk``
through the clock controllers in shift.

A tester must keep to this sequence, which the capture check in
``checks/capture`` exercises:

#. Hold every reset high and raise ``test_mode``. Give at least five
   ``scan_clk`` periods before the first shift, so that the clock
   controllers hand the registers over to ``scan_clk``.
#. Raise ``scan_en`` and shift. Change ``scan_en`` only while ``scan_clk``
   is low.
#. Lower ``scan_en`` for at least five ``scan_clk`` periods. Each clock
   controller then gives exactly two pulses of its functional clock, and
   the ``clk_axi`` registers capture on ``scan_clk``.
#. Raise ``scan_en`` again and shift the result out.

With ``test_mode`` high the reset synchronizers are bypassed, so a reset
port resets its domain directly.

Known limits
------------

The README lists the open items of the last sign-off run, and
``signoff/pending`` gives each with its figure.
