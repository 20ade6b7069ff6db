r02: first placement of the full engine
=======================================

The RTL of commit a8bd4c0 was synthesized and placed by ``make place`` at
05:37 UTC on 23 December, with 4 threads. A second run from an empty build
folder gave the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 40 s
     - 0.9 GB
   * - floorplan
     - 6 s
     - 0.3 GB
   * - scan
     - 6 s
     - 0.4 GB
   * - global placement
     - 29 s
     - 1.0 GB
   * - detailed placement
     - 5 s
     - 0.6 GB

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 95,044 (13,496 um2 of standard cells, 3,277 um2 of macros)
   * - registers
     - 19,028 (``clk`` 17,797, ``pt_clk`` 1,092, ``reg_clk`` 139)
   * - scan chains needed at 1,000 flops
     - 18 + 2 + 1 = 21, of the 24 ports (21, 2 and 1 by clock)
   * - chain lengths
     - 848 or 849 on ``clk``, 546 on ``pt_clk``, 139 on ``reg_clk``
   * - core, die
     - 227.18 x 142.02 um (526 rows of 4,207 sites), 231.50 x 146.34 um
   * - utilization
     - 52.0% at the start, 57% with scan flops, 59.8% placed
   * - placed cells
     - 104,745 and 12 macros, 5,711 taps and end caps among the cells

Placed timing at SS (LVT and SLVT), with ideal clocks and wires estimated
from placement:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack
     - Total negative slack
   * - ``clk``
     - +0.9 ps
     - 0
   * - ``pt_clk``
     - +197.3 ps
     - 0
   * - ``reg_clk``
     - +5,251.6 ps
     - 0

The five worst ``clk`` paths end in the parser's node bank:
``cur_arc_bits[31]`` to ``bank[1159]`` (+0.9 ps) and ``bank[1160]``
(+2.1 ps), then ``cur_cost_lane[21]`` to ``bank[975]`` (+42.2 ps),
``cur_arc_bits[31]`` to ``bank[187]`` (+43.1 ps) and ``cur_cost_lane[21]`` to
``bank[980]`` (+44.6 ps). The first runs through 36 cells, a carry chain of
three full adders and eight MAJx2, in 1,048 ps. The worst ``pt_clk`` path
runs from ``scan_in[21]`` into the west stage (+197.3 ps). No slew,
capacitance or fan-out limit is broken after repair.

The placed netlist was proved equal to the RTL by ``make eqcheck`` in 56 s
(scan_en held at 0, scan_out left out, from the three resets, x of the RTL as
don't-care). ``make check-floorplan`` passes: start utilization 51.99%, all
546 cells of each pass-through stage within 10.8 um of their edge, and 24
chains of one clock each, none over 1,000 flops.

``make early`` passed lock, the taps, exceptions and constrained, and failed
sdc: the locked limits give ``scan_in`` and ``scan_out`` no port budget in
the ``func`` mode, although the constraints set one.

Problems met on the way
-----------------------

Without placement regions the placer put both pass-through stages in the
middle of the die, since a path of two registers costs the same wire
anywhere between the pins. Regions 10.8 um wide along the west and east core
edges now hold them there.

On an earlier RTL (157,000 cells) the equivalence check found no relation
between the registers and ended undecided after 17 minutes. Naming the three
resets, with 4 cycles for their synchronizers, and letting the RTL's x
values match any netlist value, proved it in 139 s.

An earlier RTL had 28,581 flops on ``clk``, which needs 29 chains, more than
the 21 ports that the constraints give that clock. The scan stage stops with
that count, and the RTL of this run needs only 18.

Not run
-------

Clock tree synthesis, hold repair, routing and the timing of the ``shift``
mode are not part of this flow yet, so the slack above is with ideal clocks.
``clk`` has under 1 ps to spare before the tree, its skew and the routed
wires. The supply grid's vias above M6 use the cut pitches that the kit's
rules need, but no DRC has been run on them.
