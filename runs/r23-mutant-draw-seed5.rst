r23: a fifth mutant draw and its tests
======================================

With the testbench of run r22 (commit 7d23b10), the mutant check was run
alone with a fifth draw, from 09:36 to 09:51 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants --seed 5 -j 5 --out build/signoff/mutants_seed5
   FAIL  mutants      1 of 2 items passed, 852 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)

Six mutants survived over all modules and three in control logic. Seven are
now caught, each by one run:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no run saw it
     - Answer
   * - 3
     - ``cand_in.sv:124``, reads of the window buffer issued in every state
     - a read in flight at the release of a short last window becomes node 0
       of the next window, but in every run the buffer was full at each
       release, so 32 reads were already issued
     - ``first_flag`` offers two streams of 34 positions with their last two
       positions held back until the first window is coded, and the next
       stream 8 or 20 cycles after them
   * - 5
     - ``parse_core.sv:131``, bit 3 of the matched literal price of window
       position 18 stuck at 0
     - every matched price of a one-window stream is 128, with bit 3 clear,
       and no stepped stream had a decision that half a bit at position 18
       changes
     - ``stepped_matched``, a stepped stream of two windows of a small
       alphabet
   * - 11
     - ``lze_logp_pkg.sv:6``, bit 5 of the level 1 price of literal macro 2
       stuck at 0
     - that price is added only for a literal from 0xC0 up against a match
       byte from 0xC0 up, and no trained stream made it 32 or more
     - ``settled_high_pairs``, a settled stream whose lead trains that node
       to probability 2017
   * - 27
     - ``dist_slot.sv:12``, bit 7 of lane 2's distance never taken as the
       top bit
     - a match at a distance of 128 to 255 then costs 32 less, and no case
       turned such a match down by 32 or less
     - ``far_slots``, two streams whose last window finds 32 bytes at a
       distance of slot 14 or 15 and at one of slot 12 or 13
   * - 31
     - ``code_core.sv:151``, the coder taken as idle
     - STATUS.IDLE was read only with the intake or the parser busy, or with
       everything drained
     - the register run reads STATUS with a coded stream's bytes held by
       ``byte_ready``
   * - 92
     - ``price_refresh.sv:361``, rep length 29 loaded from bus 1 except at
       its own write
     - it ends a rebuild with the price of symbol 63 of the high tree, equal
       to its own at the initial tables
     - ``tail_ties`` stream 1, whose lead trains the high tree on lengths 18
       to 25 and whose last window holds a tie that the price breaks
   * - 105
     - ``price_refresh.sv:345``, the footer price of distance 112 loaded at
       every footer write
     - it ends a rebuild with align entry 15 (64 for 80), and no case had a
       decisive match at distance 112
     - ``tail_ties`` stream 0, a tie of distances 124 and 112

The new cases are written by ``model/gen_cases.py`` (``far_slots``) and
``model/gen_ctrl_cases.py`` (the others). Each generator checks that its
streams' bytes change under a model of the mutant, and both rewrite every
other case unchanged. The directed run now ends at 819 us, and its watchdog
moved from 800 us to 900 us.

Two stay and are listed in the README: 15, ``price_lane.sv:99`` (the R0
equality of the candidate 1 lane, which acts only for a candidate of length
1, which the beat format does not allow), and 109 of the control draw,
``bit_expander.sv:289`` (a length choice that starts a walk always sets
``tree_node`` itself, except for a first decision after a reset that is not a
literal). For 109 a k-induction proof of two copies of the expander, with
the first decision after each reset taken as a literal, showed every output
equal; it was run once outside the repository and is not part of any check.

Before and after
----------------

The mutated bench of the draw, built with the new testbench in a scratch
folder, gives these failing runs:

.. code-block:: text

   mutant 150 fails:
   mutant 3 fails: [first_flag]
   mutant 5 fails: [directed]
   mutant 11 fails: [directed]
   mutant 15 fails:
   mutant 27 fails: [directed]
   mutant 31 fails: [regs]
   mutant 92 fails: [directed]
   mutant 105 fails: [directed]
   mutant 109 fails:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r22 testbench)
     - After (commit 035f102)
   * - default
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - seed 5
     - 24 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - seed 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 3
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - seed 4
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The draws of seeds 2 to 4 keep the same survivors as in run r22. The
commands, on commit 035f102:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/fn_r23
   signoff run signoff/lze_engine.toml --only mutants --seed 5 -j 5 --out build/signoff/mutants_seed5_r23
   PASS  mutants      2 of 2 items passed, 662 s
   signoff run signoff/lze_engine.toml --only mutants --seed N -j 4 --out build/signoff/mutants_seedN_r23   (N = 2, 3, 4)

Whole sign-off
--------------

The whole sign-off of the layout of run r12 with the new testbench passes,
with every recorded figure unchanged (``runs/signoff.csv`` is rewritten
identically):

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine
   PASS  coverage     3 of 3 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1744 s
   figures: bench_cycles_per_byte=6.739 ... power_mw=104.91 period_ns=1.111 setup_slack_ns=0.065429 hold_slack_ns=0.00874 ...
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines stay at 99.94% and branches at 99.72%. The twelve RTL runs took 25.8 s
together in this run, with the other checks running beside them, against the
40 s that the bench allows; run alone beside one mutant draw they took
23.7 s (``fn_r23``).
