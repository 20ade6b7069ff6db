r19: mutants of a second draw and the tests that answer them
============================================================

The sign-off draws its 30 mutants over all modules and 20 in control logic
from the RTL's own text, so the default draw has been answered since run r15.
To see how the testbench fares on other mutants, the mutant check was run
alone with another draw on the frozen RTL (commit 476315a), on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 3 --only mutants --seed 2 --out build/signoff/mutants_seed2

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 812 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Ten mutants survived, six in the draw over all modules and four in control
logic:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no run saw it
   * - 7
     - ``price_refresh.sv:322``, bus 1 write of the match-length load stuck
       at 1
     - cannot change an entry in functional use (below)
   * - 9
     - ``state_slot_pricer.sv:338``, bit 2 of the operation kind inverted in
       the item that loads the state-5 prices
     - rep 0 in state 5 was priced from its isMatch and isRep bits alone, and
       no exact stream had a parse in which that price decided
   * - 14
     - ``state_bits.sv:15``, ``state > 4'd11`` inverted in the short rep's
       state bits
     - every state prices the same in a first window, and no stepped stream
       depended on state 9 against state 11
   * - 17
     - ``rep_match.sv:24``, bit 14 of rep 1 stuck at 1 in the held entry's
       compare
     - matters only where the R0 lane alone offers rep 1, and the match
       finder nearly always repeats that distance as a candidate
   * - 19
     - ``byte_cache.sv:106``, the flush condition stuck at 1 for
       ``run_left``
     - no case flushed more than two bytes, and the random stalls never
       filled the byte FIFO
   * - 28
     - ``sram_1r1w_64x64.sv:11``, read address bit 0 of the second slot macro
       of lane 3 inverted
     - both slots of a pair cost the same in the initial tables, and no
       stepped stream decided on the pair
   * - 90
     - ``parse_core.sv:224``, the reset term of ``track_valid`` stuck at 1
     - changes no output (below)
   * - 103
     - ``parse_core.sv:123``, the clock-gate enable of position 19's literal
       prices stuck at 1
     - literal prices are equal in a first window, and the stepped streams
       did not flip a decision on position 19
   * - 104
     - ``range_coder.sv:389``, the window-end flag of the queue head stuck at
       1
     - the extra rebuilds end before the next window is relaxed in stepped
       streams, and the settled streams sit at a fixed point
   * - 105
     - ``range_coder.sv:267``, the shift of ``queue_model`` stuck on
     - the probability queue held four entries only when the coder stalls on
       a full byte cache next to a far match, which no run reached

The answer is new stream cases, each made by the case generators from a
fixed seed, picked because its bytes change under the fault and checked
against the unaltered reference model, and three changes of the testbench.
No RTL and no draw was changed.

.. list-table::
   :header-rows: 1

   * - Case or change
     - Run
     - Catches
   * - ``price_window``, a third stream
     - directed
     - 9
   * - ``stepped_prices``, two more stepped streams
     - directed
     - 14, 28
   * - ``sparse_candidates``, fourteen streams with candidates left out
     - directed
     - 17, and a miss of every other lane's reps but one (below)
   * - ``cache_runs``, flushes of three bytes and more
     - directed
     - 19
   * - ``stepped_gather``
     - directed
     - 103
   * - ``refresh_overlap``, window 1 offered 100 cycles after window 0's
       first byte beat and matched byte for byte
     - directed
     - 104
   * - ``far_paced``, offered with one byte beat in 128 cycles
     - random (both seeds)
     - 105, 19

Each catch was seen on the mutated bench with ``+signoff_mutant=N``, and the
same draw was then run again on the new testbench (commit 1c7d806):

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 6 --only mutants --seed 2 --out build/signoff/mutants_seed2_after
   PASS  mutants      2 of 2 items passed, 479 s
           note: survivor 7 (all): rtl/price_refresh.sv:322: ...
           note: survivor 90 (control): rtl/parse_core.sv:224: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - seed 2, all modules
     - 24 of 30 (80%)
     - 29 of 30 (96.7%)
   * - seed 2, control logic
     - 16 of 20 (80%)
     - 19 of 20 (95%)
   * - default draw, all modules
     - 28 of 30 (run r15)
     - 28 of 30 (``build/signoff/fn_after``)
   * - default draw, control logic
     - 20 of 20 (run r15)
     - 20 of 20
   * - lines and branches
     - 99.9%, 99.7% (run r15)
     - 99.94%, 99.72%
   * - CPU seconds of the twelve runs, as the sign-off measured them
     - 21.5 (directed 10.0)
     - 25.3 (directed 12.0)

Two survivors stay, and are listed as weaknesses in the README. Mutant 7 can
only load a wrong entry while the clock gate of the length tables is open
with no write on bus 1. The gate opens only for a write, and from the node
table of the RTL package every match-length node writes on both buses except
the high-tree node of length 64 (node 627), whose bus 1 names entry 0, which
is even. Only ``scan_en`` holding the gate open would let the mutant load,
and it is 0 in functional use. Mutant 90 changes only the enable of the
tracked R0 and R1 slot prices in the first cycle of an engine reset, and
every window reloads both registers before a lane reads them. A simulation
of 37 engine resets across the beat reads of a window, on a copy of the RTL
with the mutation made by hand, gave identical port traces over all 83,998
cycles. That copy, the node listing and the search below were scratch work
outside the repository and are not part of any check.

The search for ``sparse_candidates`` also broke each lane's rep compare in
turn on a scratch copy of the RTL. A miss of rep 2 or 3 by the R0 lane at a
node entered by a literal or a short rep was not caught, since no stream
among 14,000 drawn one-window streams with candidates left out changed its
bytes under it. That is listed in the README too.

The ``refresh_overlap`` case rests on the RTL's present timing: window 1 is
relaxed about 210 cycles before window 0 finishes coding. A parser slower
than the coder would fail the case on a correct design, which the case list
and the README say.
