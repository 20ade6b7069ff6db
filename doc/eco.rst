Sarkinite-LZE late kit ECO
==========================

A late release of the ASAP7 kit lands on ``lze_engine`` as an ECO on the frozen
database. It bans two kinds of standard cells and raises the wire capacitance.
The ECO database must hold no banned instance, keep the frozen outline, macro
placement, pins and power grid, and meet every timing target. The frozen
database is closed with the kit as installed, so it holds banned cells, and
the ECO swaps or re-maps each of them and closes timing again.

Ban rule
--------

The ban list is built from the slow-corner (SS) Liberty of the two flavours
the design uses, LVT and SLVT, by ``eco/ban_list.py``. It reads each cell's
input pins and the function of every output pin, and evaluates the function
over all input values. A cell is banned when either rule below holds.

.. list-table::
   :header-rows: 1

   * - Rule
     - Test on the Liberty data
   * - AND-OR or OR-AND compound with five or more inputs
     - a combinational cell with one output whose function depends on all of
       its five or more inputs, and that function or its complement is
       positive unate in every input, has more than one prime implicant and
       has a prime implicant of two or more inputs
   * - x1 SLVT
     - a cell of an SLVT library whose drive field in the name is exactly x1
       (x1p5 and the fractional xp drives are not x1)

A positive unate function with several implicants, one of them a product of
two or more inputs, is a sum of products with both an AND and an OR level, and
every formula for it has both. Its complement is then a product of sums, so
the test covers AO, OA, AOI and OAI cells alike, whatever their name and
however deep the nesting (A2O1A1O1Ixp25 computes
!(((A1&A2)+B)&C+D) and is caught). Single-level gates (AND5, NOR5), XOR and
multiplexers fail the test by their function. Majority gates pass it but have
three inputs. Sequential cells and cells of two outputs (full and half adders)
are judged by the drive rule alone. The Liberty carries no
drive strength, so the drive is read from the cell name.

On the kit in ``$FLOW_HOME/platforms/asap7/lib/NLDM`` the list holds 119 of
404 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - AND-OR compounds (AO, AOI, A2O1A1O1I), 5 to 9 inputs
     - 50 (25 in each flavour)
   * - OR-AND compounds (OA, OAI), 5 to 9 inputs
     - 38 (19 in each flavour)
   * - of those compounds, also x1 SLVT
     - 9
   * - x1 SLVT, not compound
     - 31 (22 with an SLVT x2 twin)

Replacements
------------

An x1 SLVT cell is replaced by its LVT twin, which has the same pins, function
and footprint. Where the SLVT x2 cell exists, it is listed as the second
choice. It is wider than x1 in every case, so it is used only where timing
needs it and legalization finds room.

A banned compound has no allowed cell of the same function in any flavour,
because the compound rule holds in every Vt. It is re-mapped into allowed
cells of the same flavour. The function is split as a read-once AND-OR tree,
and every way of cutting that tree into pieces that each match an allowed cell
(by truth table, under any order of its pins) is searched. The cut with the
fewest cells is kept, and among such cuts one for each set of input depths
(cells from the input to the output). The listing of the smallest is written
to ``banned_cells.txt``, all of them to ``decomposition.txt``, for example:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Smallest re-map
     - Other re-maps
   * - AO32
     - n0 = AND3(A1, A2, A3), Y = AO21(B1, B2, n0)
     - n0 = AND2(B1, B2), Y = AO31(A1, A2, A3, n0), and three with an AND2
       of two A inputs into an AO22
   * - AO221
     - n0 = AO21(A1, A2, C), Y = AO21(B1, B2, n0)
     - four more, one of which keeps C one cell from the output
   * - OA332
     - two OR3 into OA211
     - ten more of three cells
   * - A2O1A1O1I
     - n0 = AO21(A1, A2, B), Y = AOI21(n0, C, D)
     -

The ECO chooses among the re-maps of a compound by the setup slack at its
inputs. Each re-map is given the worst of its input slacks less 25 ps for
each cell between that input and the output, capped at 50 ps, and the highest
wins, the smallest on a tie. A compound with enough slack thus takes the
smallest re-map, and one on a late path keeps its late input next to the
output.

The same list drives the check and the swap. ``eco/check_banned.py`` reads a
Verilog netlist or the COMPONENTS of a DEF and fails (exit 1) on every banned
instance, naming it. A netlist or DEF that it cannot read fails with exit 2.

Late RC
-------

``eco/late_kit.py`` writes the late kit's layer RC and extraction rules under
``build/eco`` from the installed kit.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``setRC.tcl``
     - layer capacitance x1.10 on M1 to M3 and x1.06 on M4 to M7; the
       estimate's signal wire capacitance x1.10 and clock wire capacitance
       x1.06
   * - ``rcx_patterns.rules``
     - coupling and fringe columns of every capacitance table (OVER, UNDER,
       DIAGUNDER, OVERUNDER) of Metal 1 to Metal 7 scaled alike; resistance
       tables (RESOVER) and the resistance column unchanged

The estimate's signal and clock values are blends over the layers that each
kind routes on, so signals (M2 to M7) take the larger factor and clocks (M4 to
M7) the smaller. The rules file is read table by table, and the script stops
on any line it does not expect, on a table whose row count does not match its
header, and on a Metal section whose width is not that layer's width in the
technology LEF.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``banned-list``
     - ``build/eco/banned_cells.txt``, ``decomposition.txt``,
       ``ban_list.json`` and ``swap_plan.tcl`` from the Liberty
   * - ``test-banned-check``
     - the check on ``tests/cases/banned_check``: both banned instances of
       ``bad.v`` and ``bad.def`` named with exit 1, ``clean.v`` passes
   * - ``late-kit``
     - ``build/eco/setRC.tcl`` and ``build/eco/rcx_patterns.rules``
   * - ``test-late-kit``
     - the late kit stops on a copy of the rules with one row dropped and on a
       copy of the layer RC without M5
   * - ``eco``
     - the ECO stage below, in ``build/lze_engine_eco``
   * - ``eco-checks``
     - the project's checks of the ECO database, below
   * - ``check-frozen``, ``test-check-frozen``
     - the frozen-layout check, and its failure on a hand-written bad layout

None of these targets is part of ``make ci``.

ECO stage
---------

``make eco`` works on a copy of the frozen routed database
(``build/lze_engine/results/final.odb``) in ``build/lze_engine_eco``. The
frozen design's RTL, constraints and scripts stay as they are, so ``make``
still rebuilds the frozen database. Each step saves a database, and a step
runs again only when its input database, its script, the late kit files or
a setting it reads change.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - ``eco_1_swap``
     - ``eco/swap.tcl``
     - the frozen layout extracted with the late rules and timed at SS and FF;
       fill removed; every x1 SLVT instance swapped for its LVT twin and
       every banned compound re-mapped in place by the slack at its inputs
   * - ``eco_2_repair``
     - ``eco/repair.tcl``
     - late layer RC, then slew, capacitance and fanout, setup and hold
       repaired on the placement estimate with every banned cell barred
   * - ``eco_3_legal``
     - ``eco/legalize.tcl``
     - legalized with standard cells free to move but for the 1,350 cells
       that drive clock nets; macros, taps, pins, outline and supply grid
       fixed
   * - ``eco_4_route``
     - ``eco/route.tcl``
     - global route, a second repair on its wires, legalization of what that
       repair changed with the clock tree cells held again, then detailed route of every net on a cell that is
       new, resized, moved or rewired since the frozen database
   * - ``results/final``
     - ``eco/final.tcl``
     - fill, the final database, DEF and netlist, and extracted timing with
       the late rules

The repairs aim at 20 ps of setup and 10 ps of hold (``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN``) with the late RC, and free the hold delay cells as the
frozen flow does. Their area setting is given in ``tools/README.rst``. The
router's violations and the antenna check fail the route step. The make
target then runs ``eco/check_banned.py`` on the ECO's DEF and netlist, and
merges the GDS.

The re-map of a compound is chosen before any cell changes, from the setup
slack at its inputs on the frozen routes with the late rules. A compound on
a chain of compounds shares its path's slack with the others in the chain,
so the cap on the slack that counts (``ECO_SLACK_TARGET``) is 150 ps, several
cells' delay, rather than the 50 ps first used. With 50 ps, chains of AO32
re-maps in the literal pricer's address compare put each chain signal two
cells from the output, and the swapped layout missed by 165 ps. With 150 ps
it missed by 119 ps before repair, and 1,443 more compounds took a re-map
other than the smallest (run r32).

ECO checks
----------

``make eco-checks`` runs the project's checks on the ECO database:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - banned cells, frozen DEF
     - ``eco/check_banned.py`` fails (exit 1) on the frozen DEF, which holds
       the banned cells
   * - frozen layout (``scripts/check_frozen.py``)
     - every macro keeps its master, place, orientation and status, the die
       area is the same, and the supply wiring of VDD and VSS on M1 to M7,
       vias up to M7 included, is the same set of shapes
   * - scan shift
     - every chain of the ECO netlist shifts on its own clock
   * - SLVT share
     - SLVT cells are at most 25% of the ECO netlist's cells
   * - clock report
     - skew and insertion delay of the ECO's trees within 30 and 300 ps at SS
       and FF, and the ECO's placed utilization at most 76%
       (``ECO_UTIL_MAX``)

The sign-off's ``[frozen]`` table cannot name macro places or supply shapes
below M8 alone, so the frozen-layout check holds them. The four-state check
after reset runs on the RTL, which the ECO does not change, and is the same
for both databases. The frozen placed ceiling of 66% does not apply to the
ECO, whose cells must fit the frozen outline. Its ceiling of 76% lies two
points above the utilization at which the ECO routed with no violation
(run r32).

Result
------

On the frozen database of run r35 the stage took about 2.5 minutes on 8
threads and the GDS merge about 1.5 minutes (run r36). The figures below
come from that run: the stage's own reports, ``make eco-checks``, and the
whole sign-off of each level (``lze_engine`` in run r35, ``lze_engine_eco``
in run r36).

.. list-table::
   :header-rows: 1

   * - Banned instances
     - Frozen
     - ECO
   * - x1 SLVT, not compound
     - 9,852
     - 0
   * - AND-OR and OR-AND compounds of five or more inputs
     - 23,104
     - 0

Every x1 SLVT instance went to its LVT twin. The compounds were re-mapped
into 50,884 allowed cells, 15,779 of them by the smallest re-map and 7,325
by another with a late input nearer the output. The sign-off's frozen check
counts the change against the frozen DEF:

.. list-table::
   :header-rows: 1

   * - Frozen check figure
     - Count
   * - cells added
     - 38,438
   * - cells removed
     - 3,926
   * - cells resized
     - 43,096
   * - cells moved
     - 51,831
   * - nets routed again
     - 137,963

Ports, pins, pin order, outline and the supply layers V7 to M9 are
unchanged in that check (8 of 8 items), and the frozen-layout check finds the
12 macros and 50,592 supply shapes on M1 to M7 unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, platform rules
     - ECO, late rules
   * - worst setup, sign-off (ps)
     - +67.4
     - +35.0
   * - worst hold at FF, sign-off (ps)
     - +7.4
     - +6.9
   * - ``clk`` setup at SS, flow's extracted timing (ps)
     - +59.4
     - +24.0
   * - ``clk`` setup at FF, flow's extracted timing (ps)
     - +295.3
     - +291.7
   * - ``clk`` hold at SS and FF, flow's extracted timing (ps)
     - +11.8, +6.7
     - +18.6, +7.8
   * - cell area, sign-off (um2)
     - 16,988
     - 20,611
   * - utilization, sign-off
     - 63.7%
     - 75.0%
   * - SLVT share
     - 17.6%
     - 22.1%
   * - power at TT (mW)
     - 105.8
     - 107.4
   * - IR drop, VDD and VSS
     - 1.53%, 2.06%
     - 1.54%, 2.07%
   * - ``clk`` skew and insertion delay at SS (ps)
     - 28.2, 279.6
     - 28.1, 284.2

The late rules alone cost the frozen layout 5.9 ps on ``clk`` in the flow's
timing (+59.4 to +53.5 ps), inside the 40 ps margin, and the swaps, re-maps
and repairs cost the rest.

The ECO could not keep the frozen placement or wiring. Legalizing the new
cells moved 51,831 frozen cells, so nearly every net was routed again.
The 1,350 cells that drive clock nets stay where the frozen tree put them.
With them free (run r35), the tree's buffers moved with the new cells and
the skew of ``clk`` rose to 30.7 ps at SS, over the plan's 30 ps, and setup
in the flow's timing was 14 ps lower. A repair that locks every frozen cell
was not tried, since its added cells would have had no room near their
drivers at 74% utilization. The ECO keeps 35.0 ps of setup in
sign-off, against the 67.4 ps of the frozen design. Its repairs around the
held tree raised the SLVT share from 17.5% (run r35, tree free) to 22.1%,
under the 25% cap.
