Sarkinite-LZE engine specification
==================================

Sarkinite-LZE is one engine of a storage compression accelerator. It takes one
match-finder position per 128-bit beat, chooses the cheapest LZMA parse of each
window of 32 positions, and range-codes the chosen decisions into a raw LZMA
stream with lc=2, lp=0 and pb=0. The block also carries two register stages of
the accelerator's 512-bit DMA write path on a clock of its own.

The block is implemented flat as one level, ``lze_engine``, on ASAP7. It holds
twelve SRAM macros and about 50,000 placed instances. The ports, registers and
reset rules are given in the interface document (*Sarkinite-LZE interface*).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the engine
   * - ``pt_clk``
     - ``pt_clk``
     - 1.000 ns
     - 10 ns
     - the pass-through stages
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - the register file

The three clocks are mutually asynchronous. Setup uncertainty is 33 ps on
``clk`` and ``pt_clk`` and 300 ps on every 10 ns clock. Hold uncertainty is
8 ps on every clock. Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip
variation, and hold also at FF.

The insertion delay of every clock, from its port to each register and macro
clock pin, is at most 300 ps at SS. Below the last common buffer the 5% derates
set early and late arrivals a tenth of the latency apart, so the ceiling holds
that loss to 30 ps, within the 33 ps setup uncertainty, and leaves 22 ps above
the 278 ps that the routed tree of ``clk`` reaches at SS (run r30). The skew
between the sinks of one clock is at most 30 ps, at SS and at FF.

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held at 1
by case analysis and every clock runs at 100 MHz.

Each clock has its own active-low reset input (``rst_n``, ``pt_rst_n``,
``reg_rst_n``). A reset is sampled by a two-flop synchronizer in its own domain
and used as a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The clock must therefore run while its reset is asserted. The only
crossing between domains is the mailbox between ``reg_clk`` and ``clk``
(see `Register file and mailbox`_).

Candidate beats
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - literal, the input byte at this position
   * - 15:8
     - byte at distance R0 (the byte R0+1 positions back, 0 where that lies
       before the stream)
   * - 22:16
     - match length at distance R0, 0 to 64 (0 where that distance reaches
       before the stream)
   * - 29:23
     - match length at distance R1, 0 to 64
   * - 36:30
     - candidate 0 length, 0 or 2 to 64
   * - 68:37
     - candidate 0 distance
   * - 75:69
     - candidate 1 length, 0 or 2 to 64
   * - 107:76
     - candidate 1 distance
   * - 108
     - last position of the stream
   * - 109
     - first position of the stream
   * - 127:110
     - reserved, zero

Distances are LZMA distances, so distance 0 is the previous byte. A match length
counts the bytes from this position on that equal the bytes at that distance,
capped at 64 and at the end of the stream.

R0 and R1 are the match finder's two last distances and are defined by the beat
stream alone. Both are 0 at the first position of a stream. After each beat whose
candidate 0 has a length of 2 or more and a distance other than R0, R1 takes R0
and R0 takes that distance. The R0 and R1 of a beat are the values before that
beat's own update. The engine tracks them where beats are read for the parse,
not where they arrive, because the match finder can run up to 128 positions
ahead.

Every stream starts with a beat that has bit 109 set and ends with a beat that
has bit 108 set. A stream of one position has both bits set in the same beat.

Parse
-----

A stream is cut into windows of 32 positions, and the last window holds what is
left. The horizon H of a window is its number of positions. Node n of a window
stands before the window's position n, so node 0 is the committed state at the
window's start and node H is its end. Node n carries the beat of position n.
For node H, R0 is the value after the window's last beat.

Each node holds a cost (20 bits, in 1/16 bit), the LZMA state, the four rep
distances, a back pointer with the arc that reached it, and a flag that records
whether its match byte equals its literal (see `Match byte`_). Node 0 takes the
state, reps and flag of the previous window's node H, with cost 0. At the first
position of a stream the state is 0 and the four reps are 0. Every other node
starts unreached, with the saturated cost 0xFFFFF. Sums saturate at 0xFFFFF
rather than wrap.

Arcs
^^^^

The parser relaxes nodes 0 to H-1 in order. When node i is relaxed, its beat
offers four distances, indexed by q: d0 = R0 with length L0 from bits 22:16,
d1 = R1 with length L1 from bits 29:23, and the two candidates d2 and d3 with
lengths L2 and L3. A distance dq equals rep k of node i when k is the lowest
index with rep k = dq. The arcs from node i are these.

* Literal to node i+1, always offered.
* Short rep to node i+1, when some q has dq equal to rep 0 and Lq of 1 or more.
  The lowest such q gives its length Ls. It is offered only when Ls is 2 or
  more, or node i+1 is the stream's end node, or R0 of node i+1 equals rep 0.
* For each q, an arc of each length l from 2 to Lmax(q), to node i+l. It is a
  rep k arc when dq equals rep k, else a match at distance dq.

The stream's end node is node H of the stream's last window.
Lmax(q) is Lq when node i+Lq is the stream's end node or R0 of node i+Lq equals
dq, and Lq-1 otherwise. A length of 64 counts as full like any other. Lmax(q)
is then cut to H-i. These two rules ensure that the match byte is known at
every node that a match or rep reaches, so every node offers a literal, every
node is reachable along the all-literal path, and the window always ends at
node H.

Arc prices
^^^^^^^^^^

Prices are in 1/16 bit, from the price tables of `Price tables`_. For node i in
state s:

.. list-table::
   :header-rows: 1

   * - Arc
     - Price
   * - literal, s < 7
     - LitBits[s] + PlainLit(i)
   * - literal, s >= 7
     - LitBits[s] + MatchedLit(i)
   * - short rep
     - ShortRepBits[s]
   * - rep k of length l
     - RepBits[k][s] + RepLen[l]
   * - match at distance d of length l
     - MatchBits[s] + MatchLen[l] + SlotPrice[c][slot(d)] + Footer(d)

The length class c is min(l-2, 3). Footer(d) is 0 for slots below 4,
SpecialPrice[d] for slots 4 to 13 and AlignPrice[d mod 16] for slots 14 and up.
SlotPrice already holds the direct bits of slots 14 and up.
PlainLit(i) and MatchedLit(i) are the prices of the literal of position i in
its context (the top two bits of the previous byte), coded plain and coded
against the byte at R0 from the beat. The matched price always uses the beat's
byte, even where the node's true match byte is its literal. That choice only
steers the parse. The coder always codes with the true match byte.

Selection
^^^^^^^^^

An arc's candidate cost is the saturated sum of node i's cost and the arc price.
A candidate replaces the entry of its end node only when it is strictly cheaper.
Among candidates for the same node in one relaxation, the cheapest wins, and a
tie goes to the first in this order: literal, short rep, q=0, q=1, q=2, q=3.
The new entry takes its state and reps from the arc:

.. list-table::
   :header-rows: 1

   * - Arc
     - Next state
     - Next reps
   * - literal
     - 0 if s < 4, s-3 if s < 10, else s-6
     - unchanged
   * - match at d
     - 7 if s < 7, else 10
     - d, rep0, rep1, rep2
   * - rep 0 (long)
     - 8 if s < 7, else 11
     - unchanged
   * - rep 1
     - 8 if s < 7, else 11
     - rep1, rep0, rep2, rep3
   * - rep 2
     - 8 if s < 7, else 11
     - rep2, rep0, rep1, rep3
   * - rep 3
     - 8 if s < 7, else 11
     - rep3, rep0, rep1, rep2
   * - short rep
     - 9 if s < 7, else 11
     - unchanged

The window's decisions are the arcs along the back pointers from node H to
node 0, coded in forward order. The distance of a match is the new rep 0 of its
end node.

Match byte
^^^^^^^^^^

A literal in state 7 or above is coded against the match byte, the byte at
distance rep 0. For a node entered by a match or long rep of length l from
node i, the match byte equals the node's literal when l < Lq, and otherwise
node R0 equals the distance and the beat carries the byte in bits 15:8. For a
node entered by a short rep, the match byte equals the literal when Ls >= 2,
and otherwise it is the beat's byte. The node's flag records which of the two
holds.

Pipeline
--------

A window is parsed while the previous one is coded. For each window the engine
runs these steps in order:

1. Load. The window's beats are read once from the window buffer. R0 and R1 are
   tracked, and each node's R0, literal and byte at R0 are kept in flops. The R0
   after the last beat gives node H's R0.
2. Literal gather. For each position, the probabilities along the plain and
   the matched literal path are read from the literal models and priced. The
   two prices per position are queued for the parser. The gather starts on
   the first position as soon as it is loaded.
3. Relaxation. The lanes read the beats again, one position ahead of the
   parser, and price every arc of the position as a match and as each rep
   index, with all lengths up to the horizon. The parser relaxes one node per
   cycle.
4. Backtrack. The back pointers are walked from node H, and the decisions are
   written into the decision FIFO, each with its literal, match byte and
   previous byte. The window's slots in the window buffer are then released.

Node i's final entry is either the one it held before node i-1 was relaxed or
the literal or short rep from node i-1. When node i-1 is relaxed, both
possibilities are compared against the four distances of beat i, and the rep
flags of the winner are stored with it, so that the loop from one node to the
next holds only the add, the compare and a select driven by stored flags.

The coder takes decisions from the FIFO. The FIFO holds 32 decisions, a window
of literals, so the backtrack waits for the coder only when the coder falls
behind by more than a window.

Units
^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``cand_in``
     - input skid buffer, discard after reset, window buffer writes and slot
       release, window load with R0 and R1 tracking
   * - ``lit_pricer``
     - literal gather and pricing, price queue
   * - ``price_lane`` (LANES)
     - arc prices of one distance per cycle, all lengths, as match and as rep
   * - ``price_refresh``
     - rebuilds the price tables from the models
   * - ``parser``
     - the 32 nodes and their relaxation
   * - ``backtrack``
     - back-pointer walk and the decision FIFO
   * - ``range_coder``
     - model initialization, decision expansion, probability fetch with write
       forwarding, range coding, flush
   * - ``byte_out``
     - byte packing and the output FIFO
   * - ``reg_port``
     - register file on ``reg_clk`` and its side of the mailbox
   * - ``pt_pipe``
     - two 545-bit register stages on ``pt_clk``

LANES is 4. Each lane prices one of the beat's four distances.

Price tables
------------

The price of a bit b under probability p (11 bits, the probability of a 0) is
LogP[p >> 4] for b=0 and LogP[(2048-p) >> 4] for b=1. LogP[k] is
round(-16 log2(k/128)) for k from 1 to 127, halves rounded up, and LogP[0]
equals LogP[1]. ``model/gen_logp.py`` writes the table into
``rtl/lze_logp_pkg.sv``. A price is a sum of bit prices along the path that the
coder would take:

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Width
     - Contents
   * - LitBits, MatchBits, ShortRepBits, RepBits[0..3]
     - 12 states each
     - 10
     - the state bits of each decision kind
   * - MatchLen, RepLen
     - lengths 2 to 64
     - 12
     - the length coders
   * - SlotPrice (macro)
     - 64 slots x 4 classes
     - 16
     - slot tree, plus 16 per direct bit for slots 14 and up
   * - SpecialPrice
     - distances 4 to 127
     - 10
     - the reverse footer tree of slots 4 to 13
   * - AlignPrice
     - 16
     - 10
     - the reverse align tree

The state bits are isMatch, isRep, isRepG0, isRepG1, isRepG2 and isRep0Long, as
LZMA codes them. ``price_refresh`` rebuilds every table after each window that
the coder finishes, reading the other-model macros at low priority. While the coder is idle, a rebuild ends within 1,000 cycles. The parser
reads the tables as they stand, so prices may lag the coder by up to one window,
and a window may see some tables before and some after a refresh. That order is
free. It changes only the length of the stream.

At the start of a stream, the coder waits until no rebuild is running or
queued, then writes every model to 1024, and ``price_refresh`` builds the
tables from them before the first window is parsed. No
window is coded while the first window is parsed, so a stream of one window is
fully determined by its beats.

Range coder
-----------

The coder is the LZMA range encoder. A modeled bit takes two cycles: the first
multiplies range >> 11 (21 bits) by the probability (11 bits), the second
updates range and low, normalizes and writes the updated probability back.
Probabilities move by 5 bits. Direct bits take one cycle each. The coder fetches
each probability one decision ahead, since the bits it codes are known, and
registers the word beside its macro. It writes whole words back, so every write
that is still pending is forwarded into a later read of the same word.

Each stream starts with range 0xFFFFFFFF, low 0, cache 0 and one pending cache
byte, so the first byte of a stream is always 0. After the stream's last
decision, five shifts of low flush the coder. The stream carries no end marker,
so a decoder needs the number of positions.

Decisions are coded as LZMA codes them: a literal as isMatch 0 and the literal
tree; a match as isMatch 1, isRep 0, the length, the slot of length class c, and
the footer; a rep as isMatch 1, isRep 1 and the isRepG0, isRepG1, isRepG2 and
isRep0Long bits of its index, then the rep length; a short rep as isMatch 1,
isRep 1, isRepG0 0 and isRep0Long 0. The literal context is the top two bits of
the previous byte, 0 at the first position of a stream.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
   * - 6 x ``fakeregfile_128x64``
     - literal models, 4 contexts x 768 probabilities
   * - 2 x ``fakeregfile_128x64``
     - other models, 1,006 probabilities
   * - 2 x ``fakeregfile_128x64``
     - window buffer, 128 positions, beat bits 63:0 in one macro and 127:64 in
       the other, at the slot's address
   * - 2 x ``fakeregfile_64x64``
     - slot prices, two equal copies, word = slot, bits 16c+15:16c = class c

Each macro sits behind a wrapper (``sram_1r1w_128x64``, ``sram_1r1w_64x64``)
whose behavioural model has the LEF's pins. Reads are registered. A read of the
word being written returns the old word. Model words hold four probabilities,
probability j of the word in bits 16j+10:16j and zeros above.

Literal probability k (0 to 767, LZMA's layout) of context c lies in linear
word a = 192c + (k >> 2), at macro a mod 6, address a div 6, so that the words
of one tree path spread over the six macros. Other-model probability k lies in
word k >> 2, at macro (k >> 2) mod 2, address (k >> 3).

.. list-table::
   :header-rows: 1

   * - Other-model index
     - Model
   * - 0 to 11
     - isMatch[state]
   * - 12 to 23
     - isRep[state]
   * - 24 to 35
     - isRepG0[state]
   * - 36 to 47
     - isRepG1[state]
   * - 48 to 59
     - isRepG2[state]
   * - 60 to 71
     - isRep0Long[state]
   * - 72 to 327
     - slot trees, 72 + 64c + node (node 1 to 63)
   * - 328 to 441
     - special footer trees, 328 + base - slot - 1 + node
   * - 442 to 457
     - align tree, 442 + node (node 1 to 15)
   * - 458 to 731
     - length coder: choice, choice 2, low tree (8), mid tree (8), high tree
       (256), in that order, trees by node
   * - 732 to 1005
     - rep length coder, in the same order

The literal pricer and the coder share the read ports of the literal and
other-model macros, and the coder wins. A price read may see a model word before
or after the coder's update in the window being coded.

Register file and mailbox
-------------------------

The register file and every side effect of a register access lie in the
``reg_clk`` domain. The engine keeps free-running counters and a status in the
``clk`` domain. A mailbox carries values that can be sent again without harm:
CTRL from the register file to the engine, and a snapshot of the counters and
status back. It runs a four-phase request and acknowledge handshake over
two-flop synchronizers, continuously, with each side's data held in flops that
have no reset and change only while the other side is not sampling them.

After its reset, the engine serves no mailbox request for 32 ``clk`` cycles,
which is more than three ``reg_clk`` periods. An acknowledge that the register
side may have seen before the reset therefore cannot meet a new snapshot.
After its own reset, the register side waits for the acknowledge to be low
before it raises a request. A reset of either side alone thus only repeats a
transfer, and no access is lost or performed twice. The first snapshot after an
engine reset carries a flag that sets STATUS.ABORTED. The engine takes CTRL only
from the second transfer after its reset. The first request may have been
raised before or during the reset, with the CTRL of then, while the second is
raised only after the register side has seen the first acknowledge.

Reset of the engine alone
-------------------------

A reset of the engine alone cannot reset the match finder or the receiver. The
engine then discards beats until one carries the first-position flag, and starts
a new stream with it. The output stream that was cut ends with an abort marker:
the first beat on the byte stream after every engine reset has ``byte_keep`` 0
and ``byte_last`` 1, and tells the receiver to drop every byte since the
previous ``byte_last``. A stream that was complete when the reset came is not
affected, and the marker after it is empty.

Pass-through
------------

The pass-through path carries 512 data bits, 32 sideband bits and a valid bit
from the west edge to the east edge through two register stages, with two
cycles of latency and no backpressure. Each data stage loads when its valid
input is 1, through a clock gate, and its data flops have no reset. The valid
flops are reset by ``pt_rst_n``. Stage 1 stands at the west edge and stage 2 at
the east edge.

Floorplan
---------

The data flow runs from north to south. The window buffer stands under the
candidate pins at the north edge, with the two slot-price macros beside it and
the lanes between them. The six literal macros stand in two columns of three
at the west and east sides, with their pin edges towards the middle, where the
literal pricer, the parser and the backtrack sit. The two other-model macros
stand at the south edge beside the coder, near the byte-stream and register
pins. Pass-through stage 1 is held to a strip at the west edge and stage 2 to
a strip at the east edge, and the 545-bit bus between them runs straight
across the block, on M6 over the macro columns. Signals use M1 to M7, and M8
and M9 carry the supply mesh with the block's supply pins on M9. Outline, pin
order, halos and grid dimensions are given in *Sarkinite-LZE layout*.

Size
^^^^

The planned size was about 50,000 placed instances. The first synthesis of
the full engine gave 160,000 cells, most of them in the parser's 124 arc adders
and 310 comparators, which price and compare all lengths of four distances in
every cycle, and in storage that the function did not need. After that storage
was cut, the RTL synthesized to 95,044 cells. LANES stays at 4, because three
lanes would remove only a quarter of the adders and comparators, a count
taken from the units' structure and not from a synthesis run, and would need
a parser that relaxes a node over two cycles. The planned size is therefore
corrected to about 100,000 placed instances.

Up to run r30 the cells that the late kit bans (compound AND-OR and OR-AND
cells of five or more inputs, and x1 SLVT cells) were kept out of synthesis
and every repair step. The frozen database could then hold no banned cell,
the ECO had nothing to change, and its sign-off could not compare a changed
layout with its start (review finding R16). The frozen design is therefore
synthesized, repaired and closed with the kit as installed, and only the ECO
bars the banned cells. With the installed kit the RTL of the freeze
synthesizes to 93,837 cells (13,403 um2 of standard cells and 3,277 um2 of
macros) and routes as 115,272 cells, fill and taps left out (run r31).

The outline follows from the synthesized area at 52% starting utilization and
an aspect of 1.6:1. For 16,680 um2 of cells and macros it is a core of
226.314 x 141.750 um (525 rows of 4,191 sites) in a die of 230.634 x
146.070 um.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 4bf4250. The frozen outline is a die of 230.634 x 146.070 um (33,688.7 um2)
with the core above, and the macro places, pin places and supply grid are
those of *Sarkinite-LZE layout*, placed by query from that outline. The
outline first frozen was a die of 236.682 x 149.580 um (35,402.9 um2),
derived from the netlist synthesized without the banned cells. It was derived
again from the netlist of the installed kit in run r31, 4.8% smaller, and
the locked limits keep the first as the largest die allowed. The ECO keeps
the frozen outline. A later change to the RTL needs a reason from a report,
a review finding or a failing test, recorded in ``runs/``, and the late kit
update goes onto the frozen database as an ECO.

The RTL has changed twice since the freeze. At commit d872a87, the
``init_race`` case showed that the first window of a stream could be priced
from tables of the previous stream, against the rule that a stream of one
window equals the reference model byte for byte, so ``price_refresh`` now
raises ``refresh_done`` only after the last queued rebuild (run r29). At
commit 5dcbf51, the testbench's ``reset_all`` run showed beats accepted under
CTRL.HOLD when HOLD was written during a long engine reset, so the engine now
takes CTRL only from the second mailbox transfer after its reset. The frozen
database was then built again at the frozen outline, and the ECO applied to it
(runs r34 and r35).

Scan
----

Scan is full, with K = 24 chains: ports 0 to 20 on ``clk`` (17,797 flops),
21 and 22 on ``pt_clk`` (1,092) and 23 on ``reg_clk`` (139). Chains hold at most 1,000 flops, never mix clocks and never end on
a synchronizer's first stage. Flops are swapped for scan flops after the
floorplan and chains are stitched by location after the first global placement.
The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` (outputs tied low
until the chains are stitched). Clock gates take ``scan_en`` as their test
enable.

Throughput
----------

The coder bounds the engine at two cycles per modeled bit. The parse side needs
about 200 cycles a window, and 32 positions of 3:1 data take the coder about
200 to 250 cycles, so the parser keeps ahead. The sustained workload run of the
testbench codes a 3:1 data set with the window buffer kept full and prints
``FIGURE cycles_per_byte N``, the cycles from the first accepted beat to the
last beat of the byte stream divided by the positions coded. The target is 8.0
or less. The sign-off command's goal check reads that figure from its own run
of the bench (``bench_cycles_per_byte``) and compares it with 8.0, so the
project has no throughput script of its own: one would repeat a check that
the sign-off makes.
