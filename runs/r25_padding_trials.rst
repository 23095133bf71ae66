r25 trials: clock padding aimed at a global route
=================================================

Run r23 missed the ``clk`` skew limit: ``scripts/check_clock_tree.sh``
on its final database gave 0.755 ns against 0.7 ns (insertion 3.382 to
4.137 ns). Padding (``flow/post_cts.tcl``) sets the skew: after the tree,
every branch whose latest register is early gets a chain of ``clkbuf_2``
buffers until it meets the latest register of its clock. Up to r23 it
aimed with placement parasitics and took each buffer as 0.20 ns. Both
were wrong by more than the limit's margin:

- the placement estimates put r23's latest ``clk`` branch at 4.391 ns;
  the clock leaf trial of r23 (record "r23 trial: clock leaves built
  below the gates") saw the same error on its own leaves, 4.155 ns
  estimated against 3.787 ns at global route;
- in trial p1 below, 57 padding buffers (every 25th, at ss with
  global-route parasitics, read by ``runs/r25_padding_delay.tcl``) took
  0.17 to 0.55 ns, with a mean of 0.315 ns and a median of 0.267 ns. A chain's delay depends on each buffer's place in it and on
  its load.

Every trial ran the tree step and the global-route step of the flow at
2527334, with only ``flow/post_cts.tcl`` changed, on r23's placed
database (``3_place.odb`` of its checkout at 9da66cf), on 7 threads.
p3's ``flow/post_cts.tcl`` is 66453ea's. The figures are ``scripts/check_clock_tree.sh`` on each
``5_1_grt.odb`` with global-route parasitics, at the slow corner, beside
the same check on r23's own ``5_1_grt.odb``.

====================================  ===========  ===========  ===========  ===========
Figure at the end of global routing   r23          p1           p2           p3
====================================  ===========  ===========  ===========  ===========
Padding aimed at                      placement    global       global       global
                                                   route        route        route
Step, passes                          0.20 ns, 1   0.20 ns, 1   0.30 ns, 1   0.30 ns, 2
Padding target (``clk``)              4.391 ns     4.302 ns     4.302 ns     4.302 ns
Padding buffers, ``clk``              1,282        1,374        837          941 + 470
``clk`` insertion max                 4.514 ns     4.512 ns     4.289 ns     4.497 ns
``clk`` insertion min                 3.739 ns     3.780 ns     3.455 ns     3.997 ns
``clk`` skew (limit 0.7 ns)           0.775 ns     0.732 ns     0.835 ns     **0.500 ns**
``hclk`` skew                         0.296 ns     0.296 ns     0.329 ns     0.260 ns
Hold buffers, tree step and route     2,182, 206   2,301, 0     2,133, 138   2,557, 206
Setup after repair (flow, ``func``    +0.069 ns    --           --           +0.029 ns
and ``shift`` together)
====================================  ===========  ===========  ===========  ===========

- p1 aims at arrivals read from a global route of the placed tree (the
  trunk's non-default rule taken off for it, as the flow's global-route
  stage does, and the route cleared once read). The earliest registers
  were a gated branch of the panorama buffer with no padding buffer at
  all (``u_cache/u_pano/g_beat[2]``, 3.780 ns), which the rounded-down
  count had left up to a whole step early, and the latest were behind
  five padding buffers, 0.21 ns over the target.
- p2 takes 0.30 ns a buffer and rounds to the nearest. The latest
  registers met the target (4.289 ns), but SRAM clock pins and cache
  registers behind shorter chains, whose buffers are faster, stayed up to
  0.85 ns early.
- p3 pads in two passes against one target: the first at 0.30 ns a
  buffer, rounded down, so that branches end early rather than late; then
  the buffers are legalized, the tree routed again, and the second pass
  adds a buffer wherever a branch is still early by more than half a step.
  The tree step took 272 s against 189 s for p1. After the first pass the
  latest ``clk`` register read 4.184 ns against the target of 4.302 ns
  (the two routes differ), so the second pass aimed 0.12 ns above the
  latest register then; aiming it at the lower of the two was not tried.

p3 is what 66453ea's ``flow/post_cts.tcl`` does, and closing run r25 is
built with it. The insertion delay is unchanged by any of the trials
(4.3 to 4.5 ns at global route): padding only lifts early branches to the
latest one, and the trunk above the gates is what sets the latest.

Not run on the trials: detailed routing, extraction and sign-off. At
global route r23's skew read 0.775 ns against 0.755 ns on its final
database, so the global route's figure is taken as a guide only.
