Sarkinite-LZE late kit ECO
==========================

A late release of the ASAP7 kit lands on ``lze_engine`` as an ECO on the frozen
database. It bans two kinds of standard cells and raises the wire capacitance.
The ECO database must hold no banned instance, keep the frozen outline, macro
placement, pins and power grid, and meet every timing target. This document
gives the ban rule, the late RC and the trial flow that applies both to a
placed or routed database.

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

None of these targets is part of ``make ci``.
