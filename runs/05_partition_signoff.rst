First sign-off run of the partition
===================================

The sign-off command was run whole on the routed partition of run 03
(``signoff run signoff/nvc_channel.toml``), with the configuration of commit
``65522e4``. It took 18 minutes 31 seconds. It signs nothing off yet, but most
of its checks pass on the first layout:

==================  ======================================================
Result              Checks
==================  ======================================================
pass                size, design, electrical, exceptions, constrained
pass, row stale     placement, grid, macros, antenna, parasitics,
                    crossings, corners, equiv, rtl, clocks, routing, DRC,
                    LVS (their open rows are now removed)
fail                slack: hold misses by 0.016 ns in shift and capture at
                    the fast corner, ``nand_rb_n[0]`` into
                    ``u_ready_sync.stage1[0]``
fail                sdc: no port budget covered ``scan_in`` and
                    ``scan_out`` in the func mode
fail                structure: ``ppb_log2`` is read by nothing
error               bench, mutants, gatesim, power, IR drop and coverage:
                    the bench around the partition did not build without
                    the map SRAM's model
==================  ======================================================

Figures from the run: setup slack +0.289 ns, hold slack -0.016 ns, 17,662
timed endpoints, 14,174 synthesized cells, 299,940 um2 of cell area on a die
of 839,730 um2, and 907,660 um of signal wire. DRC leaves the SRAM inside
unchecked, as the kit's black box, and density was not checked.

The configuration now gives the scan ports 40% of the period in every mode,
names the map SRAM's model for the bench and allows the unread input with its
reason. The hold miss needs the layout rebuilt with the flow's constraints of
``db540f9``, which keep the hold check of asynchronous inputs. Not done here:
a run of the top, the flat timing across both levels and the IR-drop sum.
