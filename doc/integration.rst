Sarkinite-LZE integration notes
===============================

``lze_engine`` is the optimal-parse LZMA encoder back end of the storage
compression accelerator, delivered as a hard block on ASAP7. It takes match
finder positions on the candidate stream, writes the coded byte stream, has a
register port on its own clock, and carries two register stages of the DMA
write path across the die on a third clock. The block is implemented flat with
twelve register-file macros inside. Its die is 230.634 x 146.070 um,
its 1,385 signal ports (744 inputs, 641 outputs) stand on the die edge on M4
and M5, and its supply pins are straps on M9. Function, ports and registers
are given in *Sarkinite-LZE interface*, the layout in *Sarkinite-LZE layout*.

Hand-off views
--------------

``make handoff`` writes one set of views for the frozen routed database into
``build/handoff/lze_engine`` and one for the late kit ECO database into
``build/handoff/lze_engine_eco``. Views are made again only when a database
file, the layer RC, the constraints or the scripts change. It then checks
each set, and ``make test-handoff`` shows that check failing on a bad case
(see `Checks`_). The views described here are those that ``make handoff``
wrote for the frozen layout of run r35 and the ECO database of run r36,
except where a figure names an earlier run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Corner
   * - ``lze_engine.gds``
     - merged layout, every standard cell as its layout; the register files
       as abstracts, since the kit ships no layout for them
     - copy of the database's merged GDS
     - 
   * - ``lze_engine.v``
     - routed netlist of the top module; holds the fill and tap instances
       (without connections; 377,621 and 5,746 in the frozen views and
       250,773 and 5,746 in the ECO's) and no supply ports
     - copy of the database's netlist
     - 
   * - ``lze_engine.spef``
     - extracted parasitics of every signal net
     - copy of the database's SPEF
     - one set for all corners
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of both modes, as they are
     - copy
     - 
   * - ``lze_engine.lef``
     - abstract, ``CLASS BLOCK``: signal pins on M4 and M5, ``VDD`` and
       ``VSS`` on M9, obstructions on M1 to M9
     - ``write_abstract_lef`` in ``flow/handoff.tcl``
     - 
   * - ``lze_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - functional timing model, cell ``lze_engine``, library
       ``lze_engine_ss`` and so on (``lze_engine_eco_ss`` for the ECO
       database)
     - ``write_timing_model`` in ``flow/handoff.tcl``, one session a corner
     - SS, TT, FF
   * - ``lze_engine_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - shift-mode timing model, cell ``lze_engine``, library
       ``lze_engine_shift_ss`` and so on
     - as the functional models, from ``shift.sdc``
     - SS, TT, FF
   * - ``lze_engine_pins.csv``
     - one row per port: name, direction, clock, edge, layer and pin centre
       (um), by edge clockwise from the north, and from west or south along
       each edge
     - ``flow/handoff.tcl``, from the database
     - 

Each model is written in a session of the router of its own, with only that
corner's cell Liberty and the macros' typical view loaded, the database's
SPEF read and the clocks propagated. The constraints are ``func.sdc`` with its
``set_driving_cell`` lines left out, so the models hold the block alone and
the top gives the drivers. A trial with the driving cell kept gave the same
models at SS and FF, but a driving cell in a model would count twice at the
top. The shift models are made the same way from ``shift.sdc``.

The kit's scan flop checks its data and scan inputs with no condition on the
scan enable, so holding ``scan_en`` at 1 removes no arc: the shift models
have the same 2,709 arcs as the functional ones (run r16). At SS they
differ in the minimum period of ``clk`` and ``pt_clk``, which counts each
mode's setup uncertainty (300 ps in shift, 267 ps more than in
``func.sdc``), and in the setup arc of ``scan_in[18]`` by about 2.5 ps. No
run record gives the run that made that 2.5 ps figure. The functional inputs
keep their setup arcs in shift, and those into the register files are real,
since the macros are not scanned and are written while the chains shift.

In runs r35 and r36 the twelve sessions that write the models of both
databases took 8 to 16 s each. The frozen set takes 172 MB for the GDS,
147 MB for the SPEF, 2.8 MB for the LEF and 3.7 to 3.9 MB for each model,
and the ECO's 188 MB, 162 MB, 3.9 MB and 3.6 to 3.8 MB.

Clocks
------

The three clocks are mutually asynchronous. Each enters on its own port and
has its own tree of BUFx4, BUFx8 and BUFx12f cells inside the block (see
*Sarkinite-LZE layout*, section Clock tree).

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period (``func``)
     - Sinks
     - SS insertion delay, min to max (ps)
     - FF insertion delay, min to max (ps)
   * - ``clk``
     - south
     - 1.111 ns
     - 17,821 (24 macro pins)
     - 251.4 to 279.6
     - 147.0 to 165.8
   * - ``pt_clk``
     - west
     - 1.000 ns
     - 1,092
     - 259.3 to 272.4
     - 158.7 to 165.4
   * - ``reg_clk``
     - south
     - 10 ns
     - 139
     - 79.5 to 81.0
     - 46.5 to 48.0

These figures are from ``make clock-report`` on the routed layout of run r35.
Each sink's latency is taken midway between its early and late arrival, and
counts the BUFx4 that ``func.sdc`` puts in front of the clock port. The skew of
``clk`` is 28.2 ps at SS, within the block's own 30 ps target, and 18.8 ps at
FF. On the ECO database of run r36 it is 28.1 ps at SS and 18.9 ps at FF,
with insertion delays of 256.1 to 284.2 ps at SS.

The timing models give the top its view of the same trees as the minimum and
maximum clock tree path of each clock pin. These start from an ideal edge at
the port, without the driver, and take the early and late derates of 0.95 and
1.05, so they differ from the report's figures in both ways. Values of the
rising edge at zero input slew, from the frozen models of run r35:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min, max (ps)
     - TT min, max (ps)
     - FF min, max (ps)
   * - ``clk``
     - 219.9, 262.7
     - 165.0, 196.4
     - 134.1, 159.5
   * - ``pt_clk``
     - 229.8, 252.8
     - 176.8, 193.3
     - 146.6, 158.7
   * - ``reg_clk``
     - 54.6, 60.9
     - 43.0, 47.7
     - 36.3, 40.3

A top that clocks its own flops against the block must balance its tree to
these latencies. The frozen ``clk`` model gives a minimum period at SS of
1,051.6 ps, which is the 1,111 ps period less the +59.4 ps setup slack of
the block's own extracted timing of run r35.

Pins
----

Pin edges and order are set by *Sarkinite-LZE layout*, section Pins, and
each port's edge and clock by *Sarkinite-LZE interface*, section Ports. In
short, the pass-through inputs stand on the west edge and the outputs on the
east edge at the same heights, on M4 at a 0.144 um pitch, so that the 545-bit
bus runs straight across. The candidate stream stands on the north edge, and
the register port, scan ports, ``clk``, ``rst_n`` and the byte stream on the
south edge, west to east, on M5 at a 0.192 um pitch. Every pin is a shape of
0.024 x 0.084 um on a routing track, reaching 0.084 um into the die. The
pin file gives the exact centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - M5
     - 130
   * - east
     - M4
     - 545
   * - south
     - M5
     - 163
   * - west
     - M4
     - 547

Supply
------

``VDD`` and ``VSS`` are the block's M9 mesh. The LEF gives 21
``VDD`` and 21 ``VSS`` straps, each 1.6 um wide, over the height of the core
(y from 2.151 to 143.919 um), in pairs 3.2 um apart on a pitch of 10.8 um.
ASAP7 has no routing layer above M9, so the top joins them with M9 straps on
the same tracks. M8 carries the block's horizontal mesh and no signal. The
grid is described in *Sarkinite-LZE layout*, section Power grid.

The static drop inside the block, fed at its M9 pins, is 1.53% (10.7 mV) on
VDD and 2.06% (14.4 mV) on VSS in run r35, against the 2.5% per rail of the
sign-off limit, both worst at the clock buffer of a register file's clock
pin near the north edge (``macroclk13399``). The drops of the top's grid and
the block's add, so the top may lose at most 0.97% of the supply on VDD and
0.44% on VSS up to the block's pins. That budget is too small for a top grid
on VSS, and the block's drop must come down before integration. The block
draws 105.8 mW at TT on the sign-off workload (run r35), and the ECO
database 107.4 mW (run r36).

The sign-off command adds the locked macro power of its limits (2.0 mW per
128x64 and 1.2 mW per 64x64 macro) on top of each macro's own Liberty
power, as it defines that setting. The static drop above therefore errs
high. The setting is locked and stays as it is.

Resets and scan
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Top must drive
   * - ``rst_n``, ``pt_rst_n``, ``reg_rst_n``
     - active low, asserted at any time and in any order, held for at least
       4 cycles of its own clock while that clock runs. Each enters a
       two-flop synchronizer in its own domain, so it is timed as
       asynchronous: ``func.sdc`` bounds it at 5 ns from the port and has no
       hold check. The models carry only a setup arc from it, which the top
       must cover with the same bound.
   * - ``scan_en``
     - 0 in functional use, 1 while shifting. It has no clock and no arc in
       the models. The block buffers it to fan-out 24 inside.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 24 full-scan chains: 0 to 20 on ``clk``, 21 and 22 on ``pt_clk``, 23
       on ``reg_clk``, each port timed to its chain's clock. In shift every
       clock runs at 100 MHz with 4 ns outside the block on each port. The
       longest chain holds 848 flops (run r35). Chains are inverting, as
       *Sarkinite-LZE layout*, section Scan, explains. In functional use the
       scan inputs must be driven to a steady level and the outputs are not
       read.

ECO database
------------

The ECO database applies the late kit release to the frozen database, as
*Sarkinite-LZE late kit ECO* describes. Its standard cells are re-mapped,
repaired and moved inside the frozen outline, while the macros, pins and
supply grid stay. The pin file and the pin part of the LEF are equal byte
for byte in both sets, and the LEF's obstructions differ. Its SPEF is
extracted with the late kit's rules, and its models are written with the
late kit's layer RC and that SPEF. Figures of the models of runs r35 and r36:

.. list-table::
   :header-rows: 1

   * - Model figure (ps)
     - Frozen
     - ECO
   * - ``clk`` minimum period, SS
     - 1,051.6
     - 1,087.0
   * - ``clk`` clock tree path, SS min, max
     - 219.9, 262.7
     - 223.5, 266.3
   * - ``clk`` clock tree path, FF min, max
     - 134.1, 159.5
     - 136.2, 161.7
   * - ``byte_valid`` clock to output, SS, earliest
     - 365.5
     - 374.0
   * - cell area in the model (um2)
     - 20,199.1
     - 23,821.6

The ECO database keeps 24 ps of the 1,111 ps period at SS in the block's own
extracted timing. A top that reads the ECO models gets a block whose
``clk`` paths are slower than the frozen one's and whose trees are 2 to 4 ps later,
and must balance its own tree to the ECO's figures.

Caveats
-------

* The register-file macros have a typical Liberty view only, used at every
  corner with a 10% derate in ``func.sdc``. Every figure that rests on them,
  the arcs through them, the power and the drop above among them, is an
  estimate.
* The models are written without driving cells. The top sets its own on the
  block's inputs.
* The models carry the block's on-chip variation derates of ``func.sdc``
  (5%, and 10% on the macros). A top that derates the block's arcs again
  counts them twice.
* Writing each model warned that path exceptions with ``-through`` or
  ``-to`` are left out and the model may be too tight. In ``func.sdc`` these
  are the 5 ns bound on ``scan_out`` and the bounds of the mailbox between
  ``reg_clk`` and ``clk``. The mailbox lies inside the block, and
  ``scan_out`` gets a plain clock-to-output arc, so the top must give
  ``scan_out`` its own bound.
* The area in the models is the block's cell area (20,199.1 um2 in the
  frozen models and 23,821.6 um2 in the ECO's), not its outline of
  33,688.7 um2, which the LEF gives.
* The abstract gives its pins no ``ANTENNAGATEAREA`` or
  ``ANTENNADIFFAREA``. The kit's cell abstracts carry no antenna areas, so
  there is no gate or diffusion area to sum behind a pin, and its technology
  LEF has no antenna rule, so a top on this kit has no check that would read
  one. On this kit neither the block nor a top judges antennas.
* The LEF obstructions also list the threshold implant layers, which a top
  router ignores.

Checks
------

``scripts/check_handoff.py`` reads each set after it is made. Every view of
the table must exist and be non-empty, and the GDS and SPEF must start as
their formats do. Every port of the netlist's top module must appear exactly
once, with the same direction, in the LEF, in each model and in the pin file,
and none of those may hold a port that the netlist lacks. A line of the
netlist header, LEF, Liberty or pin file that the check cannot read fails it.
On the views of runs r35 and r36 it passes on both sets, with 1,385 ports
and six models in each.
``make test-handoff`` runs it on ``tests/cases/handoff``, whose set lacks the
GDS and the TT model, leaves a pin out of the LEF, gives an output as an
input in the SS model, lists a pin twice in the FF model and has a bad line
in the LEF and in the pin file. It passes only if the check fails with
exactly those eight failures.
