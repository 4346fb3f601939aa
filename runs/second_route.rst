Second route (R2, R3)
=====================

Runs R2 and R3 took the top through detailed routing and ECO again after
its clock tree was balanced against the partitions, and R3 also rebuilt the
partition with narrower lane input budgets. Both ran with 8 threads
(``make THREADS=8 eco-LEVEL gds-LEVEL``). The partition took about 6 minutes
from synthesis to GDS, the top about 4. Figures are the flow's own at the
slow aged corner after the ECO stage. They rest on placement estimates of
the wires, not on the extraction that the stage made: the router's timer
takes an extraction only through SPEF, which the stage did not read back
(seen in the flat timing run). The partition's views in R2 and R3 were
written the same way, without wire delay.

Top clock tree (R2)
-------------------

In R1 the tree builder put the partitions' clock pins about 218 ps after
``clk`` and the top's own registers at a mean of about 616 ps, with 355 ps of
skew among them. The builder balances a partition pin against the longest
clock path inside the partition (``max_clock_tree_path`` in its view,
382 ps at the slow corner), while the partition's budgets count from the
mean latency of its registers. The top's clock tree stage now does two more
things:

* the tree is built with ``-max_skew 90``;
* each partition's clock pin is delayed by buffers until its arrival plus
  the partition's mean register latency (``build/bwm_quadrant/
  bwm_quadrant_slow.latency``, 171.8 ps from R3's routed views) lands within
  half a buffer of the top's mean.

One buffer per copy was enough in R2 and R3::

    balance: u_quadrant1 clk pin 224.1 ps, registers inside at 395.9 ps, top mean 427.5 ps
    balance: u_quadrant1 clk pin 261.8 ps, registers inside at 433.6 ps, top mean 427.5 ps
    balance: u_quadrant1 1 delay buffers

Setup at the top went from -101.3 ps (R1) to +1.5 ps (R2), but hold failed
by 25 ps on the same lane pins at the slow aged corner::

    Startpoint: ing_valid[8] (input port clocked by clk)
    Endpoint: u_quadrant2 (rising edge-triggered flip-flop clocked by clk)
     384.2  384.2   clock network delay (propagated)
     256.0  256.0   clock network delay (propagated)
     167.5  431.5   library hold time
            -25.0   slack (VIOLATED)

Lane budgets (R3)
-----------------

The lane input budget counts from a reference register of the top that
shares no clock path with the partition, so no pessimism is removed, and
the 5% early and 10.25% late derates on the top's tree above the partition
pin (about 270 ps) take about 40 ps from each side of a lane path. The
partition had been built to the top's window widened by 40 ps on the late
side only (450 ps, 0 ps) and used all of it: setup and hold arcs at its lane
pins of 117 and 168 ps. R3 narrows the partition's lane inputs to 480 ps late
and -40 ps early, so that the partition keeps that margin in hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router DRC
   * - R1
     - top
     - -101.3
     - +11.2
     - 0
   * - R2
     - top
     - +1.5
     - -25.0
     - 0
   * - R3
     - partition
     - +0.2
     - +5.1
     - 0
   * - R3
     - top
     - +9.3
     - +6.2
     - 0

R3's top tree still reports 241 ps of latency spread (204.6 to 445.5 ps),
which counts the partition pins without their inner latency. The clock
skew among the top's own registers is measured by the clock report, not by
the tree builder's line.

GDS
---

``make gds-LEVEL`` streams each final DEF with the kit's cell layouts
(``scripts/gds.py``), and the top's merges the partition's GDS. The SRAMs
have no layout in the kit and stay empty cells; no other cell is empty. Both
streams of R3 reported ``gds_errors 0``.

Not run on R2 and R3 in this record: sign-off timing, IR drop and the
decks, which the sign-off runs cover.
