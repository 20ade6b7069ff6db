r12: clock gates and macro pins balanced with the tree
======================================================

On the r10 layout ``make clock-report`` gave 44.0 ps of skew on ``clk`` at
SS, against the 30 ps to which the tree is built. The latency of every
register clock pin, taken from the same extracted timing, showed two groups
rather than a spread (macro pins left out):

.. code-block:: text

   latency (ps)  230-236  236-258  260-274
   pins              119   17,047      641

The late group was the 641 registers behind the 32 clock gates whose
registers fit one leaf. The tree builder hangs such a gate on a leaf net like
a register, sizes it up (ICGx6p67DC and ICGx8DC) and balances its registers
as if the gate drove them. The flow then put a BUFx4 behind each of these
gates, which added 45 ps at SS with 20 registers on it:

.. code-block:: text

   227.7  clkbuf_leaf_56_clk/Y (BUFx12f_ASAP7_75t_L)
   249.0  u_parse_core.g_lit[29].u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
   294.3  clkleaf_117698/Y (BUFx4_ASAP7_75t_L)

Five variants of the clock-tree stage were routed from the r10 placement in
scratch folders, each to the final database and ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``clk`` skew at SS (ps)
     - at FF (ps)
     - ``clk`` latency at SS (ps)
     - setup, extracted (ps)
     - hold at FF (ps)
   * - r10: BUFx4 behind each such gate
     - 44.0
     - 24.7
     - 230.0 to 274.0
     - +55.0
     - +8.8
   * - BUFx4 kept, gate moved two nets up the tree
     - 75.1
     - 47.8
     - 216.1 to 291.2
     - +53.7
     - +7.7
   * - no BUFx4, gate moved one net up
     - 76.2
     - 43.6
     - 213.8 to 290.1
     - +58.3
     - +1.4
   * - no BUFx4, gate where the tree builder put it
     - 35.4
     - 22.1
     - 228.9 to 264.3
     - +60.4
     - +8.3
   * - as above, BUFx16f for each macro
     - 34.0
     - 22.2
     - 228.9 to 262.9
     - +51.1
     - +8.2
   * - as above, one BUFx12f for each macro clock pin (kept)
     - 29.2
     - 18.9
     - 228.5 to 257.7
     - +60.7
     - +8.4

Moving a gate up the tree made its registers early, and the gate's clock
input, a large load far from the net's other sinks, delayed the leaves that
shared the net, so both moves doubled the skew. With the gates left as the
tree builder placed and sized them, the latest pin was the read clock of the
slot-price macro ``u_slot0`` (263.8 ps) and then the literal macros (258 ps),
whose ``rclk`` and ``wclk`` shared one BUFx12f with 50 fF on it. A stronger
buffer for both pins gained 1.4 ps, and a BUFx12f for each pin 6 ps. The kept
variant has its earliest pins behind the SLVT clock gates of the literal
pricer (228.5 ps) and its latest at the literal macros' read clocks.

The flow of commit 7882377 (``flow/cts.tcl``) rebuilt the same final DEF,
byte for byte, as the kept variant. ``signoff/pending`` no longer lists the
skew. The skew is 0.8 ps inside its bound, so a later change of the tree or
its placement must run the clock report again.

Not run on the variants: sign-off. The whole sign-off of this layout is run
r13.
