r23 trial: clock leaves built below the gates
=============================================

The fourth attempt at the ``clk`` insertion limit of 3.5 ns replaced the
tree builder below the gates and group buffers. Earlier attempts (the
three trunks of r18 and the tap limits tried on r21's placement) changed
only the part above the gates, and the builder's leaf still took about
1 ns against its budget of 0.5 ns, because it puts a root buffer ahead of
its leaf buffers and sometimes a second level.

The change is ``runs/r23_clock_leaf_trial.patch`` (it applies to 9da66cf):

- ``flow/clock_leaf.tcl`` splits the registers of each gate or group
  buffer in halves until each part is at most 100 um across and holds at
  most 30 registers, and gives each part one leaf buffer at its centre
  (``clkbuf_16``, or ``clkbuf_8`` for six registers or fewer). A head
  with at most four registers within 100 um drives them itself.
- ``flow/pre_cts.tcl`` makes a gate copy for each 150 um or 90 registers
  (250 and 250 before), builds the leaves, and runs no builder.
- ``flow/clock_trunk.tcl`` gives each tap at most 16 heads and makes the
  head buffers ``clkbuf_8``.

Every trial ran the tree step and global routing on one placed database,
trial o1 of 5251777 (the outline of 6,741 sites by 760 rows with r22's
clock scripts), on 4 threads. The figures are those of
``scripts/check_clock_tree.sh`` and of a stage trace per branch, with
global-route parasitics. Part rows give the largest part on any gated
branch, with padding taken out.

================================  ======  ==============  ==============  ==============
Figure                            Limit   Builder (o1)    Own leaves      Own leaves,
                                                          (olf2)          padding step
                                                                          0.25 ns (olf3)
================================  ======  ==============  ==============  ==============
Trunk, pin to gate                2.2 ns  2.61 ns         2.73 ns         --
Clock gate                        0.5 ns  0.68 ns         0.69 ns         --
Leaf below the gate               0.5 ns  1.02 ns         0.48 ns         --
Latest branch before padding              4.197 ns        3.787 ns        --
``clk`` insertion                 3.5 ns  4.504 ns        4.274 ns        4.017 ns
Skew                              0.7 ns  0.663 ns        0.758 ns        0.673 ns
Clock pins over 150 ps at tt      0       0               76 (163 ps)     64 (170 ps)
Worst gate input slew at tt               0.80 ns         0.36 ns         --
Slowest tap stage                         1.02 ns         0.36 ns         --
Padding buffers                           1,486           2,238           1,823
Hold buffers, tree and route              2,429 and 0     2,490 and 218   2,343 and 166
================================  ======  ==============  ==============  ==============

The own leaves meet their budget and take the slow taps and the slow gate
input out, and the latest branch before padding falls by 0.41 ns. The
insertion delay falls by only 0.23 to 0.49 ns, because padding now sets
it. Padding aims at the latest branch as placement parasitics give it
(4.155 ns in olf2), and by global routing that branch is 3.787 ns while
the padded branches are up to 0.49 ns later. The trunk stays 0.5 ns over
its budget, and the gate, which now drives the wire to its leaf buffers,
0.19 ns over.

The change was not taken into the flow. Its clock-pin slew fails the
150 ps limit at tt on 64 and 76 pins, where sign-off's ``clocks`` check
would fail the block, and olf2's skew is over 0.7 ns. The slow pins sit
behind gates that drive four registers over 75 to 105 um directly, and
behind two ``clkbuf_16`` leaves of 26 registers over 85 to 89 um.

Earlier trials of the same script on r22's placement: with gate copies
per 250 um and ``clkbuf_4`` leaves (lf1), 4.342 ns and 2,234 pins over
150 ps, the gates taking 0.85 to 0.94 ns; with copies per 150 um (lf2),
4.067 ns, 0.614 ns of skew and 669 pins over 150 ps. Tree-only runs with
placement parasitics found 8 heads a tap overloading the ribs (up to
1.30 ns a stage) and a repeat span of 600 um slower than 1,200 um.

Not run: detailed routing and sign-off on any trial, a tighter leaf
(about 24 registers, a shorter direct drive), padding aimed at
global-route parasitics, and the builder with the new gate and tap
settings alone, so the comparison mixes those changes with the leaf.
