r11: whole sign-off of the late kit ECO
=======================================

``make eco`` (commit 3fffc3e) applied the late kit to the frozen routed
database of run r10. No instance is banned, and with the late layer RC and
extraction rules no endpoint fails, so the stage changed nothing and its DEF
equals the frozen DEF byte for byte. ``signoff run
signoff/lze_engine_eco.toml -j 8 --record`` then ran whole from 16:08 to
17:12 UTC on 23 December.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 45 s
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        36 of 36 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 2748 s
   SIGNOFF OPEN lze_engine_eco (not signed off): 28 passed; open: frozen

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, platform rules
     - r11, late rules
   * - worst setup slack
     - +63.3 ps
     - +58.3 ps
   * - worst hold slack
     - +8.8 ps
     - +8.8 ps
   * - power on the workload at TT
     - 104.8 mW
     - 105.1 mW

The late wire capacitance costs 5 ps of the 40 ps margin. The frozen check
needs a start that differs from the final layout, so it cannot judge an ECO
that changes nothing. It stands in ``signoff/pending`` with a ``tool:``
reason, and ``make eco`` compares the two DEFs byte by byte in its place.
