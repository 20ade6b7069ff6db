r04: first trial of the late kit ECO
====================================

The late kit's cell ban and wire capacitance were applied by ``make eco-trial``
to two databases that the flow built between 06:41 and 06:44 UTC on
23 December, with 7f9d2bf as the last commit: the placed database
(``3_3_place.odb``, 110,387 instances) and the first routed database
(``5_2_route.odb``, with clock trees and fill). Both were copied to
``build/eco/start`` before the trials. The
ban rule, the late RC and the steps of the trial are given in *Sarkinite-LZE
late kit ECO* (``doc/eco.rst``). Each trial took under a minute with 4
threads.

All timing below is at SS with wires estimated from placement, so that the
rows of one table compare like with like. Clocks are ideal on the placed
database and propagated on the routed one.

Banned instances and swaps
--------------------------

The placed database held 33,695 banned instances. The ECO database holds none
(``check_banned``: PASS, 0 banned of 139,058 instances).

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Replacement
   * - x1 SLVT, not compound
     - 9,666 (INVx1 3,655, FAx1 1,203, AO21x1 964, NAND2x1 704, others
       3,140)
     - LVT twin, same footprint
   * - compound of 5 or more inputs
     - 24,029 (AO32 11,543, OA332 3,441, AO221 2,647, OA331 2,248, OA222
       1,401, AO332 1,201, AO331 646, AO222 359, AO33 324, OA33 156, AOI221
       63), of which 3,785 also x1 SLVT
     - re-mapped into 52,700 cells, 17,225 with the smallest re-map and
       6,804 with one chosen for slack
   * - swapped x1 cells on failing paths
     - 4,608
     - SLVT x2 twin, legalized

The instance count rose by 28,671 (26%).

Timing and area, placed database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` WNS (ps)
     - ``clk`` TNS (ps)
     - ``pt_clk`` WNS (ps)
     - Cell area (um2)
   * - before
     - +31.5
     - 0
     - +247.6
     - 15,802.2
   * - late RC alone
     - +17.9
     - 0
     - +242.4
     - 15,802.2
   * - swaps and re-maps, late RC
     - -170.2
     - -97,466
     - +245.6
     - 18,813.9
   * - SLVT x2 on failing paths
     - -158.5
     - -66,460
     - +245.6
     - 18,909.9
   * - setup repair of failing paths on the fixed placement
     - -151.1
     - -64,455
     - +245.6
     - 18,910.1

The cell area rose by 3,107.9 um2 (19.7%). After legalization the core of
32,264 um2 held 18,854 um2 of movable and 3,463 um2 of fixed cells, 69%,
above the 66% that the floorplan check allows after placement.

The worst ``clk`` path runs from ``u_parse_core.u_parser.cur_arc_bits[31]``
to ``u_parse_core.u_parser.bank[207]`` before (+31.5 ps), and from
``cur_arc_bits[30]`` to ``bank[186]`` after (-158.5 ps with the x2 twins). The
later one passes six re-mapped comparator cells (OA332, OA331 and AO331), each
now two cells, and a full adder whose SLVT x1 became LVT, since no other full
adder exists:

.. code-block:: text

   184.5  _136597_/SN (FAx1_ASAP7_75t_L)
    71.7  _147755__eco_0/Y (OR3x1_ASAP7_75t_L)
    45.2  _147755_/Y (OA211x2_ASAP7_75t_L)
    30.8  _152492__eco_0/Y (OA31x2_ASAP7_75t_L)
    31.8  _152492_/Y (OA31x2_ASAP7_75t_L)
   -158.5 slack (VIOLATED)

The worst ``pt_clk`` path, ``u_pt_pipe.u_east.out_valid`` to
``pt_out_valid``, holds no banned cell and lost 2 ps to the late RC.

Timing and area, routed database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` WNS (ps)
     - ``clk`` TNS (ps)
     - ``pt_clk`` WNS (ps)
     - Cell area (um2)
   * - before, extracted
     - +15.9
     - 0
     - +187.1
     - 16,994.0
   * - late rules alone, extracted
     - +9.7
     - 0
     - +185.1
     - 16,994.0
   * - before
     - +4.5
     - 0
     - +178.1
     - 16,994.0
   * - late RC alone
     - -5.0
     - -10
     - +175.4
     - 16,994.0
   * - swaps and re-maps, late RC
     - -222.2
     - -232,680
     - +175.4
     - 20,011.7
   * - SLVT x2 on failing paths
     - -232.3
     - -201,873
     - +175.4
     - 20,090.9
   * - setup repair of failing paths
     - -232.3
     - -201,872
     - +175.4
     - 20,091.2

Only new and resized cells could move here, and 698 new cells were legalized
more than 5 um from their start, which made the routed database lose more
than the placed one. The x2 twins cut TNS by 13% but worsened the worst path
by 10 ps, for the same reason. The worst path after the swaps runs from
``u_parse_core.u_parser.cur_arc_bits[0]`` to ``bank[1392]``.

Loss at each endpoint
---------------------

``eco/slack_loss.py`` compares the setup slack of each of the 36,554 ``clk``
and 2,728 ``pt_clk`` endpoints before and after each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Largest ``clk`` loss (ps)
     - ``clk`` endpoints losing over 40 ps
     - Largest ``pt_clk`` loss (ps)
   * - late RC alone, placed
     - 36.2
     - 0
     - 26.7
   * - late rules alone, routed and extracted
     - 20.2
     - 0
     - 18.6
   * - late RC alone, routed
     - 33.3
     - 0
     - 26.9
   * - whole ECO with repair, placed
     - 223.9
     - 8,761
     - 47.4
   * - whole ECO with repair, routed
     - 339.8
     - 9,264
     - 26.9

The 47.4 ps on ``pt_clk`` is at a scan input (``u_east.out_data[249]/SI``)
with 575 ps left.

Margin
------

The margin that the frozen closure keeps on a clock must cover the largest
loss at any of its endpoints, since any of them may close at the margin. The
trial splits that loss into the two parts of the release.

The wire capacitance costs at most 36.2 ps at a ``clk`` endpoint and 26.9 ps at
a ``pt_clk`` endpoint by the placement estimate, and 20.2 and 18.6 ps when
extracted. Rounded up to 10 ps, the larger figures give 40 ps on ``clk`` and
30 ps on ``pt_clk``, which the planned 40 ps on both covers.

The cell ban costs up to 224 ps at a ``clk`` endpoint on the placed database
and 340 ps on the routed one, even after the x2 twins and a repair of the
failing paths, and a quarter of the ``clk`` endpoints lose more than 40 ps. No
margin that a closure at 1.111 ns can hold covers that. The derived margin is
therefore 40 ps on ``clk`` and ``pt_clk``, valid only if the banned cells are
kept out of the design before it is frozen (the ban list given to synthesis
and to every repair as cells not to use), so that the ECO changes the wires
alone. The ECO then has no instance to swap.

Problems met on the way
-----------------------

On an earlier copy of the placed database (built at 05:37), the smallest
re-map everywhere cost the worst ``clk`` path 303 ps, because each compound of
a comparator chain became two cells in series. Choosing the re-map by input
slack brought that to 182 ps, for 1.9% more cell area.

With every unchanged cell locked, legalization put some re-map pieces 90 um
from their origin, where the rows beside them were full. On the placed
database neighbours may now move (71,869 moved, 0.2 um on average, 17 um at
most).

A repair of the failing paths alone changed almost nothing. A full setup
repair of the placed database (run without the x2 step) brought ``clk`` to
+55.8 ps at 17,873 um2, but it resized 65,646 cells and inserted 5,025
buffers, which is a new placement and not an ECO.

Not run
-------

The edited nets were not routed, so the routed trial has no extracted timing
after the swaps, and its placement estimates stand in for it. Hold, the fast
corner, the ``shift`` mode, slew and capacitance after routing, the floorplan
check and sign-off were not run on the ECO databases. The signal wire value
of the estimate was raised by the 10% of M1 to M3 for every signal, which is
the upper bound for a blend over M2 to M7. The equivalence of the re-mapped
netlist with the RTL was not checked.
