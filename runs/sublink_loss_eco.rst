Sublink loss ECO
================

Release 1.1 adds ``IRQ_STATUS`` bit 7 (sublink loss) to the routed top of
release 1.0. The RTL and bench of 1.1 are those of 1.0 with the patches in
``eco/`` applied to a copy under ``build/eco/src``, so ``rtl/`` and ``tb/``
still build the 1.0 layout. The stage ``flow/levin_bwm/sublink_loss.tcl``
starts from the top's routed 1.0 database (``build/levin_bwm/eco.odb``) and
writes the 1.1 top to ``build/levin_bwm_eco``. The partition is not touched.

Method
------

The 1.1 RTL is synthesized as usual. Seven registers have a next state that
differs from 1.0, and ``eco/sublink_loss_registers.txt`` names them: four new
ones (``link_loss``, ``irq_pending[7]``, ``irq_status[7]``,
``irq_enable[7]``) and three changed ones (``irq``, ``s_axi_rdata[0]`` for
the ``ID`` value, ``s_axi_rdata[7]``). ``scripts/eco_cones.py`` takes the
fan-in cone of each from the 1.1 netlist, down to registers, macros and
ports, which have the same names in the layout. A gate of a cone whose
function and input nets the layout already holds is taken from the layout
(331 gates, most of them inverters on register outputs), and the rest are
added (195 gates). The stage then:

- creates the new registers as the scan flop of their sibling in the list,
  and the cone gates, and connects them by name;
- moves the ``D`` pins of the changed registers to their new cones and
  removes the 1.0 gates that no longer drive anything (11 cells);
- places each new cell at the mean place of what it connects to and
  legalizes it in free sites, with every 1.0 cell locked;
- gives each new register the clock leaf and scan enable of the nearest
  flop with the same clock root, and puts it in that flop's chain, just
  ahead of it;
- repairs slew, setup and hold with every 1.0 cell and every untouched net
  under dont_touch, so only the new cells and the nets that they join can
  change;
- checks that no 1.0 cell has moved or changed size, and stops otherwise;
- destroys the wires of every net whose pins changed and routes them again
  incrementally, then refills.

ECO size
--------

Figures of the stage at 8e91ba9 (``build/levin_bwm_eco/reports/sublink_loss.txt``)
and of the sign-off command's frozen check on the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 235: 4 registers, 195 cone gates, 36 repair buffers and gates
   * - cells removed
     - 11 (listed under ``[frozen] except`` with the reason)
   * - cells moved
     - 0
   * - cells resized
     - 0
   * - nets routed again
     - 836
   * - new registers in scan chains
     - 4, in top chains 52 to 54 (longest top chain 935 flops, 933 in 1.0)

Attempts
--------

The first result (eco_try1 and eco_try2) passed equivalence, routing and
setup, but failed two checks:

- crossings: ``axi_aresetn`` reached ``irq``, ``irq_status[7]`` and
  ``irq_enable[7]`` without its synchronizer. The 1.1 netlist maps each
  reset bypass (``scan_mode ? raw reset : synchronized reset``) to an AO222
  or OA222 whose third term repeats the data inputs. The 1.0 flow drops that
  term at the floorplan, because it is a structural way from the raw reset
  to the registers. The cone step copied the 1.1 form. It now takes such a
  cell, when its two selects are complementary, as the AO22 or OA22 of the
  layout, and reuses the layout's three bypass cells.
- electrical: five pins of two copied bypass cells had 0.19 ns of slew,
  from the high-fanout select nets. They went with the fix above.

ECO results
-----------

Run eco_try3 (``signoff run signoff/levin_bwm_eco.toml --only
frozen,equiv,crossings,electrical,clocks,slack,structure,placement,macros,grid,antenna``
on the layout of 8e91ba9) passed every check it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R9)
     - 1.1 (eco_try3)
   * - setup, func SS aged (ps)
     - +14.3
     - +9.4
   * - hold, func FF fresh (ps)
     - +10.7
     - +10.7
   * - clock slew at TT, worst pin (ps)
     - 34.4
     - 34.5
   * - port skew, clk at SS (ps)
     - 21.9
     - 22.2
   * - cell area (um2)
     - 8,152.7
     - 8,181.6

The worst setup path is the same in both, a descriptor input straight to
quadrant 3's pin, and its own delay did not change (18 ps)::

   setup/func/SS 0.009384 ns (at least 0), ing_desc[1172] to u_quadrant3/ing_desc[20]

Its start moved 6.4 ps later. The port budgets count from the register
whose clock arrival lies nearest the mean arrival of all registers of
``clk`` (the sign-off command's ``at_mean_arrival``). The two new registers
on ``clk`` shifted that mean, and the chosen register changed from
``u_core_registers/qacc_rdata[40]`` to ``u_recompute/base_rate[321]``,
whose arrival at the slow corner is 6.4 ps later. No cell of the path can
be changed without moving 1.0 cells, so the figure stands at +9.4 ps.

The flow's own figures after the stage are +18.8 ps setup and +10.9 ps
hold.

Equivalence
-----------

The project's proof (``make equivalence``) gives EQUIVALENT for the ECO's
netlist against the 1.1 RTL. The 1.0 netlist against the 1.1 RTL gives
NOT-EQUIVALENT (exit 1), as it should. The sign-off command's ``equiv``
compares the ECO's netlist with the synthesized 1.1 netlist and passes.

Not run here
------------

DRC, LVS, IR drop, power, the gate-level simulation and the mutation check
are left to the release run.
