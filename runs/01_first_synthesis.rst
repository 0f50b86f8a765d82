First synthesis and the Chien root count
========================================

The channel partition was synthesized at full size at commit ``6fa01d1``, once
for every value of ``CHIEN_ROOTS`` from 4 to 8, with the project's synthesis
script, the slow library and the flow constraints (``constraints/nvc_channel.sdc``).
Only the package parameter differed between the five runs. Cell counts include
the two SRAMs and exclude nothing else.

===========  ======  =========  ============  =================
CHIEN_ROOTS  Cells   Registers  Area (um2)    Worst slack (ns)
===========  ======  =========  ============  =================
4            13,135  2,374      418,044       +0.498
5            13,713  2,393      425,558       +0.313
6            14,194  2,406      432,265       +0.217
7            14,691  2,423      438,718       -0.089
8            15,032  2,428      443,406       -0.169
===========  ======  =========  ============  =================

The specification keeps the value whose partition comes nearest 14,000 cells, so
``CHIEN_ROOTS`` is set to 6 (194 cells over). The Chien search then takes 709
clocks a sector. It searches only the 4,252 code positions, because the pad
nibble is masked before the syndromes and cannot hold an error. Searching all
4,256 frame positions would have taken 710 clocks, 532.5 when scaled to 8 roots,
which the restore goal of 532 clocks a codeword does not allow.

The slack is the synthesis estimate with wire loads from the technology LEF and
ideal clocks. The negative slack at 7 and 8 roots is on the correction unit's
fill count (``u_correct.fill[9]``), which adds and subtracts in one clock.

Synthesis of the top alone, with the partition as a black box, gave 33,848
cells of its own (5,050 registers), against a planned 18,000 and the
specification's limit of 36,000. The solver and its arbiter take about 15,700 of
them, which the plan counted as about 175,000 um2 of the top's cells.

Not checked here: timing after placement, and the count after the RTL changes
that followed (the final-program rule and the restore overlap).
