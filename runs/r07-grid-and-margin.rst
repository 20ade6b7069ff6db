r07: supply grid for the macros, 40 ps setup margin
===================================================

The first whole sign-off run (r05) gave 9.1% static drop on VDD, and the grid
with M7 straps of commit 2ecb5cf still gave 5.63% when measured with
``signoff run --only ir,power`` on the layout of r03 rebuilt with that grid. The voltage map showed
the drop at the macros, not in the logic.

.. list-table::
   :header-rows: 1

   * - Worst drop on VDD
     - r05 grid (M5 to M8 via stacks)
     - M7 straps at 21.6 um
   * - at a macro supply pin
     - 63.7 mV (``u_slot1``)
     - 39.4 mV (``u_slot0``)
   * - in the logic, beside a macro
     - 36 mV
     - 21 mV
   * - in the logic, mid-core
     - 3 to 5 mV
     - 2 to 4 mV

The power analysis gives each register file 4.8 mW from its Liberty internal
power and adds the 2.0 or 1.2 mW of the specification, about 6.2 to 7.0 mW, or
10 mA, at each macro. The macro grid took that current through four M5 straps
to the three core M6 straps that cross the macro, and along those to an M7
strap up to 10 um away. The M6 segments (0.288 um wide, 1.3 ohm per um) carried
most of the drop.

The grid was changed in two ways. Each macro gets its own M6 straps at
4.32 um and M7 straps at 4.32 um, joined to the M5 straps below and to the M8
mesh above. The core M7, M8 and M9 straps go from 21.6 to 10.8 um pitch, so
that an M9 strap, which carries the block's supply pins, lies within 5.4 um of
every point. The flow also keeps the 40 ps setup margin that review finding
R10 asks for (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - static drop VDD / VSS (``--only ir,power``)
     - not measured
     - 1.78% / 1.71%
   * - total power at TT on the workload
     - 
     - 104.8 mW
   * - ``clk`` setup at SS, extracted
     - +18.4 ps
     - +53.5 ps
   * - ``pt_clk`` setup at SS, extracted
     - +198.5 ps
     - +196.2 ps
   * - hold at FF, extracted
     - +7.4 ps
     - +8.1 ps
   * - global-route overflow
     - 
     - 2 tracks on 2 gcell edges, none over capacity
   * - router violations
     - 0
     - 0
   * - SLVT share, placed / routed
     - 
     - 13.2% / 3.7%

The worst VDD point is now a macro clock buffer between ``u_lit1`` and
``u_lit2`` (12.5 mV), and no macro pin is below 0.6875 V. The layout was built
with 8 threads for synthesis and layout, which ``tools/flow.mk`` now fixes, and
``make final`` on commit 0213fd9 gives the same timing reports. The SLVT
share falls after placement because the repair after the clock tree sizes
every cell for slack and area, and turns about 20,000 cells to LVT where the
slack allows.

The clock report (``make clock-report``) on this layout fails on one item:
``clk`` has 43.4 ps of skew at SS against the 30 ps of ``CTS_MAX_SKEW``. The
tree builder reported 23.3 ps of skew for the tree and predicted that routing
may add 20.5 ps, which it did.
