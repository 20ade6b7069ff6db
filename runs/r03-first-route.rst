r03: first route of the full engine
===================================

The netlist of the placement flow was taken through the clock trees, global
and detailed routing and the final database by ``make final`` at 06:50 UTC on
23 December, with the flow of commit 1031d1e and 8 threads for the layout
tool. The synthesized netlist is the one of r02 (95,044 cells), and the
placement differs from r02 only by the macro moves below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - floorplan, scan, global and detailed placement
     - 37 s
     - 1.1 GB
   * - clock tree and repair
     - 46 s
     - 1.7 GB
   * - global route and repair
     - 43 s
     - 2.0 GB
   * - detailed route and fill
     - 34 s
     - 2.6 GB
   * - final database and extracted timing
     - 20 s
     - 1.7 GB
   * - GDS merge
     - 131 s
     - 0.7 GB

Timing by clock, SS for setup and FF for hold (both corners loaded). TNS is
0 and no endpoint fails at any point below, except before the repair on the
global routes. The last row is on wires extracted from the routed database.

.. list-table::
   :header-rows: 1

   * - After
     - ``clk`` setup
     - ``pt_clk`` setup
     - ``reg_clk`` setup
     - ``clk`` hold
     - ``pt_clk`` hold
     - ``reg_clk`` hold
   * - detailed placement (ideal clocks)
     - +31.5 ps
     - +247.6 ps
     - +5,256.9 ps
     -
     -
     -
   * - clock tree and repair
     - +24.5 ps
     - +152.5 ps
     - +5,222.9 ps
     - +8.8 ps
     - +10.1 ps
     - +12.1 ps
   * - global route, before repair
     - +8.1 ps
     - +156.6 ps
     - +5,202.5 ps
     - -4.3 ps (4 ends, -11.5 ps)
     - +3.7 ps
     - +11.9 ps
   * - global route, repaired
     - +14.0 ps
     - +157.0 ps
     - +5,202.5 ps
     - +10.0 ps
     - +10.0 ps
     - +11.9 ps
   * - detailed route, extracted
     - +22.5 ps
     - +162.2 ps
     - +5,206.2 ps
     - +8.0 ps
     - +8.8 ps
     - +7.7 ps

Hold at SS is at least +17.0 ps and setup at FF at least +271.1 ps. The worst
``clk`` path after routing runs from ``cur_arc_bits[11]`` to ``bank[1475]``
of the parser through 30 cells in 1,012 ps, and its capture clock is 37 ps
earlier than its launch clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock trees
     - ``clk`` 1,236 buffers, 238 to 264 ps, 25.8 ps skew; ``pt_clk`` 66,
       248 to 262 ps; ``reg_clk`` 8, 85 to 86 ps
   * - other clock buffers
     - 12 for the register files, 32 behind clock gates
   * - hold buffers
     - 6,529 after the tree and 2,550 on the global routes, 9,079 in all
   * - cells (no fill or taps)
     - 114,595, against 104,615 placed
   * - fill, taps, macros
     - 394,349, 5,760, 12
   * - area and utilization
     - 20,130 um2 with the macros, 62% of the core (60% placed)
   * - global route usage
     - M2 25%, M3 29%, M4 47%, M5 20%, M6 41%, M7 21%
   * - global route overflow
     - none against the real capacity; 6 gcell edges over the capacity
       left after the adjustments, by one track each
   * - router violations
     - 9,498, 2,228, 923, 136, 77, then 0 in the sixth iteration; 0 at the
       end
   * - signal wire
     - 849,866 um on M2 to M7, none on M1, M8 or M9
   * - ``scan_en``
     - a tree of 1,040 buffers, at most 24 loads a net

Problems met on the way
-----------------------

The first detailed route left 1,648 violations, all on M4, M5 and M6 at the
pin edges of the R0 macros (``u_lit3`` to ``u_lit5``, ``u_win_hi``,
``u_oth1``). Those edges lay on a multiple of the M5 pitch, so an M5 track
ran through the middle of each pin, and the router came down onto the pins
from M5. The M4 cover of that via touched the macro's supply stripes
0.048 um inside the edge (``Short``, ``Metal Spacing`` and ``EolKeepOut``
against VDD and VSS). ``u_slot1``, also R0, started 0.018 um past a track and
was clean, as were the MY macros. Every R0 macro now moves by up to seven
sites to that offset, and the router ends with no violation.

With the platform's global route adjustment of 0.25 on every layer, 175
gcell edges overflowed on the first floorplan, 161 of them on M6 over the east literal column,
where the pass-through bus and the macros' own wires share the one horizontal
layer that the macros leave free. 0.1 on M6 and 0.2 on M4 left 6 edges over
the adjusted capacity and none over the real one.

The register files first hung on the nearest leaf net of the ``clk`` tree.
Their clock pins (25 fF each) behind a BUFx4 arrived at 336 ps against a mean
of 228 ps, and the inputs from ``cand_data`` missed hold by 138 ps. Each macro
now has a BUFx12f of its own, fed one level above the leaf buffers.

The SDC picks its reference pins from the arrivals it sees when it is read.
Read before any parasitics, it chose them from arrivals without wires, and
read again after the extraction it left nets timed without their extracted
wires (0.5 fF on a net of 18.5 fF). The final report then showed hold misses
of up to -33 ps at ``scan_in`` that a fresh session on the SPEF did not see. Each stage now reads the SDC once its wires are estimated or
extracted, and estimates or reads the SPEF again afterwards.

Hold repair with BUFx2 alone gave 11,587 hold buffers and 117,029 cells. With
the HB delay cells freed for hold repair it gave 9,079 and 114,595, with
350 um2 less area and setup at SS from +15.9 to +22.5 ps.

Filler placement stopped on DPL-0050, because LVT fillers may not stand
beside SLVT cells, so the SLVT fillers are listed too.

Sign-off
--------

``signoff run signoff/lze_engine.toml --only`` was run on this layout in two
parts, placement, routing, electrical, slack, clocks and constrained in one,
and grid, macros, drc and lvs in the other.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement
     - PASS, 4 of 4 items
   * - routing
     - PASS, 6 of 6 items
   * - electrical
     - PASS, 13 of 13 items
   * - slack
     - PASS, 36 of 36 items (hold +14.9 ps at SS, +9.5 ps at TT, +6.4 ps
       at FF)
   * - grid
     - PASS, 7 of 7 items
   * - macros
     - PASS, 11 of 11 items
   * - lvs
     - PASS, 7 of 7 items, the register files as black boxes
   * - drc
     - FAIL, 3 of 5 items: ``M6.W.2`` (65 markers, M6 wider than 0.64 um
       across its direction) and ``V7.M7.EN.1`` (16, V7 enclosure by M7),
       on 72 of the die's 360 windows. ``gds/wires`` and ``gds/cells``
       pass, so the GDS holds the database.
   * - clocks, constrained
     - not finished after 40 minutes, when this record was written

The DRC markers stand where the M5 straps cross the M8 mesh, for example at
(112.86, 50.76), which is the M5 strap at 2.16 + 2.7 + 10 x 10.8 um under
the M8 strap at 2.16 + 5.4 + 2 x 21.6 um. The grid joins M5 to M8 by stacked
vias, whose M6 and M7 pads take the 1.6 um width of the M8 strap. The supply
grid of the floorplan stage needs M7 straps to join M6 to M8 through, or
pads no wider than the rule, and the layout must be rebuilt after that.

A bare check of the routing by OpenROAD's checker, as the routing check runs
it in strips, reports markers on lines of its own tiles (130 in the first
strip), and none of them is found with both of the check's tile sizes.

Not run
-------

The GDS was checked on a fifth of its windows only. Power, IR drop, antennas, the function and logic checks on the final
netlist (gate-level simulation, equivalence and structure) and the scan
flush of the final netlist were not run. The flow itself times only the
``func`` mode, and the ``shift`` mode only in the sign-off above.

After the tree, the timer counts the 31 unread inputs ``reg_wdata[31:1]`` as
unconstrained endpoints, since they carry input delays and drive nothing.
The final stage therefore does not run the endpoint check, which the
placement stages run before the tree, where these ports pass.
