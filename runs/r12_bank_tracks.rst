r12: bank pins 0.35 um from a met4 track
========================================

Commit 71960d7, ``make signoff`` from a clean checkout. The four turned
tile banks move 0.57 um east, so that a met4 track lies 0.35 um inside
each bank's west and east edges (r11: on the west edge and 0.70 um inside
the east edge). Nothing else changed.

Global routing is as clean as r11's (usage 25.7%, no overflow, 6.55 m of
wire). Repair with global-route parasitics ended at WNS -0.197 ns on two
endpoints, where r11 had ended at +0.055 ns. The worst is the enable of the
span mapper's output clock gate (``u_mapper/u_span/u_out_gate``), reached
from the cache's group issue logic.

Detailed routing stopped improving at 444 to 448 violations from
iteration 4 on, more than r11's 344. Every one is again at a turned bank's
edge pins, now on both edges::

   violation type: Metal Spacing
       srcs: net:u_cache/u_bank0/net7300 inst:u_cache/u_bank0/u_macro
       bbox = (73.2900, 225.4600) - (73.4100, 226.2500) on Layer met4

===========================  =====
Type, layer (iteration 25)   Count
===========================  =====
Metal Spacing, met4          440
Short, met4                  8
===========================  =====

Bank 0's west edge is at x = 72.79 um, so the marker runs from 0.50 to
0.62 um deep: between a met4 wire on the track 0.35 um inside the edge and
the macro's obstruction at 0.62 um. It reaches 1.1 um along the edge past
the pin, so the router ran met4 along the edge from the stub. The pins'
centres lie 0.07 um below a met3 track on every bank (the bank's lower
edge at y = 138.80 um), and a via on that track would reach 0.045 um out
of the 0.38 um stub. Run r13 tests whether this is the cause: it moves
each bank 0.07 um up to put the pin centres on met3 tracks, and keeps the
0.35 um track inset.
