r08: whole sign-off of the r07 layout
=====================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from 13:18 to 14:35 UTC
on 23 December on the layout of run r07 (commit 99925b7). It was the first
whole run to end: 26 checks passed, ``ir`` and ``electrical`` failed, and the
DRC deck ran on 72 of the die's 360 windows in about 40 minutes.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1190 s
         fail slew/func/SS: 12 pins over; worst u_parse_core.u_parser.u_gate.u_icg/SE 0.44 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 2267 s
         fail pending/*: nothing fails under the pending row lze_engine:ir: remove the row
   PASS  drc          3 of 3 items passed, 3010 s
         note: 50654 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3569 s
   SIGNOFF FAIL lze_engine (not signed off): 26 passed; failed: ir, electrical

The drop itself passed (1.78%), and only the stale pending row failed, which
was removed. The slew fault lies on one branch of the ``scan_en`` tree: an
INVx1 that the repair after global placement put in front of 12 scan enables
between the parser and the coder. The functional constraints hold ``scan_en``
at 0 by case analysis, so the timer propagates no slew on that net and the
repair steps never saw it, while the sign-off check judges slew on every
net. The repair on the global routes now lifts that case analysis for
``repair_design`` and sets it again before timing repair. On the layout
rebuilt with that change the electrical check passes (13 of 13, with
``--only electrical``), at +55.0 ps on ``clk`` and +8.2 ps of hold at FF.

The project's own checks that ``make signoff`` runs afterwards passed, except
the clock report: every one of the 24 chains shifts on the final netlist, no
control output is unknown after reset, SLVT is 3.7% of the cells, no banned
cell is left, and ``clk`` has 43.4 ps of skew at SS against 30 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed and routed, without fill
     - 129,585
   * - utilization at the end
     - 63.3%
   * - wire length
     - 897,686 um, no router violation
   * - power on the workload at TT
     - 104.8 mW, of which 82.2 mW in the macros
   * - static drop, VDD
     - 1.78% (12.5 mV)
   * - lines and branches covered
     - 99.9% and 99.7%
   * - mutants killed, all and control
     - 86.7% and 80.0%
