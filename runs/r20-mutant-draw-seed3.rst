r20: a third mutant draw, its tests and the whole sign-off on the new testbench
===============================================================================

After the tests of run r19, the mutant check was run alone with a third draw
on the testbench of commit 3a70fed, from 04:00 to 04:14 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 5 --only mutants --seed 3 --out build/signoff/mutants_seed3
   FAIL  mutants      1 of 2 items passed, 816 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Six mutants survived over all modules and five in control logic. Most sit in
the price tables and the price arithmetic, where a fault shows in the bytes
only when it flips a parse decision. Every price of a first window is a
multiple of 16 from the initial models, and the stepped streams had no
parse that a small table change decides, so the answer is streams with exact
ties that one table entry breaks, and leads that train a model node far from
its start.

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Answer
   * - 0
     - ``price_refresh.sv:361``, rep length 26 loads at every tick of the
       length tables' clock gate, so it ends each rebuild priced as length 64
     - ``stepped_ties``, a tie of rep 1 of 26 then 3 against 27 then 2
   * - 104
     - ``price_refresh.sv:322``, match length 18 loads at every bus 0 write
     - ``stepped_ties``, a tie of a match of 18 then rep 1 of 3 against 19
       then 2
   * - 103
     - ``state_slot_pricer.sv:330``, the short rep price of state 5 loads at
       every state step, ending as state 11's
     - ``stepped_ties``, a short period broken by stray bytes
   * - 94
     - ``price_refresh.sv:316``, the special price of distance 75 never loads
     - ``footer_ties``, a copy that lies both 76 and 96 back, offered in
       either order; ``trained_footer`` catches it too
   * - 101
     - ``price_refresh.sv:350``, align entry 7 loads at every footer write
       and is wrong while a rebuild walks the footer trees
     - ``footer_ties``, ties of two distances of one slot that end in 7 and
       15, one window relaxed during the rebuild
   * - 2
     - ``lze_logp_pkg.sv:144``, bit 6 of the level 1 matched literal price of
       macro 4 stuck at 0 (set only when the probability is below 144)
     - ``settled_pairs``, a lead of ``aa`` and two spaces that trains that
       node to 31
   * - 16
     - ``state_bits.sv:23``, bit 3 of rep 3's state price inverted at a short
       rep's end node
     - ``stepped_rep3``, a stepped stream whose trained tables leave margins
       below 8
   * - 15
     - ``price_lane.sv:55``, bit 9 of the R1 lane's footer stuck at 0 (needs
       a special price of 512 or more)
     - ``trained_footer``, a lead of two-byte copies that raises distance 100
       to 528, then its last window stepped
   * - 12
     - ``range_coder.sv:140``, the forwarding hit of queue entry 4 stuck at 0
     - none, changes no output (below)
   * - 109
     - ``model_port.sv:73``, the read strobe of literal port 3 stuck at 1
     - none, changes no output (below)
   * - 24
     - ``dist_slot.sv:12``, bit 4 of the top bit position stuck at 0 in lane 3
     - none, needs a distance of 65,536 or more (below)

All new streams come from the case generators with fixed seeds, and their
bytes are the unaltered model's. Each catch was seen on the mutated bench
with ``+signoff_mutant=N``. The directed run now also lets a stepped stream
start free-running (``trained_footer``), its step time-out grows with the
positions offered since the last step, and its watchdog moved from 700 to
800 us, since the run ends at 722 us. No RTL and no draw was changed.

The three draws were then run again on commit a2b488c, each with its own
output folder and five threads:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (commit)
     - After (a2b488c)
   * - default, all modules
     - 28 of 30 (3a70fed)
     - 28 of 30
   * - default, control logic
     - 20 of 20
     - 20 of 20
   * - seed 2, all modules
     - 29 of 30 (3a70fed)
     - 29 of 30
   * - seed 2, control logic
     - 19 of 20
     - 19 of 20
   * - seed 3, all modules
     - 24 of 30 (3a70fed)
     - 28 of 30
   * - seed 3, control logic
     - 15 of 20
     - 19 of 20
   * - lines and branches
     - 99.94%, 99.72%
     - 99.94%, 99.72%
   * - CPU seconds of the twelve runs (directed), as the sign-off measured
       them on a loaded machine
     - 25.3 (12.0)
     - 25.3 (15.3)

Three survivors of the third draw stay, and the README lists them. Mutant 12
acts only while a word is written back, when the queue holds at most four
items, so entry 4 is then empty or loaded with its own forwarding. Mutant
109 reloads a word that the macro holds while no read is enabled, and after
an engine reset no consumer takes the data before a new read. Each was
settled by a k-induction proof with sby and Yices, the first on the RTL's
queue occupancy, the second on two copies of the port sharing one macro.
Each was seen to fail on a weakened input, the first with the occupancy
bound lowered to 3 and the second with the port's load disabled.
Those proofs were run once outside the repository and are not part of any
check. Mutant 24 needs a stream of more than 65,536 positions, several times
the bench's time budget.

The whole sign-off of the r16 layout on the testbench of commit 3a70fed ran
from 03:57 to 04:38 UTC and gave ``SIGNOFF PASS`` (28 passed), with every
figure of ``runs/signoff.csv`` written again unchanged. On commit a2b488c
the whole sign-off ran again from 05:29 UTC:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine

It ended at 06:09 UTC (2,397 s) with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  power        5 of 5 items passed, 1161 s
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure was written again unchanged (setup +65.429 ps, hold +8.74 ps,
power 104.91 mW, 6.739 cycles per byte), so ``runs/signoff.csv`` did not
change: the workload run, which gives the activity for power and the
throughput figure, is the same as before. The gate-level runs of the longer
directed run pass on both netlists from every start. ``make ci`` on a clean
clone of a2b488c passed its eight steps (function checks 731 s). The whole
ECO configuration and ``make signoff`` were not run again, since neither the
layout nor the flow changed. On this machine ``make eco`` rebuilt the ECO
database at 03:05 UTC, its DEF again equal byte for byte to the frozen one,
and the frozen check alone was tried again with sign-off 1.6d:

.. code-block:: text

   signoff run signoff/lze_engine_eco.toml --only frozen -j 4 --out build/signoff/eco_frozen
   OPEN  frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The item stays in ``signoff/pending``.
