r22: settled streams with a trained rep length coder, and the stale tree beat
===========================================================================

Run r21 left one survivor of the draw with seed 4 that marks a real gap of
the testbench: mutant 109 of the control draw, ``refresh_fetch.sv:82``, in
which the tree fetch takes a beat once macro 1's word is in, without waiting
for macro 0's. The settled streams, the only streams matched byte for byte
while rebuilds overlap coding, trained no length, footer or align model, so
every tree word that the fault could swap still held its initial value.

The new case
------------

``settled_reps`` (``model/gen_ctrl_cases.py``, commit 9fac6f9) holds two
settled streams whose leads, of 36 and 39 windows, repeat ``abcX`` and
``abcY``: after one match of ``abc``, each ``abc`` is a rep 0 of length 3 and
each ``X`` or ``Y`` a literal against the other one. The lead trains the rep
length coder's choice bit and the three nodes of length 3 to their ends, two
of them in the macro 0 lanes of tree beat 30 (route address 92), and the
models stand still from window 31. The generator draws last windows from
pieces of the lead until their bytes change when tree beat 30 is read with
the macro 0 word of beat 28, which the tree fetch's store of two words still
holds when that beat is taken early. The testbench adds the case to the
settled streams of the directed run, which offers them free-running and
matches them byte for byte. The directed run now ends at 761 us of its
800 us watchdog.

The mutated bench, built with the command of the probe's bench and the new
testbench in a scratch folder, still passes the directed run with mutant 109
(0 errors, 75 streams checked), as it does without a mutant.

Why the stale beat misses
-------------------------

A monitor bound into ``refresh_fetch`` of a scratch copy of the RTL bench
(outside the repository, not part of any check) printed every cycle in which
the tree fetch had macro 1's word of the next beat but not macro 0's, the
cycle in which the mutant takes the beat early. Over the whole directed run
of the new testbench these were the beats and their counts:

.. code-block:: text

   0:6 20:73 21:19 22:20 23:24 26:8 29:8 33:2 34:1 35:41 36:12 37:3 38:38 40:23 41:85

Four leads were then written into the case's place in turn, each in four
streams of 36 to 39 lead windows, and the first such beat of each rebuild
during the case was counted:

.. list-table::
   :header-rows: 1

   * - Lead
     - Rebuilds
     - First beat taken early (count)
   * - ``abcX abcY``, reps of length 3
     - 118
     - 0 (13), 20 (31), 22 (29), 23 (16), 34 (3), 35 (1), 38 (4)
   * - ``abcdefgX abcdefgY``, reps of length 7
     - 85
     - 0 (4), 22 (2), 23 (4), 29 (8), 33 (4), 34 (3), 35 (8), 38 (16)
   * - reps of length 15
     - 76
     - 0 (4), 20 (1), 22 (4), 23 (5), 29 (8), 33 (4), 35 (4)
   * - ``abX abY``, reps of length 2
     - 153
     - 0 (20), 20 (20), 22 (21), 36 (21), 38 (5), 41 (3)

No rebuild had beat 30 waiting on macro 0 alone. From the route and the
model's probability map, of the beats above only beat 0 (footer nodes of
distances 4 to 11), beat 38 (nodes of rep lengths 26 to 32) and beat 41
(nodes of rep lengths 22 to 29) hold a word that a length or distance within
one window of 32 positions reaches; the others hold high length-tree nodes
of lengths above 32.

A catch therefore needs a lead that trains one of those words, a last window
whose bytes depend on it, and an early beat there in that window's rebuild.
These were tried with the reference model only, each with 8 to 12 drawn last
windows, and none gave a window whose bytes change when beat 0, 38 or 41 is
read stale: a lead of one rep of length 32 per window before the rep lead, a
lead of one copy of length 30 per window, a lead of copies at distances 4, 6,
8, 12 and 16, and a lead of one rep of length 28 and four literals per
window. No such stream is in the bench, and the survivor stays listed in the
README.

Checks run
----------

The function checks on commit 204b81e:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only lock,design,bench,coverage -j 8 --out build/signoff/fn_r22
   PASS  lock, design, bench (17 of 17), coverage (3 of 3)

Lines and branches stay at 99.94% and 99.72%, and the bench figure at 6.739
cycles per byte. The draw with seed 4 again:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 5 --only mutants --seed 4 --out build/signoff/mutants_seed4_r22
   PASS  mutants      2 of 2 items passed, 590 s

It catches 27 of 30 and 17 of 20 as before, with the same six survivors.

The whole sign-off of the r16 layout on commit 204b81e ran from 08:16 UTC:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --record --out build/signoff/lze_engine

It ended at 08:45 UTC (1,752 s) with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 570 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 1301 s
   PASS  mutants      2 of 2 items passed, 1514 s
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The default draw is caught 28 of 30 and 20 of 20 with the same two
survivors, and every figure was written again unchanged (setup +65.429 ps,
hold +8.74 ps, 104.91 mW, 6.739 cycles per byte), so ``runs/signoff.csv`` did
not change. The ECO configuration, its frozen check apart, and ``make
signoff`` were not run again, since neither the layout nor the flow changed.
The ECO's frozen check alone was tried again on sign-off 1.6d and stops as
before (``frozen.start is the final layout itself``).
