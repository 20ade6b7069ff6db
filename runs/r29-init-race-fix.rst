r29: stream init after a queued rebuild, the RTL fix and the rebuilt layout
=========================================================================

Cause and fix
-------------

The probe of run r28 showed that the first window of a stream could be
priced from the previous stream's models. ``price_refresh`` queues a rebuild
that is asked for while another runs, but raised ``refresh_done`` at the end
of every pass. The coder cleared its ``refresh_busy`` at the first pass's
end, started the next stream's model init while the queued rebuild read the
models, and ended its init wait on that rebuild's done. The ``init_race``
case (commit 283f698, random runs) offers a stream of 71 positions and then
a one-window stream with the byte output paced. On the RTL of commit
8dfb671 both random runs fail:

.. code-block:: text

   FAIL at 80563.844 ns: init_race stream 1 (32 positions, 21 bytes, model 21) differs from the model at byte 8

Commit d872a87 raises ``refresh_done`` only when no request is queued, so
that init waits for the last rebuild. The line count of the RTL is
unchanged. With the fix all twelve runs pass. This is the one RTL change
since the freeze, and the specification now states that init waits for
every queued rebuild.

Layout
------

All stages ran again from synthesis with 8 threads. Synthesis gave 101,046
cells (101,317 before).

The first route stopped with 601 violations left after its fourth round,
all on M4 at x = 105.566 um, between signal wires and the supply stripes at
the east pin edges of ``u_oth0`` and ``u_win_lo`` (MY):

.. code-block:: text

   [WARNING DRT-9910] 601 violations are left after 4 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: net:_019285_ net:VSS
       bbox = (105.5660, 2.2080) - (105.5890, 2.2320) on Layer M4

The router had come down onto those pins from M5 (a via at x = 105.612 um
on ``rdata_out[2]`` of ``u_oth0``), because an M5 track runs through the
middle of every MY macro's pins. The R0 macros were already moved clear of
the M5 tracks. Commit a1c1528 moves the MY macros by the same rule, mirrored
to their east pin edge, by 2 to 4 sites, and the route then closed.

That run also showed that the floorplan derives its outline from the
synthesized area, so the smaller netlist gave a die six sites narrower
(236.358 um). Commit 4d4e5fb holds the core at the frozen 538 rows of 4,303
sites, where the new netlist fills 51.9%. The final layout has the frozen
die of 236.682 x 149.580 um, and its route closed in five rounds (4,993,
1,071, 321, 85, 57, 0 violations).

A partial sign-off of the intermediate layout (narrower die, 22 checks, no
bench) passed every layout check and is not kept.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 01:36 UTC on 25
December in a worktree at commit c3160ad, whose build folder held the final
layout above.

.. code-block:: text

   SIGNOFF PASS lze_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1165 s
   PASS  mutants      2 of 2 items passed, 2150 s
   figures: bench_cycles_per_byte=6.739 ... cell_area_um2=17861 ... power_mw=105.33 ... setup_slack_ns=0.062815 hold_slack_ns=0.003886

The worktree had no lock folder beside it, so the lock check was not
applicable in that run, and ``signoff run --only lock`` was run from the
repository afterwards (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (RTL of 8dfb671)
     - r29
   * - worst setup, ``clk`` at SS
     - +65.4 ps
     - +62.8 ps
   * - worst hold
     - +8.7 ps at FF
     - +3.9 ps at FF (``scan_in[23]`` to a ``reg_clk`` scan input)
   * - power on the workload
     - 104.91 mW
     - 105.33 mW
   * - cell area
     - 17,744 um2
     - 17,861 um2
   * - lines, branches covered
     - 99.94%, 99.72%
     - 99.94%, 99.72%
   * - mutants of the sign-off's draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cycles per byte on the workload
     - 6.739
     - 6.739

Own checks
----------

The shift simulation first failed on chain 22, because repair had put a
``CKINVDCx20`` on the scan net after ``u_pt_pipe.u_east.out_data[353]`` and
the tracer knew only cells named INV as inverters. Commit cb54b58 adds that
cell, and the simulation then shifted all 24 chains (19,028 flops), with
its broken-chain case failing as before. The four-state simulation, the
SLVT share (5.4% of routed cells) and the banned-cell check pass.

The clock report fails its own bound:

.. code-block:: text

   corner clock     sinks  macro latency min latency max   skew
   SS     clk       17821     24       228.6       263.4   34.8
   FF     clk       17821     24       135.9       159.7   23.8
   FAIL clock clk: skew 34.8 ps at SS, over 30 ps

The latest pin is the read clock of ``u_lit5.u_macro`` (263.4 ps) and the
earliest a register of the byte output (228.6 ps). The tree of run r12 kept
its skew 0.8 ps inside the bound, and the rebuilt placement does not. The
miss stands in ``signoff/pending`` with its figure. No new tree was tried.

The static drop rose from 1.68% to 2.45% on VSS (17.1 mV, against 2.5%) and
1.92% on VDD, both worst at ``macroclk17216`` (29.4, 51.6 um), the clock
buffer of a macro pin in the pin channel of ``u_lit1``. It passes with
little room, and a later layout change must look at that buffer's place in
the grid.

ECO and hand-off
----------------

``make eco`` applied the late kit to the rebuilt database: no banned
instance, no endpoint under 0 ps with the late rules, no cell or net
changed, and the ECO DEF equals the frozen DEF byte for byte. The ECO's
whole sign-off, the next step of ``make signoff``, gave:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 29 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF OPEN lze_engine_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=105.6 ... setup_slack_ns=0.055523 hold_slack_ns=0.00479

This is the seventh try of the frozen check with the installed command
(1.6d), and it stops as before. The late rules cost 7.3 ps of setup in
sign-off, and the static drop is 2.46% on VSS. The hand-off views of both
databases were written and checked.

``make signoff`` ended with this summary, so its failures are the shift
simulation (before commit cb54b58, rerun above), the clock report and the
ECO's frozen check:

.. code-block:: text

   sign-off               pass                 2643 s
   scan-sim               FAIL (exit 2)           7 s
   own-checks             pass                    2 s
   clock-report           FAIL (exit 2)         117 s
   eco-sign-off           FAIL (exit 1)        2365 s
   handoff                pass                   76 s

Lock
----

From the main checkout, which has the lock folder beside it, at
commit c3160ad, whose ``signoff/`` files are those of the run above:

.. code-block:: text

   signoff run signoff/lze_engine.toml --only lock -j 2 --out build/signoff/lock_r29
   PASS  lock         2 of 2 items passed, 0 s
   signoff run signoff/lze_engine_eco.toml --only lock -j 2 --out build/signoff/lock_r29_eco
   PASS  lock         1 of 1 items passed, 0 s
