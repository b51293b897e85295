T5 clock trees balanced across their gates
==========================================

The tree builder gives every clock gate a tree of its own from the root (73 gates in the slice, on a
tree of path depth 2 to 3) beside the register tree (depth 4), and each gate's registers hang on a
further tree of their own. In R3 this left the slice's formatter entries, all behind gates, 35 ps ahead
of the data path's registers, and the SRAM clock pins 25 ps behind the register mean. The port budgets
count from the mean arrival with a minimum delay of 0, so every port register away from the mean, every
SRAM input and every short path across the spread needed padding: the slice's tree stage added 5,109
hold buffers in R2 and R3, the top's 9,072 in T4.

The experiments ran on the placed slice with four threads (``flow/cts.tcl`` with changes, results kept
outside the repository). Arrival is the midpoint of the early and late arrival at SS on placement
parasitics, over every register and SRAM clock pin, from ``scripts/clock_spread.tcl`` (midpoint, so that
the OCV derate drops out, as the port budgets count it). The tree builder's ``-balance_levels`` option is
obsolete in this build (CTS-0132) and changed nothing.

.. list-table:: Slice tree stage, placed slice
   :header-rows: 1

   * - tree and repair
     - arrival at SS (ps)
     - hold buffers at the tree
     - setup after repair, SS (ps)
   * - as built, hold margin 15 ps (as R3)
     - 283.8 to 368.1
     - 5,109
     - +84.4
   * - as built, hold margin 5 ps
     - 282.6 to 363.0
     - 3,174
     - +103.2
   * - as built, margin 15 ps, HB delay cells
     - 282.6 to 363.0
     - 2,400
     - +23.0
   * - balanced, margin 15 ps
     - 319.7 to 372.0
     - 4,763
     - +86.9
   * - balanced, margin 8 ps, HB delay cells
     - 280.5 to 333.8 (from the pin)
     - 1,499
     - +24.9
   * - balanced, margin 8 ps, HB delay cells, 60 ps setup margin kept
     - 281.1 to 335.8 (from the pin)
     - 1,614
     - +95.2

The balancing step (``flow/clock_balance.tcl``) runs after the tree and before any repair. It groups the
clock pins into branches, a gate with everything behind it or a leaf net of the register tree, and puts a
BUFx12 in front of every branch whose mean arrival is more than 10 ps ahead of its clock's 90th
percentile, until none is (three or four passes). A hardened block's clock pin counts with the block's
own mean register arrival, which the slice's views stage writes. On the slice it added 107 buffers:

::

    clock balance pass 1: 4418 pins from 274.6 to 373.3 ps, target 336.0 ps
    clock balance pass 1: 94 branches delayed
    clock balance pass 3: 4418 pins from 315.1 to 372.8 ps, target 336.0 ps
    clock balance: 107 buffers

Balancing alone saved few hold buffers, because most of them do not come from skew. Before balancing,
the hold misses at FF below the 15 ps margin were 366 port inputs needing 14,469 ps in all, 389 SRAM
inputs needing 12,509 ps (the SRAM view's hold time is 50 ps) and 466 register paths needing 10,464 ps.
The margin and the buffer size decide the count. The repair therefore works to 8 ps rather than 15 ps,
which still covers the 4 to 6 ps by which a slice's hold reads worse in flat timing, and may use the kit's
HB delay cells, which the platform bars. Without a setup margin those cells cost 60 ps of setup, so the
hold repair now keeps the flow's 60 ps setup margin. The late end of the slice's spread is the SRAM row
on the south edge, which the balancing cannot pull in.

At the top, the first version of the step also delayed ``clk_reg``'s registers toward ``clk_core``'s target,
since it took one target for all clocks; targets are now per clock. On the T4 placement with the old slice
views the top's tree stage then added 2,930 hold buffers where T4's added 9,072, with the top's registers
from 531.5 to 597.9 ps at SS. These top figures rest on the slice views of S3, not on the rebuilt slice.
