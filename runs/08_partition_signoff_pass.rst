Partition signed off
====================

The sign-off command was run whole on the partition of run 07
(``signoff run signoff/nvc_channel.toml --record``), with the RTL of the freeze
(``249b168``) and the testbench and configuration of ``2ae0034``. It took 18
minutes 8 seconds, ran every check in every mode at every corner, and ended::

    SIGNOFF PASS nvc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=======================  ======================================================
Figure                   Value
=======================  ======================================================
setup slack              +0.270 ns (func, slow corner); shift and capture +25.1 ns
hold slack               +0.038 ns (fast corner), +0.135 ns (slow corner)
clock                    1.70 ns mean arrival, 0.178 ns skew at the slow corner
cells                    14,314 synthesized (13,491 without buffers and ties),
                         17,715 placed, 302,655 um2
static IR drop           0.070% (0.84 mV), against 1.5% for the partition
power                    17.2 mW on the workload run
DRC, LVS, router         0 violations, LVS clean
bench                    12 runs pass in 28.5 s; coverage 97.9% of lines and
                         97.2% of branches
mutants                  26 of 30 caught (86.7%), 19 of 20 in control logic
=======================  ======================================================

Three runs of the same command came before it on the layouts of that day. The
first failed the design check, because the partition's file list named the map
SRAM wrapper, which only its bench uses, and showed gate-level runs failing
from random starts on the solver's beat assertion: the reset synchronizers,
clocked since the review fix R18, had left the top unreset for two clocks. The
top's two synchronizers are now cleared at once while both reset pins are low.
The second failed three pins on the slew limit, the ``test_mode`` net at the
clock gates (0.837 ns), which the ECO now repairs. The third showed the bench's
reset checks reading ready and valid in the two clocks that a clocked reset
takes to act; the bench now waits for them. What the run leaves out: the
mutants are drawn from the partition's modules only, and DRC leaves the SRAM
inside as the kit's black box.
