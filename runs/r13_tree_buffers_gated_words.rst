r13: a buffer under every gate, gated FIFO and bridge words
===========================================================

Run r13 is the second attempt of release 1.1: ``make signoff THREADS=8`` from a
fresh clone with an empty build folder. Over run r12 it takes back release 1.0's
tree hook, which builds the tree from the clock ports and puts a buffer under
every gate, slot gates included, and it puts the FIFO's eight entries and the
bridge's request, command and reply words on gated clocks. Those registers had
loaded through an enable in every cycle, and run r11 gave them 0.88 mW (FIFO
entries) and about 0.7 mW (bridge words).

The first pass, on commit 9b0536e, stopped in the yield report with one flop
without padding, and the second, on e2a6db6, failed the crossing check. The
sign-off figures below are from the second pass.

Flow estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - r12
     - r13
   * - Clock tree, estimate
     - 55.79 mW
     - 52.94 mW
   * - Setup at global route (flow, slow)
     - +0.40 ns
     - +0.98 ns
   * - Sign-off, ``power_mw``
     - 63.02 mW
     - 59.20 mW

Sign-off power by group, r12 to r13: clock-tree buffers 13.01 to 11.86 mW (the
trees under the lanes' stage gates 5.34 to 4.30), other buffers and delay cells
7.92 to 6.18, combinational logic 13.16 to 12.79, other flops 7.15 to 6.40 (FIFO
1.45 to 1.17), lanes' other flops 14.87 to 15.03. The rotating code bus::

    Bus of 254 flops matching u_code\.code_rotated: 1,942 nets, 7,534 sinks, 92.17 pF of wire

Slack and the register-read path
--------------------------------

Setup and hold passed in every mode and corner. The worst setup path at the slow
corner, +1.174 ns, is the code-word gate's enable from ``u_bridge.cmd_wdata``.
The register-read path of finding F2 (``cmd_addr`` through the read multiplexer
to ``reply_word``) was the block's worst in release 1.0 at +1.196 ns, and is
+1.238 ns here, behind the SRAM read paths. Since it is no longer the worst path,
its RTL was left as it is.

Failures and fixes
------------------

The first pass stopped in the yield report::

    YIELD 10370 padded cells, 1 without a free site on each side
    padding: u_lane3.stage2_tag\[5\]$_DFF_P_ (sg13g2_sdfrbpq_1) has a neighbour on the west

The neighbour was an antenna diode that the router placed at the end of the
detailed route, after the fill. The legalizer keeps a padded cell's free sites
only while it places that cell, so nothing kept the diode away. The router now
cures antennas with metal bridges alone (159 bridges for 150 nets, no diode),
and the route stage places a padded cell again where a diode from the global
route's repair abuts it.

The second pass failed the crossing check:

.. code-block:: text

   FAIL  crossings    7 of 10 items passed
           fail unlisted/func: 192 crossings with no [[crossing]] entry:
           u_fifo.entry[7].word[9] (clk_adc) to u_fifo.rd_data[9] (clk_core)
           fail synchroniser/u_fifo.write_gray: u_fifo.read_gray[2] to
           u_fifo.u_read_gray_sync.stage_q[2]: stage 2 of 3
           (u_fifo.u_read_gray_sync.stage_q[6]) must feed one flip-flop of its own
           clock and nothing else, and feeds scan_lockup_0_1, ...

The FIFO words' registers have new names under their gates, and the crossing
entry now names them. The scan stitching had kept only synchronizers' first
stages off a chain's hand-over to another domain or a port. With the new
placement a clk_adc segment ended on the middle stage of the read pointer's
synchronizer. Any synchronizer stage whose output goes on to a further stage is
now kept off those hand-overs. Run r14 is the sign-off with both fixes.

Glitch estimate
---------------

``make glitch-estimate STAGE=final`` with the sign-off's typical SPEF replays
the workload's clock edges through the gates with their delays:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layout
     - Without glitches
     - With glitches
     - Glitch share of the energy
   * - Release 1.0 (r11)
     - 65.66 mW
     - 68.99 mW
     - 4.8%
   * - r13
     - 52.35 mW
     - 60.28 mW
     - 13.1%

Most of the new glitch power is in the combinational logic (12.67 to 18.42 mW)
and in the first tree stage's data pins (lanes' other flops 11.15 to 13.10 mW).
The rotating code reaches the terms over the lane region 1 to 2.5 ns after the
clock edge, at times that differ from bit to bit and lane to lane, so a term
and the compressor levels behind it can switch several times in an accept.
In release 1.0 the taps changed together, close beside their terms. Measured
this way, with glitches, release 1.1 cuts 8.71 mW of the estimate's 68.99
(12.6%). Added to the sign-off figures instead, the cut is from 81.7 to 67.1 mW
(17.8%). The goal is set on the sign-off figure, which counts no glitches, and
the README lists this as open.
