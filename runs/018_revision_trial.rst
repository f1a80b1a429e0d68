018: Trial metal revision
=========================

Release 2.1 is meant to take its next fix in the metal and via layers
alone. This run tried the smallest such fix on the final layout of run 017,
a raise of ``REVISION`` from 0 to 1, to see that the base allows it and that
sign-off's ``[frozen]`` check accepts it. It ran at commit ``c4d2f3c`` with
``make revision-trial THREADS=4`` (``REVISION_TRIAL`` 1).

``flow/revision_change.tcl`` read ``8_finish.odb``, moved the net of bit 0
from ``L_LO`` of ``u_revision_0.u_low`` to ``L_HI`` of ``u_revision_0.u_high``,
gave the free ``u_low`` output the open net that ``u_high`` had, destroyed
the bit net's wires and routed it again, incrementally, in 3 s::

   revision_change: bit 0 moved from u_axi_slave.u_register_file.u_revision_0.u_low to u_axi_slave.u_register_file.u_revision_0.u_high on u_axi_slave.u_register_file.u_revision_0.value
   revision_change: 1 bits moved, revision 1

The first attempt stopped on the untouchable marks of the ties and their
nets (ODB-0370 and ODB-0372), so the script lifts them for the change and
sets them again. A later attempt left the free tie with no net, and the
frozen check then counted a removed cell, although ``base_layers`` passed.
The free tie now keeps an open net, as in the base, and nothing is counted.

Sign-off, with ``signoff/revision_trial.toml`` (the final layout as the
start, ``keep`` of ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``), gave::

   PASS  antenna      1 of 1 items passed, 60 s
   PASS  frozen       5 of 5 items passed, 116 s
   PASS  routing      6 of 6 items passed, 341 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

and ``checks/revision/revision_ties.py --revision 1`` found bit 0 on its
``u_high`` tie and the others on ``u_low``. The new route runs on Metal2
and its vias, within the 17 um between the ties and the read logic.

Not run on the trial: DRC, LVS, timing, equivalence with an RTL whose
``VALUE`` is 1, and the bench. A real revision change needs all of them, as
:doc:`../doc/integration` says. No spare cell was used, so a fix that
rewires spare cells, renames a spare flop or needs the group's delay cells
is still untried.
