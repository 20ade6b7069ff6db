r35: slew repaired after hold repair, whole sign-off of both levels
===================================================================

Cause
-----

Run r34's frozen database failed the sign-off's electrical check on one pin:
hold buffer ``hold35064`` (HB1xp67) drove four write-data pins of
``u_slot0``'s macro, 20.9 fF in all, with a slew of 0.381 ns at SS against
the limit of 0.32 ns. Hold repair on the global routes had added it after
the stage's last ``repair_design``, so nothing repaired its slew, and the
flow's own final report listed it too.

Change
------

``flow/global_route.tcl`` runs ``repair_design`` once more after hold
repair (commit f9b89c6). The layout was built again from the global route
on, in a build folder that took synthesis to the clock tree from run r34
(the same inputs), and ``make eco`` applied the late kit to it. The grt and
final violator reports are empty, the instance counts are unchanged
(117,148 cells) and the flow's extracted slacks equal run r34's.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 8,236 s in all:

.. code-block:: text

   sign-off               pass                 4309 s
   scan-sim               FAIL (exit 2)           7 s
   floorplan-check        pass                    7 s
   own-checks             pass                    3 s
   clock-report           pass                  207 s
   eco-sign-off           pass                 3393 s
   eco-checks             FAIL (exit 2)         181 s
   handoff                pass                  131 s

Both levels gave ``SIGNOFF OPEN``, with the power goal of release 1.1 the
only open item (105.77 mW frozen, 107.19 mW after the ECO, against 75):

.. code-block:: text

   lze_engine:     PASS  electrical   13 of 13 items passed, 2015 s
   lze_engine:     PASS  slack        36 of 36 items passed, 2021 s
   lze_engine:     OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN lze_engine (not signed off): 27 passed; open: goals
   lze_engine_eco: PASS  frozen       8 of 8 items passed, 531 s
   lze_engine_eco: PASS  slack        36 of 36 items passed, 1105 s
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: goals

The scan-sim step failed because the build folder lacked the scan stage's
chain report, which that stage writes and which had not been copied with
its database. With the report copied from run r34's identical stage,
``make scan-sim test-scan-sim`` on the final netlist passed (24 chains, 0
failures, and its broken-chain case failed as expected). The eco-checks step
failed on the ECO's clock report:

.. code-block:: text

   SS     clk       17821     24       255.9       286.6   30.7      197.1      -99.1
   FAIL clock clk: skew 30.7 ps at SS, over 30 ps

The frozen database's own clock report passed with 28.2 ps on ``clk`` at SS.
The ECO legalizes with every standard cell free, and its 38,470 new cells
moved the tree buffers with them. Run r36 holds the tree in place. The
ECO's other figures of this run are superseded by run r36.

.. list-table::
   :header-rows: 1

   * - Figure (frozen database)
     - r31
     - r35
   * - worst setup, sign-off (ps)
     - +74.8
     - +67.4
   * - worst hold at FF, sign-off (ps)
     - +8.3
     - +7.4
   * - ``clk`` setup at SS, flow's extracted timing (ps)
     - +66.2
     - +59.4
   * - cell area, sign-off (um2)
     - 16,840
     - 16,988
   * - power at TT (mW)
     - 105.92
     - 105.77
   * - IR drop, VDD and VSS
     - 1.52%, 2.09%
     - 1.53%, 2.06%
   * - SLVT share
     - 17.6%
     - 17.6%
   * - ``clk`` skew and insertion delay at SS (ps)
     - 26.9, 280.2
     - 28.2, 279.6
   * - placed utilization
     - 59.8%
     - 60.1%
   * - banned instances
     - 32,711
     - 32,956

The equivalence check of the netlist of global placement and the early
sign-off of its DEF, which CI runs, passed on this build (eqcheck 81 s,
``SIGNOFF PARTIAL`` with 5 checks passed).
