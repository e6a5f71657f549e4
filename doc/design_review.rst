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
     - The packet engine takes no packet from the command until the reset starts, and coefficient accesses wait for the clear. The reset starts when the pass under way has written back and the write queue is empty, without waiting for a tick (R4-1). The input FIFO holds 128 bytes for the stall.
     - ``resets`` (conversions running throughout, spacings 93 to 150 cycles, coefficient traffic behind each command) and ``cancel``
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
     - The register file captures bits 15:0 when ``DCp_HI`` is read, and ``DCp_LO`` returns the captured bits (Interface, Reading a DC offset).
     - ``dc_read`` (run ``+test=idle,dc_read``), which fails on the release 1.0 RTL with torn reads

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - With strobes 93 to 99 cycles apart the canceler reset waits for a cycle with no pass and no residual packet under way, which never comes. ``CONTROL.CANCEL_RESET`` stays 1, a read behind the command is never answered and the input FIFO overflows.
     - high
     - From the command, ticks start no pass. The reset starts once the pass under way has written back and the write queue is empty, at most 102 cycles after the decode at any spacing (Interface, Resets).
     - ``cancel`` (spacings 93 to 102, a ``REG_READ`` or 64 ``STEP`` writes behind the command), ``resets``
   * - R4-2
     - A strobe that comes in the first cycle of the canceler reset is cleared with the canceler's tick logic, so it gives no codes and no ``RESIDUAL`` packet, and the host loses its pacing.
     - high
     - The tick logic, the AFE codes and the packet's valid flag are on the chip reset. Every strobe 93 cycles or more after the last tick, the one before the command included, is a tick with its packet.
     - ``cancel`` (every strobe one packet at 100 to 102 cycles), ``resets``
   * - R4-3
     - A tick in the clear sends the idle code and sets ``IDLE`` although the transmit FIFO holds a symbol, so every later symbol goes out a tick late. With the FIFO empty no underrun is counted.
     - high
     - Every tick takes one entry from the transmit FIFO and counts an underrun when it is empty. A tick without a pass has ``IDLE`` only for an empty FIFO.
     - ``reset_sweep`` (a ``SYMBOLS`` packet behind the release and a tick in the clear), ``resets`` and ``cancel``
   * - R4-4
     - Sixteen canceler reset commands back to back each hold the packet engine until their clear ends. About 28 bytes gather per command, and the input FIFO overflows: ``STEP`` is left at 0x1215 of 0x1218.
     - high
     - The engine waits only until the reset starts. A command in the reset or the clear of an earlier one starts both again.
     - ``cancel`` (16 commands and 25 ``STEP`` writes, without and with passes)
   * - R4-5
     - ``STATUS.PASS`` is the sequencer's busy flag, which is also high in the cycle after each host write and after a tick in the clear, so it reads 1 with no pass running.
     - medium
     - ``STATUS.PASS`` reads the running pass alone, from the cycle after its tick until the canceler is ready for the next tick.
     - ``reset_sweep`` (reads around the end of the clear with a write waiting, and across the period)
   * - R4-6
     - The AFE behavioural model takes its conversions from the bench and never reads ``sample_clk``. A chip simulated with the hand-off model and clocked at ``sample_clk`` gives no tick.
     - medium
     - The model converts at each rising edge of ``sample_clk`` (Integration notes, hand-off views).
     - ``sample_clk`` (four phases and two rates)
   * - R4-7
     - With the first fix of R4-2 a tick without a pass gave its packet in the next cycle, three cycles after the packet of the pass before it. The output FIFO keeps room for one packet beside a reply, so the second can be dropped.
     - medium
     - The packet of a tick without a pass comes 90 cycles after the tick, as a pass's does, so residual packets stay a tick apart.
     - ``resets``, ``cancel`` and ``reset_sweep`` (every packet in sequence, none dropped)
   * - R4-8
     - A ``COEF_READ`` right behind the command waits for the clear and then for the pass of the first tick after it, about 280 cycles and 105 bytes, not the 190 cycles first stated.
     - medium
     - Interface, Resets states the bound and the 23 bytes that may wait ahead of the command.
     - ``resets`` (longest measured stall 172 cycles); the 280-cycle case is bounded, not reached

