r25: clock padding aimed at a global route
==========================================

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

p3 is what 66453ea's ``flow/post_cts.tcl`` does. The change is kept as
``runs/r25_clock_padding.patch`` (it applies to 2527334); the flow's
``flow/post_cts.tcl`` is 2527334's again, for the reason below.

Closing run r25
---------------

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
66453ea, on 8 threads, beside run r24 (the same flow without the change,
record "r24: release 1.0 of both revisions"). The run was stopped by hand
during the ECO revision's sign-off, after the base revision's verdict.

========================================  ===============  ===============
Figure, base revision                     r24 (2527334)    r25 (66453ea)
========================================  ===============  ===============
Padding buffers, ``clk``                  1,510            876 + 488
``clk`` skew at global route              0.751 ns         0.522 ns
``clk`` insertion at global route         4.596 ns         4.525 ns
``clk`` skew, final (own check)           0.786 ns         0.707 ns
``clk`` insertion, final (own check)      4.323 ns         4.304 ns
``clock_skew_ns`` (sign-off)              0.765 ns         0.849 ns
Port register skew (sign-off, 0.5 ns)     0.223 ns         0.448 ns
Setup at ss, hold at ff (sign-off)        +0.283, +0.070   +0.328, +0.016
Sign-off verdict                          SIGNOFF PASS     SIGNOFF FAIL
                                          (28 passed)      (27 passed,
                                                           ``electrical``)
========================================  ===============  ===============

- Sign-off's ``electrical`` check failed at ss in both modes: 36 pins
  over the slew limit of 1.5 ns, worst ``clock_delay_534/A`` at
  1.587 ns. They are on ``clk_row1_east_tap1_net``, a ``clkbuf_16`` tap
  that drives 84 padding buffers and 29 gates over 316 x 310 um, and in
  r25 also 4 antenna diodes. r24's same tap drives the same 113 loads
  without diodes and passes. Padding starts a chain at the tap for each
  head below it, so the taps carry many loads; the flow's repair after
  routing leaves clock nets alone.
- The skew at global route did not hold to the final database: 0.522 ns
  became 0.707 ns. The earliest pins at the end are the SRAM clock pins
  of banks 1 and 2 behind 14 buffers (3.597 ns final, 4.003 ns at global
  route): long padding chains lost more delay from the global route to
  extraction than the unpadded branches, which suggests that the
  global-route estimate overstates the short nets between padding
  buffers. This was not measured.
- Sign-off's own skew figure rose from 0.765 to 0.849 ns, and the port
  registers' skew from 0.223 to 0.448 ns against 0.5 ns.

The change is therefore not taken: it fails sign-off, and the own check's
gain (0.786 to 0.707 ns) still misses 0.7 ns. A next attempt would need
a bound on each tap's load (padding chains shared by the heads of one
tap, or the tap split), and padding aimed at delays taken from the
extracted routing of an earlier run, or made on the routed database.

Not run on the trials: detailed routing, extraction and sign-off. Not run
on r25: the ECO revision's sign-off and own checks, the hand-off views
and ``signoff run --release``.
