r25: a seventh mutant draw, its tests and the whole sign-off again
==================================================================

With the testbench of run r24 (commit a19abbe), the mutant check was run
alone with a seventh draw, from 15:10 to 15:25 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants --seed 7 -j 5 --out build/signoff/mut7
   FAIL  mutants      1 of 2 items passed, 914 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)

Eleven mutants survived over all modules and three in control logic. Six are
now caught, and the survivor of the draw with seed 6 that run r24 left open
(``lit_pricer.sv:278``) is caught too:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no run saw it
     - Answer
   * - 2
     - ``price_refresh.sv:358``, match length entry 17 (length 19) never
       loaded
     - the entry keeps its starting value, and no stream matched byte for
       byte coded a match of 19
     - ``entry_ties``, two one-window streams whose exact tie moves when
       match length 19 is priced one above or one below its value, in the
       register run
   * - 6
     - ``parser.sv:336``, bit 3 of the rep length 11 price inverted in the
       R0 lane
     - no case had a decision that this bit changes
     - ``stepped_rep_prices``, stream 0, in the register run
   * - 17
     - ``state_bits.sv:23``, bit 5 of the price of rep 3 in state 5
       inverted
     - no case had a decision that this bit changes
     - ``stepped_rep_prices``, stream 1, in the register run
   * - 19
     - ``reg_port.sv:117``, STATUS.IDLE without its register reset
     - no read fell between the end of a register reset and the first
       mailbox transfer after it
     - the register reset run holds a read of STATUS, STREAMS, POSITIONS
       and BYTES across the end of a register reset and requires the
       cleared value
   * - 24
     - ``dist_slot.sv:12``, bit 15 of the distance lost in lane 3
       (candidate 1)
     - no stream offered a distance of 32,768 or more
     - ``far_lead``, a settled stream of 32,864 positions whose last window
       offers candidate 1 at distance 32,831, at the end of the
       ``reset_all`` run; the bench now takes cases of up to 65,536 beats
   * - 101 (control)
     - ``price_refresh.sv:316``, the load of special entry 35 inverted
     - the entry ends each rebuild at the price of distance 111, and no
       stream depended on it
     - ``entry_ties``, two streams whose tie between distances 35 and 43
       moves with that entry, in the register run
   * - 92 of the draw with seed 6
     - ``lit_pricer.sv:278``, the request address of literal macro 5 loaded
       in every cycle
     - no stalled macro 5 read met a trained row whose prices decide a
       parse
     - ``settled_stalls``, six settled streams whose last windows change
       when a level 4 or 5 bit of context 0 is priced from the other of
       words 5 and 11, in the register run

Eight stay and are listed in the README with their evidence: 5
(``cost_add.sv:24``, a node cost never reaches bit 16), 12
(``price_lane.sv:71``, the length bounds are the same either way), 9
(``state_slot_pricer.sv:349``, the rebuild ends one cycle early with the
same tables), 21 (``tree_walker.sv:84``, rep length writes up to six cycles
later, in an order that the specification leaves free), 29 and 30 (a clock
inverted at a clock gate and at a macro's write clock), 98
(``parse_core.sv:75``) and 110 (``rep_match.sv:38``, which needs a candidate
of length 1). The evidence for 29, 30 and 98 comes from a copy of the bench,
outside the repository, that ran an unmutated engine beside the mutated one
and compared every port in every cycle of the twelve runs (1,270,856
``clk``, 141,319 ``reg_clk`` and 1,413,199 ``pt_clk`` cycles); as a check of
the comparison, mutant 19 showed there as a difference of ``reg_rdata``. The
evidence for 5, 12 and 21 comes from monitors in scratch copies of the RTL
and bench.

A check of the exact cycle of the first byte after an idle rebuild (565
cycles for a lone literal) catches mutant 9, but the specification states
no such latency, so it would test the RTL's present timing and not the
specification; it was not added.

The same fault as ``lit_pricer.sv:278``, applied to literal macros 0 to 4 in
a scratch copy of the RTL, is caught by the directed and register runs on
macros 0 and 2, by the directed run alone on macros 1 and 4, and by no run on
macro 3; this is listed in the README.

The register run now ends at about 181 us, and its watchdog goes from 160 to
240 us. The ``reset_all`` run ends at 226 us instead of 77 us, of its 400 us,
and the register reset run at 41 us instead of 39 us. The directed run is
unchanged at 831 us.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r24 testbench)
     - After (commit ae1ff47)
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
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - seed 7
     - 19 of 30, 17 of 20
     - 24 of 30, 18 of 20

The draws ran on the same testbench (the commit before ae1ff47 differs
from it only in a commit message), the default draw and seed 7 with five
jobs each and seeds 2 to 6 with four or five:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only mutants [--seed N] -j 5 --out .../so7/mut_sN
   seed 7:  FAIL  mutants  1 of 2 items passed, 816 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The draws of seeds 2 to 5 and the default draw keep their survivors of run
r24. The draw with seed 7 stays below the bar of 26 of 30 that the sign-off
applies to its default draw: six of its eight survivors change no output in
any of the twelve runs, or only the engine's timing where the specification
leaves it free, and two (29 and 30) are clocks inverted at a clock gate and a
macro's write clock, which the bench's zero-delay simulation cannot tell from
the right clock.

Whole sign-off
--------------

The whole sign-off of the layout of run r12 with the new testbench passes,
from 16:59 to 17:46 UTC, with every recorded figure unchanged
(``runs/signoff.csv`` is rewritten identically). The draws with seeds 5 and
6 shared the machine during it.

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine
   PASS  bench        17 of 17 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 1929 s
   figures: bench_cycles_per_byte=6.739 ... power_mw=104.91 period_ns=1.111 setup_slack_ns=0.065429 hold_slack_ns=0.00874 ...
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines stay at 99.94% and branches at 99.72%. The twelve RTL runs took 29.9 s
together in this run (16.7 s in run r24, without other load), under the
40 s that the sign-off asks of a bench; the longer register and
``reset_all`` runs account for most of the rise, and the load of the draws
for the rest.
