r13: first GDS and full sign-off run
====================================

``make signoff`` from a clean checkout of eb025d7, on 8 threads, through
global routing. Detailed routing reached iteration 20 of 64 with 384
violations, all at the banks' edge pins, when it was stopped; commit
5a8bc15 then capped detailed routing at 20 iterations and dropped the
diode rounds after it, and ``make signoff`` went on in the same checkout,
pulled to 5a8bc15. That commit changes only those two settings, which no
stage before detailed routing reads, so the stages up to global routing
are those of a clean run of 5a8bc15. (A clean run of 1901c82 had
reproduced r11's figures exactly up to global routing.)

Against r12, each tile bank is 0.07 um higher, so that its edge pins are
centred on met3 tracks.

Placement to global route
-------------------------

========================================  ==============
Figure                                    r13
========================================  ==============
Setup after the clock tree's repair       WNS +0.035 ns
Hold buffers after the clock tree         2,980
Global route usage, overflow              25.7%, 0
Global route wirelength                   6.54 m
Setup after global-route repair           WNS +0.050 ns
Hold after global-route repair            +0.150 ns
Antenna diodes, jumpers at global route   2,765, 334
========================================  ==============

Detailed route
--------------

The pins' centres on met3 tracks did not help. After 20 iterations of the
first attempt, 384 violations remained (302 Metal Spacing and 82 Short,
all on met4), every one 0.38 to 0.68 um inside a bank's west or east edge,
where a met4 wire on the track 0.35 um inside the edge runs along the edge
next to the macro's obstruction. No bank position can serve both edges,
because the bank's width leaves 0.70 um over a whole number of tracks: a
track within 0.17 um of one edge, which would keep a wire on it 0.3 um
from the obstruction, puts the other edge's track at 0.53 um or deeper.
The remedy is left open for the next revision.

The capped route kept the same 384 violations at iteration 20, and the
flow went on to fill, the final report and the GDS (``6_final.gds``).

.. image:: r13_layout.png

The picture is the GDS, drawn by ``scripts/gds_picture.py`` (met1 blue,
met2 red, met3 green, met4 purple, met5 brown).

Sign-off
--------

``signoff run signoff/bgs.toml -j 8`` on the final database, both modes,
all three corners: SIGNOFF FAIL, 22 checks passed. Timing closes::

   setup_slack_func_ss_100C_1v60_ns   0.030
   hold_slack_func_ff_n40C_1v95_ns    0.082
   setup_slack_shift_ss_100C_1v60_ns  3.362
   ir_drop_pct                        1.04   (16.6 mV, limit 2%)
   power_mw                           122.5  (83.7 in the SRAMs)
   drc_violations                     0

==============  ======  =================================================
Check           Result  Cause
==============  ======  =================================================
``slack``       pass    48 of 48 items, both modes, every corner
``ir``          pass    1.04% per rail, from the met5 strap ends
``drc``         pass    the kit's KLayout deck, no marker
``routing``     fail    384 router violations and 4 shorts at the banks'
                        edge pins
``lvs``         fail    the same 4 shorts (din0[9] to dout0[2], each bank)
``antenna``     fail    162 nets, worst ratio 775.6 against 400
``clocks``      fail    clock-pin slew 292.8 ps at tt (limit 150), port
                        registers 0.658 ns from the mean (limit 0.5)
``electrical``  fail    ``ref_data`` slew 2.198 ns (limit 1.5), 12 pins
                        over capacitance, 3 scan ports without a buffer
``record``      error   no ``--record`` run yet
``goals``       open    157.7 Msample/s against 187
==============  ======  =================================================

Every miss has a row in ``signoff/pending``. Own checks on the final
database (``make -k own-checks``, run by ``make signoff``): outline and
utilization pass (44.1%), reset, latency (7 cycles on every one-cycle hit)
and scan shift pass with their faults caught; the clock tree check fails
(6.05 ns insertion, 1.66 ns skew against 3.5 and 0.7 ns), and its faults
are caught. The hand-off views (``make handoff``) were not built in this
run.
