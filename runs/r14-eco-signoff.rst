r14: late kit ECO and its whole sign-off on the r12 layout
==========================================================

The ``eco-sign-off`` step of the ``make signoff`` run of r13 applied the late
kit to the frozen routed database of run r12 with ``make eco`` and then ran
``signoff run signoff/lze_engine_eco.toml -j 8 --record`` whole, from 20:44 to
21:34 UTC on 23 December. The ``handoff`` step after it wrote the views of
both databases and passed its check.

The ECO stage found no banned instance and, with the late layer RC, no
failing endpoint (``clk`` +52.7 ps of setup at SS and +8.6 ps of hold at FF
in its own report), so it changed nothing, and ``make eco`` confirmed that
its DEF equals the frozen DEF byte for byte.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 26 s
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        36 of 36 items passed, 777 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 2217 s
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13, platform rules
     - r14, late rules
   * - worst setup slack
     - +65.4 ps
     - +61.8 ps
   * - worst hold slack
     - +8.7 ps
     - +8.9 ps
   * - static drop, worse rail
     - 1.68%
     - 1.69% (11.8 mV)
   * - power on the workload at TT
     - 104.9 mW
     - 105.2 mW

The late wire capacitance costs 3.6 ps of the 40 ps margin in sign-off. The
frozen check was tried again with the installed command (1.6d) before this
run and stopped the same way, so it stays in ``signoff/pending`` with its
``tool:`` reason and the byte comparison of ``make eco`` in its place.
``make signoff`` therefore ends with this one step failed
(``build/lze_engine/signoff_summary.txt``).
