r33: release 1.0, both levels from a clean checkout
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit 6adade1 with an empty build folder, from 09:10 UTC on 25 December.
It synthesized the RTL, built the frozen database to GDS, signed it off with
the release bars, ran the own checks, built the ECO database from it, signed
that off with the release bars, ran the ECO's own checks and wrote and
checked the hand-off views of both. With ``--release`` nothing may be open
and the record check compares each figure with ``runs/signoff.csv``, which
runs r31 and r32 had written.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis to the frozen GDS
     - 172 (GDS merge 65)
   * - ECO, swap to the ECO's GDS
     - 208 (GDS merge 76)

The final DEF of each level equals that of runs r31 and r32 byte for byte.

Sign-off
--------

.. code-block:: text

   lze_engine:     PASS  equiv        6 of 6 items passed, 192 s
   lze_engine:     PASS  slack        36 of 36 items passed, 1089 s
   lze_engine:     PASS  ir           2 of 2 items passed, 1575 s
   lze_engine:     PASS  drc          3 of 3 items passed, 1692 s
   lze_engine:     PASS  mutants      2 of 2 items passed, 1956 s
   lze_engine:     PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lze_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lze_engine_eco: PASS  frozen       8 of 8 items passed, 441 s
   lze_engine_eco: PASS  equiv        6 of 6 items passed, 482 s
   lze_engine_eco: PASS  slack        36 of 36 items passed, 751 s
   lze_engine_eco: PASS  ir           2 of 2 items passed, 1947 s
   lze_engine_eco: PASS  drc          3 of 3 items passed, 2175 s
   lze_engine_eco: PASS  mutants      2 of 2 items passed, 2350 s
   lze_engine_eco: PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lze_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The command found nothing to judge in these: antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), levels (no hardened
block inside), faults (none listed), and frozen on the frozen level, whose
configuration freezes nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lze_engine``
     - ``lze_engine_eco``
   * - worst setup (ps)
     - +74.8
     - +24.1
   * - worst hold (ps)
     - +8.3
     - +8.4
   * - power at TT (mW)
     - 105.92
     - 107.29
   * - cell area (um2)
     - 16,840
     - 20,355
   * - IR drop, VDD and VSS
     - 1.52%, 2.09%
     - 1.56%, 2.07%
   * - coverage, lines and branches
     - 99.94%, 99.72%
     - 99.94%, 99.72%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - record
     - 16 of 16 within 2%
     - 16 of 16 within 2%

Own checks
----------

The summary of ``make signoff`` (``build/lze_engine/signoff_summary.txt``):

.. code-block:: text

   sign-off               pass                 2611 s
   scan-sim               pass                   16 s
   floorplan-check        pass                    4 s
   own-checks             pass                    6 s
   clock-report           pass                  146 s
   eco-sign-off           pass                 2763 s
   eco-checks             pass                  145 s
   handoff                pass                   99 s
   8 passed, 0 failed, 5790 s in all

The whole run took 99 minutes. The scan shift passed on both final netlists
(24 chains) and failed as expected on the broken copy. The banned-cell check
failed on the frozen DEF with 32,711 banned instances and passed on the
ECO's DEF and netlist. The frozen-layout check found the 12 macros and
50,592 supply shapes on M1 to M7 unchanged. The clock reports gave 26.9 ps
of skew and 280.2 ps of insertion delay on ``clk`` at SS for the frozen
database and 27.6 ps and 286.3 ps for the ECO's, at 59.8% and 74.0% placed.
The SLVT share was 17.6% and 16.2%.

The hand-off check passed on both sets (1,385 ports, six models each). Every
view equals the one written for the same databases in run r32 byte for byte,
except the GDS files, which have the same size and differ only in the date
fields of their library and structure records.

No check was skipped or waived, and ``signoff/pending`` was empty.
