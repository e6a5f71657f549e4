Specification
=============

``shdsl_ec_chip`` is the echo-canceling front end of a two-pair SHDSL.bis
transceiver. Each pair runs TC-PAM32 at up to 1.424 Mbaud through its own analog
front end (AFE). For every symbol the chip sends one code to each AFE, takes one
sample from each, and subtracts an estimate of the echo of its own pair and the
crosstalk of the other pair. The residuals go back to the host, which feeds the
equalizer device. The estimate is an adaptive filter of 256 echo taps and 64
crosstalk taps per pair, updated by sign-LMS.

What can be seen at the ports and in the registers is given in the interface
document. This document gives the units, the pass and its pipeline, the clocks,
the floorplan and the power plan, with the sizes and margins behind them.

Symbol period and the pass
--------------------------

At 1.424 Mbaud a symbol lasts 702.2 ns, or 93.4 cycles of the 7.518 ns core
clock. No whole number of core cycles matches the converters, so the chip takes
its symbol tick from AFE 0's ``rx_strobe``. Strobes then come 93 or 94 cycles
apart at the full rate, and everything that a symbol needs must fit in 93 cycles.

Each tick starts one pass over all 640 taps (2 x (256 + 64)). With ``LANES`` = 8
lanes, a pass reads 80 words of 8 taps, one word per cycle. The cycle budget of a
pass, counted from the tick (cycle 0), is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends in cycle
   * - Tick registered, transmit, first window formed
     - 2
     - 1
   * - Coefficient reads, words 0 to 79
     - 80
     - 81
   * - Loop from the last read to the sign at every lane
     - at most 10
     - at most 91
   * - Ready for the next tick
     - 1
     - at most 92

The loop is the time from a pass's last coefficient read to the cycle in which
that pass's residual sign is held at every lane's update. Its budget is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Bank read, data registered at the macro pins
     - 1
   * - Update adder
     - 1
   * - Multiply
     - 1
   * - Halves added toward the tree
     - 1
   * - Adder tree (3 levels)
     - 2
   * - Accumulate
     - 1
   * - Residual, sign registered
     - 1
   * - Sign broadcast register at the lanes
     - 1
   * - Reserve
     - 1

The chip measures both counts with its own counters and reports the largest
values in ``PASS_CYCLES`` and ``LOOP_CYCLES``. ``PASS_CYCLES`` runs from the tick
to the first cycle in which every write-back is done and every sign is held at
the lanes. ``LOOP_CYCLES`` runs from the cycle of the last coefficient read to
the first cycle in which pair 1's new sign is held at every lane.

Tap order and the history
-------------------------

Taps are read in four segments: pair 0 echo (history 0), pair 0 crosstalk
(history 1), pair 1 crosstalk (history 0) and pair 1 echo (history 1). Lane
``j`` holds tap ``LANES * w + j`` of a segment in word ``w`` of that segment, so
each cycle the lanes take ``LANES`` consecutive taps of one segment, and lane
``j`` needs symbol ``j`` of the window.

Each pair's history is a circular buffer of 512 symbols in one single-port 64x64
macro, eight levels of 8 bits to a word. A funnel behind each macro keeps the
previous word, so that any nine consecutive symbols are available each cycle.
Nine, not eight, because the update of tap ``k`` uses ``x(n-1-k)`` and the
product uses ``x(n-k)``. Consecutive segments use different macros, so each
segment's first words are read while the other macro serves the segment before
it, and the pass has no bubble. The newest symbol is bypassed into the funnel,
and its write to the history waits for an idle cycle of that macro later in the
pass.

With ``LANES`` = 10 a history word holds ten levels of 6 bits, and each segment
is padded to whole words (26 + 7 + 7 + 26 = 66 words). Lanes beyond the end of a
segment give a zero product and do not write back.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - ``host_rx``
     - both
     - Captures the input stream into the input FIFO (128 bytes, asynchronous) and presents its bytes to the packet engine
   * - ``packet_engine``
     - core_clk
     - Parses input packets, feeds the transmit FIFO, the register file and the coefficient write queue, and requests replies
   * - ``reg_file``
     - core_clk
     - Registers, counters and the interrupt
   * - ``host_tx``
     - both
     - Writes residual packets and replies into the output FIFO (32 bytes, asynchronous) and drives the output stream
   * - ``transmit``
     - core_clk
     - Tick and gap check, transmit FIFO, AFE codes and strobes
   * - ``history``
     - core_clk
     - Two history macros, funnels, newest-symbol bypass and history writes
   * - ``lane``
     - core_clk
     - Coefficient bank, sign-LMS update, multiply by the symbol, write-back
   * - ``adder_tree``
     - core_clk
     - Sums the lane products in pipelined levels
   * - ``residual``
     - core_clk
     - Per-pair accumulators, residual, sign, DC offset and the residual packet fields
   * - ``pass_sequencer``
     - core_clk
     - Pass timing, addresses, segment phase, write-back, host coefficient access, memory clear
   * - ``reset_ctrl``
     - both
     - Reset synchronizers and the canceler reset
   * - ``coef_bank``, ``history_ram``
     - core_clk
     - Wrappers of the SRAM macros
   * - ``clock_gate``, ``sync_bit``, ``reset_sync``
     - both
     - Wrappers of the clock gate cell and the synchronizers
   * - ``async_fifo``
     - both
     - Asynchronous FIFO with Gray pointers through two-stage synchronizers

Internal interfaces
-------------------

All signals below are on ``core_clk`` and active high unless named ``_n``.

.. list-table:: Packet engine to transmit
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``sym_push``
     - One ``SYMBOLS`` packet decoded, codes below valid
   * - ``sym_code0[4:0]``, ``sym_code1[4:0]``
     - Codes for pair 0 and pair 1

.. list-table:: Packet engine to the coefficient port of the pass sequencer
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``coef_valid``
     - A host access is waiting (the head of the write queue, or a read)
   * - ``coef_write``
     - The access is a write
   * - ``coef_word[7:0]``, ``coef_lane[3:0]``
     - Address
   * - ``coef_wdata[31:0]``
     - Write data
   * - ``coef_ready``
     - From the sequencer: the access is made in this cycle
   * - ``coef_rvalid``, ``coef_rdata[31:0]``
     - From the sequencer: read data, one pulse at least one cycle after the read was made
   * - ``coef_queue_empty``
     - To the reset logic: no write is queued

.. list-table:: Input FIFO to packet engine
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``in_fifo_valid``
     - A byte is waiting
   * - ``in_fifo_data[7:0]``, ``in_fifo_sop``
     - The byte and its start-of-packet flag
   * - ``in_fifo_lost``
     - Bytes were lost to a full FIFO before this one
   * - ``in_fifo_pop``
     - The packet engine takes the byte

.. list-table:: Packet engine and register file
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``reg_addr[7:0]``, ``reg_wdata[15:0]``, ``reg_wen``
     - Register write
   * - ``reg_rdata[15:0]``
     - Read data of ``reg_addr``, combinational
   * - ``cancel_pending``
     - A canceler reset command waits for its reset to start; the packet engine decodes no packet while it is high
   * - ``ev_packet_error``
     - One packet or run of bytes dropped
   * - ``ev_in_overflow``
     - A byte read from the input FIFO carries the lost-bytes flag

.. list-table:: Packet engine to host_tx (replies)
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``reply_valid``
     - A reply is waiting
   * - ``reply_long``
     - The reply has 7 bytes (``COEF_DATA``), else 4
   * - ``reply_bytes[55:0]``
     - Reply bytes, first byte in bits 55:48
   * - ``reply_ready``
     - From host_tx: the reply is taken in this cycle

.. list-table:: Canceler to host_tx, reg_file and reset_ctrl
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``res_valid``
     - Residual packet fields valid, one pulse per tick
   * - ``res_flags[7:0]``, ``res_e0[15:0]``, ``res_e1[15:0]``
     - Packet fields
   * - ``pass_running``
     - From the sequencer: a pass runs, from the cycle after its tick until its last write-back and the signs at every lane (``STATUS.PASS``)
   * - ``host_write_pending``
     - From the sequencer: a host coefficient write made in the last cycle has not reached its bank
   * - ``clear_busy``
     - From the sequencer: the memory clear is running
   * - ``pass_done``, ``pass_cycles[7:0]``, ``loop_cycles[7:0]``
     - From the sequencer: one pulse per pass with its two counts
   * - ``tx_level[4:0]``
     - Transmit FIFO level
   * - ``ev_gap``, ``ev_tx_overflow``, ``ev_tx_underrun``, ``ev_out_overflow``
     - Event pulses for the counters and ``IRQ_STATUS``
   * - ``dc0[31:0]``, ``dc1[31:0]``
     - DC offsets
   * - ``adapt_en``, ``dc_en``, ``step0[3:0]``, ``step1[3:0]``, ``dcstep0[3:0]``, ``dcstep1[3:0]``
     - From the register file
   * - ``irq_level``
     - From the register file to host_tx, which synchronizes it to ``host_clk``
   * - ``cancel_start``
     - From reset_ctrl: the canceler reset starts in this cycle, and the register file clears ``cancel_pending``
   * - ``cancel_hold``
     - From reset_ctrl: a command is pending or its reset or clear runs (``CONTROL.CANCEL_RESET``); ticks start no pass while it is high
   * - ``strobe_enable``
     - From reset_ctrl to transmit: strobes are taken, from the canceler's release after a chip reset

``reset_ctrl`` gives ``core_rst_n`` and ``host_rst_n`` (asynchronous assertion,
release through ``reset_sync``), and ``cancel_rst_n`` for the canceler units. The
canceler reset is pulsed from a register for two cycles once ``cancel_pending``
is high, ``pass_running`` and ``host_write_pending`` are low and
``coef_queue_empty`` is high, in any state, so a command during an earlier reset
or clear starts both again. The sequencer starts the clear on its own after any
reset. The transmit unit, the residual packet's valid flag and host_tx are on
``core_rst_n``, so the tick logic runs through a canceler reset, and a tick in
the reset or the clear takes its symbol and makes its packet without a pass. In
``test_mode`` the synchronizers are bypassed and ``cancel_pending`` is never set.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 7.518 ns
     - north pad
     - every core register, the ten SRAMs and the two AFE ``clk`` pins
   * - ``host_clk``
     - 20 ns
     - north pad
     - ``host_rx``, the host side of ``host_tx`` and of both FIFOs

The two clocks are asynchronous. The only crossings are the two asynchronous
FIFOs (Gray pointers through two-stage synchronizers), the reset synchronizers
and the interrupt synchronizer. The constraints bound every crossing to one
``core_clk`` period, the shorter of the two, so that a Gray code arrives within
one cycle of its launch.

``core_clk`` must reach every sink, the AFE and SRAM clock pins included, within
3.5 ns of its pad, with at most 0.7 ns of skew. The AFE interface was
characterized against that arrival. The SRAM clock pins are balanced with their
capture flops, no more than 0.1 ns early, because the skew budget leaves no room
for a larger schedule. The uncertainty is 0.23 ns for setup and 0.05 ns for hold
on both clocks, and every cell and net is derated by 5% early and late.

The chip has two timing modes. In ``func`` the two clocks run at their own
periods and ``scan_en`` and ``test_mode`` are low. In ``scan_shift`` both clock
pads are driven at 25 MHz (40 ns) from one tester waveform, ``scan_en`` and
``test_mode`` are high, and four balanced chains shift. A chain that passes from
``core_clk`` to ``host_clk`` registers does so once, through a lockup latch.
Each chain ends in an AND gate with ``test_mode``, so the scan outputs are low
in functional mode, whatever the last flop holds.

The SRAM clock-to-output time is 5.25 to 5.31 ns at the slow corner, which leaves
about 1.3 ns for wire and setup after derate and uncertainty. Every bank and
history output bit is therefore captured by a flop at its pin with no logic in
between. The SRAM input hold times are large at the slow corner (0.89 ns on
addresses and up to 1.38 ns in the tables), so a delay cell is expected at each
driven SRAM input. Inputs that the function does not use are tied so that fewer
need one. The kit's fast SRAM view is characterized at -55 C and stands in for
the SRAMs at the -40 C fast corner, so every fast-corner figure on an SRAM path
rests on that view.

Host stream budget
------------------

The input stream gives 10 ns of the 20 ns period to the host, so 10 ns remain
for the input pad, the wire and the capture flop's setup, less the clock's
insertion from the ``host_clk`` pad. The output stream must be valid 12 ns after
the clock edge at the pad into 10 pF. The 4 mA output pad alone takes 8.6 ns
into that load at the slow corner, so the stream outputs use the 16 mA pad, and
the output registers sit near the east pads.

Floorplan
---------

The chip is implemented flat, as one level. With about 30,000 logic cells, a
hardened partition would add views, budgets and a second sign-off level without
shortening any run that matters.

.. code-block:: text

                   north pads: clocks, reset, test
     +-----------------------------------------------------+
     |              history 0 (R0, pins down)              |
     |   input        funnel channel, sequencer   output   |
     |   stream       history 1 (MX, pins up)     stream   |
     |  bank 0 (R0)                       bank 4 (R0)      |
  w  |    lanes 0, 1 channel     spine:     lanes 4, 5     |  e
  e  |  bank 1 (MX)              tree,    bank 5 (MX)      |  a
  s  |  bank 2 (R0)              sign,    bank 6 (R0)      |  s
  t  |    lanes 2, 3 channel     clock      lanes 6, 7     |  t
     |  bank 3 (MX)              trunk    bank 7 (MX)      |
     |    AFE 0 (R0)     residual, AFE     AFE 1 (MY)      |
     |    420 x 360      interface         420 x 360       |
     +-----------------------------------------------------+
                   south pads: analog and AFE supply

The first synthesis at 8 lanes gave 518,062 um2 of standard cells once the
synthesis buffers were removed, and the macros take 1,173,511 um2 (eight banks of
702.8 x 137.0 um, two histories of 784.5 x 64.4 um and two AFEs of 420 x
360 um). The core was first sized from that synthesis. The design has grown
since, and the core is sized from the present synthesis: the floorplan holds
1,870,462 um2 of cells and macros, tie cells included, before the scan flops
replace the flops. At the starting utilization of 52% that needs
3,597,000 um2, or 1,897 um square, so the core is set to 1,900 um, which the
site and row grid snap to 1,899.4 x 1,897.6 um at (350.4, 351.5) um (51.9%).
Scan replacement adds about 89,000 um2 (54.4% when placement starts), and
placement repair adds more. The pad rows stand 140 um in from the die edge and are
180 um deep, which leaves room for the core ring and the pad-to-core routing in
the 350 um between the die edge and the core. The die is therefore 2,600 um
square, well above the 2,080 um that 18 pads a side need. Each pair of banks
faces across a lane channel of 238 um.

The pads follow the data flow. The input stream is on the west edge, the output
stream and ``irq`` on the east, and the clocks, reset and test pins on the north,
with the ``core_clk`` pad at the middle above the spine. Each AFE sits on the
south edge directly above its eight pads (five signals, ``avdd12``, ``avdd33``
and ``avss``). ``sample_clk`` and the third ``avss`` lie between the two AFEs.
AFE 1 is mirrored, and its pads run in the reverse order, so that both
``sample_clk`` pins face the ``sample_clk`` pad.

The banks stand in two columns of four, lanes 0 to 3 on the west and 4 to 7 on
the east. Every bank pin is on one long edge, so each pair of banks faces across
its own lane channel, the read registers sit at the pins and a lane's
update and multiply run along the channel. Every lane has its own registers for
the broadcast address, sign, step and window bits, and a multiplicand register
of its own beside the multiplier, so that no bank pin or multiplier input is
driven from across the core. Each half of the word is multiplied beside its
own bits, and the two partial products are added in the register stage that
carries the product toward the tree, because the outer lanes lie up to 1 mm
from it. These registers are kept through synthesis, which would otherwise
merge the equal copies into one. For a host read, each lane masks its own bank
word with a copy of the lane select, and the words are ORed in two register
steps, one for each column and then one for the chip. The adder tree's first level adds
the two lanes of a channel and its second the two channels of a column, so the
tree can follow the columns toward the spine between them. The tree, the
accumulator and the residual unit are not fenced, and the placer puts them
between their inputs. The two histories face each other across the funnel channel
at the north centre, so the window travels down the spine to the lanes.

Every SRAM has a 5 um halo free of cells. Each AFE has a 25 um halo free of
cells, and every routing and cut layer, TopMetal1 and TopMetal2 included, is
blocked over the macro, so no core signal, route or grid strap crosses it.

Power
-----

The core grid has Metal1 follow-pins, TopMetal1 vertical and TopMetal2
horizontal straps (2.2 um wide at a 75.6 um pitch) and a core ring on both
layers, joined to the twelve core supply pads. Each SRAM's supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run up Metal4, so a Metal5 macro grid
(2.2 um at a 20 um pitch) crosses them and carries them to TopMetal1. Signals
stay on Metal1 to Metal5. The static IR drop must stay within 3% on each core
rail.

The AFE supplies are separate nets. ``AVDD12``, ``AVDD33`` and ``AVSS`` each join
both AFEs and their pads, on TopMetal1 and TopMetal2. Each AFE draws 15 mA from
``AVDD12`` and 24 mA from ``AVDD33`` and returns 39 mA on ``AVSS``. The analog
pad's core-side pin is Metal2 only (24.8 um wide), so each AFE supply pad gets a
via array across the full width of its pin from Metal2 to TopMetal1. The pad's
layout holds a row of Via2 cuts 0.05 um inside its core-side edge, which its
LEF does not show, so the stack's Via2 array starts 0.3 um above that edge and
its cuts stand 0.40 um from the pad's, beyond the kit's array spacing of
0.29 um (V2.b1). On the
south side the core ring runs on TopMetal2 only, so each feed crosses under it
on TopMetal1 and lands on its AFE pin, and the ring stays whole. The feeds share
the 13.4 um between the pad tops and the ring in proportion to their currents:
2.0 um for ``AVDD12``, 3.1 um for ``AVDD33`` and 5.0 um for ``AVSS``, which keeps
every wire and cut within about half of its DC limit. The limits are the
technology LEF's, which match the kit's process specification (section 2.15,
Maximum Current Densities) for 105 C, where cut figures are given per cut. The
``padres`` pin is never used for supply.

The eleven line, reference and sample clock nets join each analog pad's
core-side pin to its AFE pin across the same gap, on wires 1.2 um wide: a
Metal4 riser from the pad, a Metal3 run at the net's own level and a Metal4
riser into the AFE pin. Metal3 only runs across and Metal4 only up, and the
levels lie above the AFE supply stacks where they cross them, so no two nets
meet on one layer. The width stays under the 1.4 um at which the rules ask
for vias of two cuts or more. The wires are drawn before routing, so that the
router keeps clear of them, and become ordinary routed wires after it, so that
extraction gives them parasitics. The chip's port pin of each of these nets
lies on its Metal3 run, beside the pad.
