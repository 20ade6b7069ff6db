r26: second release run from an empty build folder on a new machine
====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit db991e2
from an empty ``build/`` on a replaced machine of the same kind, from 18:11 to
20:12 UTC on 24 December. The flow stages were built first with ``make
build/lze_engine/results/final.gds`` while the clean-clone CI of the same
commit ran beside them, and ``make signoff`` then reused them. The CI passed
its eight steps (signoff-function 899 s, early 167 s).

The flow's final report gives the same timing as runs r12 and r16: ``clk``
+60.7 ps of setup at SS and +8.4 ps of hold at FF.

.. code-block:: text

   sign-off               pass                 2547 s
   scan-sim               pass                   23 s
   own-checks             pass                    2 s
   clock-report           pass                  109 s
   eco-sign-off           FAIL (exit 1)        2479 s
   handoff                pass                   87 s
   5 passed, 1 failed

.. code-block:: text

   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 37 s
           error run: frozen.start is the final layout itself
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every figure that the sign-off writes equals that of runs r13, r14, r16 and
r25 (setup +65.4 ps, hold +8.7 ps, power 104.91 mW, cell area 17,744 um2,
utilization 59.2% placed in the clock report; ECO +61.8 ps, +8.9 ps,
105.19 mW), so ``--record`` left ``runs/signoff.csv`` unchanged. The
``rtl_simulation_s`` figure was 34.2 s, with three bench builds and their
runs sharing the machine.

The ECO's frozen check was tried with the installed command (1.6d) a fifth
time, alone (``--only frozen``, 18:35 UTC) and in the ECO sign-off above.
It stops as before with 'frozen.start is the final layout itself', and the
ECO DEF again equals the frozen DEF byte for byte, so the ``tool:`` row
stays in ``signoff/pending``.
