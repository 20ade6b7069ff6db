Sarkinite-LZE late kit ECO
==========================

A late release of the ASAP7 kit lands on ``lze_engine`` as an ECO on the frozen
database. It bans two kinds of standard cells and raises the wire capacitance.
The ECO database must hold no banned instance, keep the frozen outline, macro
placement, pins and power grid, and meet every timing target. This document
gives the ban rule, the late RC, the trial flow that applies both to a
placed or routed database, and the ECO stage on the frozen routed database.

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

Trial
-----

``make eco-trial ECO_DB=PATH`` takes a placed or routed database and applies
the ECO in ``build/eco/trial`` (``ECO_TRIAL``). It times the database before,
with the late RC alone, after the swaps and re-maps, after the x1 swaps on
failing paths move to the SLVT x2 twin, and after a setup repair on the fixed
placement with every banned cell barred. It writes the layout of each step and
fails unless the banned-cell check passes on all of them.

All timing is at SS with wires estimated from placement, so the rows compare
like with like. On a routed database, the rows before and with the late RC
alone are also extracted with the two rules files, fill is removed before the
edits, and only new and resized cells move in legalization. The edited nets
are not routed again by the trial.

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
   * - ``eco-trial``
     - the trial above; ``ECO_DB`` defaults to the placed database
   * - ``eco``
     - the ECO stage below, in ``build/lze_engine_eco``

None of these targets is part of ``make ci``.

ECO stage
---------

``make eco`` applies the late kit to the frozen routed database
(``build/lze_engine/results/final.odb``) with ``eco/eco.tcl`` and writes
``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``
under ``build/lze_engine_eco/results``. The stage reruns when the frozen
database, the late kit files, the ban list or the script change. The frozen
design's RTL and flow stay as they are.

The script reads the frozen database with the late layer RC and bars every
banned cell in repair. An x1 SLVT instance is swapped for its LVT twin, whose
footprint and pins are the same, so that its wires stay. A banned compound
would need new cells and wires, so the stage stops and names each one
instead. On the routed database of r04, which still holds the banned cells,
it stopped on 23,763 compound instances of 35 cells.

The layout is then extracted with the platform rules and with the late rules,
and both corners (SS and FF) are timed on the extracted wires. Only an
endpoint with negative setup or hold slack starts a repair. The repair uses
``ECO_REPAIR_OPTIONS`` from ``tools/flow.mk`` on the failing paths, and every
cell that kept its master and place is locked while the new and resized cells
are legalized. The wires of each net on a new, resized or removed cell, or on
a pin whose net changed, are removed and routed again incrementally, and fill
and the supply connections are put back. The stage fails if the router
leaves a violation or if any endpoint still misses with the late rules.
With no failing endpoint, nothing is changed, and the make target then
requires the ECO's DEF to be the frozen DEF byte for byte.
``eco/check_banned.py`` runs on the DEF and the netlist in both cases.

``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ps, default 0) raise the slack
under which an endpoint counts as failing. They serve to exercise the repair
path and are not used for the ECO database.

Result
~~~~~~

On the frozen database of run r30 the stage took 18 s on 8 threads and the
GDS merge 55 s. No endpoint fails with the late rules, so the ECO changed
nothing. The DEF and the netlist are identical to the frozen ones, no banned
instance is left (0 of 533,137 instances, fill and taps included), and the
only change of the sign-off inputs is the extraction rules. The worst slack
of each clock, as timed by the stage on extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen, platform rules
     - Frozen, late rules
     - ECO database, late rules
   * - SS setup ``clk``
     - +54.4
     - +46.1
     - +46.1
   * - SS setup ``pt_clk``
     - +177.2
     - +171.4
     - +171.4
   * - SS hold ``clk``
     - +16.8
     - +18.3
     - +18.3
   * - FF setup ``clk``
     - +294.7
     - +290.5
     - +290.5
   * - FF hold ``clk``
     - +5.1
     - +8.4
     - +8.4
   * - FF hold ``pt_clk``
     - +8.6
     - +10.3
     - +10.3
   * - FF hold ``reg_clk``
     - +5.6
     - +5.7
     - +5.7

The late rules cost ``clk`` 8.3 ps of setup at SS, well inside the 40 ps
margin of the frozen closure, and hold slack rose by up to 3.3 ps. On the
layout of run r29 the same stage gave +52.1, +44.0 and +44.0 ps on ``clk``,
and on that of run r12 +60.7, +52.7 and +52.7 ps.

The sign-off configuration ``signoff/lze_engine_eco.toml`` has the limits,
modes, macros and crossings of ``signoff/lze_engine.toml``, reads the ECO's
files and the frozen synthesis netlist, and times SS, TT and FF with the late
rules. Its ``[frozen]`` table starts from the frozen DEF and keeps the ports,
pins and their order, the outline, the clock trees, the logic and the
placement, and the supply mesh on V7 to M9. The partial sign-off run on the
r10 layout
(``--only frozen,slack,corners,parasitics,electrical``, 17 minutes with 4
jobs beside a whole run of the frozen design) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36; worst setup +58.3 ps (``func``, SS), worst hold +8.8 ps
       (FF)
   * - corners
     - pass, 14 of 14; the late rules serve SS, TT and FF
   * - parasitics
     - pass, 3 of 3
   * - electrical
     - pass, 13 of 13
   * - frozen
     - error: "frozen.start is the final layout itself"

The frozen check cannot run on a layout that is identical to its start, so it
errs here, and the byte comparison in ``make eco`` stands in for it. It did
run on a repaired layout of the same script, below.

Repair trial
~~~~~~~~~~~~

The repair path was run once on the frozen database with
``ECO_SETUP_MARGIN=80`` and ``ECO_HOLD_MARGIN=12`` in
``build/lze_engine_eco/trial`` (110 s, 4 threads). It took 1,214 endpoints
under the setup margin and 466 under the hold margin, resized 852 cells,
inserted 2,217 hold buffers, and routed 13,002 nets again with no violation
left (the frozen check counts 873 resized cells and 10,843 rerouted nets). No unchanged cell moved, and ``clk`` came to +77.3 ps of setup at SS
and +11.9 ps of hold at FF with the late rules. No banned instance was
added. The frozen check on that layout passed 10 of 11 items and failed
placement, because legalization moved 26 of the resized cells (by 0.05 to
0.54 um in the five that it names). An ECO that has to repair must therefore take ``placement`` out of
the frozen keep list, or list the resized cells under ``except``. The byte
comparison of ``make eco``, given the trial's DEF under a report of no
change, failed as it should.

Whole sign-off
~~~~~~~~~~~~~~

``signoff run signoff/lze_engine_eco.toml -j 8 --record`` ran whole on the
ECO database of the layout of run r30 as a step of ``make signoff`` (42
minutes) and gave ``SIGNOFF OPEN``: 28 checks passed with the late rules at
every corner, among them slack (worst setup +58.4 ps, worst hold +8.6 ps),
IR drop (2.29% on VDD), DRC, LVS, equivalence and mutants. The one open item
is the frozen check, which stops on an ECO that changes nothing and stands
in ``signoff/pending`` with the byte comparison of ``make eco`` in its
place. The ECO database is therefore not signed off. The whole runs on the
layouts of runs r10 and r12 (runs r11 and r14) ended the same way.

The repair path has been run only on the trial above, and the re-map of
banned compounds is not implemented in the stage.
