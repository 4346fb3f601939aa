Third route (R4)
================

Run R4 is the layout that went to the first whole sign-off runs. The
partition was built by the flow of commit 3eaecd4 (its layout scripts are
unchanged since), the top by commit 2a75793, both with 8 threads. The flow's
figures below are its own at the slow aged corner after the ECO stage. For
the partition they rest on the timer's wire estimates; the top's ECO stage
reads its extraction back through SPEF and repairs on it.

Clock transition
----------------

The first whole sign-off run of the partition, on R3, failed
``electrical`` on 417 pins over 150 ps at SS, nearly all register clock pins
at 165 to 180 ps. The flow's own limit report showed the same and had been
left unread. Each SRAM clock pin carries about 25 fF, and two of them hung on
a register leaf of about 35 flops made that leaf slow. The clock tree stage
now gives each SRAM clock pin a buffer of its own beside the nearest leaf's
driver, fed from the net above that leaf with a ``BUFx24`` driver, and the
route and ECO stages repair slew and load. The forwarded ``axi_aclk`` had
82 ps at its port; its port buffer is now a ``BUFx12f``.

.. list-table::
   :header-rows: 1

   * - Level
     - Transition misses in the flow's ECO report, R3
     - R4
   * - partition
     - 430, worst 177.6 ps on an SRAM clock pin
     - none
   * - top
     - 90, worst 328 ps on the AXI clock gate's enable
     - 4, worst 166.2 ps (150 ps data limit) and 72.0 ps on one clock pin

Views with wire delay
---------------------

The flat timing run showed that the timer takes an extraction only through
SPEF. Views written with the extraction read back gave a partition mean
clock latency of 244.6 ps at the slow corner, against 173.5 ps without it.
With those views the top's synthesis and placement crowded the west channel
beside quadrant 1: global routing counted 908 nets across that channel's
edge against 862 tracks, and with the channels widened to 11.5 um the router
oscillated between 8 and 23 violations for 25 minutes before the run was
stopped. R4 keeps the views without wire delay. Flat timing on extracted
wires at both levels stands in for their accuracy, and the routing of the
top with accurate views was left open here and done in R6
(``fifth_route.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Source
   * - setup WNS, ECO stage
     - +7.7 ps
     - +14.1 ps
     - flow report
   * - hold WNS, ECO stage
     - +1.3 ps
     - +12.5 ps
     - flow report
   * - router DRC
     - 0
     - 0
     - ECO stage log
   * - flat setup WNS, func, SS aged
     - +4.0 ps
     -
     - ``make flat-timing``
   * - flat hold WNS, func, FF
     - +9.7 ps
     -
     - ``make flat-timing``
   * - clock skew of the registers, SS
     - 35.5 ps
     - 34.9 ps (``clk``), 20.8 ps (``axi_clk``)
     - ``make clock-reports``
   * - mean insertion delay, SS / FF
     - 259.7 / 138.2 ps
     - 375.9 / 201.7 ps
     - ``make clock-reports``
   * - largest register clock slew, SS
     - 52.4 ps
     - 49.6 ps
     - ``make clock-reports``
   * - clock trunk wire on the trunk layers
     - 95.6% (M5-M6)
     - 90.3% (M6-M7)
     - ``make clock-layers-LEVEL``
   * - SLVT share of placed cells
     - 7.5%
     - 6.4%
     - ``make check-LEVEL``
   * - widest top channel
     -
     - 10.24 um
     - ``make check-levin_bwm``
   * - scan chains, longest, shift errors
     - 13, 982, 0
     - 62, 982, 0
     - ``make scan-shift``

The partition clock pins arrive 184 to 191 ps before the top registers'
mean at the slow corner, which the partition's own mean latency of 173.5 ps
(without wires) was meant to fill. No delay buffer was needed on them in R4.
