r30: clock tree built to 25 ps, release run from an empty build folder
======================================================================

Cause
-----

The clock report of run r29 gave 34.8 ps of skew on ``clk`` at SS, against
the plan's 30 ps. The latency of every ``clk`` sink (register and macro clock
pins, midway between early and late arrival at SS, as the clock report takes
it) was measured on the databases of run r29 at three stages in scratch
sessions:

.. list-table::
   :header-rows: 1

   * - Stage of the r29 layout
     - Wires
     - ``clk`` latency at SS (ps)
     - Skew (ps)
   * - clock tree, after setup and hold repair
     - placement estimate
     - 239.4 to 271.3
     - 31.8
   * - global route
     - global-route estimate
     - 247.2 to 285.0
     - 37.8
   * - detailed route
     - extracted
     - 228.5 to 263.4
     - 34.9

The tree builder had reported 20.8 ps for the registers of the tree it
built. Its limit, ``CTS_MAX_SKEW`` = 30 ps, bounds the tree and what the
setup repair after it may change in the tree (the repair changes the clock
tree a little where a clock misses by under 4% of its period, and ``clk``
missed by 37.7 ps, 3.4%, before that repair). After the repairs the placed
estimate spread over 31.8 ps, and the routed wires widened that by 3 ps.
Per sink, the routed latency follows the placed estimate closely
(correlation 0.94, 1.8 ps standard deviation of the difference).
Registers alone spread from 228.6 to 262.5 ps, so the macro pins were not the
cause.

The tree builder's own ``repair_clock_tree`` was tried once on the routed
database of r29 with ``-max_skew 30``. It kept one of its two rounds, gained
1.3 ps by its own measure (48.0 to 46.7 ps, derates included) and cost hold
slack (8.5 to 1.2 ps), so it was not taken up.

Trials
------

The layout was rebuilt from the unchanged placement of r29 in scratch
folders, to the final database and ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Variant
     - ``clk`` skew at SS (ps)
     - ``clk`` latency at SS (ps)
     - setup, extracted (ps)
     - hold at FF (ps)
     - routed cells
   * - r29: tree limit 30 ps
     - 34.8
     - 228.6 to 263.4
     - +52.1
     - +8.5
     - 128,415
   * - tree limit 25 ps (kept)
     - 29.9
     - 248.2 to 278.1
     - +54.4
     - +5.1
     - 130,233
   * - tree limit 25 ps, BUFx16f for each macro clock pin
     - 30.8
     - 248.4 to 279.3
     - +56.9
     - +7.5
     - 130,604

Slack and cells are from the flow's final report. With the limit at 25 ps
the tree builder reported 14.2 ps for the tree and built it one level deeper
(CTS-0995), so the insertion delay rose by about 15 ps and the tree took
1,800 more cells. The limit holds for every clock, and the tree of
``pt_clk`` also took a level: its latency at SS went from 196.5 to 210.3 ps
to 256.3 to 269.3 ps, its skew from 13.8 to 13.0 ps. In the kept variant the latest pins are the read clocks of
``u_oth1``, ``u_win_lo`` and ``u_win_hi`` (278.1, 277.1 and 275.6 ps), whose
BUFx12f drives the 25 fF clock pin in 31 to 34 ps where a leaf buffer drives
its registers in 22 to 25 ps; registers alone span 248.2 to 276.2 ps. A
stronger macro buffer loads the net above it more and made the skew worse,
so BUFx12f stays.

Commit e6f6b78 sets ``CTS_MAX_SKEW`` to 25 ps and has the clock report judge
the plan's 30 ps (``CLOCK_SKEW_MAX`` in the Makefile). The margin to the
target is 0.1 ps.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit e6f6b78
from an empty ``build/`` (a new folder under ``/var/cache``), from 04:26 UTC
on 25 December. Synthesis and the layout took about 3 minutes, and the final
DEF equals that of the scratch trial byte for byte.

.. code-block:: text

   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 1929 s
   figures: ... cell_area_um2=18151 wire_length_um=8.984e+05 power_mw=108.74 ... setup_slack_ns=0.063992 hold_slack_ns=0.008603

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - worst setup, ``clk`` at SS
     - +62.8 ps
     - +64.0 ps
   * - worst hold
     - +3.9 ps at FF
     - +8.6 ps at FF (a scan link in ``u_cand_in``)
   * - power on the workload at TT
     - 105.33 mW
     - 108.74 mW (clock 9.78 mW)
   * - cell area
     - 17,861 um2
     - 18,151 um2
   * - static drop, worst rail
     - 2.45% on VSS, 1.92% on VDD
     - 2.28% (16.0 mV) on VDD, 1.90% (13.3 mV) on VSS
   * - lines, branches covered
     - 99.94%, 99.72%
     - 99.94%, 99.72%
   * - mutants of the sign-off's draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cycles per byte on the workload
     - 6.739
     - 6.739

The worst VDD drop is now at ``clkbuf_leaf_27_clk`` (28.8, 116.4 um), a
leaf buffer of the deeper tree at the west edge of the macro column, and the
worst VSS drop stays at the clock buffer of a macro pin beside ``u_lit1``.
The power rose by 3.4 mW with the tree's extra level.

Own checks
----------

.. code-block:: text

   scan_sim: pass, 24 chains, 0 failures
   xcheck: pass, 0 failures
   PASS vt_share: SLVT 7.6% of cells, cap 25%
   corner clock     sinks  macro latency min latency max   skew
   SS     clk       17821     24       248.2       278.1   29.9
   SS     pt_clk     1092      0       256.3       269.3   13.0
   FF     clk       17821     24       154.8       174.4   19.6
   clock_report: passes (utilization 59.1% placed, skew and insertion delay within 30 and 300 ps at SS and FF)

Each check's failing case failed as expected in the same run. The clock
report's row in ``signoff/pending`` is removed.

ECO and hand-off
----------------

``make eco`` found no banned instance and no endpoint under 0 ps with the
late rules (``clk`` +46.1 ps of setup at SS, +8.4 ps of hold at FF in the
stage's own timing), changed nothing, and its DEF equals the frozen DEF byte
for byte. The ECO's whole sign-off, the next step of ``make signoff``:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 38 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=109.02 ... setup_slack_ns=0.058352 hold_slack_ns=0.00863

Its IR drop was 2.29% on VDD and 1.91% on VSS. The frozen check was also
tried alone before the run, at 03:53 UTC, with the same result:

.. code-block:: text

   signoff run signoff/lze_engine_eco.toml --only frozen -j 4 --out build/signoff/eco_frozen_retry7
   OPEN  frozen       0 of 1 items passed, 19 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The hand-off step wrote the views of both databases and passed its port
check. It first ran the layout stages again from the floorplan (3 minutes),
because a ``make routed-picture`` from a second checkout, pointed at this
build folder during the run, had rewritten the stages' input stamps with
other paths. The final DEF it rebuilt equals the signed-off one byte for
byte.

.. code-block:: text

   sign-off               pass                 2335 s
   scan-sim               pass                   22 s
   own-checks             pass                    2 s
   clock-report           pass                  112 s
   eco-sign-off           FAIL (exit 1)        2533 s
   handoff                pass                  194 s
   5 passed, 1 failed

The ECO sign-off step fails on its open frozen check alone, which stands in
``signoff/pending``.

Mutant draws with seeds 2 to 7
------------------------------

The draws of run r27 were on the testbench and RTL before the cases of run
r28 and the fix of run r29. They were run again on the RTL and testbench of
commit e6f6b78 (unchanged since run r29), two at a time with
``signoff run signoff/lze_engine.toml --only mutants --seed N -j 4``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Caught, all
     - Caught, control logic
     - Verdict
   * - 2
     - 29 of 30
     - 19 of 20
     - pass
   * - 3
     - 28 of 30
     - 19 of 20
     - pass
   * - 4
     - 28 of 30
     - 18 of 20 (17 in run r27)
     - pass
   * - 5
     - 29 of 30
     - 19 of 20
     - pass
   * - 6
     - 29 of 30
     - 19 of 20
     - pass
   * - 7
     - 24 of 30
     - 18 of 20
     - fail, below the bar of 85%

Every survivor of these draws (``price_refresh.sv:322``,
``parse_core.sv:224``, ``range_coder.sv:140``, ``dist_slot.sv:12``,
``model_port.sv:73``, ``rep_match.sv:38``, ``price_refresh.sv:323``,
``refresh_fetch.sv:82``, ``price_lane.sv:99``, ``bit_expander.sv:289``,
``bit_expander.sv:218``, ``range_coder.sv:376``, ``cost_add.sv:24``,
``state_slot_pricer.sv:349``, ``price_lane.sv:71``, ``tree_walker.sv:84``,
``clock_gate.sv:8``, ``sram_1r1w_128x64.sv:11`` and ``parse_core.sv:75``)
already has its row among the README's weaknesses. No new test was written
for them in this run.
