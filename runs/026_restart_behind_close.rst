026: Restart behind a closed window
===================================

This run signs off, at both grades, the layout of the 3.0 RTL with the ring
writer's mend for a start sample that follows the close of a window. It
started from a clean clone of commit ``fc7ee30`` beside the locked limits,
with ``build/`` a fresh, empty link, and one command built the layout, the
views and hand-off folders of both grades and signed off each::

   make signoff SIGNOFF_ARGS=--record THREADS=8

It took 143 minutes and ended::

   SIGNOFF PASS harmonic_analyzer: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS harmonic_analyzer_fast: 31 passed; not applicable: frozen, levels, record
   nominal: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, reset-probes pass, probe-faults pass, targets pass, revision-check pass, spare-hold pass
   fast: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, reset-probes pass, probe-faults pass, targets pass, revision-check pass, spare-hold pass

Lines of the fast grade's sign-off log::

   PASS  electrical   28 of 28 items passed, 155 s
   PASS  slack        63 of 63 items passed, 158 s
   PASS  bench        18 of 18 items passed, 334 s
   PASS  clocks       27 of 27 items passed, 360 s
   PASS  lvs          13 of 13 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 3259 s
   PASS  faults       29 of 29 items passed, 630 s
   figures: ... power_mw=21.12 period_ns=8.68 setup_slack_ns=0.044436 hold_slack_ns=0.10176

The final DEF has md5 ``8feedf13af49e966c2a62b0192d4175d``, the same as the
build in the working checkout on which the trials below were run, and
``--record`` wrote both grades' figures to ``runs/signoff.csv``.

Start sample after a window close
---------------------------------

The ring writer registers ``window_close`` and ``window_end`` at the edge
after it accepts the sample that completes a window, and the window
scheduler loads that window into its queue (``protect_valid_0/1``,
``protect_end_0/1``) only at the edge after that. In the cycle in which
``window_close`` is high, neither ``clear_0`` nor ``clear_1`` knew the window
that had just closed, and ``hold_window`` held back only a second completing
sample. A start sample (after ``rst_acq_n`` or a change of ``BYPASS``) that
waited in the FIFO right behind the completing sample was therefore taken
at the next edge and written at ring position 0, which lies inside the
closed window for 12 of the 16 hops at which a window can end, before the
window's radix-3 pass had read it.

The ring writer now checks the sample's position against ``window_end``
itself while ``window_close`` is high (``clear_closed``), with the same test
of the free quarter of the ring as for the two queued windows. A sample
that continues the stream after a close lies in that free quarter and is
taken as before, so only a start sample can wait there. The other places
where a window or slot is claimed were read for the same gap: the FFT's
result slots are taken at the edge of the accept, which leaves the idle
state, and a window's release (``transform_ring_done``, the retire) comes
after its last ring read, so neither opens a cycle without protection.

``backpressure`` now ends with two restarts behind a closed window, at
``window_end`` 2 and 1 (tb/README.rst). On the RTL before the mend the
trial at ``window_end`` 1 failed at both grades, in Verilator and in the
four-state simulator, with 109 of the window's 1,208 records wrong, all of
them in pair 0. The first lines at 9.864 ns::

   [2659076 ns] MISMATCH value: window 12 (epoch 1, case window 5) record 0 pair 0
   ERROR window 12 holds 8 mismatching records so far

At 8.680 ns the same lines came at 2,359,648 and 2,360,307 ns. The trial at
``window_end`` 2 passed there too, because the waiting window still
protected position 0. The fault patch ``closed_window_unprotected`` takes
``clear_closed`` out of the accept again and must fail ``backpressure`` in
sign-off's faults check.

Reset waiver
------------

The reason of the reset crossing row for the synchronized resets now names
the two path groups that reach another domain's register without a
register of that domain: the ``EVENTS`` clear strobes, which the ``clk_axi``
reset changes through ``u_axi_slave.state``, and the ``clk_core`` status
registers, which ``axi_rdata`` takes through the read multiplexer. The
specification, the interface's Register access section and the README
state both and their effect. The RTL does not change for it.

Fast grade setup
----------------

The mended RTL moved the placement, and with the flow of run 025 the fast
grade read -0.065 ns on 6 endpoints (-0.185 ns in all): banks 1 and 2 into
``ring_data``. The tree stage had put the banks' taps 0.2 ns ahead of the
mean from placement estimates, but on the routed wires bank 1's clock pin
arrived at 1.606 ns against 1.670 ns at ``ring_data[41]``, and the ring
register had taken one buffer instead of two. The ring register's lag
cannot grow, because the paths from ``ring_data`` into the lanes are then
the tightest of the grade.

The ECO now times each bank's read on the routed wires and moves the pin
buffer of a bank whose read is under the repair margin one buffer up the
tree, within a bound that keeps ``clk_core`` skew under the clock check's
limit (``doc/floorplan.rst``, "Clock tree balance"). The tool layer also
lets the ECO's repair spend area, since the core has twice the cells' area
free (``tools/layout_options.tcl``). The trials on this placement, each
judged by sign-off's slack check at the fast grade and the own clock check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst (ns)
     - Endpoints
     - Skew in ``clk_core``, slow (ns)
   * - Flow of run 025
     - -0.065
     - 6
     - 0.542
   * - Bank step bounded by the earliest other sink (no bank moved)
     - not read (the flow's own timing as before)
     - not read
     - not read
   * - Bound 0.55 ns from the latest sink, bank 1 moved
     - -0.057
     - 3
     - not read
   * - The same, and the repair's price of area raised
     - -0.058
     - 1
     - 0.537
   * - Bound 0.60 ns, banks 1 and 2 moved a whole level
     - not read
     - not read
     - 0.612, over the limit
   * - Bound 0.56 ns, delay buffers, banks 1 and 2 moved
     - +0.044
     - 0
     - 0.540

In the fourth trial the lane paths from ``ring_data[3]``, which the third
had broken (-0.032 ns), passed again. With the 0.60 ns bound bank 2 landed
at 1.265 ns where the ECO had predicted 1.277 ns, so the bound keeps
0.04 ns.

Results
-------

.. list-table:: Sign-off's figures against run 025
   :header-rows: 1

   * - Figure
     - Run 025, nominal / fast
     - Run 026, nominal / fast
   * - Sign-off
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - Setup, slow corner, ``func`` and ``capture`` (ns)
     - +1.164 / +0.015
     - +1.193 / +0.044
   * - Hold, fast corner, every mode (ns)
     - +0.101
     - +0.102
   * - Workload power (mW)
     - 20.84 / 21.46
     - 20.56 / 21.12
   * - Workload energy (nJ)
     - 69,961 / 71,247
     - 69,013 / 70,128
   * - Workload length (ns)
     - 3,356,710 / 3,320,488
     - 3,356,710 / 3,320,488
   * - Largest transform, record latency, write-back (bench)
     - 4,962 / 5,106 cycles, 600 / 530 us, 11
     - 4,962 / 5,106 cycles, 600 / 530 us, 11
   * - Bench processor time (``rtl_simulation_s``)
     - 32.9 / 27.0 s
     - 44.7 / 49.5 s (46.3 / 44.2 s run alone afterwards)
   * - Mutants caught, coverage of lines and branches
     - 30 of 30 and 18 of 20, 98.98% and 97.23%
     - 30 of 30 and 18 of 20, 98.98% and 97.23%
   * - Fault rows of sign-off's faults check
     - 28
     - 29
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, ``func``, slow corner (own check)
     - 0.466 / 0.162 / 0.041 ns
     - 0.540 / 0.159 / 0.032 ns
   * - Port skew, ``func``
     - 0.113 ns
     - 0.153 ns
   * - Shortest capture pulse of ``u_core_clock`` (own check)
     - 4.932 / 4.340 ns
     - 4.932 / 4.340 ns
   * - Placed cells, cell area
     - 47,779, 804,273 um2
     - 47,282, 799,443 um2
   * - Static IR drop
     - 0.141% (1.69 mV)
     - 0.164% (1.97 mV)
   * - Clock tree power, fast grade (mW)
     - 4.38
     - 3.99

The workload power falls by 0.28 mW at the nominal grade and 0.34 mW at the
fast grade against run 025, with 497 fewer placed cells and 0.39 mW less in
the fast grade's clock tree. It was not split further by unit. The bench
ran on another machine than in run 025, and the bench of ``0a22157`` read
39.7 and 38.3 s on this one when run beside the new bench, so most of the
rise is the machine and its load, and about 3.6 and 2.2 s are the new case.
``make handoff-check`` passed at both grades on the run's build.

Not checked or open
-------------------

- Only the trial at ``window_end`` 1 catches the fault with this stimulus.
  No trial has position 0 outside the closed window, and the restart after
  a change of ``BYPASS`` takes the same path through the FIFO but has no
  trial of its own.
- The two trials add about 3.6 s of processor time at the nominal grade
  and 2.2 s at the fast grade, measured side by side with the old bench
  under load.
- The fast grade's margin rests on the bank taps and a delay buffer chosen
  from the ECO's timing of the routed wires. The ECO's prediction of a
  moved bank's clock was off by about 0.012 ns.
- The bench is over the 30 s goal and sign-off's 40 s guideline on this
  machine (above).
- The status-register reads that meet the fall of ``rst_core_n`` and the
  ``EVENTS`` clear strobes that meet ``rst_axi_n`` are stated, not
  registered, and no bench case aims a reset at them.
