r31: frozen design on the kit as installed, outline derived again
=================================================================

Cause
-----

Up to run r30 synthesis and every repair step barred the cells that the late
kit bans, so the frozen database held none, the ECO changed nothing and its
sign-off's frozen check refused a start equal to the final layout (review
finding R16). The ban belongs to a release that lands after sign-off.

Change
------

Synthesis (``tools/synth.tcl``) and the flow's repairs (``load_stage`` in
``flow/common.tcl``) no longer read the ban list. The flow's other barred
cells stay (fractional drives, flops without a scan twin, the hold delay
cells outside hold repair). The 40 ps setup margin of the frozen closure
stays and now covers the late RC alone. The outline was derived again from
the new netlist at 52% and 1.6:1, and written to ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized without banned cells (r30)
     - Installed kit (r31)
   * - synthesized cells
     - 101,058
     - 93,837
   * - standard cells and macros (um2)
     - 14,247.9 and 3,277.1
     - 13,402.9 and 3,277.1
   * - core, rows x sites
     - 538 x 4,303 (232.362 x 145.260 um)
     - 525 x 4,191 (226.314 x 141.750 um)
   * - die (um2)
     - 35,402.9
     - 33,688.7

The macros, pins, taps and grid were placed by the same queries from the new
outline. The literal columns keep their gap of 3.12 um.

Result
------

``make final`` at 8 threads took about 3 minutes to the GDS. The rebuild of
the same commit in another folder gave the same final DEF byte for byte.
The whole sign-off ran on it with ``-j 6`` (39 minutes) and passed every
check but ``record``, whose figures were those of r30:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 2316 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       10 of 16 items passed, 0 s
   figures: bench_cycles_per_byte=6.739 synth_cells=93825 die_area_um2=33689 core_area_um2=32080 cell_area_um2=16840 wire_length_um=8.5401e+05 power_mw=105.92 period_ns=1.111 setup_slack_ns=0.074753 hold_slack_ns=0.008285 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - worst setup, sign-off (ps)
     - +64.0
     - +74.8
   * - worst hold at FF, sign-off (ps)
     - +8.6
     - +8.3
   * - ``clk`` setup at SS, flow's extracted timing (ps)
     - +54.4
     - +66.2
   * - routed cells, fill and taps left out
     - 130,233
     - 115,272
   * - cell area, sign-off (um2)
     - 18,151
     - 16,840
   * - power (mW)
     - 108.74
     - 105.92
   * - IR drop, VDD and VSS
     - 2.28%, 1.90%
     - 1.52%, 2.09%
   * - SLVT share
     - 7.6%
     - 17.6%
   * - ``clk`` skew and insertion delay at SS (ps)
     - 29.9, 278.1
     - 26.9, 280.2
   * - utilization placed
     - 
     - 59.8%
   * - banned instances
     - 0
     - 32,711

The clock tree was also rebuilt with ``CTS_MAX_SKEW`` at 20 ps. The tree
builder gave the same tree (11.9 ps on ``clk`` for the registers, 22 ps
expected from routing) and the same layout, so the limit stays at 25 ps.
The routed skew keeps 3.1 ps of the plan's 30 ps at SS. The IR drop on VSS
is now the higher rail, at the clock buffer of ``u_lit2``'s read clock pin
(14.7 mV).
