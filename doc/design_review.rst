Design review
=============

The plan was reviewed against the requirements before design work started, and
again later with cases worked through step by step. Each row below is a fault
that was shown with a failing case, and the specification carries its fix. The
last column names the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A tick every 93 core cycles lasts 699.2 ns, but a 1.424 Mbaud symbol lasts 702.2 ns. The tick gains a symbol every 233 symbols, so one residual uses a stale sample and the canceler cannot converge.
     - high
     - AFE 0's ``rx_strobe`` is the tick. Each pair's sample is taken at its own strobe. A strobe less than 93 cycles after the last tick is counted, raises ``irq`` and is ignored.
     - ``workload`` (93 and 94 cycle gaps, 2000 ticks, every residual checked), ``gap93``, ``gap92``
   * - DR-2
     - Pad rows stand 140 um in from the die edge and are 180 um deep, so a 2.3 mm die leaves too little room for a 1.82 mm core.
     - high
     - The die is the core plus about 0.70 mm, and never below the 2.08 mm that 18 pads a side need.
     - Floorplan script output and the CI floorplan check
   * - DR-3
     - The memories power up random. The first passes multiply random coefficients by random symbols, and the sign's reset value applies a step with no residual.
     - high
     - After every reset the sequencer clears bank words 0 to 79 and every history word. Each pair's sign starts at 0, which applies no step.
     - ``resets`` (first residuals after each reset have a zero estimate), the sign-off gate-level runs from random and all-ones starts
   * - DR-4
     - A core-domain soft reset returns the input FIFO's read pointer to 0 while the write pointer stays, so stale bytes are read again, the reset packet among them.
     - high
     - The canceler reset is a command that resets only the canceler units. The FIFOs, packet engine, register file and framing are never reset by it, and it is ignored in ``test_mode``.
     - ``resets`` (command in mid-pass and in mid-packet on both streams, sequence numbers continuous, access right after)
   * - DR-5
     - The analog pad's core-side pin is Metal2 only. A default via stack carries 1 to 2 mA, against up to 39 mA on ``AVSS``.
     - high
     - A via array over the full pin width from Metal2 to TopMetal1, and wires sized from a resistive solve of each AFE supply net.
     - ``scripts/check_afe_em.py`` on the placed database (worst element 51.8% of its limit), seen to fail on a via array cut to three cuts
   * - DR-6
     - With the history written at the tick and then read, the first window reaches the lanes 4 cycles after the tick, so a pass needs 94 of 93 cycles.
     - medium
     - The first history words are read before the tick and the new symbol is bypassed into the funnel, so the first coefficient read follows the tick by 2 cycles.
     - ``workload`` (``FIGURE symbol_cycles``, ``FIGURE loop_cycles``)
   * - DR-7
     - With the crosstalk segments in the other order, one history macro must serve two segments in a row and the pass takes 81 cycles.
     - medium
     - Segment order pair 0 echo, pair 0 crosstalk, pair 1 crosstalk, pair 1 echo, so consecutive segments use different macros.
     - ``preload`` (every tap of every segment checked through the estimate), ``workload``
   * - DR-8
     - Word 79 is written back late in the pass, so a host read just after the last read meets the write-back on one address.
     - medium
     - Host accesses are made only when no pass and no clear uses the banks. The rule was widened later (R2-4).
     - ``window`` (reads of words 78 and 79 and writes of words 0 and 1 around both edges of the pass)
   * - DR-9
     - SRAM clocks scheduled early eat the 0.7 ns skew budget, and SRAM input hold times reach 1.38 ns at the slow corner.
     - medium
     - SRAM clock pins balanced with their flops, a delay cell at each driven SRAM input, unused inputs tied.
     - ``scripts/clock_report.tcl`` on the routed layout (``runs/route_02.rst``): every SRAM clock pin within 0.1 ns of its capture flops, hold met at every corner
   * - DR-10
     - With 10 lanes, segments do not fill whole words, the tree needs four levels and the chip twelve SRAMs.
     - medium
     - At 10 lanes each segment is padded to whole words, four tree levels, a fifth bank in each column.
     - ``runs/synth_02.rst``: 30,812 logic cells at 8 lanes and 35,435 at 10, so 8 lanes are kept
   * - DR-11
     - Ten coefficient reads a symbol give more reply bytes than the output stream carries, so the output FIFO overflows.
     - medium
     - A reply starts only with room for it and one residual packet, one read is outstanding, overflows are counted.
     - ``rates`` (reads at the highest input rate, every residual packet delivered)

Review of the SRAM tie-offs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The plan ties the bank's ``A_WEN`` high along with port A's data and mask. The macro writes on port A whenever ``A_MEN`` and ``A_WEN`` are high, so every coefficient read would also write ``A_DIN`` under ``A_BM`` into the word it reads.
     - high
     - ``A_WEN``, ``A_DIN`` and ``A_BM`` are tied low, ``B_REN`` low and ``B_BM`` high, so port A only reads and port B only writes.
     - ``preload`` and ``workload`` (coefficients survive their reads)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A coefficient write sent right after the canceler reset command reaches its bank before the reset and is then cleared. Symbols and a waiting coefficient read are lost in the same way.
     - high
     - The packet engine takes no packet from the command until the clear ends. The reset starts when the pass under way, the write queue and the residual packet under way are done, without waiting for a tick. The input FIFO holds 128 bytes for the stall.
     - ``resets``
   * - R2-2
     - 640 coefficient writes back to back arrive faster than a ten-cycle window drains them, so the input FIFO overflows.
     - high
     - Writes are decoded into a queue of eight, drained one per free cycle. A read waits for the queue to be empty.
     - ``rates`` (640 writes at the full input rate while passes run)
   * - R2-3
     - Nothing ties the host's symbol rate to the converters'. A FIFO half full drifts to full or empty within a second at 50 ppm.
     - high
     - One residual packet per tick, even with no pass, paces the host. An empty FIFO sends the idle code 16 and the history stores its level. A full FIFO drops and counts without stalling.
     - ``fifo`` (underrun and overflow)
   * - R2-4
     - Before ``sample_clk`` starts there is no pass, so a window taken from the pass counters never opens and the first coefficient write blocks the packet engine.
     - high
     - Host accesses are made in any cycle in which no pass and no clear uses the banks and no tick is seen.
     - ``idle`` (coefficient writes and reads with no conversions)
   * - R2-5
     - The AFE output figure of 2.4 ns is a latest time. A Liberty arc of 2.4 ns used for hold as well hides a hold failure if the outputs change early.
     - medium
     - The AFE Liberty has a 0 ns arc beside the 2.4 ns one, so hold is checked as if the outputs change at the clock pin.
     - AFE view check script, sign-off hold slack at every corner

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - With ``CONTROL.DC`` set the offset changes at every tick, about every 700 ns, and two ``REG_READ`` packets with their replies take longer. Pair 0's offset at 0x0006C004 reads ``DC0_HI`` 0x0006, steps by 2^14 to 0x00070004 and then reads ``DC0_LO`` 0x0004, so the host sees 0x00060004, a value that the offset never held. The equalizer device takes it as one 32-bit value.
     - high
     - Release 1.1 captures bits 15:0 in the register file when ``DCp_HI`` is read, and ``DCp_LO`` returns the captured bits (Interface, Reading a DC offset). It is built as an ECO on the release 1.0 layout.
     - ``dc_read`` (run ``+test=idle,dc_read``), which fails on the release 1.0 RTL with torn reads. The ECO's sign-off in run route_18
