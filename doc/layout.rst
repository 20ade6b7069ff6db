Sarkinite-LZE layout
====================

``lze_engine`` is laid out flat on ASAP7, with the twelve register-file
macros placed by name and the standard cells in rows around them. The layout
is built by ``make`` from the RTL through routing to a merged GDS. Each stage
writes an OpenDB database and a DEF to ``build/lze_engine``, and is run again
only when the content of one of its inputs changes. The tools that run each
step are named in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``synth``
     - ``tools/synth.tcl``
     - ``synth/lze_engine.v``
     - synthesis at SS against ``constraints/func.sdc``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan``
     - outline, macros, pins, taps, power grid, scan flops
   * - ``scan``
     - ``flow/scan_stitch.tcl``
     - ``3_1_scan``
     - first global placement, chains stitched by location
   * - ``global``
     - ``flow/global_place.tcl``
     - ``3_2_global``
     - timing-driven global placement, port buffers, design repair, netlist
   * - ``place``
     - ``flow/detail_place.tcl``
     - ``3_3_place``
     - detailed placement, placed netlist, timing at SS
   * - ``cts``
     - ``flow/cts.tcl``
     - ``4_cts``
     - clock trees, macro clocks, setup and hold repair at SS and FF
   * - ``grt``
     - ``flow/global_route.tcl``
     - ``5_1_grt``
     - global route, repair on the routes, antenna step
   * - ``route``
     - ``flow/detail_route.tcl``
     - ``5_2_route``
     - detailed route, antenna check, fill
   * - ``final``
     - ``flow/final.tcl``, ``scripts/merge_gds.py``
     - ``results/final.*``
     - final database, DEF, netlist and SPEF, extracted timing, GDS

``make ci`` runs, in this order and up to the first failure, the model's
self-test, the flow through global placement and the flow checks on their bad
cases. The functional sign-off (lock, design, bench, coverage and mutants)
then starts and runs beside the remaining steps: the floorplan check on the
global placement and on its bad case, the project's own checks, the
equivalence check of the netlist of global placement and the early sign-off on
its DEF. The early sign-off judges the tap distance by the cells that lie on a
row, so the few cells that global placement leaves over the macros are not
judged there. The flow runs alone on 8 threads, and the two sides then take 4
threads each. ``make ci`` ends with one line per step, with its verdict and
time, and a count of the steps passed and failed, which are also kept in
``build/lze_engine/ci_summary.txt``. Detailed placement and the stages after
it are not part of ``make ci``. The legality of the placement is therefore
checked only by ``make place``, and cells in the macro halos only by the
floorplan check that ``make signoff`` runs on the placed DEF. ``make picture``
draws ``doc/images/placed.png`` and ``make routed-picture`` draws
``doc/images/routed.png`` from the final DEF. The settings of every stage are
in ``flow/config.mk``.

``make congestion-picture`` draws ``doc/images/congestion.png``, a generated
file, from ``4_cts.def``, outside ``make ci``. ``scripts/congestion.tcl``
loads the DEF with the slow-corner Liberty views, so that leaf clock nets are
routed as signals, sets the routing layers and layer adjustments of
``flow/config.mk`` and runs the open global router of OpenROAD on four threads
with overflow allowed. The picture is its routing-congestion heat map with
the supply nets hidden. Each gcell of 0.57 um takes the greater of its
horizontal and vertical use, in which the tracks blocked by macros and supply
straps and those kept back by the adjustments count as used, so the macros
show at about 90% even where few wires cross them. The open router assigns
layers differently from the flow's own global route (M7 at 0.3% of its
tracks against 21%), so the map shows where the wires crowd, not the flow's
own result. The target takes about 80 s, prints the usage and overflow by
layer, and writes any overflowing edges to
``build/lze_engine/congestion/congestion.rpt``.

The flow stops on these faults, with the checks in ``flow/checks.tcl``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Stages
     - Bad case in ``tests/cases/flow_checks``
   * - an SDC object that matches nothing (a not-found or does-nothing
       warning while the SDC is read)
     - every stage
     - ``timing/missing.sdc``
   * - an unconstrained endpoint
     - global and detailed placement
     - ``timing/unconstrained.sdc``
   * - a macro off the manufacturing grid, outside the core or over another
       macro
     - floorplan, global and detailed placement, final
     - ``macros/design.def``
   * - a supply pin on no net or on a net of the wrong kind
     - floorplan, global and detailed placement, final
     - ``supply_pin/design.def``
   * - a supply net that fails the power grid's connectivity check
     - floorplan
     - ``supply_grid/design.def``

``make test-flow-checks`` runs each check on its case and expects the failure
it names, and expects the clean ``timing/good.sdc`` to pass. The endpoint
check is not made at the floorplan and scan stages, because the scan data
pins are unconnected until the chains are stitched. The manufacturing grid of
the kit is one database unit, which no placement in the database can miss, so
the macro case sets a grid of 2 nm to show that check failing.

Outline
-------

The core is sized from the synthesized netlist. Its area is the area of the
standard cells and macros divided by the starting utilization of 52%, and it
is 1.6 times as wide as it is tall. The height is rounded up to whole rows of
0.27 um and the width to whole sites of 0.054 um. The die adds a margin of
2.16 um on each side for the pins. Scan flops, taps, port buffers and repair
raise the utilization after placement, which the floorplan check bounds at
66%.

Macros
------

The macros stand on the site grid, fixed, in R0 or MY only, so that their M4
supply stripes stay horizontal under the M5 straps. Their lower edges lie on
a grid of 2.16 um from the core edge, where the rows of 0.27 um and the M4
tracks of 0.048 um meet, because the macro placer puts the pins on M4 tracks.
The LEF pins lie on one edge (M4), which R0 puts to the west and MY to the
east. Every macro faces its pins towards the middle of the core.

Every macro is moved east by up to seven sites, so that the nearest M5 track
outside its pin edge lies 0.018 um from that edge (west of an R0 macro, east
of an MY macro). Where an M5 track runs through the middle of the pins, the
router can come down onto them from M5, and the M4 cover of that via reaches
the macro's supply stripes 0.048 um inside the edge. The MY macros first went
without the move, because their pins were entered on M4 until the RTL fix of
run r29 crowded the channel east of ``u_oth0`` and ``u_win_lo``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Place
     - Orientation
   * - ``u_lit0`` to ``u_lit2``
     - west column, north to south, 16.2 um inside the core edge
     - MY
   * - ``u_lit3`` to ``u_lit5``
     - east column, north to south, 16.2 um inside the core edge
     - R0
   * - ``u_win_lo``, ``u_win_hi``
     - either side of the middle, at the north edge, under the
       candidate pins
     - MY, R0
   * - ``u_slot0``, ``u_slot1``
     - 22% of the core width either side of the middle, at the north
       edge
     - MY, R0
   * - ``u_oth0``, ``u_oth1``
     - either side of the middle, at the south edge, beside the coder
     - MY, R0

The literal columns leave a strip of 16.2 um at each side edge for the
pass-through stages. A narrower strip would give rows under 14 um beside the
macros, which get no taps. The column gap starts at 2.16 um and shrinks when
three macros of 33.6 um do not fit the core height with it. It is then
widened until one macro stands a whole number of 2.16 um above the next (3.12
um in the present core), and the floorplan stops if the column does not fit. A window or other-model pair stands 25.1 um apart, so
that both pin channels and 10 um of logic fit between the two.

The two pass-through stages (``u_pt_pipe.u_west`` and ``u_pt_pipe.u_east``)
are held by placement regions to a band 10.8 um wide along the west and east
core edges, over the height of their pins and 5.4 um beyond. Without them the
placer puts both stages in the middle of the die, where a two-register path
costs no wire length either way. Other cells may also use the bands.

Each macro has a halo of 1.08 um, in which no rows are made. In front of its
pin edge a soft placement blockage 6.48 um wide keeps global placement away,
and leaves that room to the hold buffers that the macro inputs will need
(some 50 ps at every corner, about five buffers an input).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - west
     - ``pt_in_data``, ``pt_in_side``, ``pt_in_valid``, then ``pt_rst_n`` and
       ``pt_clk`` below them
     - M4
     - 0.144 um
   * - east
     - ``pt_out_data``, ``pt_out_side``, ``pt_out_valid``
     - M4
     - 0.144 um
   * - north
     - ``cand_valid``, ``cand_ready``, ``cand_data``
     - M5
     - 0.192 um
   * - south
     - ``reg_*``, ``scan_en``, ``scan_in``, ``clk``, ``rst_n``, ``byte_*``,
       ``scan_out``, west to east
     - M5
     - 0.192 um

The pass-through pins rise from south to north as data bits 0 to 511,
sideband bits 0 to 31 and valid, centred on the core, and each output stands
at the height of its input, so the bus runs straight across. Every pin is
placed by name on a routing track.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 10.8 um, and 2.16 um over each macro
   * - M6
     - horizontal straps
     - 0.288 um
     - 10.8 um, and 4.32 um over each macro
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um, and 4.32 um over each macro
   * - M8
     - horizontal mesh
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical mesh and the supply pins
     - 1.6 um
     - 10.8 um

The M5 straps reach the M8 mesh through the M6 and M7 straps, joined where
they cross. M6 joins M7 and M7 joins M8 with a cut pitch of 0.078 um, and M8
joins M9 with a cut pitch of 0.114 um, because the default via arrays break
the V6 and V8 spacing rules of the kit. M5 is not stacked straight up to M8,
because such a stack takes the 1.6 um width of the M8 strap on its M6 and M7
pads, where M6 may be at most 0.64 um wide across its direction.

Each register file draws about 10 mA in the power analysis, several times the
current of the logic under the same area, so each has a grid of its own. Over
the macro and its halo the core straps give way to M5 straps at 2.16 um, which
join the macro's M4 supply stripes, and M6 and M7 straps at 4.32 um, which
take the current straight up to the M8 mesh. With the M9 straps at 10.8 um,
one of them lies within 5.4 um of every macro. The static drop is 1.78% on VDD
and 1.71% on VSS (run r07), against 2.5%. Signals are routed on M2 to M7 and
clocks on M4 to M7. The core M7 straps take about 10% of the M7 tracks, and
the macro straps an eighth of M6 and a quarter of M7 over each macro.
Nothing but the supply uses M8 and M9.

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
(SDFHx1 to SDFHx3, whose only output is QN), and ``scan_en`` is wired to each
scan enable. A first global placement gives the flops their places. The
flops of each clock are then ordered along a snake over bands of 4.32 um and
cut into as many chains as the constraints give that clock's ports, each of
at most 1,000 flops. A chain never ends on a flop fed straight from an input
port or from another clock, since such a flop may be a synchronizer's first
stage. Chains are inverting, because each link runs from QN to the next scan
input. The buffer tree of ``scan_en`` is built by design repair under a
fan-out bound of 24.

.. list-table::
   :header-rows: 1

   * - Clock
     - Scan ports
   * - ``clk``
     - 0 to 20
   * - ``pt_clk``
     - 21 and 22
   * - ``reg_clk``
     - 23

Clock tree
----------

The trees of ``clk``, ``pt_clk`` and ``reg_clk`` are built from BUFx4,
BUFx8 and BUFx12f (LVT), with BUFx12f at the root and a skew limit of 25 ps.
The limit bounds the tree builder's own tree and what the repairs after it
may change in the tree for setup. It lies 5 ps under the plan's 30 ps,
because the routed wires widen the spread: with a limit of 30 ps, ``clk``
had 31.8 ps of skew at SS on the placed estimate after the repairs and
34.8 ps routed and extracted (run r29). With 25 ps the tree builder adds a
level, and the insertion delay of ``clk`` rises by about 15 ps (run r30). On
the layout of the installed kit's netlist the tree builder gives the same
tree at 20 and at 25 ps, and ``clk`` routes with 26.9 ps of skew at SS
(run r31). On the layout of the present RTL it routes with 28.2 ps
(run r35).
Clock wires are estimated with the values of M5, because the tree is routed
on M4 to M7. The platform's own clock value is about three times as high and
makes the tree slower than it is.

The register files are taken off ``clk`` before the tree is built, since the
tree builder would give them a tree of their own that is clocked well ahead
of the flops. After the tree, each macro clock pin (``rclk`` and ``wclk``)
gets a BUFx12f of its own in front of the pin, fed from the net that drives
the leaf buffer nearest the macro, so that the macro is clocked one buffer
below that net, as the flops are. A leaf net alone would make the macro about
100 ps late, because its two clock pins load 50 fF, and one buffer for both
pins left ``rclk`` 6 ps after the latest flop (run r12). A clock gate whose
registers fit one leaf drives them itself. The tree builder sizes such a gate
up and balances its registers with the rest, and a buffer added behind it
made them about 30 ps late.

The SDC is then read again with the tree built, so that the port budgets
count from the mean arrival at the registers. It is read once wires are
estimated, because it picks its reference pins from the arrivals it sees,
and the estimate is made again after it, because loads set by the SDC are
timed wrongly until then. Setup is repaired first, then hold with 10 ps in
hand, with the SS and FF Liberty both loaded (the macros' typical view in
each), and the cells are legalized again. Most hold buffers go on the scan
links between flops and on the macro inputs, which need 50 ps of hold. Hold
repair alone may use the HB1xp67 to HB4xp67 delay cells (LVT), which the
platform bars with its other xp cells to ease routing. They save about 2,500
cells and 350 um2 against chains of BUFx2, and the rows still route clean.

Routing
-------

Global routing keeps back a share of each layer for the detailed router.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2, M3, M5, M7
     - M4
     - M6
   * - Share kept back
     - 0.25
     - 0.2
     - 0.1

The platform's 0.25 on every layer overflowed on M6 over the east literal
column, where the pass-through bus and the macros' own wires cross on the one
horizontal layer that the macros leave free, and on M4 at the macro pin
edges. Setup and hold are repaired on the global routes, and the routes are
updated where cells change. Detailed routing uses M2 to M7 and the cell pins
on M1, so M8 and M9 carry only the supply. The stage fails if the router
leaves a violation, and fills every gap in the rows with LVT and SLVT filler
cells (the fillers must match the threshold implant beside them), which are
then joined to the supply.

Antennas are handled after the repair on the global routes and again after
detailed routing. Where a layer of the technology carries an antenna rule,
the global route stage repairs with metal bridges (``repair_antennas
-jumper_only``), since the kit's libraries hold no diode cell. Both stages
then run ``check_antennas`` on their routes, write
``reports/5_1_antenna.rpt`` and ``reports/5_2_antenna.rpt``, and fail on any
violation. The kit's technology carries no antenna rule on any of its 30
layers, so the repair is not called and the check judges no net: both
reports end with ``antenna violations: 0`` and say that no net is judged,
and the sign-off's own antenna check reports that the kit has no antenna
rules. The repair branch has therefore never run on this kit.

Final database
--------------

``make final`` writes ``results/final.odb``, ``final.def`` and the netlist
``final.v`` before extraction, which drops the router's patches. It extracts
the wires with the platform's rules, writes ``final.spef``, reads the SDC
again and then the SPEF for each corner, and reports setup and hold by clock
at SS and FF in ``reports/6_final_timing.rpt``. The platform has one set of
extraction rules, so both corners share the parasitics. M8 and M9, which the
platform leaves without resistance, carry no signal, and no stage analyses
the supply, so no stage sets their values.

``scripts/merge_gds.py`` reads the final DEF with KLayout, by the platform's
layer map and with the LEF files given by full path, because the technology
file names them relative to the DEF's folder. It replaces each cell's
abstract view by its layout from the LVT and SLVT cell GDS, and keeps every
cell as a cell of its own, placed by instance. The register files ship as
LEF views only, so they stay abstract, and any other cell without a layout
stops the merge.

Checks
------

``scripts/check_floorplan.py`` reads a DEF, the synthesized netlist and
``flow/config.mk``. ``make check-floorplan`` gives it the DEF of global
placement, or the one that ``FLOORPLAN_DEF`` names. It fails on a start
utilization more than 0.5 points off 52% or a placed one over 66%, cells
inside a macro's halo, a macro without its halo or pin channel, off the grid,
overlapping another or facing away from the logic, a macro outside its planned
region, a pass-through cell outside its edge band, a pin on the wrong edge or
above M7, pass-through bits out of order or at unlike heights, signal wires
above M7, supply wires above M9, and a scan chain that is over 1,000 flops,
mixes clocks, runs on another clock than its ports are timed on, or ends on a
possible first stage. Global placement leaves cells in the halos and over the
macros, which detailed placement moves out, so on that DEF the cells in the
halos are counted but not judged. ``make test-check-floorplan`` runs it on
``tests/cases/bad_floorplan``, once as a placed and once as a global
placement, and passes only if every expected failure is named.

``make clock-report`` runs ``scripts/clock_report.py`` on the placed DEF and
on the final DEF, netlist and SPEF, in about three minutes. It gives the
utilization of both layouts (standard cells, taps and macros over the core,
fill left out, as the floorplan check counts it) and the density of the
standard cells outside the macros and their halos. Then sta times the final
netlist with the extracted wires, at SS and at FF in separate sessions, and
for each clock it gives the number of register and macro clock pins, the least
and greatest latency at them, their difference as skew, and the setup and
hold skew of ``report_clock_skew``. A pin's latency is taken midway between
its early and late arrival, so the derates widen neither figure, and clock
gates count as part of the tree. The check fails on a placed utilization over
66%, a skew over 30 ps or an insertion delay over 300 ps at either corner, a
clock without sinks, a register that no clock reaches, a missing file, an
unexpected warning of sta, a missing or unparsed report line, and a crash or
time-out of sta. The placed design has no clock tree, so it is measured for
utilization alone. The routed utilization is shown but not bounded, because
66% is a limit of placement. The figures of ``report_clock_skew`` include the
clock uncertainty and the clock-gate checks, so they are shown but not
bounded either. On the routed layout of run r12 the check passed, with
29.2 ps of skew and 257.7 ps of insertion delay on ``clk`` at SS. On that of
run r29 it failed, with 34.8 ps of skew and 263.4 ps of insertion delay, and
on that of run r30, built with the tighter tree, it passes with 29.9 ps of
skew and 278.1 ps of insertion delay. On the layout of run r31 it passes
with 26.9 ps and 280.2 ps, and on that of run r35 with 28.2 ps and
279.6 ps. The ECO's clock report (``make eco-checks``)
bounds its placed utilization at 76% instead of 66%, since the ECO's cells
must fit the frozen outline. ``make test-clock-report`` runs it on
the cases in ``tests/cases/clock_report``.

``make scan-sim`` flushes every chain of a stitched netlist in the simulator.
It takes the netlist of global placement unless ``SCAN_NETLIST`` names
another, such as the final one. Detailed placement leaves that netlist as it
is. ``scripts/scan_sim.py`` first traces each chain from its ``scan_in``
through buffers and inverters to its ``scan_out``, and compares its length,
first and last flop and clock with ``reports/scan_chains.txt``. The bench then
holds ``scan_en`` at 1 and the resets inactive, and shifts the chains of one
clock at 100 MHz while the other clocks stand still, so that a flop on another
clock stops its chain. Every flop starts at x. Each ``scan_out`` must show the
random input, inverted where the chain holds an odd number of inversions,
after exactly the chain's length and for 100 further shifts. A break, fork or
loop, a flop on no chain, a chain that is short, long or on two clocks, and a
log that ends early all fail the check.

The kit has Verilog models of its RVT cells only. The script copies them
into its work folder under the LVT and SLVT names, whose logic is the same,
and gives each flop output a delay of 100 ps so that zero-delay clock
buffers cannot race the data in an event-driven simulator.

``make test-scan-sim`` writes a copy of the netlist in which chain 5 is cut,
chain 22 skips one flop and one flop of chain 23 runs on ``clk``
(``tests/break_scan_chain.py``). It passes only if the check fails on it,
names each fault and still passes chain 0.
