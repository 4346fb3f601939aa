Fifth route (R6, R7)
====================

Runs R6 and R7 rebuild the top from the same synthesized netlist and the
same partition layout as R5. Each was built by ``make layout`` with 8
threads in a scratch checkout, rebuilt on the main checkout from the
committed scripts, and compared: the top's DEF and netlist were
byte-identical both times. A top build took under 4 minutes.

Changes
-------

* **R6, commit 837bdbe: partition views with wire delay.** The view
  session extracted the partition's wires but did not read the extraction
  back, and the timer takes an extraction only through SPEF, so the views'
  arcs and their mean register latency had no wire delay (runs R3 and R4,
  ``third_route.rst``, ``flat_timing.rst``). The view session now writes
  and reads back a SPEF before ``write_timing_model``. The mean register
  latency from the partition's clock pin rises from 173.5 to 244.6 ps at
  SS, from 93.2 to 134.3 ps at FF and from 122.3 to 173.8 ps at TT. The
  top's tree is balanced to it: the partitions' registers now come at
  461.1 ps at SS, against 456.0 ps for the top's own registers (R5: 394.5
  and 390.0 ps). The earlier trial with such views (R3) crowded the west
  channel; on R6 global routing ended with 45 gcell edges over the
  adjusted capacity, against 91 on R5, all with free tracks.
* **R7, commit 9345f35: top grid.** The first whole sign-off run of the top
  that reached ``ir`` failed it, and the project's own IR check found
  2.26% of drop on R6 against 2.0%; R7 puts the M8 and M9 straps every
  10 um instead of 20 (``ir_drop.rst``).

Figures
-------

Flow figures are the ECO stage's own at the slow aged corner, on the
extraction read back through SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
     - R7
     - Source
   * - setup WNS, ECO stage
     - +12.0 ps
     - +15.1 ps
     - +15.5 ps
     - flow report
   * - hold WNS, ECO stage
     - +12.9 ps
     - +10.1 ps
     - +10.1 ps
     - flow report
   * - setup and hold slack, sign-off ``slack``
     - +14.0 ps, +12.8 ps (whole run)
     - +11.9 ps, +9.9 ps (``--only``)
     - +10.4 ps, +9.9 ps (whole run)
     - ``signoff run``
   * - limit misses in the flow's ECO report
     - 0
     - 0
     - 0
     - ``reports/eco.limits.txt``
   * - gcell edges over the adjusted capacity after the last global route
     - 91
     - 45
     - 45
     - route stage log
   * - router DRC
     - 0
     - 0
     - 0
     - ECO stage log
   * - instances with fill
     - 166,939
     - 168,475
     - 168,460
     - ECO stage report
   * - flat setup WNS, func, SS aged
     - -2.9 ps
     - +4.2 ps
     - +4.2 ps
     - ``make flat-timing``
   * - flat hold WNS, func, SS aged and FF
     - +24.0 ps, +9.7 ps
     - +22.4 ps, +9.7 ps
     - +22.8 ps, +9.7 ps
     - ``make flat-timing``
   * - flat setup and hold WNS, shift, SS aged
     - passes
     - +449.6 ps, +22.1 ps
     - +448.6 ps, +20.8 ps
     - ``make flat-timing``
   * - clock trunk wire on M6-M7
     - 96.1%
     - 97.3%
     - 97.3%
     - ``make clock-layers-levin_bwm``
   * - static IR drop, project's check, VDD and VSS
     - not run
     - 2.257% (VDD)
     - 1.316%, 1.443%
     - ``make ir-top``

On R7 the project's other checks, run with ``make THREADS=4 flat-timing
checks scan-shift equivalence clock-reports ir-top``, passed: widest top
channel 10.24 um, SLVT 4.9% of the top's placed cells (7.5% in the
partition), 10 chains at the top and 13 in the partition, every chain
flushed with no error (1,082 cycles), both final netlists proved equal to
their RTL. The top's clock report at SS: mean insertion 453.9 ps on
``clk`` (R4: 375.9 ps; the later partition registers of the new views
set it), skew 45.5 ps, largest register clock slew 54.2 ps; on
``axi_clk`` 462.6 ps, 34.4 ps and 45.3 ps. At FF: 240.6 ps, 38.8 ps and
27.8 ps on ``clk``. The partition's figures are those of R4 (259.7 ps,
35.5 ps, 52.4 ps at SS), since its layout did not change.

``signoff run --only slack,electrical,routing`` passed on R6 and
``--only grid,routing,slack,electrical`` on R7. The whole sign-off run of
the top on R7 ended SIGNOFF OPEN, with ``ir`` open under its tool row at
9.02% of VDD (``signoff.rst``, ``ir_drop.rst``).
