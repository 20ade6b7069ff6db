Sarkinite-LZE verification
==========================

``lze_engine`` is verified in simulation against a reference model of the
specification. The testbench offers candidate beats to the RTL and its
register-file models, matches the byte stream with the model's bytes and
decodes every stream. The sign-off command measures the testbench's coverage
and draws mutants of the RTL to judge it, and the project's own checks cover
what the sign-off command does not, such as scan shift, reset states and the
layout's rules. The parse, prices and stream format are given in
*Sarkinite-LZE engine specification*, and the ports and registers in
*Sarkinite-LZE interface*.

Reference model
---------------

``model/lze_model.py`` implements the specification in Python: the beat
stream, the windowed parse with its price tables, and the range coder. The
price table of ``rtl/lze_logp_pkg.sv`` is written by ``model/gen_logp.py``.
``model/gen_cases.py`` writes the stream cases of ``tests/cases`` from fixed
seeds, each as candidate beats, the model's bytes and a word file with the
lengths and flags of each stream. The cases and the rules by which the engine
must match them are given in *Stream cases*.

``make model-test`` runs ``model/test_model.py``. It checks the case files
against the model and decodes every stream with two independent decoders,
the project's own and Python's ``lzma`` module.

The model prices window n of a longer stream from the models as they stood
after window n-2 was coded, while the engine may see newer tables, so only
these streams must equal the model byte for byte:

* a stream of one window, which is fully determined by its beats
* a stepped stream, offered one window at a time, which the model prices with
  the lag of the testbench's steps
* a settled stream, whose lead brings the models to a fixed point before its
  last window
* a stream whose second window overlaps the coding of the first

Every other stream must decode to its input.

Testbench
---------

The testbench ``tb/lze_tb.sv`` runs twelve times, with the arguments that
``design.json`` lists. Each run prints ``BENCH PASS`` only when it counted
no failure, and stops early after 20 failures. In run r35 the twelve runs
took 41 s together, 1 s over the time above which the sign-off warns that
its gate-level and mutant runs grow slow.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - the sustained 3:1 workload with the window buffer kept full, which
       prints ``FIGURE cycles_per_byte``
   * - ``directed``
     - the directed streams of ``tests/cases``, among them the cases of
       *Design review*
   * - ``random``, seeds 1 and 2
     - random streams and far copies, with the byte stream paced below the
       coder's rate
   * - ``regs``
     - the register port
   * - ``passthru``, seed 3
     - the pass-through path
   * - ``reset_engine``, seeds 4 and 8
     - engine resets in mid-traffic, abort markers and the next stream
   * - ``reset_pt``, seed 5
     - a pass-through reset in mid-traffic
   * - ``reset_reg``, seed 6
     - a register reset in mid-traffic, and a register request held across
       the end of a reset
   * - ``reset_all``, seed 7
     - the engine reset swept over 80 ``clk`` offsets of a mailbox transfer,
       the register reset over 8, all resets together, and four engine
       resets of 300 to 600 ``clk`` cycles with CTRL.HOLD set inside each,
       after which no beat may be accepted
   * - ``first_flag``
     - the first-position flag after resets, and split streams

The byte stream of each stream is matched with the model under the rules
above, and every stream is decoded by the testbench's own decoder, which the
``directed`` run first checks on the model's streams. The pass-through output
is checked in every ``pt_clk`` cycle from the sixth after power-up, resets
included. The workload run's cycles per byte is the throughput figure that the
sign-off's goal check reads.

Unit benches in ``tests/unit`` test single units (the coder, the parse core,
the input units, the price refresh, the mailbox and the pass-through pipe)
with their own scripts. They are not part of ``make ci`` or of the sign-off.

Coverage
--------

The sign-off's coverage check counts the lines and branches of the RTL that
the twelve runs reach. In the whole sign-off of run r35 the runs cover
99.94% of the RTL's lines (1,786 of 1,787) and 99.72% of its branches (718
of 720).

Mutants
-------

The mutant check draws 30 mutants of the RTL, 20 of them in control logic,
and runs the testbench on each. The sign-off requires 85% of all and 70% of
those in control logic to be caught (26 and 14, less any proved equivalent).
A mutant that survives counts against the testbench unless the sign-off's own
proof shows it equivalent within its time. Further draws with other seeds
were run alone with ``signoff run --only mutants --seed N``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control logic
     - Testbench and run
   * - the sign-off's own
     - 28 of 30
     - 20 of 20
     - r35, at both levels
   * - seed 2, 3, 4, 5, 6
     - 29, 28, 28, 29, 29 of 30
     - 19, 19, 18, 19, 19 of 20
     - r30, on the testbench and RTL of r29 and r30
   * - seed 7
     - 24 of 30, below the bar
     - 18 of 20
     - r30, on the testbench and RTL of r29 and r30
   * - seed 8, 9
     - 27, 28 of 30
     - 18, 17 of 20
     - r28, on the testbench and RTL of r29 and r30
   * - seed 10
     - 23 of 30, below the bar
     - 19 of 20
     - r28, on the testbench and RTL of r29 and r30

The draws with seeds 2 to 7 were run again on the testbench and RTL of runs
r29 and r30 (run r30): every survivor was one that the draws of run r27
left, and the draw with seed 4 caught one more control mutant. The draws
with seeds 7 and 10 stay below the bar. Of their survivors, all but three
change no output of the twelve runs, change only timing that the
specification leaves free, or need distances beyond a bench run.

Known weaknesses
----------------

Each row names a surviving mutant or a fault that a test may miss, with the
reason and the run that examined it. The survivors of all draws, and the
points below them, are the known weaknesses of the testbench:

.. list-table::
   :header-rows: 1

   * - Item
     - Weakness
   * - mutant ``parser.sv:514``, the state bound of the matched flag of
       node 5 stuck at 1
     - The coder keeps its own LZMA state, which equals the parser's, and
       reads the match byte only in state 7 or above, where the mutant gives
       the same value. No output changes, but the sign-off's proof does not
       finish in its time, so the mutant counts as a survivor.
   * - mutant ``mailbox_engine.sv:81``, bit 31 of the stream count snapshot
       stuck at 0
     - Setting the bit takes 2^31 streams, far beyond a bench run.
   * - mutant ``price_refresh.sv:322`` of the draw with seed 2, the bus 1
       write enable of the match-length load stuck at 1
     - With the enable stuck, an odd entry loads from bus 1 whenever the
       clock gate of the length tables opens for the match-length table and
       bus 1 names that entry. The gate opens only for a write, every
       match-length node writes on both buses except the high-tree node of
       length 64, and that node's bus 1 names entry 0. A wrong load therefore
       needs ``scan_en`` to hold the gate open, and ``scan_en`` is 0 in
       functional use (run r19). The sign-off reaches no verdict on the
       mutant in its time, so it counts as a survivor.
   * - the rep flags of the R0 lane for reps 2 and 3 at a node entered by a
       literal or a short rep (``rep_match.sv``, the instance that the parser
       names ``u_cand_match``)
     - No stream changes its bytes when that lane misses those reps. The R0
       of such a node equals its rep 2 or 3 only where the parse left the
       match finder's distances, and over 14,000 drawn one-window streams
       with candidates left out gave no case (run r19). A miss of any other
       lane and rep changes the bytes of some directed or stepped stream.
   * - mutant ``parse_core.sv:224`` of the draw with seed 2, the reset term
       of ``track_valid`` stuck at 1
     - ``track_valid`` only enables the loads of the tracked R0 and R1 slot
       prices. Without the reset term one extra load can happen in the first
       cycle of an engine reset, and every window reloads both registers
       before a lane uses them, so no output changes. In a sweep of 37 engine
       resets across the beat reads of a window, on a copy of the RTL with
       the mutation, the ports matched in all 83,998 cycles (run r19). The
       sign-off's proof does not finish in its time, so the mutant counts as
       a survivor.
   * - the ``refresh_overlap`` case, which catches a table rebuild started
       before the coder finishes a window (``range_coder.sv:389``)
     - Its exact bytes need window 1 to be relaxed while window 0 is still
       coded, which holds with about 210 cycles to spare at the RTL's present
       timing. A parser slower than the coder would fail the case on a
       correct design.
   * - mutant ``range_coder.sv:140`` of the draw with seed 3, the
       forwarding hit of queue entry 4 stuck at 0
     - The hit acts only while a word is written back, and the queue then
       holds at most four items, so entry 4 is empty or loaded in that cycle
       with its own forwarding. A k-induction proof of that bound on the RTL
       (run r20) finds no reachable state in which the stale word reaches an
       output. The proof was run once outside the repository and is not part
       of any check.
   * - mutant ``model_port.sv:73`` of the draw with seed 3, the read strobe
       of literal port 3 stuck at 1
     - The macro holds its read data while no read is enabled, so loading in
       every cycle reloads the same word, and after an engine reset no
       consumer takes the data before a new read. A k-induction proof on
       two copies of the port sharing one macro (run r20) shows every output
       equal. The proof was run once outside the repository and is not part
       of any check.
   * - mutant ``dist_slot.sv:12`` of the draw with seed 3, bit 4 of the top
       bit position stuck at 0 in lane 3
     - Lane 3 holds candidate 1 or R1 at the window start, so the mutant
       needs a distance of 65,536 or more, which only a stream of more than
       65,536 positions can have. That run would take several times the
       bench's time budget and more beats than a case holds, so it is not in
       the bench. The match finder of the accelerator never offers such a
       distance.
   * - the third ``footer_ties`` stream, which catches a wrong align entry 7
       while a rebuild writes the footer tables (``price_refresh.sv:350``)
     - It catches the fault only because, at the RTL's present timing, one
       of its windows is relaxed while the slot 12 and 13 footers are
       written. A correct design matches it under any timing, but a timing
       change could lose the catch.
   * - mutant ``rep_match.sv:38`` of the draw with seed 4, the rep 0
       equality of the candidate lanes' short rep stuck at 1
     - It acts only when a candidate lane is the lowest to hit rep 0, and a
       candidate hit has a length of 2 or more, which makes the short rep
       long whatever the equality says. Only a candidate of length 1, which
       the beat format does not allow, would show it.
   * - mutant ``dist_slot.sv:12`` of the draw with seed 4, the top bit
       position of lane 2 off by one for distances of 262,144 to 524,287
     - Such a distance needs a stream of more than 262,144 positions, tens
       of CPU seconds, and only the price changes.
   * - mutant ``price_refresh.sv:323`` of the draw with seed 4, rep length
       31 loaded with the match-length write of entry 29
     - The wrong price stands for about 75 cycles of each rebuild, until
       rep length 31 is written. No stream tried relaxes a decisive node in
       that gap (run r21).
   * - mutant ``price_refresh.sv:57`` of the draw with seed 4, the end of a
       rebuild taken without waiting for the slot pricer
     - The tree walker ends about 85 cycles before the slot pricer, and the
       slot writes after that point all go to slots 32 to 63 (run r21). The
       mutant changes only the prices of distances of 65,536 or more while
       they are stale, and starts a window earlier with the same bytes.
   * - mutant ``refresh_fetch.sv:82`` of the draw with seed 4, a tree beat
       taken without waiting for macro 0's word
     - Such a beat reads the word of the beat two reads earlier, which the
       tree fetch's store of two words still holds. In runs of four leads of
       reps and literals with a monitor bound into a scratch copy of the
       bench outside the repository (run r22), the first beat taken early
       in a rebuild was always beat 0, 20, 22, 23, 29, 33 to 36, 38 or 41,
       and of those only beats 0 (footers of distances 4 to 11), 38 (rep
       lengths 26 to 32) and 41 (rep lengths 22 to 29) hold a word that a
       length or distance within one window reaches. The ``settled_reps``
       streams are matched byte for byte with trained rep length words and
       change when beat 30 (rep lengths 2 to 9) is read stale, but no
       rebuild took beat 30 early, and the mutant survives them. A catch
       needs a trained word in beat 0, 38 or 41 and a last window whose
       bytes depend on it, met by an early beat in that window's rebuild;
       none of the streams tried gives that (run r22).
   * - mutant ``price_lane.sv:99`` of the draw with seed 5, the R0
       equality of the candidate 1 lane stuck at 0
     - The equality acts only when candidate 1 is the lowest lane to hit
       rep 0 with a length of 1, which the beat format does not allow. Even
       then R0 after the beat must equal rep 0, and candidate 0 or the R0
       lane then hits rep 0 first unless the beat understates its R0 length.
       In 6,000 drawn streams of the model, some with candidate 1 of length
       1, candidate 1 was the lowest hit 3,343 times and never with that
       equality (run r23).
   * - mutant ``bit_expander.sv:289`` of the draw with seed 5, the
       ``PH_TREE`` match of the ``tree_node`` update stuck at 1
     - Every phase but ``PH_DIRECT`` then shifts ``tree_node`` as a walk
       does, but a length choice that starts a walk still writes 1, because
       ``count`` is 1 after every literal and every walk. Only a reset that
       cuts a walk, followed by a first decision other than a literal, would
       show it, and the first position of a stream holds no length, so it is
       always coded as a literal. A k-induction proof on two copies of the
       expander, with the first decision after each reset taken as a literal,
       shows every output equal in every cycle (run r23). The proof was run
       once outside the repository and is not part of any check, and the
       engine relies on the beat format here, since neither the intake nor
       the parser clears the lengths of a first position.
   * - the split streams of the ``first_flag`` run, which catch a read of
       the window buffer issued outside the window load
       (``cand_in.sv:124``)
     - The catch needs the next stream to arrive between the load and the
       release of a two-position last window. At the RTL's present timing
       that window is parsed in about 15 to 25 cycles and the next stream
       comes 8 or 20 cycles after its last beat, so a slower or faster parser
       could lose the catch without making the test wrong.
   * - the STATUS reads of the register run while a lone literal is coded
     - The coder's own busy term decides IDLE only from the handover of a
       stream's last decision until its first byte reaches the output,
       because a partly packed beat keeps the output busy from then to the
       last byte. For a stream of one position that interval lasts about 26
       cycles at the RTL's present timing, and a fault that drops the term
       is caught only by a snapshot taken within it. The seven offers step by
       8 cycles from a fixed phase of ``reg_clk``, and at the present
       snapshot period of 54 cycles four of them catch that fault. An
       interval shorter than 8 cycles, or a snapshot period that does not
       divide 60 ``reg_clk`` cycles, could lose the catch without making the
       test wrong.
   * - the ``far_slots`` case, which catches a wrong slot of candidate 0 at
       distances of 128 to 255 (``dist_slot.sv:12``, lane 2)
     - Lane 2 also gives the tracked R0 price, and R1's once R0 has moved,
       and no case checks those at distances of 128 to 255 where the R0
       distance is not a rep of the node.
   * - bit 5 of the level 1 price that literal macro 0 gives plain
       literals
     - No trained stream makes that price 32 or more where it decides a
       parse, so a fault in that bit would go unseen. This was found by
       reading the cases, not by a probe.
   * - mutant ``bit_expander.sv:218`` of the draw with seed 6, the short
       rep compared with kind code 7
     - A short rep then counts its decision's length in POSITIONS instead
       of 1. The parser writes every short rep node one position after its
       source, so that length is always 1 and the count is unchanged. All 851
       short reps of the twelve runs had length 1 (run r24). The sign-off's
       proof does not see this invariant of the parser, so the mutant counts
       as a survivor.
   * - mutant ``range_coder.sv:376`` of the draw with seed 6, the last flush
       step without its clear of ``low_q``
     - ``low_q`` is then shifted once more instead of cleared, but the flush
       steps before it have shifted all 33 bits out, so it is 0 either way.
       It was 0 at that step in all 355 flushes of the twelve runs, and a
       k-induction proof on the coder shows it always is (run r24). The
       proof was run once outside the repository and is not part of any
       check.
   * - the ``settled_stalls`` case, which catches a literal macro 5 or
       macro 3 price read that waits for the coder and is then sent to the
       address of the next request (``lit_pricer.sv:278``, draw with seed 6,
       and the same fault on macro 3)
     - At the RTL's present timing the first macro 5 wait in each of the
       first six last windows falls on window position 2 (level 5), where
       the second, fourth, fifth and sixth streams change. The last three
       streams meet waiting level 7 reads of macro 3 that change their bytes
       at positions 2 and 6, 24, and 10 and 25, out of about 20 macro 3
       waits a window. A timing change of the gather or the coder could lose
       either catch without making the test wrong. Only words 5 and 11 of
       context 0 are trained in macro 5, and only lane 2 of words 63
       (context 0) and 39 (context 3) is checked in macro 3, so a waiting
       read of any other trained word of either macro is not checked. The
       same fault applied to the other macros in a scratch copy of the RTL
       is caught by the directed and register runs on macros 0 and 2 and by
       the directed run alone on macro 4 (run r25), and by the register run
       on macro 1 (run r27). The register run does not catch it on macro 4,
       and the directed run on macro 1 and the register run on macros 0 and
       2 were not run again with the new streams.
   * - the ``stepped_lanes`` case, which catches the state 11 lane of the
       slot fetch's macro 0 word read from the wrong store entry
       (``refresh_fetch.sv:86``)
     - It relies on the slot fetch's present timing, under which the store
       still holds the previous beat when that lane of beats 12 to 16 is
       read. The same fault also reads slot tree node 19 (slots 12 to 15)
       from a neighbouring beat, and no stream depends on that node.
   * - bit 4 of the rep prices of literal states 0 to 6 (rep 0 in state 3,
       rep 1 in states 0 to 3 and 5, rep 2 in states 0 and 2 to 5, rep 3 in
       states 0 to 3, 5 and 6)
     - Inverting any of them in the model changed none of the one-window
       and stepped cases, so a fault in those bits would go unseen by them.
       The settled and lead cases were not probed, and no other bits were
       tried.
   * - the ``byte_runs`` case of the register run, which catches a patched
       probability read with a wrong bit 43 (``range_coder.sv:200``)
     - The catch needs a read in the cycle that writes back its word, with
       that probability below 1024, which the stream meets only when
       offered alone to an idle engine at the RTL's present timing.
   * - the ``settled_lead`` case, which catches a rebuild that reads an
       other-model macro in the same cycle as the coder and gets the coder's
       word (``model_port.sv:50``)
     - Only three of its twelve streams show that fault, and which ones
       depends on the RTL's exact timing of the rebuild's reads, so a timing
       change of the RTL could lose the catch without making the test wrong.
       Its lead windows carry no match candidates.
   * - mutant ``cost_add.sv:24`` of the draw with seed 7, bit 16 of the
       partial sum of the parser's literal adder stuck at 0
     - It acts only on a node cost with bit 16 set. At a relax step that
       cost is at most the all-literal path to node 31, 31 literals of at
       most 1,008 each, or 31,248, and every window start reloads the node
       registers. A monitor in a scratch copy of the RTL saw at most 4,688
       over about 73,000 relax steps of the twelve runs (run r25). The
       sign-off's proof does not finish in its time, so the mutant counts as
       a survivor.
   * - mutant ``price_lane.sv:71`` of the draw with seed 7, bit 4 of the R0
       lane's end position lost in its test against H
     - The wrong test passes only for an arc that ends beyond H, whose length
       already exceeds the room to H, so both length bounds are cut to that
       room and the arcs are the same. In a scratch copy of the RTL the full
       flag differed in up to about 620 cycles of a run, and the length bound
       never did (run r25). The sign-off's proof does not finish in its
       time, so the mutant counts as a survivor.
   * - mutant ``state_slot_pricer.sv:349`` of the draw with seed 7,
       ``slot_wen`` dropped from the slot pricer's idle term
     - A rebuild then reports its end one cycle early, at the clock edge
       that commits its last slot write, so the tables are complete either
       way and only the engine's timing moves: a lone literal offered to an
       idle engine gives its first byte 564 instead of 565 cycles after its
       beat (run r25). The specification states no such latency, so the
       bench does not check it.
   * - mutant ``tree_walker.sv:84`` of the draw with seed 7, ``start``
       stuck at 1 in ``needs_after_next``
     - The walker then takes all eight lanes of the beat after the next
       one. This matters only when tree beat 34, the only beat with one
       lane, is taken in the cycle after beat 33, and then rep lengths 18
       and up are written up to six cycles later, while the walker still
       ends at least 79 cycles before the slot pricer. With a monitor in a
       scratch copy of the bench, two of the 1,507 rebuilds of the twelve
       runs met that case, and every decision, every rebuild's end and
       every port cycle stayed the same (run r25). Only a parse that reads
       one of those entries in those cycles could differ, and the
       specification leaves that order free.
   * - mutants ``clock_gate.sv:8`` and ``sram_1r1w_128x64.sv:11`` of the
       draw with seed 7, the clock inverted at the clock gate of node 1's
       final entry and at the write clock of literal macro 2
     - In the bench's zero-delay simulation node 1's final entry then loads
       half a cycle early with the same values, and no read of it fell in
       that half cycle. Macro 2 then writes at the falling edge, which
       changes only a read at the same rising edge as a write of the same
       word: the coder forwards its own write there, and for the literal
       pricer the interface's collision rules leave free whether it reads
       the word before or after the coder's update. In a copy of the bench
       that ran an unmutated engine beside the mutated one, all ports were
       equal in every cycle of the twelve runs for both mutants, although
       the pricer met 355 such collisions with changed data (run r25). No
       test checks which word the pricer gets in a collision.
   * - mutant ``parse_core.sv:75`` of the draw with seed 7, bit 0 of
       ``cycle`` inverted in its hold term
     - The low bit then toggles only while the backtrack runs, and the idle
       state clears the count before the next window. Until then it moves
       only reads that are disabled or unused, and the lanes' position,
       through which relax init sees other arcs, but init sets every entry
       to the largest cost, which is never taken. In the lock-step copy of
       the bench all ports were equal in every cycle of the twelve runs (run
       r25).
   * - mutant ``rep_match.sv:38`` of the draw with seed 7, the rep 0
       equality of the held entry inverted after a candidate lane's hit
     - As for the same line in the draw with seed 4, it counts only when a
       candidate lane is the lowest to hit rep 0 with a length of exactly 1,
       which the beat format does not allow. No relax step of the twelve
       runs saw a candidate lane of length 1 (run r25).
   * - the length streams of the ``entry_ties`` case (run r27)
     - Each tie window sets a match or rep of length L against one of L - 1,
       so a wrong entry of match length 15 or 23 to 30, or of rep length 16,
       18, 22, 23, 24, 27 or 30, changes the bytes. Match length 31 is in no
       tie, because a window of 32 positions cannot hold a copy of 32 bytes
       and the copy that a tie needs after it, so an unloaded match length 31
       is caught only by the case's special entry stream. Match length 30 and
       rep lengths 18 and 30 are checked for a value of 0 only. A load of
       match length 30 or rep length 18 from the other bus passed in a
       scratch copy of the RTL, because the tie of 30 against 31 does not fit
       a window and a rep of 18 always loses to a rep of 17 and a short rep.
       The streams run free and are matched byte for byte because the
       generator finds the same bytes at lags of 1 to 4 windows; tables met
       part way through a rebuild are not checked.
   * - the ``stepped_rep_prices`` case (run r25)
     - It catches bit 2 or 3 of the R0 lane's rep length 11 price inverted,
       but not bits 0, 1, 4 or 5, and the other lanes were not tried. It
       catches bit 5 of rep 3 in state 5, but not bits 4 or 6.
   * - the ``far_lead`` case, which catches a slot that misses bit 15 of a
       distance of 32,768 or more (``dist_slot.sv:12``, lanes 2 and 3)
     - It checks bit 15 only, at distances of 32,831 and 32,863 (slot 30),
       and no case offers slot 31, which needs a distance of 49,152 or more.
       R0 and R1 are checked only as they stand at a window start. Its
       catches need the stream to be parsed the same way under any table
       timing, which the generator checks for lags of 1 to 4 windows.
   * - the slot outputs of the ``dist_slot`` instances in lanes 0 and 1
     - They drive nothing, because the R0 and R1 lanes take their slot
       prices from lanes 2 and 3, so no test can catch a fault there and a
       mutant there changes no output. In scratch copies of the RTL, bit 15
       lost in either passed the whole ``reset_all`` run (run r27).
   * - the register reset run's reads held across the end of a register
       reset
     - They need the held request to be served before the first mailbox
       transfer after the reset brings the engine's values back. The
       interface requires that, and the RTL has one cycle to spare.
   * - mutant ``rep_match.sv:38`` of the draw with seed 8, the R0 equality
       forced to 0 where the R0 lane is not the lowest hit
     - It counts only when the lowest lane to hit rep 0 has a length of 1,
       and only the R1 lane can have that length. R0 after the beat equals
       R1 only when candidate 0 moves R0 there, and R1's length is then 2 or
       more. In a scratch copy of the RTL the mutated and true flags were
       equal at every relax step of the twelve runs, and in 6,000 drawn model
       streams the R1 lane was the lowest hit with a length of 1 in 2,020
       cases and never with that equality (run r28).
   * - mutant ``parse_core.sv:208`` of the draw with seed 9, bit 16 of R0
       lost where R1 takes it
     - As for the lane 3 slot of the draw with seed 3, it needs an R0 of
       65,536 or more. The largest R0 of the twelve runs was 32,863 (run
       r28).
   * - mutant ``parser.sv:336`` of the draw with seed 10, bit 10 of the rep
       length 11 price stuck at 0
     - That price is the sum of five bit prices of at most 112 each, so bit
       10 is never set. The largest value in the twelve runs was 176 (run
       r28). The sign-off's proof does not finish in its time.
   * - mutant ``price_lane.sv:60`` of the draw with seed 10, bit 5 of the R0
       lane's room stuck at 1
     - Only arcs that end beyond H are added, and they change only entries
       that no relax step reads before init resets them. In a scratch copy
       with a second parser fed the true arc flags, the node outputs were
       equal in every cycle of the twelve runs, while the arc flags differed
       in 2,965 relax steps (run r28).
   * - the ``split_copies`` case (run r28)
     - It checks the node flag at node 15 only, the lane 3 slot at distance
       8 only (not 16 to 31, and not R1's window-start price), the held rep 0
       bit in state 7 only, and the short rep state swap in state 11 only.
       The last is caught in a free-running window, so a coder that falls
       further behind could lose that catch without making the test wrong.
   * - mutant ``tree_walker.sv:176`` of the draw with seed 8, ``!pick_valid``
       dropped from the walker's idle term
     - The last tree beat needs six lanes, which are picked in consecutive
       cycles, so the idle term is the same in every cycle. A monitor in a
       scratch copy saw no differing cycle in the twelve runs (run r28). The
       sign-off's proof does not finish in its time.
   * - mutant ``state_slot_pricer.sv:262`` of the draw with seed 10,
       ``write_class`` loaded in every cycle
     - ``price_class`` changes only in the cycles that ``price_valid``
       covers, so ``write_class`` never differs once loaded. A monitor in a
       scratch copy saw no differing cycle in the twelve runs, and a
       k-induction proof of depth 8 on the slot pricer shows it (run r28).
       The proof was run once outside the repository and is not part of any
       check.
   * - mutant ``sram_1r1w_64x64.sv:11`` of the draw with seed 10, slot macro
       1 written in every cycle
     - It rewrites the pricer's last write with its own value. The only
       other writes come after an engine reset that falls between loading a
       price and writing it (11 in the twelve runs), and the next stream's
       first rebuild overwrites them before any read. Macro 1 is read only
       by lane 3 and the tracked R1 price, and every read of it that a
       monitor checked equalled macro 0's word (run r28).
   * - mutant ``tree_walker.sv:171`` of the draw with seed 8, bit 5 of the
       high prefix set on the bus 0 write
     - The choice 2 node rewrites the high prefix through bus 1 in the same
       cycle, and that write takes precedence, before any high root reads it.
       A monitor saw no read of a wrong prefix in the twelve runs (run r28).
   * - mutant ``refresh_fetch.sv:50`` of the draw with seed 9, slot beats
       taken before macro 1's word
     - Not caught. Such a beat takes lanes 4 to 7 from the beat two reads
       earlier. Of 527 early beats in the twelve runs only 15 used lanes were
       stale, all in the register and workload runs and in no stream that is
       matched byte for byte, and an idle coder never causes an early beat,
       so a stepped stream cannot reach it (run r28).
   * - the ``rebuild_short_reps`` case (run r28)
     - It catches a state 5 short rep priced from a partial sum only while
       windows 9 to 23 meet the state 5 writes of a rebuild, which holds for
       pauses of about 350 to 450 cycles at the RTL's present timing. A
       timing shift of about 50 cycles could lose the catch, and only state 5
       is checked.
   * - the ``tree_lane_6`` case (run r28)
     - It checks lane 6 of the tree fetch's store only at node 462 with the
       value 993.
   * - mutant ``cand_in.sv:206`` of the draw with seed 9, the track clock
       gate always open
     - Outside a load, R0, R1 and the last literal then take the last beat
       read. The parse reads each window's beats once, in order, after the
       load, and applying them again gives the same values, and beats read
       past a stream's end are followed by a first beat, which clears all
       three. A monitor in a scratch copy saw the registers differ in 178,856
       cycles but in none of the 78,814 load cycles that use them, and the
       ports matched the unmutated RTL in every cycle of the twelve runs (run
       r28). The sign-off's proof does not finish in its time.
   * - mutant ``bit_expander.sv:109`` of the draw with seed 9, ``hold``
       dropped from ``dec_ready``
     - Init starts only with the coder quiet, and the next stream's first
       window is released only after init, so no decision waits during init.
       The ports matched the unmutated RTL in every cycle of the twelve runs
       (run r28). The sign-off's proof does not finish in its time.
   * - mutant ``range_coder.sv:363`` of the draw with seed 9,
       ``update_final`` inverted where it sets ``window_refresh``
     - Not caught. Rebuilds then start at other decisions of a window than
       its last, which only moves when the tables are refreshed, and the
       specification lets prices lag by up to a window. In the twelve runs
       only timing moved (run r28).
   * - mutant ``lit_pricer.sv:391`` of the draw with seed 10, bit 8 of the
       matched sum of entry 1 of macro 1 stuck at 0
     - Not caught. None of the 36,896 such adds in the twelve runs set bit
       8, and settled streams with matched prices of 314 to 320 still did
       not, because macro 1's words arrive before the sum reaches 256 (run
       r28).
   * - mutant ``bit_expander.sv:124`` of the draw with seed 10, the coder's
       slot of distances 262,144 to 524,287
     - As for the lane 2 slot of the draw with seed 4, it needs a stream of
       more than 262,144 positions.
   * - mutant ``sram_1r1w_64x64.sv:11`` of the draw with seed 8, the write
       clock of slot macro 0 inverted
     - As for the write clock of literal macro 2 in the draw with seed 7,
       the zero-delay simulation cannot tell it. A monitor counted 760 reads
       of that macro at the same edge as a write of the same word, 40 with a
       changed word, and the ports matched the unmutated RTL in every cycle
       of the twelve runs (run r28).
   * - the ``shared_reads`` case (run r28)
     - Its catch of a literal macro 2 read granted beside the coder's read
       (``model_port.sv:50``) depends on when the pricer's and the coder's
       reads meet at the RTL's present timing. Only 3 of 19 streams tried
       caught the fault.
   * - mutant ``price_refresh.sv:355`` of the draw with seed 10, bit 4 of
       match length 19 inverted at its register
     - Not caught. The bit flips with every write of the length tables and
       is right at the end of each rebuild. In a scratch copy it was wrong in
       79,899 cycles of the twelve runs, and 1,079 relax steps offered a
       length 19 arc then, none in a decisive place of a checked stream.
       Free-running streams of one tie did not catch it (run r28).
   * - mutant ``price_refresh.sv:49`` of the draw with seed 8, ``pending``
       stuck at 1 in ``start``
     - ``start`` then stays high while idle, which only clears state that
       the real start clears again. A reference ``price_refresh`` beside the
       mutated one matched every output in all 1,533,660 ``clk`` cycles of
       the twelve runs (run r28). No proof was run, and the sign-off's proof
       does not finish in its time.
   * - mutant ``lze_logp_pkg.sv:142`` of the draw with seed 10, a slot leaf
       priced from 2049
     - Not caught. It lowers the price of an odd slot by at most one unit
       once its leaf has been coded a few times, and no case and none of
       1,600 drawn stepped streams depends on that in the model (run r28).
   * - the ``align_entry_ties`` case (run r28)
     - Its catch of align entry 7 loaded by every bus 0 align write
       (``price_refresh.sv:319``) needs one tie to be relaxed in the four
       cycles after a rebuild writes align entries 0, 4, 2 and 6, which holds
       at the RTL's present timing for the tie at position 28. A timing
       change could lose the catch without making the test wrong.
   * - the ``init_race`` case (run r29)
     - Its catch of a stream init that overlaps a queued rebuild needs the
       queued rebuild to end after the init reaches its wait, which holds by
       31 cycles at the RTL's present timing. With the fault in place, byte
       paces of 104 to 134 cycles a beat caught it, and 100 and 136 did not,
       so a timing change of the coder or the rebuild could lose the catch
       without making the test wrong.
   * - the pacing after which a window is priced without lag
       (*Sarkinite-LZE interface*, section Streams)
     - The rule (first beat after the last byte of every earlier stream,
       7,000 cycles ahead of the second window, 4,000 ahead of each later
       one) is derived from the coder's slowest window, the rebuild bound,
       the rebuilds that an earlier stream may leave running and queued, and
       the model init. No run paces a stream by it. The stepped streams wait
       for every position to be coded and then 8,192 cycles.
   * - the allowed clock ratios (*Sarkinite-LZE interface*, section Resets)
     - Derived from the mailbox loop. The testbench and the mailbox unit
       bench run only at the rated clocks, so neither end of the range is
       simulated.

Own checks
----------

The project's own checks cover the RTL's reset states, the netlist and the
layout. Every check but equivalence has a failing case, a target that passes
only when the check fails on a bad input and names the expected failures.
``make ci`` runs every failing case and the checks that need no routed layout.
``make signoff`` runs the scan, floorplan, reset, SLVT, clock and hand-off
checks on the final layout, and ``make eco-checks`` the banned-cell,
frozen-layout, scan, SLVT and clock checks on the ECO database.

.. list-table::
   :header-rows: 1

   * - Check
     - Checks
     - Failing case
   * - ``make xcheck``
     - reset states of the RTL in four states (below)
     - ``make test-xcheck``, a copy of ``byte_out.sv`` without the reset of
       ``beat_keep``
   * - ``make scan-sim``
     - every scan chain of the stitched netlist shifts on its own clock
     - ``make test-scan-sim``, one chain cut, one a flop short and one on two
       clocks
   * - ``make equivalence``
     - equivalence of the netlist of global placement with the RTL,
       ``scan_en`` at 0
     - none, and only a finished proof passes
   * - ``make check-floorplan``
     - outline, macros, pins, edge bands and scan chains of the DEF of global
       placement (CI) or of detailed placement (``make signoff``)
     - ``make test-check-floorplan``
   * - ``make vt-share``
     - SLVT share of the cells, at most 25%
     - ``make test-vt-share``, three SLVT cells of four
   * - banned-cell check, in ``make eco`` and ``make eco-checks``
     - the late kit's banned cells in a netlist or DEF: none in the ECO
       database, and the check fails on the frozen DEF
     - ``make test-banned-check``, a netlist and a DEF with banned cells
   * - ``make check-frozen``, in ``make eco-checks``
     - macro places and orientations and the supply shapes on M1 to M7 of the
       ECO database against the frozen one
     - ``make test-check-frozen``, a layout with macros moved and turned, a
       strap and a via changed, and a cut-short file
   * - ``make clock-report``
     - utilization, insertion delay and skew of each clock at SS and FF
     - ``make test-clock-report``, a clock without sinks and a cut report
   * - ``make handoff``
     - ports of the hand-off views against the netlist
     - ``make test-handoff``
   * - ``make test-flow-checks``
     - the flow's own stops on constraints, macros and supply
     - the cases of ``tests/cases/flow_checks``

The scan, floorplan and clock checks are given in *Sarkinite-LZE layout*,
section Checks, the banned-cell check in *Sarkinite-LZE late kit ECO*,
section Ban rule, the hand-off check in *Sarkinite-LZE integration notes*,
section Checks, and the equivalence set-up in *Tools*, section Equivalence.

``make xcheck`` runs ``tests/xcheck_tb.sv`` on the RTL and the macro models
in four states. Every flop starts at x, and each reset is held low for
exactly 4 cycles of its clock while all clocks run at speed and every input
is idle. For 100 ``reg_clk`` cycles from the release of the last reset, no
control output (``cand_ready``, ``byte_valid``, ``byte_last``,
``byte_keep``, ``reg_ack``, ``pt_out_valid``) may be x or z. Data outputs
are checked only while they are valid, that is the bytes of ``byte_data``
under ``byte_keep`` while ``byte_valid`` is 1, ``reg_rdata`` while
``reg_ack`` is 1 and the pass-through data from the first valid beat on.
With idle inputs no data output becomes valid, so those rules are not
exercised.

In runs r35 and r36 every own check that ``make signoff`` runs passed on the
final layout and on the ECO database, and each of their failing cases failed
as expected. The frozen layout's scan shift check was run on its own in run
r35, after the step in ``make signoff`` could not read the chain report of a
build folder that had not copied it.
