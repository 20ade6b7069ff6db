Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is the worst on ``clk`` at SS. Area is the standard-cell
area of the synthesized netlist. A dash means that the run did not reach the
stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - working tree at 04:09 UTC
     - synthesis
     - -165 (ideal, before repair)
     - -78,916
     - 
     - 
     - 
     - 25,596
     - ``r01-first-synthesis.rst``
   * - r02
     - a8bd4c0
     - detailed placement
     - +0.9 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 13,496
     - ``r02-first-placement.rst``
   * - r03
     - 1031d1e
     - final database and GDS
     - +22.5 (extracted)
     - 0
     - +8.0 at FF
     - none over real capacity
     - 0 router violations; drc fails, 81 markers at the supply vias
     - 13,496
     - ``r03-first-route.rst``
   * - r04
     - 7f9d2bf
     - ECO trial on the placed and routed databases
     - -151.1 (placed, after the ECO), +31.5 before
     - -64,455
     - 
     - 
     - 
     - 15,802 to 18,910 (placed cells)
     - ``r04-eco-trial.rst``
   * - r05
     - 1031d1e layout
     - whole sign-off, not ended
     - slack check passes
     - 0
     - passes
     - 
     - not ended
     - 13,496
     - ``r05-first-signoff.rst``
