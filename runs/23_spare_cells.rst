Spare cells
===========

Release 1.3 carries spare cells in both levels for later changes on metal
alone (findings J2 and J5 of the review of release 1.3). The rule is that
every standard-cell row lies within 150 um of a group.

Placement
---------

``flow/common/spares.tcl`` runs after global placement and before the
chains are stitched when ``SPARE_REACH`` is set (150 um in 1.3). The rows are
merged into rectangles, and each gets the fewest columns and rows of groups
whose cells reach no more than 140 um (150 um less a 10 um margin). Each group
goes to the nearest spot that spans two rows, is clear of fixed cells and hard
blockages, and lies either inside one fence, which it then joins, or outside
all fences. A group is two rows high and 24.0 um wide, about 172 um2.

==============================  ===========  =====================================
Cell                            Per group    Pins
==============================  ===========  =====================================
``inv_1``, ``inv_2``            1 each       input tied, output open
``nand2_1``, ``nor2_1``         2 each       inputs tied, output open
``a21oi_1``, ``o21ai_1``        1 each       inputs tied, output open
``mux2_1``, ``buf_2``           1 each       inputs tied, output open
``sdfrbpq_1``                   1            clock of its domain, ``SCE`` on
                                             ``scan_en``, D and ``RESET_B`` tied,
                                             on its region's chain
``tiehi``, ``tielo``            1, 2         at most 8 pins each
==============================  ===========  =====================================

The gates and ties are fixed and kept. The flops are fixed but not kept,
because the tree builder stops on a kept flop. Each spare flop takes the clock
of the nearest scan flop, traced back through the clock gates to the ungated
net behind the root mux, so ``shift`` clocks it too. ``RESET_B`` is tied
inactive, so the reset trees and their recovery and removal checks are
unchanged. A change that needs a reset takes it from a register nearby.

The top's 480 um bands need two rows of groups, since one row leaves points
about 250 um from a group.

==========  ======================  ======
Level       Grid                    Groups
==========  ======================  ======
partition   6 x 5 on the main rows   42
            and 12 in the smaller
            rectangles
top         18 x 2 in each band,     94
            1 x 11 in each strip
==========  ======================  ======

Check
-----

``make spare-cells`` reads the final layouts of both levels and prints the
count by type, the share of placed cells and the largest distance from any
point of a row's centre line to a group's centre, sampled every 1 um. It fails
on an untied input, a gate that is not fixed or kept, a flop with no clock or
on no chain, or a row beyond the reach. Its case
(``tests/cases/spare_cells_bad.def``) fails on each of these.

On a first 1.3 layout (1.1's RTL with the revision register, before the
reorder read) the check read 588 spare cells of 37,316 placed in the
partition (1.58%, 1.24% without ties) and 1,316 of 26,052 at the top (5.05%,
3.97% without ties), with every row within 137.7 and 139.3 um. The chains grew
from 1,557 and 1,558 to 1,568 flops in the partition and from 1,619 to 1,663
and 1,664 in the top's two ``core_clk`` chains. The top's share is above the
plan's 3% because of the bands' depth. The final figures of release 1.3 are in
its run record.

Not checked here
----------------

Lanes 1 and 2 got no spare flop: the groups near their receivers took
``core_clk``, whose registers are nearest. Eleven groups stand in the west
strip's soft blockage, which keeps the placer out but not fixed cells. A DEF
carries no keep marks, so the check reads them from the database only.
