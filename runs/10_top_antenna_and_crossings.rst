Top with partition diodes
=========================

The top was rebuilt with the scripts and configuration of ``e3d09e9``: the
ECO puts an antenna diode beside each of the partitions' input pins (344 in
all) and repairs setup to 0.5 ns, and the sign-off configuration names the
partitions' own synchronizers and the two unread address bits. Everything
ahead of the ECO is the same as in run 07, so the clock tree is the same.

The sign-off command was run on this layout with ``--only
antenna,structure,crossings,slack,electrical``:

===========  ===========================================================
Check        Result
===========  ===========================================================
antenna      pass (two nets over in run 09)
structure    pass
crossings    pass, 8 of 8
electrical   pass, 28 of 28
slack        setup -0.290 ns on 3 endpoints, ``u_map6.rdata[9]`` into
             ``u_vault.engine_merged[9]``; every other item passes
===========  ===========================================================

The flow's own figures after the ECO: setup +0.219 ns, hold +0.387 ns slow and
+0.136 ns fast, no limit violation, 47,419 cells (409 antenna diodes) and
747,399 um2 of cell area. The project's checks: flat timing reads setup
+0.219 ns, hold +0.055 ns, and skew 0.605 ns across both levels at the slow
corner, 5 ps over the 0.6 ns allowed, the map SRAMs' read registers at the die's
ends being the latest flops; the clock trunk check passes both levels.

Not run on this layout: DRC, LVS, gate-level simulation, power and IR drop,
which run 09 judged on the layout before the diodes.
