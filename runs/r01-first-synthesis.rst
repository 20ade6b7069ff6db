r01: first synthesis of the full engine
=======================================

The whole RTL was synthesized at 04:09 UTC on 23 December from the commits
that had landed by then (all units at LANES = 4), at SS with a 1,111 ps clock
on ``clk``, with registers kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 160,026
   * - registers
     - 29,812 (``clk`` 28,581, ``pt_clk`` 1,092, ``reg_clk`` 139)
   * - cell area
     - 25,596 um2
   * - worst slack, ideal clocks and wires
     - -165 ps
   * - scan chains needed at 1,000 flops
     - 29 + 2 + 1 = 32

Registers by unit: parser 6,947, ``price_refresh`` 5,970, backtrack 4,251
(the 64-entry decision FIFO), ``cand_in`` 2,960, ``lit_pricer`` 1,969, lanes
4 x 776, coder 1,152 with 1,016 in the model ports, pass-through 1,092.

Unit trials gave the parse core 111,000 cells: the parser 60,600 (124
three-input adders, 310 comparators and a shifting node bank that carries four
reps per slot), the decision FIFO 15,700, and the four lanes 4,300 each.
``price_refresh`` gave 30,000, ``lit_pricer`` 13,000 and ``cand_in`` 9,500.

The plan's 50,000 placed instances is missed by a factor of three. LANES = 3
would remove a quarter of the parser's adders and comparators but needs a
parser that relaxes a node over two cycles, and would still leave the block
near 130,000 cells, so LANES stays at 4. The next step cuts storage that the
function does not need: a 32-entry decision FIFO with a packed payload, node
reps kept once per final node instead of in every bank slot, and smaller
working storage in ``price_refresh``, ``cand_in`` and ``lit_pricer``. The
planned size is then corrected from the result.
