Runs
====

Each run is named by the commit it was made from. Timing figures are the
flow's own at the slow aged corner (SS, 0.63 V, 100 C, 1.1025 late cell
derate, 5% OCV, 27 ps setup uncertainty) with placement parasitics, and
rest on the typical-only SRAM views, so they are estimates until sign-off
extracts the routed layout. Hold is the flow's figure at the same session.
The pictures ``bwm_quadrant_place.png`` and ``levin_bwm_place.png`` are
written by ``make picture-LEVEL`` from the placed layouts of run P2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - S1 (6f4351c, d2fd5d1)
     - partition
     - synthesis
     - -201
     - -239,522
     -
     -
     -
     - 67,668
     - 12,230
   * - S1
     - top
     - synthesis
     - -322
     - -10,151
     -
     -
     -
     - 34,204
     - 8,648
   * - P1 (bd917dc)
     - partition
     - placement
     - +22.1
     - 0
     - -1.6
     - not routed
     - not routed
     - 85,298 instances
     -
   * - P1
     - top
     - placement
     - +62.5
     - 0
     - -5.9
     - not routed
     - not routed
     - 55,101 instances
     -
   * - P2 (a1100bc)
     - partition
     - placement
     - +41.9
     - 0
     - +0.8
     - not routed
     - not routed
     - 54,904 synthesized, 69,792 instances
     - 7,919
   * - P2
     - top
     - placement
     - +40.3
     - 0
     - -5.8
     - not routed
     - not routed
     - 31,644 synthesized, 53,520 instances
     - 5,043
   * - R1 (e25e7a7)
     - partition
     - placement
     - +43.4
     - 0
     - -3.1
     - not routed
     - not routed
     - 70,279 instances
     -
   * - R1
     - partition
     - clock tree
     - +6.7
     - 0
     - +10.0
     - not routed
     - not routed
     - 74,841 instances
     -
   * - R1
     - partition
     - detailed route
     - +9.2
     - 0
     - +10.1
     - 160 edges over the adjusted capacity, all with free tracks
     - 0
     - 118,595 instances with fill
     -
   * - R1
     - top
     - placement
     - +36.0
     - 0
     - -7.4
     - not routed
     - not routed
     - 55,166 instances
     -
   * - R1
     - top
     - clock tree
     - -98.3
     - -1,573
     - +10.0
     - not routed
     - not routed
     - 59,660 instances
     -
   * - R1
     - top
     - detailed route
     - -101.3
     - -1,715
     - +11.2
     - none in the log
     - 0
     - 170,039 instances with fill
     -
   * - R2 (9e12ffa)
     - top
     - detailed route and ECO
     - +1.5
     - 0
     - -25.0
     - 156 edges over the adjusted capacity, all with free tracks
     - 0
     - 165,460 instances with fill
     -
   * - R3 (7f78e43)
     - partition
     - clock tree
     - +0.2
     - 0
     - -73.5
     - not routed
     - not routed
     - 75,521 instances
     -
   * - R3
     - partition
     - detailed route and ECO
     - +0.2
     - 0
     - +5.1
     - 96 edges over the adjusted capacity, all with free tracks
     - 0
     - 119,479 instances with fill
     -
   * - R3
     - top
     - clock tree
     - +4.3
     - 0
     - +10.0
     - not routed
     - not routed
     - 59,861 instances
     -
   * - R3
     - top
     - detailed route and ECO
     - +9.3
     - 0
     - +6.2
     - 156 edges over the adjusted capacity, all with free tracks
     - 0
     - 167,717 instances with fill
     -
   * - R4 (2a75793)
     - partition
     - detailed route and ECO
     - +7.7
     - 0
     - +1.3
     - 163 edges over the adjusted capacity, all with free tracks
     - 0
     - 119,310 instances with fill
     -
   * - R4
     - top
     - detailed route and ECO
     - +14.1
     - 0
     - +12.5
     - 37 edges over the adjusted capacity, all with free tracks
     - 0
     - 166,376 instances with fill
     -
   * - R4
     - both, flat
     - flat timing on extracted wires
     - +4.0
     - 0
     - +9.7
     -
     -
     -
     -
   * - R5 (a837e15)
     - partition
     - as R4 (byte-identical rebuild)
     - +7.7
     - 0
     - +1.3
     - 163 edges over the adjusted capacity, all with free tracks
     - 0
     - 119,310 instances with fill
     -
   * - R5
     - top
     - detailed route and ECO
     - +12.0
     - 0
     - +12.9
     - 91 edges over the adjusted capacity, all with free tracks
     - 0
     - 166,939 instances with fill
     -
   * - R5
     - both, flat
     - flat timing on extracted wires
     - -2.9
     - -2.9
     - +9.7
     -
     -
     -
     -
   * - R6 (837bdbe)
     - top
     - detailed route and ECO
     - +15.1
     - 0
     - +10.1
     - 45 edges over the adjusted capacity, all with free tracks
     - 0
     - 168,475 instances with fill
     -
   * - R6
     - both, flat
     - flat timing on extracted wires
     - +4.2
     - 0
     - +9.7
     -
     -
     -
     -
   * - R7 (9345f35)
     - top
     - detailed route and ECO
     - +15.5
     - 0
     - +10.1
     - 45 edges over the adjusted capacity, all with free tracks
     - 0
     - 168,460 instances with fill
     -
   * - R7
     - both, flat
     - flat timing on extracted wires
     - +4.2
     - 0
     - +9.7
     -
     -
     -
     -
   * - R8a (167b039)
     - top
     - detailed route and ECO, partition views by corner
     - +15.2
     - 0
     - +10.9
     -
     - 0
     - 168,219 instances with fill
     -
   * - R8b (2d0241d)
     - top
     - detailed route and ECO, setup repaired to 25 ps
     - +18.9
     - 0
     - +10.9
     - 31 edges over the adjusted capacity, all with free tracks
     - 0
     - 168,217 instances with fill
     -
   * - R8b
     - both, flat
     - flat timing on extracted wires
     - +4.2
     - 0
     - +9.7
     -
     -
     -
     -
   * - R9 (d778778, release run)
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS, top SIGNOFF OPEN (ir tool row)
     - +11.7 / +14.3
     - 0
     - +9.4 / +10.7
     - 31 edges over the adjusted capacity at the top, all with free tracks
     - 0
     - 72,648 / 58,156 placed cells
     - 10,301 / 8,153
   * - R10 (87fc97c, release 1.1 run)
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS, top 1.1 SIGNOFF OPEN (ir tool row)
     - +11.7 / +9.4
     - 0
     - +9.4 / +10.7
     - partition and 1.0 top as R9; ECO incremental
     - 0
     - ECO of E1, byte for byte
     - 10,301 / 8,182
   * - R11 (50e5c3d, release 1.2 trial run)
     - both
     - make signoff from a clean clone on Q16 and T5: partition SIGNOFF PASS, top SIGNOFF FAIL on ir alone (its tool row had been taken out)
     - +12.6 / +30.4
     - 0
     - +12.4 / +11.9
     - layouts of Q16 and T5 (runs/power_closure.rst)
     - 0
     - 73,451 / 56,667 placed cells
     - 10,369 / 7,937.8
   * - R12 (3af8c2d, release 1.2 run)
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS, top SIGNOFF OPEN (ir tool row)
     - +12.6 / +24.2
     - 0
     - +12.4 / +13.1
     - layouts of Q16 and T6 (runs/power_closure.rst)
     - 0
     - 73,451 / 57,346 placed cells
     - 10,369 / 8,021.8
   * - G1 (c639007, 1.2 GHz trial)
     - both
     - make layout with the 1.2 GHz constraints; sign-off slack at 0.833 ns: partition -33.8 setup (scan input budget the layout was not built for), top -65.9 (recompute parity reset)
     - +5.4 / -79.3 (flow)
     - 0 / -4,512 (flow)
     - -48.4 / +0.5 (sign-off)
     - not read
     - 0
     - not read
     - not read
   * - G4 (working tree after 10a3037)
     - both
     - descriptor register loads in every cycle, recompute parity reset register, scan budget, partition clocks balanced in the top's ECO; sign-off slack at 1.1 / 1.2 GHz: partition +49.0 / +7.0, top +71.5 / +20.6
     - +4.6 / +6.6 (flow)
     - 0
     - -4.9 / +10.4 (sign-off)
     - not read
     - 0
     - not read
     - not read
   * - V2 (work tree, partition)
     - partition
     - as G4 with the lane input registers' 15 ps lead built by the tree and the port buffers restored; sign-off slack +51.0 / +9.0 at 1.1 / 1.2 GHz, electrical passes
     - +7.6 (flow)
     - 0
     - +11.2 (sign-off)
     - 25 in the ECO's incremental route, then 0
     - 0
     - 71,056 placed instances
     - 10,586.2 (ECO)
   * - G5, G6 (82ef34d for G6)
     - both
     - make layout; partition as V2 byte for byte; G6 after the clock tree options moved to tools/ gave G5's DEFs byte for byte; top sign-off slack +65.6 / +23.6 at 1.1 / 1.2 GHz, hold +11.4, electrical passes; flat timing +42.3 / +0.3 setup, +11.7 hold
     - +7.6 / +8.3 (flow)
     - 0
     - +11.2 / +11.4 (sign-off)
     - 0
     - 0
     - 71,056 / 53,260 placed instances
     - 10,586.2 / 7,920.3 (ECO)
   * - R13 (e3acfcc, release 1.3 run)
     - both
     - make signoff from a clean clone, four configurations: partition SIGNOFF PASS at 1.1 and 1.2 GHz, top SIGNOFF OPEN (ir tool rows) at both
     - +51.0 / +9.0 partition, +65.6 / +23.6 top (1.1 / 1.2 GHz)
     - 0
     - +11.2 / +11.4
     - layouts of G6 (runs/speed_grade.rst)
     - 0
     - 75,663 / 55,862 placed cells
     - 10,586.2 / 7,920.3
   * - L1 (ee37b24 design, c02939b)
     - top
     - make layout on the release 1.4 RTL and constraints; sign-off slack +52.1 / +10.1 at 1.1 / 1.2 GHz, hold +13.3, electrical and crossings pass; flat timing -19.7 setup at 1.2 GHz (55 endpoints), +22.3 at 1.1 GHz (runs/access_and_axi_reset.rst)
     - -3.8 (flow)
     - -3.8 (flow)
     - +13.3 (sign-off)
     - 0
     - 0
     - not read
     - 5,130.1 (synthesis)
   * - L2 (aef4908)
     - top
     - L1's RTL; ECO stage balances partition clocks both ways and trims 34 hold buffers by flat timing; sign-off slack +53.2 / +11.2, hold +13.3, electrical passes; flat timing +56.8 / +8.6 setup, +11.7 hold
     - +23.9 (flow)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0
     - 57,714 placed instances
     - 5,130.1 (synthesis)
   * - R14 (aef4908, release 1.4 run)
     - both
     - make signoff from a clean clone, four configurations: partition SIGNOFF PASS at 1.1 and 1.2 GHz, top SIGNOFF OPEN (ir tool rows) at both; 123 minutes
     - +51.0 / +9.0 partition, +53.2 / +11.2 top (1.1 / 1.2 GHz)
     - 0
     - +11.2 / +13.3
     - layouts of L2, byte for byte
     - 0
     - 75,663 / 57,714 placed cells
     - 10,586.2 / 8,215.8
   * - E1 (8e91ba9, eco_try3)
     - top
     - release 1.1 ECO on R9's routed top, sign-off checks but DRC, LVS, IR, power and function
     - +9.4 (flow +18.8)
     - 0
     - +10.7 (flow +10.9)
     - incremental, 836 nets routed again
     - 0
     - 235 cells added, 11 removed, none moved or resized
     - 8,182

Synthesis slack (S1) is by ideal clocks and fan-out wires before any
repair. The placed instance counts include taps, scan flops, repair buffers
and hold buffers.

Records
-------

.. toctree::

   trial_synthesis
   first_placement
   first_route
   second_route
   third_route
   fourth_route
   fifth_route
   sixth_route
   ir_drop
   mutants
   flat_timing
   signoff
   timing_reports
   ci
   sublink_loss_bench
   sublink_loss_eco
   power
   power_closure
   speed_grade
   access_and_axi_reset
