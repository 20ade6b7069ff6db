r27: length ties, far slots for every lane and macro 3 stalls
==============================================================

Three weaknesses listed after run r25 were answered with new streams in
existing cases (commits 4698b65, 26da0f2 and b4cca73). The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Case
     - Added
     - Fault in a scratch copy of the RTL
     - Before
     - After
   * - ``entry_ties``
     - a match-length stream of 800 positions and a rep-length stream of 896,
       each a chain of tie windows behind pad windows, run free in the
       register run
     - match lengths 15, 23, 24, 27 and rep lengths 16, 22, 23, 27 loaded
       from the other bus; match 25 and rep 27 loaded two entries off; rep
       30 never loaded
     - missed
     - caught
   * - ``far_lead``
     - three windows after window 1026, with a far copy at distance 32,863
       (slot 30) from candidate 0, from R0 and from R1 at a window start
     - bit 15 lost in lane 2 (candidate 0 and R0) and in lane 3 at a window
       start (R1)
     - missed
     - caught
   * - ``settled_stalls``
     - three settled streams with a lead of 0xFC and 0x3C that trains two
       level 7 nodes of literal macro 3
     - the request address of literal macro 3 loaded in every cycle (the
       fault of ``lit_pricer.sv:278`` moved to macro 3)
     - missed
     - caught

Still missed in the same probes: match length 30 and rep length 18 loaded
from the other bus (their ties do not fit a window), and bit 15 lost in the
``dist_slot`` instances of lanes 0 and 1, whose slot outputs drive nothing.
Match length 31 is in no tie. The macro 5 stall fault is still caught by
streams 2, 4, 5 and 6 of ``settled_stalls``, and the macro 3 catch depends on
the RTL's present timing in the same way. The generators were run again, and
every other case file came out byte for byte the same.

The register run now ends at 226 us instead of 181 us, so its watchdog went
from 240 us to 270 us. ``reset_all`` grows by 999 ``clk`` cycles (0.5%).

Mutant draws on the new testbench, each with ``--only mutants``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r25)
     - After
   * - default (whole sign-off below)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - seed 4 (``far_lead`` only added)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - seed 6 (``far_lead`` and ``settled_stalls`` added)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 7 (all three added)
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20

The seed 4 draw now catches ``parse_core.sv:252`` (bit 8 of the class 3 slot
price that R1 takes at a window start stuck at 0), since the R1 copy of
``far_lead`` reaches slot 30, whose price exceeds 256. The draws with seeds 2,
3 and 5, run again from 22:00 to 22:14 UTC, give the same survivors as
before (29 of 30 and 19 of 20, 28 of 30 and 19 of 20, 29 of 30 and 19 of
20).

The whole sign-off of the routed layout of r12 with the new testbench
(commit 6f4434b, 20:56 to 21:38 UTC) passes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 833 s
   PASS  coverage     3 of 3 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 2038 s
   SIGNOFF PASS lze_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure is unchanged (setup +65.4 ps, hold +8.7 ps, 104.91 mW,
6.739 cycles per byte, 99.94% of lines and 99.72% of branches), so
``--record`` left ``runs/signoff.csv`` unchanged. ``rtl_simulation_s`` was
29.2 s, with the seed 7 draw sharing the machine.
