Sarkinite-LZE interface
=======================

This document gives what is seen at the ports and registers of ``lze_engine``.
The parse and the stream format are specified in *Sarkinite-LZE engine
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - engine clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - engine reset, active low
   * - ``pt_clk``
     - in
     - 1
     - 
     - west
     - pass-through clock, 1 GHz
   * - ``pt_rst_n``
     - in
     - 1
     - ``pt_clk``
     - west
     - pass-through reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - south
     - register clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - south
     - register reset, active low
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - north
     - a beat is offered
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - north
     - the engine accepts the beat
   * - ``cand_data``
     - in
     - 128
     - ``clk``
     - north
     - one position (see the specification's beat table)
   * - ``byte_valid``
     - out
     - 1
     - ``clk``
     - south
     - a beat of the byte stream is offered
   * - ``byte_ready``
     - in
     - 1
     - ``clk``
     - south
     - the receiver accepts it
   * - ``byte_data``
     - out
     - 32
     - ``clk``
     - south
     - stream bytes, the first in bits 7:0
   * - ``byte_keep``
     - out
     - 4
     - ``clk``
     - south
     - valid bytes, contiguous from bit 0
   * - ``byte_last``
     - out
     - 1
     - ``clk``
     - south
     - last beat of a stream, or an abort marker
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - register access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 4
     - ``reg_clk``
     - south
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is 1
   * - ``pt_in_data``
     - in
     - 512
     - ``pt_clk``
     - west
     - DMA write data
   * - ``pt_in_side``
     - in
     - 32
     - ``pt_clk``
     - west
     - DMA sideband
   * - ``pt_in_valid``
     - in
     - 1
     - ``pt_clk``
     - west
     - data and sideband are valid
   * - ``pt_out_data``
     - out
     - 512
     - ``pt_clk``
     - east
     - ``pt_in_data`` two cycles later
   * - ``pt_out_side``
     - out
     - 32
     - ``pt_clk``
     - east
     - ``pt_in_side`` two cycles later
   * - ``pt_out_valid``
     - out
     - 1
     - ``pt_clk``
     - east
     - ``pt_in_valid`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - K
     - chain's own
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - K
     - chain's own
     - south
     - scan chain outputs

K, the number of scan chains, is 24. Chains 0 to 20 are clocked by ``clk``,
21 and 22 by ``pt_clk`` and 23 by ``reg_clk``, and each chain's ports are timed
to its clock in ``shift``. On the west and east edges the pass-through pins rise from south
to north as data bits 0 to 511, sideband bits 0 to 31 and valid.

Streams
-------

``cand_*`` and ``byte_*`` are valid/ready streams. A beat moves on a rising
edge of ``clk`` where valid and ready are both 1. Once offered, a beat and its
valid stay unchanged until it moves. ``cand_ready`` may fall without a transfer.

Every output beat but the last of a stream has ``byte_keep`` 4'b1111. The last
beat has ``byte_last`` 1 and one to four bytes. Each stream starts in a new
beat. A beat with ``byte_keep`` 0 and ``byte_last`` 1 is an abort marker. It is
the first beat after every engine reset, including the first after power-up, and
the receiver drops every byte since the previous ``byte_last`` on seeing it.

The byte stream of a stream of N positions is a raw LZMA stream (lc=2, lp=0,
pb=0, no end marker) that decodes to the N literals of its beats. The first
byte of every stream is 0. A stream that fits one window (32 positions or
fewer) is fully determined by its beats, and equals the reference model's
output byte for byte. A longer stream may differ from the model's in length,
because prices may lag the coder by a window. A longer stream is fully
determined by its beats when it is paced as follows, while ``byte_ready``
stays 1:

* its first beat is offered only after the last byte of every earlier stream
  since the last engine reset has been sent;
* the first beat of its second window is offered at least 7,000 cycles after
  the last beat of its first window is accepted;
* the first beat of every later window is offered at least 4,000 cycles after
  the last beat of the window before it is accepted.

Each window after the first is then priced from the models of every earlier
window of its stream. A window takes about 200 cycles to parse and at most 928
to code (16 matches of length 2 at distances of slot 63, each 16 modeled bits
and 26 direct bits), and the rebuild after it ends within 1,000 cycles while
the coder is idle. For a later window the rest of the 4,000 cycles is margin
for the parse of the window before it, whose time depends on the beats. The
stream's first window also waits for what stands ahead of it. When the
stream's first beat is offered, the previous stream may still have one rebuild
running and one queued, which end within 2,000 cycles. The model init then
writes 128 words, and the first window is parsed only after the rebuild from
the new models, within a further 1,000 cycles. From the first window's last
beat to the end of the rebuild after it, at most 5,100 cycles pass besides
the first window's parse, which leaves the rest of the 7,000 cycles as margin
for that parse. A stream whose first beat is offered earlier may stand behind
up to three windows of earlier streams in the window buffer, each with its own
init, parse, coding and rebuild, and then no pacing of its own beats bounds
the lag.

Pass-through
------------

``pt_out_valid``, ``pt_out_data`` and ``pt_out_side`` repeat ``pt_in_valid``,
``pt_in_data`` and ``pt_in_side`` two ``pt_clk`` cycles later. Data and sideband
of a beat with valid 0 are not carried, and the outputs then keep the last valid
beat's values. There is no backpressure.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester holds
``reg_req`` 1 with ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged until
it sees ``reg_ack`` 1, then drops ``reg_req``. The port performs the access at
the first edge at which it sees ``reg_req`` 1 while ``reg_ack`` is 0. It loads
``reg_rdata`` at that edge, sets ``reg_ack`` at the next, and clears ``reg_ack``
at the first edge at which it sees ``reg_req`` 0. Each handshake performs exactly
one access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0
     - ID
     - RO
     - 0x4C5A4531
     - block identifier
   * - 0x1
     - CTRL
     - RW
     - 0
     - bit 0 HOLD: while 1, the engine accepts no beats; bits 31:1 read 0
   * - 0x2
     - STATUS
     - RO, read clears bit 0
     - 0
     - bit 0 ABORTED: the engine was reset since STATUS was last read; bit 1
       IDLE: no stream is open in the engine, so every accepted beat is coded
       and its stream's last byte has been sent, and no abort marker waits to
       be sent; bits 31:2 read 0
   * - 0x3
     - STREAMS
     - RO
     - 0
     - streams whose last byte has left the engine
   * - 0x4
     - POSITIONS
     - RO
     - 0
     - positions coded
   * - 0x5
     - BYTES
     - RO
     - 0
     - bytes sent on the byte stream
   * - 0x6 to 0xF
     - 
     - RO
     - 0
     - read 0, writes ignored

Writes to read-only registers are ignored. STATUS.IDLE, STREAMS, POSITIONS and
BYTES read the last snapshot from the engine, which is at most 9 ``reg_clk``
cycles plus 6 ``clk`` cycles plus five crossing delays old (102 ns at the rated
clocks). The engine counters wrap at 2^32 and are cleared by an engine reset,
and the snapshots by a register reset. Outside resets, a write to CTRL.HOLD
shows on ``cand_ready`` within 6 ``reg_clk`` cycles plus 10 ``clk`` cycles plus
five crossing delays of the write's access edge (76 ns at the rated clocks). If a
snapshot sets ABORTED in the same cycle as a read of STATUS clears it, ABORTED
stays set and is reported by the next read.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - coder and literal pricer on one literal-model word
     - the coder reads first; the pricer reads the word before or after the
       coder's update. The order is free and changes only the stream length.
   * - coder and ``price_refresh`` on one other-model word
     - the same
   * - coder reads a model word that a pending write will change
     - the pending write is forwarded, so the read sees the update
   * - ``price_refresh`` writes tables while a window is parsed
     - the parser may see some entries before and some after the write. The
       order is free. It cannot happen in the first window of a stream.
   * - window buffer write and read of one slot
     - cannot happen. A slot is written only after the backtrack of its window
       has released it.
   * - register write to CTRL and a snapshot transfer
     - the snapshot carries the CTRL value of the handshake that is in flight,
       and the next handshake carries the new one. The engine takes no CTRL from
       the first handshake that it serves after its reset, since that request
       may have been raised before or during the reset. The second is raised
       after the reset and carries CTRL as it then stands.
   * - read of STATUS and a snapshot with the abort flag
     - the flag wins, as above

Resets
------

Each reset is active low and synchronous to its own clock through a two-flop
synchronizer. The logic acts on it from the third rising edge of its clock after
the input falls to the second after it rises. ``cand_ready`` and ``byte_valid``
come from flops, so a beat can still move at the first of these edges. A
candidate beat that moves there is dropped with the stream that the reset cuts,
and a byte beat that moves there has been sent. A reset's clock must run while
it is asserted, and it must be held for at least 4 cycles of its own clock. The
resets may be asserted in any order and at any time, alone or together.

The clocks may run below their rated frequencies, with ``clk`` at least three
and at most ten times as fast as ``reg_clk``, and each mailbox crossing within
1 ns. The upper ratio keeps the engine's 32-cycle mailbox blackout after its
reset longer than three ``reg_clk`` periods. A register reset drops the mailbox
request, and the engine may still serve it up to two ``clk`` cycles and a
crossing later. The lower ratio makes that last sample come before the register
side loads a new control value, one ``reg_clk`` cycle after the request falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports during and after
   * - ``rst_n``
     - every engine flop except the mailbox's held data; the window buffer's
       contents are dropped, the stream being coded is cut
     - ``cand_ready`` and ``byte_valid`` low while in reset. Afterwards the
       first output beat is the abort marker, and beats are accepted and
       dropped until one carries the first-position flag. ``cand_ready``
       stays low until the second mailbox transfer after the reset has
       delivered CTRL (see `Collisions`_).
   * - ``pt_rst_n``
     - the two valid flops
     - ``pt_out_valid`` low while in reset; beats offered during reset are
       dropped
   * - ``reg_rst_n``
     - the registers, the snapshots and the port handshake
     - ``reg_ack`` low while in reset; a request held across the end of the
       reset is served in the first cycle after it. The engine keeps its last
       CTRL until the next mailbox transfer brings the cleared one.

A reset of one domain alone never stops another domain. After an engine reset,
the register side's snapshots repeat the old values until the next transfer, and
STATUS.ABORTED is set.
