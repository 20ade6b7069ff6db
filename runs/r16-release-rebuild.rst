r16: release run from an empty build folder on a new machine
=============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from an empty
``build/`` on a replaced machine of the same kind, on the flow of commit
8cbca38 (antenna step added to the route stages) with the hand-off scripts
of 463f869 (shift-mode models), from 23:16 on 23 December to 00:36 UTC on
24 December. The first attempt was stopped during the clock tree stage to
add the antenna step, and the run was started again from the beginning.

Flow stages on 8 threads took 22 s (synthesis) to 48 s (GDS merge), about
2.5 minutes in all. The final report gives the same timing as run r12:
``clk`` +60.7 ps of setup at SS and +8.4 ps of hold at FF. Both antenna
reports end with ``antenna violations: 0 (no layer of the technology has an
antenna rule, so no net is judged)``.

.. code-block:: text

   sign-off               pass                 2149 s
   scan-sim               pass                   18 s
   own-checks             pass                    1 s
   clock-report           pass                  119 s
   eco-sign-off           FAIL (exit 1)        2300 s
   handoff                pass                   91 s
   5 passed, 1 failed

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 771 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1702 s
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every figure that the sign-off writes equals that of runs r13 and r14
(setup +65.4 ps, hold +8.7 ps, power 104.91 mW, cell area 17,744 um2; ECO
+61.8 ps, +8.9 ps, 105.19 mW), so ``--record`` left ``runs/signoff.csv``
unchanged. The clock report gives the same skew and insertion delay as run
r12 (29.2 ps and 257.7 ps on ``clk`` at SS). The same two mutants survive.
The frozen check of the ECO configuration, tried again with the installed
command (1.6d), stops as before with 'frozen.start is the final layout
itself', so its ``tool:`` row stays in ``signoff/pending``.

The hand-off step wrote six models for each database, the functional and
the shift-mode ones at SS, TT and FF, and its check passed on both sets with
1,385 ports.
