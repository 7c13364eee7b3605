=====================================
007 Layer resistance and capacitance
=====================================

Placement, the clock tree and repair after global routing estimate the wire
parasitics from the platform's layer values, which were fitted on small
designs without macros. They give Metal5 half the capacitance of Metal2 to
Metal4, have no entry for TopMetal1, and hold one value for every corner,
while sign-off extracts at the slow corner with capacitance 1.12 times
nominal (0.88 at fast). In run 006 the extraction put 176 pins over the
slew limit and 100 over the capacitance limit at the slow corner, where the
flow's estimate had seen none.

The layer values were measured on run 006 (layout from commit 81c6730), the
routed database before fill, against sign-off's nominal extraction of the
same layout::

    python3 flow/layer_rc.py measure --db build/sce/route.odb \
        --spef build/signoff/parasitics/typ_1p20V_25C.spef \
        --run 'run 006 (layout from commit 81c6730)'

which writes ``flow/layer_rc.tcl``. The file replaces the platform's
``setRC.tcl`` where that is sourced, after the libraries are read.

Measurement
===========

Each net's extracted capacitance (ground and coupling) and summed resistance
were fitted by least squares against its routed length on each layer, taken
from the database's wires, with the via count of each cut layer as extra
terms for the resistance. All 40,913 signal and clock nets were used
(3.25 m of wire, 314,223 vias). Metal5 and TopMetal1 were measured
separately over the macros and outside them (channel, band and strips),
because these are the only two layers over the macros. The fit's own lines
for nets of 100 um or more::

    residual C, one value per layer: median 8.1%, 90th percentile 21.6% on 6148 nets of 100 um or more
    residual C, Metal5 and TopMetal1 split: median 8.1%, 90th percentile 21.2% on 6148 nets of 100 um or more
    residual R, with via terms: median 0.1%, 90th percentile 0.4% on 6148 nets of 100 um or more

The resistance fit is within 0.4% on nine long nets in ten, and its via
terms come out close to the cut resistances that sign-off sets for the
extraction (20 ohm, 4 ohm on TopVia1). The capacitance fit leaves 8% on a
typical long net, since a value per layer cannot follow the density of the
neighbours. The generator stops when the
median error exceeds 10% or the 90th percentile 25% on these nets, or when
less than 99% of the routed nets are found in the SPEF.

.. list-table:: Nominal values, R in ohm/um (vias in ohm each), C in fF/um
   :header-rows: 1

   * - layer
     - wire length (mm)
     - R platform
     - R measured
     - C platform
     - C measured
   * - Metal1
     - 0
     - 8.546
     - 0.4394 (Metal2)
     - 0.0000001
     - 0.1574 (Metal2)
   * - Metal2
     - 672.7
     - 2.535
     - 0.4394
     - 0.1691
     - 0.1574
   * - Metal3
     - 1,128.0
     - 1.543
     - 0.4412
     - 0.1828
     - 0.1916
   * - Metal4
     - 491.9
     - 0.6314
     - 0.4348
     - 0.1665
     - 0.1743
   * - Metal5, outside the macros
     - 903.2
     - 0.6841
     - 0.4401
     - 0.08574
     - 0.2145
   * - Metal5, over the macros
     - 11.7
     - 0.6841
     - 0.4409
     - 0.08574
     - 0.0933
   * - TopMetal1, outside the macros
     - 8.8
     - none
     - 0.0100
     - none
     - 0.0947
   * - TopMetal1, over the macros
     - 33.0
     - none
     - 0.0085
     - none
     - 0.1350
   * - Via1 to Via4
     -
     - 2
     - 20.06 to 20.16
     -
     -
   * - TopVia1
     -
     - 0.4
     - 4.227
     -
     -
   * - TopVia2
     -
     - 0.22
     - 2.2 (tech LEF)
     -
     -
   * - signal average
     -
     - 2.073
     - 1.307
     - 0.1731
     - 0.1924
   * - clock average
     -
     - 2.486
     - 1.404
     - 0.1448
     - 0.1764

Metal5 and TopMetal1 each take the larger capacitance of their two regions,
so that repair errs on the safe side. For Metal5 this is the value outside
the macros, which also carries 99% of its wire, and for TopMetal1 the value
over the macros, which carries 79%. Metal1 carries no routed wire and takes
the Metal2 values, and TopVia2, which no signal uses, the tech LEF value.
The averages for estimates before global routing come from the 5,675 signal
and 473 clock nets of 100 um or more, with their vias. Over all nets the
signal average would be 2.376 ohm/um and 0.1886 fF/um. The pin vias of the
short nets raise their resistance per um several times over, and on those
nets wire resistance hardly matters. ``flow/layer_rc.tcl`` scales the
capacitance by 1.12 for a corner named slow and by 0.88 for one named fast,
and a session without ``define_corners`` gets the slow values.

The nets that the estimate misses are not over the macros. There Metal5
measures 0.093 fF/um, close to the platform's value, but carries only
12 mm. Outside the macros it carries 903 mm at 0.2145 fF/um, two and a half
times the platform's value, and the largest nets run there on Metal4 and
Metal5, among them the DMA's write data that sign-off flagged
(``dma_wdata_a[48]``, 523 fF at slow). On Metal2 to Metal5 the platform's
wire resistance is 1.5 to 6 times the measured one and its via resistance a
tenth, which suggests that its fit folded the vias into the wires.

Result
======

Both sets of values were compared on the same database
(``python3 flow/layer_rc.py compare``, four threads), with the placement
estimate and with the global-route estimate from the guides stored in the
database, at the slow corner against sign-off's slow extraction. The
estimates were read from the SPEF that ``estimate_parasitics`` writes, and
``report_net`` on ``dma_wdata_a[48]`` gives the same wire capacitance
(0.1680 pF after the placement estimate in a session without corners).
Ratios are estimate over extraction for the 1,569 nets of 100 fF or more,
and the last column is the total over all nets.

.. list-table::
   :header-rows: 1

   * - estimate
     - C, median ratio
     - C below 0.8
     - R, median ratio
     - R below 0.8
     - total C
   * - placement, platform
     - 0.67
     - 1,323
     - 1.87
     - 47
     - 0.73
   * - placement, measured
     - 0.83
     - 667
     - 1.25
     - 212
     - 0.91
   * - global route, platform
     - 0.55
     - 1,381
     - 0.98
     - 385
     - 0.80
   * - global route, measured
     - 0.97
     - 13
     - 0.80
     - 793
     - 1.11

Over all nets the global-route estimate with the measured values reads 11%
above the extraction. The excess is on the 34,705 nets under 20 fF (1.37 of
the extraction in total) and errs on the safe side. The ratio of fast to slow total
capacitance in the estimates is 0.786 with the new file (0.88 over 1.12) and
1.000 with the platform's. The twenty
nets with the largest extracted capacitance, in fF and ohm, with "before"
from the platform's values and "after" from the measured ones:

===================================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======
\                                    extracted     placement                             global route
-----------------------------------  ------------  ------------------------------------  ------------------------------------
net                                  C      R      C before  C after  R before  R after  C before  C after  R before  R after
===================================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======
``clknet_leaf_2_clk_root``             667  2,284       304      415     5,234    3,032       381      701     2,472    1,858
``net9024``                            622  2,346       190      237     2,286    1,517       354      577     2,102    1,615
``clk_macro_b_net``                    600  2,003       164      224     2,830    1,674       394      639     2,213    1,758
``net9004``                            540  1,767       311      387     3,728    2,397       293      547     1,848    1,355
``dma_wdata_a[48]``                    523  1,823       135      168     1,622    1,083       244      457     1,510    1,221
``net11280``                           514  1,456       225      280     2,697    1,746       264      470     1,618    1,193
``net9015``                            510  1,428       301      374     3,605    2,319       264      526     1,609    1,266
``clknet_5_10__leaf_clk_root_regs``    504  1,845        93      127     1,612    1,002       326      522     2,535    1,408
``net9218``                            495  2,529       288      359     3,460    2,288       344      528     2,614    1,581
``net12450``                           483  2,281       207      258     2,486    1,613       302      524     1,982    1,342
``net13817``                           481  2,015       471      587     5,655    3,687       366      602     2,147    1,677
``net11264``                           475  2,059       211      263     2,537    1,646       406      560     3,343    1,436
``scan_repeater_0_5_net``              475  1,761        73       91       882      587       299      445     2,071    1,094
``scan_repeater_0_9_net``              470  2,238        72       90       864      575       349      483     2,902    1,175
``dma_wdata_a[43]``                    468  1,397       112      139     1,346      909       226      412     1,402    1,095
``net10154``                           464  1,573       246      306     2,952    1,953       236      466     1,519    1,392
``r_rdata_b[36]``                      448  1,911        99      123     1,193      843       274      423     2,140    1,106
``net14177``                           448  1,981       146      182     1,755    1,137       280      432     1,976    1,044
``net11272``                           443  2,184        83      103       999      675       252      448     2,024    1,152
``dma_wdata_a[19]``                    443  1,959       132      164     1,585    1,060       248      418     1,579    1,180
===================================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======

The twenty nets of 100 fF or more that the platform's global-route estimate
undercounts most are all straight Metal5 runs of 400 to 1,184 um outside the
macros. The platform's values put them at 0.29 to 0.31 of the extraction
and the measured ones at 0.82 to 0.87 (``net8745``, 1,148 um of Metal5, 102
and 280 fF against 343 fF). Their extracted capacitance is 0.26 fF/um at
nominal, above the fitted Metal5 value.

==========================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======
\                           extracted     placement                             global route
--------------------------  ------------  ------------------------------------  ------------------------------------
net                         C      R      C before  C after  R before  R after  C before  C after  R before  R after
==========================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======
``net9529``                   218    486       128      159     1,536      999        64      179       534      528
``net8745``                   343    674       202      251     2,421    1,557       102      280       826      675
``net8732``                   291    603       174      217     2,088    1,347        87      242       725      645
``net8707``                   331    705       198      246     2,374    1,527       101      277       827      689
``net8711``                   335    675       202      251     2,420    1,557       102      281       832      697
``scan_repeater_5_51_net``    116    336        69       86       832      555        35       95       314      377
``net9530``                   137    657        82      102       985      652        42      115       360      413
``net8702``                   327    835       200      249     2,402    1,545       100      279       823      713
``net8693``                   334    672       201      250     2,412    1,551       102      281       833      676
``net8730``                   276    756       169      211     2,029    1,310        85      235       706      632
``net8728``                   276    629       168      210     2,019    1,303        85      235       708      633
``net9532``                   239    731       144      180     1,731    1,122        73      201       614      610
``net9689``                   142    647        86      107     1,035      698        44      119       381      441
``net12473``                  211    738       129      161     1,551    1,009        65      181       545      533
``net10111``                  152    637        91      113     1,092      719        47      128       406      437
``net12432``                  305    759       188      234     2,251    1,450        95      262       779      662
``net8705``                   330    756       202      252     2,422    1,558       103      282       849      700
``net8764``                   321  1,285       200      249     2,398    1,542       100      278       828      711
``net8742``                   323    673       201      251     2,416    1,554       101      279       826      694
``net11401``                  189    702       117      145     1,401      914        59      162       494      498
==========================  =====  =====  ========  =======  ========  =======  ========  =======  ========  =======

Open items and what was not checked
===================================

The global-route estimate now reads the resistance of the long nets about
20% low. It holds 181,587 vias against the 314,223 that the router placed,
and the measured 20 ohm per via cannot make up for the missing ones, as the
platform's higher wire resistance did. The placement estimate still reads
the capacitance of the long nets low (median 0.83), because the Steiner
length is shorter than the routed one where a net detours around the macros.
Neither is corrected in the layer values. The 519 nets whose global-route
estimate leaves a pin unconnected were left out of the ratios. The guides
stored in the routed database do not reach those pins::

    [WARNING EST-0026] Missing route to pin u_select.lower_candidate\[20\]/D in net _00112_.

The values were fitted and compared on the same layout, so the comparison
shows the fit and not its accuracy on a new placement. The flow was not
rerun with the new file, and its effect on timing, slew and buffer count is
not known. The fast-corner scaling was checked only as the ratio above, not
against the fast extraction net by net.

The generator's own checks were seen to fail on bad inputs. Given the slow
SPEF in place of the nominal one it stops with::

    layer_rc: build/signoff/parasitics/slow_1p08V_125C.spef is not nominal (C_UNIT 1.12 PF)

and given the older routed database in ``build/sce_run004`` with the run 006
extraction it stops with::

    layer_rc: fit does not hold:
      capacitance: median error 38.6%, 90th percentile 224.3% on 6048 nets (at most 10% and 25%)
      resistance: median error 25.2%, 90th percentile 75.4% on 6048 nets (at most 10% and 25%)
