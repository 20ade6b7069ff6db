r05: first whole sign-off run
=============================

``signoff run signoff/lze_engine.toml -j 4 --record`` was started at 08:04 UTC
on the routed database of run r03 (commit 1031d1e layout, before the supply
grid gained M7 straps). After 55 minutes the DRC check had finished 23 of its
72 windows, so the run could not end within the session and gave no verdict
and no ``runs/signoff.csv``. These checks had finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, equiv, lvs, coverage
     - pass
   * - electrical, parasitics, slack (36 items, every mode and corner), corners
     - pass
   * - power, macros
     - pass
   * - structure
     - fail: ``reg_wdata[31:1]`` unread, not listed
   * - crossings
     - fail: the ``static`` entry for ``scan_in*`` matches nothing, since
       the constraints time the scan inputs as synchronous
   * - ir (log read, check not ended)
     - 9.10% worst drop on VDD (63.7 mV of 0.7 V), against 2.5%

The two configuration faults are mended: ``reg_wdata[31:1]`` is listed under
``[[allow]]`` with its reason, and the ``scan_in*`` crossing entry is removed.
Neither was run again. The drop stands in ``signoff/pending``. Its cause is
the sparse M5 and M6 straps between the rails and the M8/M9 mesh. The DRC
markers of r03 at the M5 to M8 vias were cleared in a separate build by M7
straps (``--only drc,grid,routing`` passed there), which also add a supply
path, but the drop has not been measured on that grid.

Not finished in this run: drc, ir, gatesim, rtl, mutants, clocks, constrained,
exceptions, sdc, routing, goals and record.
