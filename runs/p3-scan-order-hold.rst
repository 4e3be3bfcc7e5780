===============================
P3: scan order and hold buffers
===============================

The first clock-tree run of the partition (commit 6d604e9) needed 6,797 hold
buffers, against about 2,000 in the plan's budget. 2,950 of the failing hold
endpoints at the fast corner were scan inputs: the chains had been stitched by
location after global placement, but consecutive flops often sat on
different leaves of the clock tree, and a shift path between leaves with a
few picoseconds of wire sees the whole skew between them.

The clock-tree stage now stitches the chains again by leaf buffer of the
built tree, keeping the same chains and their balance. Within one leaf every
scan step met the hold margin in the first run, and 40% of the steps between
leaves missed it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (P3)
   * - scan steps between leaves
     - 6,820
     - 722
   * - scan inputs under the 10 ps hold margin
     - 3,184
     - 85
   * - hold buffers at the clock-tree stage
     - 6,797
     - 1,958

Setup after the tree is +33.2 ps and hold +10.2 ps, with 308 to 324 ps of
insertion delay and 16 ps of skew. Most of the remaining hold buffers sit on
the D pins of input registers, which the top drives with short paths. The
top's own clock tree has not been run with the re-stitch yet.
