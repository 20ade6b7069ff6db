r09: clock tree built to 15 ps of skew
======================================

``make clock-report`` gave 43.4 ps of skew on ``clk`` at SS on the r07 layout,
against the 30 ps to which the tree is built (``CTS_MAX_SKEW``). The tree
builder had reported 23.3 ps for the tree and predicted that routing would add
20.5 ps. The trial rebuilt the layout from the clock tree on with
``CTS_MAX_SKEW=15`` in ``build/r09``.

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS
     - r07 (30 ps)
     - r09 (15 ps)
   * - skew of the tree, at the clock-tree stage
     - 23.3 ps
     - 11.9 ps
   * - skew, routed and extracted
     - 43.4 ps
     - 45.8 ps
   * - insertion delay, routed and extracted
     - 230.0 to 273.4 ps
     - 260.5 to 306.2 ps
   * - setup slack, extracted
     - +53.5 ps
     - +57.8 ps
   * - hold slack at FF, extracted
     - +8.1 ps
     - +8.8 ps

The tighter tree is balanced better before routing but adds a buffer level,
and the repairs after the tree and the routed wires take the skew back to the
same figure, with the insertion delay now over the 300 ps ceiling. The change
was not kept. The skew stays in ``signoff/pending``.
