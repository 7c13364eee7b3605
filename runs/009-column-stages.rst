==================================================
009 Column stages, pins and layer RC, first pass
==================================================

The first layout of commit c86daf7: the DMA's column stages, the fixed
1,962.24 by 1,226.40 um outline, pins placed by interface, the stall
distribution, port-register balancing and the layer RC of run 007. Six
threads up to the clock tree, eight for routing.

Placement and clock tree
========================

The new layer RC shows at placement what run 006 only met after routing.
Placement's setup slack fell from +0.395 ns (platform RC, same netlist) to
-1.520 ns, on the bank select ``u_sched.bank``, which repair_design had
buffered as a chain of 15 sg13g2_buf_1 to reach its 1,000 loads at a fanout
of 8. Timing repair after the clock tree rebuilt it, and the tree stage
ended at +0.011 ns setup at the slow corner and +0.050 ns hold at the fast
one, on placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 009
   * - standard cells after placement
     - 37,684
     - 38,611
   * - utilization after placement
     - 56.5%
     - 58.7%
   * - stall distribution buffers
     -
     - 17
   * - port-register spread at slow (clock tree)
     - 0.495 ns
     - 0.256 ns, 136 buffers ahead of early registers
   * - macro clock advance at slow (mean)
     - 1.93 to 1.99 ns
     - 2.21 to 2.26 ns
   * - congestion estimate at placement (overflow)
     - 313
     - 832

Global routing
==============

Global routing stopped after 50 extra rounds::

    Metal3          275959        170082           61.63%             1 /  0 /  4
    Metal4          263420         74621           28.33%             0 /  1 /  2
    Metal5          506456        135972           26.85%             1 /  0 / 19
    Total          1251324        472185           37.73%             2 /  1 / 25
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

All 25 overflowing cells lie at x = 763 to 792 um, the last 30 um of the
central band before the middle channel on bank A's side, over the whole
height of the band. Every bus between bank A and the channel crosses there
on Metal3 and Metal5 only (read data of R, C0 and C1, the bank's request
multiplexers, lane windows), and the placer had packed the band's cells up
to the channel's edge. The new column registers add at most 64 crossing
bits on each side, and 2.2 points more utilization add local demand.

Fix
===

The floorplan puts a soft placement blockage over the 48 um of the band on
each side of the channel's edges, which global placement keeps clear while
repair and legalization may still use it, and global routing's reserve on
Metal5 and TopMetal1 goes from 0.05 to 0, since 19 of the 25 overflows were
on Metal5, which is 27% used over the die. Metal2 to Metal4 keep their
reserves for the detailed router. Run 010 is the next pass.
