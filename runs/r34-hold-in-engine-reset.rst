r34: HOLD written during a long engine reset, RTL mend and rebuilt layout
=========================================================================

Cause
-----

The testbench's ``reset_all`` run holds ``rst_n`` low four times for 300 to
600 ``clk`` cycles, sets CTRL.HOLD inside each reset and offers a stream after
the release. On the RTL of release 1.0 (commit 6adade1) the run failed, and
the other eleven passed (``signoff run --only design,bench``, 4 threads):

.. code-block:: text

   OPEN  bench        16 of 17 items passed, 240 s
           fail run/test=reset_all,seed=7: %Error: lze_tb.sv:123: Assertion failed in lze_tb.fail:
             a beat was accepted while CTRL.HOLD was set

``reg_port`` loads its held control value only when it raises a mailbox
request. A request raised before or during an engine reset stays pending
through the reset and the 32-cycle blackout, so a CTRL write in that time
changes CTRL and not the held value. ``mailbox_engine`` then served that
request first after the blackout, set ``hold`` from the stale value together
with ``cfg_valid``, and ``cand_in`` raised ``cand_ready`` until the next
transfer brought HOLD, about 55 ns later.

Change
------

Commit 5dcbf51. ``mailbox_engine`` loads ``hold`` and ``cfg_valid`` only on
a serve after the first one since its reset, which its abort flag already
marks. The second request is raised only after the register side has seen
the first acknowledge, so after the reset, and carries CTRL as it then
stands. ``cand_ready`` rises about one transfer later after an engine reset.
The interface's ``rst_n`` row and CTRL collision row, and the specification's
mailbox section, state this.

The mailbox unit bench gained five long engine resets with a CTRL write
inside each (HOLD set four times, cleared once). On the old
``mailbox_engine`` it fails with five stale-hold errors, and on the new one
it passes with seeds 1, 2 and 3. Its script had judged only the last line of
the simulator's output, which is the simulator's own report, and so failed
every run. It now reads the ``BENCH PASS`` line and fails on ``BENCH FAIL``
or an ``ERROR`` line.

With the mend all twelve bench runs pass (``bench`` 17 of 17 run items, and
the pending row of ``reset_all`` was then reported as having nothing under
it and removed).

Layout
------

The frozen database was built again from synthesis at the frozen outline,
and ``make eco`` applied the late kit to it (8 threads, about 5 minutes to
the frozen GDS and 4 to the ECO's).

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.0 RTL)
     - r34
   * - synthesized cells (synthesis report)
     - 93,837
     - 95,788
   * - cells and macros, synthesis area (um2)
     - 16,613.4
     - 16,747.9
   * - routed cells, fill and taps left out
     - 115,272
     - 117,148
   * - ``clk`` setup at SS, flow's extracted timing (ps)
     - +66.2
     - +59.4
   * - worst setup and hold, sign-off (ps)
     - +74.8, +8.3
     - +67.4, +7.7
   * - power at TT, sign-off (mW)
     - 105.92
     - 105.77
   * - ECO, ``clk`` setup at SS with the late rules, flow (ps)
     - +9.0
     - +23.5

The one-gate change moved synthesis by 2% in cells, since the mapping
depends on the whole netlist. The starting utilization in the frozen core
grows from 52.0% to about 52.4%.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` signed off the frozen
database and was stopped before the ECO sign-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2002 s
           fail slew/func/SS: 1 pins over; worst hold35064/Y 0.3809 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold35064/Y 0.3809 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2010 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 105.77 (at most 75) [open: the power goal of release 1.1 ...]
   SIGNOFF FAIL lze_engine (not signed off): 26 passed; failed: electrical; open: goals

The slew fault is a hold buffer
(HB1xp67) in front of four write-data pins of ``u_slot0``'s macro (20.9 fF),
added by hold repair on the global routes after the last ``repair_design``.
The flow's own final report listed the same pin at 382.7 ps, and the late
kit ECO, whose repair runs ``repair_design`` again, had already cleared it.
Run r35 mends the flow.
