Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is the worst on ``clk`` at SS. Area is the standard-cell
area of the synthesized netlist. A dash means that the run did not reach the
stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - working tree at 04:09 UTC
     - synthesis
     - -165 (ideal, before repair)
     - -78,916
     - 
     - 
     - 
     - 25,596
     - ``r01-first-synthesis.rst``
   * - r02
     - a8bd4c0
     - detailed placement
     - +0.9 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 13,496
     - ``r02-first-placement.rst``
   * - r03
     - 1031d1e
     - final database and GDS
     - +22.5 (extracted)
     - 0
     - +8.0 at FF
     - none over real capacity
     - 0 router violations; drc fails, 81 markers at the supply vias
     - 13,496
     - ``r03-first-route.rst``
   * - r04
     - 7f9d2bf
     - ECO trial on the placed and routed databases
     - -151.1 (placed, after the ECO), +31.5 before
     - -64,455
     - 
     - 
     - 
     - 15,802 to 18,910 (placed cells)
     - ``r04-eco-trial.rst``
   * - r05
     - 1031d1e layout
     - whole sign-off, not ended
     - slack check passes
     - 0
     - passes
     - 
     - not ended
     - 13,496
     - ``r05-first-signoff.rst``
   * - r06
     - cb7cbca, without the setup margin
     - final database and GDS
     - +18.4 (extracted)
     - 0
     - +7.4 at FF
     - 
     - 0 router violations
     - 14,271
     - ``r06-banned-cells-out.rst``
   * - r07
     - 0213fd9
     - final database and GDS, ``--only ir,power``
     - +53.5 (extracted)
     - 0
     - +8.1 at FF
     - 2 tracks on 2 edges, none over capacity
     - 0 router violations
     - 14,271
     - ``r07-grid-and-margin.rst``
   * - r08
     - 99925b7 (r07 layout)
     - whole sign-off, ended
     - slack check passes
     - 0
     - passes
     - 
     - drc passes
     - 14,271
     - ``r08-whole-signoff.rst``
   * - r09
     - 969ae18 with ``CTS_MAX_SKEW=15``
     - final database, clock report
     - +57.8 (extracted)
     - 0
     - +8.8 at FF
     - 
     - 0 router violations
     - 14,271
     - ``r09-tighter-tree.rst``
   * - r10
     - 969ae18
     - whole sign-off, SIGNOFF PASS
     - +63.3 (sign-off)
     - 0
     - +8.8 at FF
     - 
     - drc passes, 0 markers beyond stock rules
     - 14,271
     - ``r10-signoff-pass.rst``
   * - r11
     - 3fffc3e (ECO of r10)
     - whole sign-off of the ECO, SIGNOFF OPEN (frozen)
     - +58.3 (sign-off, late rules)
     - 0
     - +8.8 at FF
     - 
     - drc passes
     - 14,271
     - ``r11-eco-signoff.rst``
   * - r12
     - 7882377 and five scratch variants of the clock-tree stage
     - final database, clock report
     - +60.7 (extracted)
     - 0
     - +8.4 at FF
     - 
     - 0 router violations
     - 14,271
     - ``r12-clock-skew.rst``
   * - r13
     - 7882377 (layout of r12) with the tests of f4fc057
     - whole sign-off, SIGNOFF PASS
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes, 0 markers beyond stock rules
     - 14,271
     - ``r13-signoff-balanced-tree.rst``
   * - r14
     - 7882377 (ECO of r12)
     - whole sign-off of the ECO, SIGNOFF OPEN (frozen)
     - +61.8 (sign-off, late rules)
     - 0
     - +8.9 at FF
     - 
     - drc passes
     - 14,271
     - ``r14-eco-signoff.rst``
   * - r15
     - 7b31aa7 (tests of the settled_lead case)
     - function checks of ``make ci`` on a clean checkout
     - 
     - 
     - 
     - 
     - 
     - 14,271
     - none; mutants 93.3% and 100% in control, lines 99.9%, branches 99.7%
   * - r16
     - 8cbca38 (antenna step), 463f869 (shift-mode models)
     - ``make signoff`` from an empty build folder on a new machine
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r16-release-rebuild.rst``
   * - r17
     - 1930dc1 (layout of r16)
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r17-release-bars.rst``
   * - r18
     - 5b8727e (layout of r16)
     - DRC alone on nine more window draws (seeds 2 to 10)
     - 
     - 
     - 
     - 
     - every draw passes, 0 markers beyond stock rules, 294 distinct windows
     - 14,271
     - ``r18-drc-draws.rst``
   * - r19
     - 476315a (draw with seed 2), 1c7d806 (new cases and bench changes)
     - mutant check alone with a second draw, before and after the new tests
     - 
     - 
     - 
     - 
     - 
     - 14,271
     - ``r19-mutant-draw-seed2.rst``
   * - r20
     - 3a70fed (draw with seed 3), a2b488c (new cases and bench changes)
     - mutant check alone with a third draw, the three draws again, and the
       whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r20-mutant-draw-seed3.rst``
   * - r21
     - e9aaa64 (draw with seed 4), 2b4a64b (new cases and bench checks)
     - mutant check alone with a fourth draw, the four draws again, and the
       whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r21-mutant-draw-seed4.rst``
   * - r22
     - 204b81e
     - settled streams with a trained rep length coder, the seed-4 draw
       again, and the whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r22-settled-reps.rst``
   * - r23
     - 7d23b10 (draw with seed 5), 035f102 (new cases and bench checks)
     - mutant check alone with a fifth draw, the five draws again, and the
       whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r23-mutant-draw-seed5.rst``
   * - r24
     - 0e9fa06 (draw with seed 6), 01932a3 (new cases and bench checks)
     - mutant check alone with a sixth draw, the six draws again, and the
       whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r24-mutant-draw-seed6.rst``
   * - r25
     - a19abbe (draw with seed 7), ae1ff47 (new cases and bench checks)
     - mutant check alone with a seventh draw, the seven draws again, and
       the whole sign-off on the new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r25-mutant-draw-seed7.rst``
   * - r26
     - db991e2
     - release run from an empty build folder on a new machine, whole
       sign-off of the final and ECO databases, frozen check tried again
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r26-release-rebuild-2.rst``
   * - r27
     - 4698b65, 26da0f2, b4cca73 (new streams), 6f4434b (sign-off)
     - mutant check alone with draws 2 to 7, and the whole sign-off on the
       new testbench
     - +65.4 (sign-off)
     - 0
     - +8.7 at FF
     - 
     - drc passes
     - 14,271
     - ``r27-length-far-stall-cases.rst``
   * - r28
     - 8dfb671 (draws), 965e78d (draws again)
     - mutant check alone with draws 8 to 10, before and after the new
       cases; frozen check of the ECO tried a sixth time
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r28-mutant-draws-8-to-10.rst``
   * - r29
     - d872a87 (RTL), 4d4e5fb (flow), c3160ad (sign-off)
     - RTL fix, layout rebuilt to GDS, whole sign-off of the final and ECO
       databases with ``make signoff``
     - +62.8 (sign-off)
     - 0
     - +3.9 at FF
     - 
     - 0 router violations, drc passes
     - 14,248
     - ``r29-init-race-fix.rst``
   * - r30
     - e6f6b78
     - clock tree built to 25 ps; layout, whole sign-off of the final and ECO
       databases and hand-off views with ``make signoff`` from an empty build
       folder
     - +64.0 (sign-off)
     - 0
     - +8.6 at FF
     - 
     - 0 router violations, drc passes
     - 14,248
     - ``r30-tree-25ps.rst``
   * - r31
     - 566df07
     - installed kit's cells, outline derived again; layout to GDS and a
       whole sign-off (record figures of r30 aside)
     - +74.8 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0 router violations, drc passes
     - 13,403
     - ``r31-installed-kit.rst``
   * - r32
     - 8754d30
     - ECO stage on the r31 database: four trials, the ECO database, its own
       checks, whole sign-off and the hand-off views of both databases
     - +9.0 (flow, late rules)
     - 0
     - +7.9 at SS
     - 0
     - 0 router violations
     - 13,403
     - ``r32-eco-stage.rst``
   * - r33
     - 6adade1
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       checkout and an empty build folder, both levels to GDS, both
       sign-offs with the release bars, own checks and hand-off
     - +74.8 (frozen), +24.1 (ECO), sign-off
     - 0
     - +8.3 (frozen), +8.4 (ECO) at FF
     - 0
     - 0 router violations, drc passes
     - 13,403
     - ``r33-release-1.0.rst``
   * - r34
     - b8d24c7
     - RTL mend (commit 5dcbf51), layout from synthesis at the frozen
       outline, ECO, whole sign-off of ``lze_engine``; electrical fails on
       one slew, and the run was stopped before the ECO sign-off
     - +67.4 (sign-off)
     - 0
     - +7.7 at FF
     - 0
     - 0 router violations
     - 13,537
     - ``r34-hold-in-engine-reset.rst``
   * - r35
     - f9b89c6
     - slew repaired after hold repair; ``make signoff`` of both levels,
       both ``SIGNOFF OPEN`` on the power goal; the ECO's clock report
       fails (30.7 ps of skew)
     - +67.4 (frozen), +21.1 (ECO), sign-off
     - 0
     - +7.4 (frozen), +8.0 (ECO) at FF
     - 0
     - 0 router violations, drc passes
     - 13,537
     - ``r35-slew-after-hold.rst``
   * - r36
     - f975885
     - ECO with the clock tree held in place: ECO database, its sign-off,
       its own checks and the hand-off views of both databases
     - +35.0 (ECO, sign-off)
     - 0
     - +6.9 (ECO) at FF
     - 0
     - 0 router violations, drc passes
     - 13,537
     - ``r36-eco-held-tree.rst``
