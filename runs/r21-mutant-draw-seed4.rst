r21: a fourth mutant draw, its tests and the whole sign-off again
==================================================================

With the tests of run r20 in place (commit e9aaa64), the mutant check was run
alone with a fourth draw, from 06:12 to 06:25 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 12 --only mutants --seed 4 --out build/signoff/mutants_seed4
   FAIL  mutants      1 of 2 items passed, 498 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Eight mutants survived over all modules and three in control logic. Five are
now caught:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no run saw it
     - Answer
   * - 15
     - ``pt_stage.sv:17``, the west stage's valid resets to 1
     - the pass-through checks were skipped for 6 to 9 cycles after each
       reset release
     - every run checks in every ``pt_clk`` cycle from the sixth that a
       valid output follows a beat offered two edges earlier
   * - 23
     - ``lze_engine.sv:509``, IDLE taken from the coder alone
     - the only read that needs IDLE clear came while the coder was busy
     - the register run reads STATUS with a stream open and nothing coded
   * - 5
     - ``range_coder.sv:200``, bit 43 of a patched probability read forced
       to 1
     - the patch met a probability of 1024 or more in every run
     - ``byte_runs``, runs of ``a`` or ``b`` ended by ``x``, ``y`` or ``z``,
       offered alone to an idle engine in the register run
   * - 8
     - ``price_lane.sv:60``, bit 1 of the window end inverted in the R0
       lane's room
     - the R0 arcs it drops were off the best path or offered by a candidate
       too
     - ``lane_room``, two one-window streams with candidates left out
   * - 4
     - ``parser.sv:391``, bit 4 of the held rep 3 pointer inverted
     - no stream held a rep entry across a relaxation with a nonzero rep 3
       from the window before and a later copy at that distance
     - ``stepped_held``, a stepped stream of two windows

Six stay and are listed in the README: 10 (needs a candidate of length 1,
which the beat format does not allow), 21 and 29 (need distances of 32,768
and 262,144 or trained slot trees, beyond the bench's time budget), 91 (the
slot writes after an early end of a rebuild go to slots 32 to 63, used only
by distances of 65,536 or more), 92 (the wrong rep length 31 price stands
for about 75 cycles of each rebuild, and no stream tried relaxes a decisive
node in that gap) and 109 of the control draw (``refresh_fetch.sv:82``). The
last is a real gap: the stale macro 0 word reaches the rebuild when the
coder holds the macro (128 of 271 such tree beats differed in the workload
run), but only settled streams are matched byte for byte while rebuilds
overlap coding, and their leads never train the length, footer and align
models. The counts above come from monitors bound into scratch copies of the
testbench outside the repository, which are not part of any check.

The four draws were then run again on commit 2b4a64b, each with its own
output folder, during the whole sign-off below:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After (2b4a64b)
   * - default, all modules and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (whole sign-off)
   * - seed 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 3
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - seed 4
     - 22 of 30 (73.3%), 17 of 20
     - 27 of 30 (90%), 17 of 20

The directed run ends at 736 us of its 800 us watchdog and the register run
at 62 us. The whole sign-off of the r16 layout on commit 2b4a64b ran from
06:47 UTC:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine

It ended at 07:21 UTC (2,068 s) with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1606 s
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines and branches stay at 99.94% and 99.72%, and every figure was written
again unchanged, so ``runs/signoff.csv`` did not change. The whole ECO
configuration and ``make signoff`` were not run again, since neither the
layout nor the flow changed.
