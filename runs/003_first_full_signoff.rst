003: First routed layout and full sign-off
==========================================

Commit ``06c7a7f``, ``make finish views clock-check THREADS=8`` (about four
minutes from synthesis to GDS), then ``signoff run
signoff/harmonic_analyzer.toml`` (94 minutes, most of it in the DRC deck
with its extra rules).

The layout reached GDS with no router violation and no antenna violation.
Global routing left 28 gcell edges over the reduced capacity of Metal2 and
Metal3, and none over the real one. Every clock tree was within its limits in every mode and corner
(``make clock-check``): skew at most 0.384 ns (``scan_clk`` in shift, slow
corner) and insertion at most 2.105 ns.

Sign-off passed 25 checks, among them slack in all three modes at the slow,
typical and fast corners, DRC, LVS, antenna, IR drop, power, the gate-level
bench, equivalence, the RTL check, coverage and mutants. Its figures:

::

   synth_cells=38339 die_area_um2=4.6875e+06 cell_area_um2=7.5722e+05 power_mw=26.581
   setup_slack_ns=0.51199 hold_slack_ns=0.096742 timed_endpoints=48710 exceptions=32
   setup/func/slow_1p08V_125C  0.51199 ns, u_ring.g_bank[3].u_memory.u_macro/A_DOUT[42] to u_fft.u_crossbar.ring_data[42]
   drop/VDD  0.075667 % (at most 3), drop/VSS 0.061 % (at most 3)

The IR drop is static, with the supply fed at all 40 TopMetal1 stripes, as
the level above feeds a hard block. It says nothing about the grid above.

Five checks failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - electrical
     - read data of the twiddle memory (73.0 fF) and of working-store bank 1
       (72.1 fF) over the 64 fF limit at the slow corner
     - Placement put the first buffer of these nets 350 um from the pin,
       next to its loads, and sign-off's extraction reads loads about 12%
       above the flow's. The flow constraints now hold every memory output
       to 40 fF, which buffers them at the pins (7 and 14 fF after routing).
   * - structure
     - 13 unread AXI inputs and 2 constant response bits not listed
     - All by design (word addresses, no protection, writable bits in byte
       0, OKAY or SLVERR responses). Listed under ``[[allow]]`` with
       reasons.
   * - crossings
     - an entry for ``scan_en`` that matches no crossing, and the FIFO's
       reset state crossing to ``clk_core`` in capture
     - With ``test_mode`` low, ``scan_en`` never reaches the controllers'
       synchronizers, so the entry went. The reset state stands still in
       the test modes and now has its own entry there.
   * - exceptions
     - one hold false path too far below its comment
     - The crossing bounds of ``scan_clk`` are split into groups with a
       comment each.
   * - record
     - no ``runs/signoff.csv``
     - The next run records its figures.

An earlier partial run on the same layout had shown capture-mode setup
misses of -0.73 ns from ``scan_in`` to scan flops. The scan ports carried a
scan-port budget into the bound between ``scan_clk`` and the functional
clocks, which left no time for the wires. In capture ``scan_en`` is low and
the chains stand still, so the scan ports are now bounded like static
inputs there, and the flow gives ``scan_en`` the functional bound.

After these changes the outline was frozen at the core of this run.
