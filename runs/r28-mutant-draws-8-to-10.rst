r28: three more mutant draws and the cases that answer them
===========================================================

With the testbench and RTL of commit 8dfb671, the mutant check was run alone
with three new draws, side by side with four jobs each, from 23:01 to 23:19
UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants --seed N -j 4 --out .../draws/mut_sN
   seed 8:   FAIL  mutants  1 of 2 items passed, 1107 s
             fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   seed 9:   PASS  mutants  2 of 2 items passed, 826 s
   seed 10:  FAIL  mutants  1 of 2 items passed, 1070 s
             fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

Of control logic the draws caught 15, 15 and 16 of 20. Thirty-three mutants
survived in all. Each was applied to a scratch copy of the RTL, checked
against the sign-off's mutated netlist, and run through the twelve runs,
where every one survived again.

Answers
-------

Fifteen are now caught by seven new cases, which are described in
``tests/cases/README.rst``:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Mutants caught
   * - ``footer_entry_ties`` (register run)
     - ``price_refresh.sv:316`` (seeds 8, 9 and 10, special entries 17, 42
       and 74 loaded by other writes), ``price_refresh.sv:340`` (seed 8,
       entry 29) and ``price_refresh.sv:345`` (seed 10, entry 126), all in
       control logic
   * - ``align_entry_ties`` (register run)
     - ``price_refresh.sv:319`` (seed 10, align entry 7, control), at the
       RTL's present timing only
   * - ``rebuild_short_reps`` (``reset_all``)
     - ``state_slot_pricer.sv:338`` (seed 8, the state 5 short rep entry,
       control)
   * - ``tree_lane_6`` (``reset_all``)
     - ``refresh_fetch.sv:75`` (seed 10)
   * - ``split_copies`` (``first_flag``)
     - ``parser.sv:508`` (seed 8, the flag of node 15), ``dist_slot.sv:12``
       (seed 8, lane 3 at distances 4 to 31), ``state_bits.sv:23`` (seed 8),
       ``state_bits.sv:19`` (seed 9) and ``rep_match.sv:34`` (seed 9)
   * - ``shared_reads`` (pass-through run)
     - ``model_port.sv:50`` (seed 9, literal port 2, control)
   * - ``stepped_odd_index`` (register reset run)
     - ``lze_logp_pkg.sv:6`` (seed 8, an odd table index in the literal
       pricer)

Of the rest, eleven change no output in any of the twelve runs, by monitors
in scratch copies of the RTL, lock-step comparison with an unmutated engine,
or, for ``state_slot_pricer.sv:262``, a k-induction proof run once outside
the repository. Two need distances of 65,536 or more. Four are not caught
and were not shown to be harmless: ``refresh_fetch.sv:50`` (seed 9),
``price_refresh.sv:355`` (seed 10), ``lit_pricer.sv:391`` (seed 10) and
``lze_logp_pkg.sv:142`` (seed 10). ``range_coder.sv:363`` (seed 9) moved only
timing in the twelve runs. Each has a row in the README with its evidence.

The new cases add about 1.3 s of CPU to the twelve runs. The register run
ends at 241 us instead of 226 us, of its 270 us watchdog, and ``reset_all``
at 252 us instead of 227 us, of its 400 us.

A fault of the RTL
------------------

The probe of ``range_coder.sv:363`` found that a one-window stream that
follows a longer one can differ from the model when the byte output is
paced. ``price_refresh`` queues a rebuild that is asked for while one runs,
but it raised ``refresh_done`` at the end of every pass, so the coder took
the first pass's end as the end of all rebuilds. The next stream's model init
then overlapped the queued rebuild, init ended on that rebuild's done, and
the first window was priced from tables partly built from the previous
stream's models. The interface requires a stream of one window to equal the
reference model byte for byte. Run r29 records the fix.

Frozen check
------------

The ECO's frozen check was tried a sixth time with the installed command
(1.6d), on the ECO database of run r26, at 23:00 UTC:

.. code-block:: text

   signoff run signoff/lze_engine_eco.toml --only frozen -j 4 --out build/signoff/eco_frozen_retry6
   OPEN  frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself [open: tool: ...]

It stops as before.

Draws on the new testbench
--------------------------

The three draws were run again on the testbench of commit 965e78d, which
holds these cases and the ``init_race`` case, with the RTL fix of run r29,
from 01:22 to 01:36 UTC on 25 December. The fix leaves every line number of
the RTL as it was, and each draw took the same mutants as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (commit 8dfb671)
     - After (commit 965e78d)
   * - seed 8
     - 23 of 30, 15 of 20 (fail)
     - 27 of 30, 18 of 20 (pass)
   * - seed 9
     - 26 of 30, 15 of 20 (pass)
     - 28 of 30, 17 of 20 (pass)
   * - seed 10
     - 22 of 30, 16 of 20 (fail)
     - 23 of 30, 19 of 20 (fail)

Every mutant that the new cases were written for is caught, and every
survivor has its row in the README. The draw with seed 10 stays below the bar
of 26 of 30 that the sign-off applies to its own draw: of its seven
survivors, four change no output or need distances beyond a bench run, and
three (``lit_pricer.sv:391``, ``price_refresh.sv:355`` and
``lze_logp_pkg.sv:142``) change only prices, at times or by amounts that
no case has been found to depend on.
