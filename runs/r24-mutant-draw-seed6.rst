r24: a sixth mutant draw, its tests and the whole sign-off again
================================================================

With the testbench of run r23 (commit 0e9fa06), the mutant check was run
alone with a sixth draw, from 12:17 to 12:28 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants --seed 6 -j 6 --out build/signoff/mutants_seed6
   FAIL  mutants      1 of 2 items passed, 663 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Five mutants survived over all modules and two in control logic. Four are
now caught:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no run saw it
     - Answer
   * - 4
     - ``parser.sv:430``, bit 0 of the held rep 3 pointer set where no arc of
       the window reaches the node
     - an even rep 3 pointer becomes the next node's, which goes wrong only
       when a later rep arc of 3 or more looks rep 3 up through it, and no
       stream held such a pointer across two arcs
     - ``stepped_held_pointer``, a stepped stream of two windows, in the
       register run
   * - 16
     - ``refresh_fetch.sv:86``, the state 11 lane of the slot fetch's macro 0
       word read from store entry 1 on even beats
     - one-window streams price from the initial models, where the swapped
       probabilities are equal, and no stepped stream depended on them
     - ``stepped_lanes``, a stepped stream whose bytes change when state 11
       is priced from state 7, in the directed run
   * - 24
     - ``state_bits.sv:23``, bit 4 of the rep 2 price of state 1 stuck at 0
       in the candidate lanes
     - that price is read only at a node entered by a literal in state 1,
       and no case had a decision that 16 less changes
     - ``rep2_state1``, one window with an exact tie at position 11, in the
       register run
   * - 30
     - ``code_core.sv:151``, the coder's own busy term dropped from IDLE
     - that term decides IDLE only between the last decision's handover and
       the first byte at the output, about 26 cycles for one position, and
       no STATUS read returned a snapshot from that interval
     - the register run reads STATUS back to back while a lone literal is
       coded, in seven offers stepped by 8 cycles across the snapshot period

Three stay and are listed in the README: 2 (``bit_expander.sv:218``, a short
rep always has length 1, so its POSITIONS count is unchanged), 97 of the
control draw (``range_coder.sv:376``, ``low_q`` is 0 at the last flush step
either way; a k-induction proof on the coder, run once outside the
repository, shows it) and 92 of the control draw (``lit_pricer.sv:278``,
reachable in stalls of literal macro 5, but no stream found in the time
spent changes its bytes).

The directed run now ends at 831 us of its 900 us watchdog, and the register
run at about 83 us of 160 us.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r23 testbench)
     - After (commit 01932a3)
   * - default
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - seed 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 3
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - seed 4
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - seed 5
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 6
     - 25 of 30, 18 of 20
     - 29 of 30, 18 of 20

The draws were run side by side, three jobs each, on commit 01932a3:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants --seed N -j 3 --out build/signoff/mutants_seedN_r24   (N = 2 to 6)

Every draw of seeds 2 to 5 keeps the survivors of run r23.

Whole sign-off
--------------

The whole sign-off of the layout of run r12 with the new testbench passes,
with every recorded figure unchanged (``runs/signoff.csv`` is rewritten
identically):

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine
   PASS  mutants      2 of 2 items passed, 1391 s
   figures: bench_cycles_per_byte=6.739 ... power_mw=104.91 period_ns=1.111 setup_slack_ns=0.065429 hold_slack_ns=0.00874 ...
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines stay at 99.94% and branches at 99.72%, and the twelve RTL runs took
16.7 s together.
