r06: late kit's banned cells kept out of synthesis and repair
==========================================================

The ECO trial (r04) showed that swapping or re-mapping the banned cells on a
frozen placement costs about 200 ps on ``clk``, far beyond any margin that the
closure can keep. The ban list of ``eco/ban_list.py`` (119 cells: AND-OR and
OR-AND compounds of five or more inputs, and every x1 SLVT cell) was therefore
added to the cells that synthesis and every repair step may not use. The run
took the RTL of commit 4bf4250 through ``make final`` with the grid of commit
2ecb5cf (M7 straps at 21.6 um) and no setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r03)
     - r06
   * - synthesized cells
     - 95,044
     - 101,329
   * - synthesized standard-cell area
     - 13,496 um2
     - 14,271 um2
   * - worst slack of synthesis (ideal clocks, fan-out wires)
     - -164.0 ps
     - -103.0 ps
   * - SLVT share of synthesized cells
     - 20.7%
     - 8.6%
   * - ``clk`` setup at SS, detailed placement (ideal clocks)
     - +31.5 ps
     - -53.1 ps
   * - ``clk`` setup at SS, extracted
     - +22.5 ps
     - +18.4 ps
   * - hold at FF, extracted
     - +8.0 ps
     - +7.4 ps
   * - routed cells without fill and taps
     - 114,595
     - 127,779
   * - banned instances in the final DEF
     - 1,766 (r04)
     - 0

Synthesis replaces the compound cells by two-level AO21, AO22, OA22 and
OAI22 trees (AO32x1 alone went from 10,522 instances to none, AO22x1 from 207
to 14,329), and the x1 SLVT inverters and adders by LVT ones. The area grew
by 5.7%, so the outline grows with it. The placement starts 53 ps short on
``clk`` and the repair after the clock tree recovers it. The extracted slack
of +18.4 ps leaves too little for the 36 ps that the late RC costs at an
endpoint, so the next run keeps a setup margin of 40 ps.
