r13: whole sign-off of the balanced tree
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 19:37 UTC on
23 December on the layout of run r12 (flow of commit 7882377, RTL of the
freeze). The sign-off of ``lze_engine`` took 61 minutes and wrote its rows
of ``runs/signoff.csv``. The testbench now holds the two stream cases that
catch five of the survivors of run r10 (``price_window`` and
``stepped_prices``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 2570 s
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
         note: 50122 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2898 s
         note: survivor 7 (all): rtl/parser.sv:514: 'cur_state >= 4'd7' stuck at 1, ...
         note: survivor 19 (all): rtl/mailbox_engine.sv:78: u_mailbox_engine.snap_streams[31] stuck at 0 ...
         note: survivor 103 (control): rtl/model_port.sv:50: '~coder_ren_q' stuck at 1, ...
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - worst setup slack in sign-off (``clk``, SS)
     - +63.3 ps
     - +65.4 ps
   * - worst hold slack in sign-off (FF)
     - +8.8 ps
     - +8.7 ps
   * - cell area in sign-off
     - 17,915 um2
     - 17,744 um2
   * - static drop, worst rail
     - 1.78%
     - 1.68% (11.8 mV)
   * - power on the workload at TT
     - 104.8 mW
     - 104.9 mW
   * - lines, branches covered
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - mutants caught (all, control)
     - 86.7%, 80.0%
     - 93.3%, 95.0%
   * - ``clk`` skew and insertion delay at SS (``make clock-report``)
     - 44.0 ps, 274.0 ps
     - 29.2 ps, 257.7 ps
   * - SLVT share of routed cells (``make vt-share``)
     - 5.4%
     - 10.0% of 128,309

The project's own checks that ``make signoff`` runs next all passed: every
one of the 24 scan chains shifts on the final netlist and the broken-chain
case fails, no control output is unknown after reset, the SLVT share and the
banned-cell check pass, and the clock report passes at SS and FF. The rise of
the SLVT share from 5.4% was not traced to its cells, and stays well under
the 25% cap.

The three survivors are listed in the README as weaknesses of the
testbench. The DRC deck runs on a sample of 72 windows, not on the whole die.
