r32: the late kit ECO as a staged script on the frozen routed database
=======================================================================

The frozen database of run r31 holds the cells that the late kit bans, so
the ECO has to replace them and close timing again. ``make eco`` was written
as five steps, each saving a database (*Sarkinite-LZE late kit ECO*), and run
on that database at commit 566df07 with its scripts in the working tree,
8 threads, in scratch ECO folders beside the frozen build.

Banned cells
------------

The frozen DEF holds 32,711 banned instances: 9,301 x1 SLVT cells that are
not compound (3,738 INVx1, 948 FAx1 and 656 NAND2x1 among them) and 23,410
compounds (10,251 AO32x1 LVT, 3,720 OA332x1 LVT, 1,778 OA331x1 LVT and 1,721
AO221x1 LVT the largest groups). Every x1 SLVT cell went to its LVT twin and
every compound was re-mapped into 51,891 allowed cells.

Trials
------

Each trial ran the whole stage from the same frozen database. Slack is the
worst on ``clk`` at SS in the flow's own timing with the late RC: the
placement estimate after repair and after legalization, then extracted with
the late rules on the final database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Re-map cap (ps)
     - Repair margin (ps)
     - Repair area setting
     - Swapped
     - Repaired
     - Legalized
     - Final
   * - A
     - 150
     - 20
     - default
     - -119.2
     - +12.5
     - -2.7
     - +6.3
   * - B
     - 50
     - 20
     - default
     - -164.8
     - -9.7
     - -13.1
     - stopped
   * - D
     - 150
     - 20
     - ``area_per_period`` 10
     - -119.2
     - +24.8
     - +9.2
     - +9.0
   * - E
     - 150
     - 40
     - ``area_per_period`` 10
     - -119.2
     - +14.0
     - +2.2
     - +3.4

The first pass, before the global-route repair was added to the route step,
ran with the cap at 50 ps and ended at -10.7 ps with 58 failing endpoints.
Its worst paths ran through chains of AO32 re-maps in the literal pricer,
each compound split as an AND3 into an AO31 with the chain signal entering
the AND3, two cells from the output. Each compound judged its re-map by its
own input slack (+56 ps on the frozen path), although the compounds of one
chain share that slack. With the cap at 150 ps, such a compound keeps its
late input next to the output, and the swapped layout misses by 119 ps
instead of 165 ps.

In A and B the router's setup repair stopped short of its 20 ps margin with
a third of the core free (RSZ-9933: further steps gained less area than they
cost). With its area setting at 10 (D) the repair met the margin in a
quarter of the time and with 40 um2 less area. A margin of 40 ps (E) met
neither that margin nor 20 ps, and ended 5.6 ps below D. D was kept.

Result
------

D, rebuilt as ``make eco`` from a frozen database rebuilt in another folder,
gave the same DEF byte for byte, as did the frozen database itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r31)
     - ECO (D)
   * - banned instances
     - 32,711
     - 0
   * - standard cells, fill and taps left out
     - 115,272
     - 150,216
   * - SLVT share
     - 17.6%
     - 16.2%
   * - utilization placed (clock report)
     - 59.8%
     - 74.0%
   * - ``clk`` setup at SS, flow's extracted timing
     - +66.2 (platform rules), +56.4 (late rules)
     - +9.0 (late rules)
   * - ``clk`` hold at SS and FF
     - +11.9, +9.1
     - +7.9, +8.7
   * - ``clk`` skew and insertion delay at SS
     - 26.9, 280.2
     - 27.6, 286.3

The route step routed again 137,482 nets, nearly all, since legalization
with standard cells free moved 49,712 of the frozen cells. The router left
no violation. ``make eco-checks`` passed: the banned-cell check fails on the
frozen DEF and passes on the ECO's DEF and netlist, the frozen-layout check
finds the 12 macros and 50,592 supply shapes on M1 to M7 unchanged, every
chain shifts, and the clock report passes at 74.0% placed.
