Design review
=============

The plan was reviewed for faults that can be shown with a concrete case:
ordinary operation, limits, errors, mode changes and the budgets. A second
review of the plan added R12 to R15, and R16 concerns the closure of the
layout and the ECO. Each fix below is part of the specification. The last
column names the test or run that covers the case, or says that none exists
yet.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1. The first two bits of a literal share a model word. If the coder
       reads the word for the second bit while the first bit's update is still
       being written, it writes back the stale word and the update is lost, and
       the stream decodes wrongly from the next literal in that context. The
       length, slot and align trees collide the same way.
     - serious
     - The coder fetches each probability one decision ahead and forwards
       every pending write into a later read of the same word.
     - bench run ``directed``, case ``r1_literal_pairs``, decoded and equal to
       the model byte for byte (passes); the coder's unit bench counts each
       forwarding path

   * - R2. A commit frees window buffer slots that the input refills within a
       few cycles, while the backtrack still needs the bytes of the window just
       parsed. Later positions' bytes are then coded.
     - serious
     - Slots are released only after the backtrack has written the window's
       decisions, with their literal, match byte and previous byte, into the
       decision FIFO.
     - bench runs ``workload`` and ``directed`` (case ``r2_r3_full_buffer``),
       buffer kept full, decoded (pass)

   * - R3. R0 and R1 tracked where beats arrive belong to a position up to 128
       ahead of the one being priced, so rep arcs get wrong distances.
     - serious
     - R0 and R1 are tracked in the window load, where beats are read for the
       parse, and kept for each node.
     - bench run ``directed``, case ``r2_r3_full_buffer``, decoded (passes)

   * - R4. A full-length match into a node whose match byte is unknown leaves
       that node without a literal arc: "abcabc" ends without progress, and a
       full-length rep 1 can leave later nodes unreachable, with unreached
       costs that wrap.
     - serious
     - An arc runs to its distance's full length, and a short rep follows a
       one-byte rep 0 match, only where the end node's R0 equals the distance
       or the end node ends the stream. Costs saturate.
     - bench run ``directed``, cases ``r4_abcabc``, ``r4_rep1_full`` and
       ``r4_end_match``, equal to the model byte for byte (pass)

   * - R5. A node's state can change in the cycle before it is relaxed (a
       literal takes it over), which changes its arc prices. Resolving the rep
       compares in the loop costs about 1.1 to 1.4 ns.
     - serious
     - When an entry is formed, its reps are compared with its own beat's
       distances and the flags are stored with it. The lanes price every
       variant, and only a select by stored flags stays in the loop.
     - bench run ``directed``, case ``r5_literal_takeover`` (passes); placed
       timing of the parser loop at SS +0.9 ps with ideal clocks (run r02)

   * - R6. Four slot-price reads a cycle from two single-read copies, and the
       literal gather's 14 words a position from macros the coder uses first,
       cannot sustain one node a cycle.
     - serious
     - The slot prices of R0 and R1 are held in flops, each candidate reads
       its own copy, and literal prices are gathered ahead into a queue.
       LANES is 4.
     - bench run ``workload``: 6.739 cycles per byte

   * - R7. Macro read, wire, field select and the 21x11 multiply do not fit
       one cycle at 900 MHz.
     - serious
     - Each probability is fetched a decision ahead and registered beside its
       macro, so the coder's two stages hold only the multiply, update and
       normalize.
     - placed timing at SS (run r02): no coder path among the worst, which
       all end in the parser

   * - R8. A reset of the engine alone leaves the match finder inside a
       stream, so the next beats refer to history that the engine lost, and
       the cut output stream never ends.
     - serious
     - After an engine reset, beats are discarded up to the next first
       position (see R12), the cut stream is closed by an abort marker (see
       R13), and STATUS.ABORTED is set.
     - bench run ``reset_engine``, two seeds (passes)

   * - R9. A ban list built from cell names misses compound cells without an
       AO or OA prefix (A2O1A1O1Ixp25 is a five-input AND-OR).
     - serious
     - The ban list is built from the Liberty functions and input counts, and
       the swap and the check share it.
     - ``make test-banned-check``: the check names the A2O1A1O1Ixp25 and x1
       SLVT instances of its bad netlist and fails (passes as a test)
   * - R10. Banning x1 SLVT cells and adding wire capacitance slows the loops
       by up to about 140 ps, which a zero-margin closure cannot absorb on a
       fixed placement.
     - serious
     - The frozen closure keeps a setup margin of 40 ps on ``clk`` and
       ``pt_clk``, derived from an ECO trial on the first routed database.
       The margin covers the late kit's added wire capacitance only. The ECO
       itself carries the ban, with swaps of x1 SLVT cells and re-maps of
       compound cells on the frozen routed database (R16).
     - ECO trial, run r04: the late RC alone costs at most 36 ps at an
       endpoint, so 40 ps covers it. The swaps and re-maps of banned cells
       cost about 200 ps on ``clk`` on the fixed placement of that trial,
       which no margin covers, so the ECO closes their timing (R16). Run r07
       closes with the 40 ps margin (+53.5 ps on ``clk`` at SS, extracted).
       In sign-off the late rules cost 3.6 ps of setup on the layout of run
       r12 (runs r13 and r14) and 5.6 ps on that of run r30 (+64.0 to
       +58.4 ps)
   * - R11. The literal macro columns block M1 to M4 over most of the west and
       east edges, leaving few tracks for the 545-bit pass-through bus.
     - minor
     - The bus runs on M6 over the columns.
     - global route of run r03: with the stock layer adjustments 175 gcell
       edges overflowed, 161 of them on M6 over the east literal column;
       with M6 at 0.1 and M4 at 0.2 none overflow the real capacity and the
       route is clean. ``doc/images/congestion.png``, drawn by ``make
       congestion-picture`` from the clock-tree DEF with the open global
       router and the flow's layer adjustments, is that router's map and not
       the one of the flow's own global route, and it shows no overflow (M2
       the busiest layer at 49.8%), the fullest gcells over the macros, whose
       blocked tracks count as used, and in the gaps between the stacked
       literal macros, where M6 is full in about two thirds of the gcells.
   * - R12. An engine reset that arrives after a stream was fully accepted
       discards the whole next stream, up to its last-position flag, and the
       first stream after power-up is lost the same way.
     - serious
     - Beat bit 109 marks the first position of a stream. After every engine
       reset, beats are discarded until one carries it, and that beat starts
       the next stream.
     - bench run ``first_flag`` (passes)

   * - R13. After an abort the receiver, which is not reset, joins the cut
       stream to the next one, since ``byte_last`` is its only delimiter.
     - serious
     - The first byte-stream beat after every engine reset is an abort marker
       (``byte_keep`` 0, ``byte_last`` 1), which tells the receiver to drop
       every byte since the previous ``byte_last``.
     - bench run ``reset_engine``, markers and the next stream (passes)

   * - R14. A full-length arc from node i needs R0 of its end node, which the
       lanes have not read yet when node i is relaxed, and rep flags formed at
       that time would need beats not yet read.
     - serious
     - The window load reads every beat before relaxation and keeps R0 for
       each node. The rep flags of node i are formed against beat i while node
       i-1 is relaxed, for both the held entry and the literal candidate.
     - bench run ``directed``, cases ``r4_rep1_full`` and
       ``r5_literal_takeover`` (pass)

   * - R15. With the registers in the engine domain, an engine reset after an
       access was performed but before its acknowledge crossed makes the
       access look new, so it is performed twice or the handshake hangs.
     - serious
     - Every register and side effect lies in the ``reg_clk`` domain. The
       mailbox carries only values that can be sent again, held in flops
       without reset, and the engine serves no request for 32 cycles after its
       reset. It takes CTRL only from the second transfer after its reset,
       whose request is raised after the reset.
     - bench run ``reset_all`` (engine reset swept over 80 ``clk`` offsets of
       a transfer, register reset over 8, both together, and CTRL.HOLD set
       inside four long engine resets; passes) and the mailbox unit bench

   * - R16. With the late kit's ban applied before the freeze, as in runs r04
       and r06, the ECO changes no cell or wire. The frozen and ECO databases
       are then the same layout, and the frozen check of the ECO sign-off
       refuses a start that equals the final layout, so the ECO database
       cannot be signed off.
     - serious
     - The frozen design is synthesized, repaired and closed with the kit as
       installed, and its outline is derived again at 52% from that netlist.
       The 40 ps margin covers the late RC alone. The ECO swaps and re-maps
       the banned instances and closes timing on the frozen routed database,
       with standard cells other than the clock tree free to move.
     - run r33, the release run: SIGNOFF PASS of both levels with the
       release bars, the banned-cell check failing on the frozen database
       (32,711 banned instances) and passing on the ECO database, and the
       frozen check counting the ECO's changes (runs r31 and r32). On the
       present RTL the same checks pass on the layouts of runs r35 and r36
       (32,956 banned instances in the frozen database)
