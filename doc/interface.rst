Interface
=========

The chip talks to its host over two byte streams on ``host_clk`` and to its two
line front ends (AFEs) over a symbol and sample interface on ``core_clk``. This
document gives everything that can be seen at those ports and in the registers,
in enough detail to verify the chip from outside.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 133 MHz (7.518 ns)
   * - ``host_clk``
     - in
     -
     - Host stream clock, 50 MHz, asynchronous to ``core_clk``
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``host_in_data[7:0]``
     - in
     - host_clk
     - Input stream byte
   * - ``host_in_valid``
     - in
     - host_clk
     - Input byte is valid in this cycle
   * - ``host_in_sop``
     - in
     - host_clk
     - Input byte is the first byte of a packet
   * - ``host_out_data[7:0]``
     - out
     - host_clk
     - Output stream byte
   * - ``host_out_valid``
     - out
     - host_clk
     - Output byte is valid in this cycle
   * - ``host_out_sop``
     - out
     - host_clk
     - Output byte is the first byte of a packet
   * - ``irq``
     - out
     - host_clk
     - Interrupt, active high, level
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - core_clk
     - Scan chain ends, used only in ``scan_shift``. Each ``scan_out`` is low while ``test_mode`` is low
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - static
     - Test mode, low in functional mode
   * - ``line0_p``, ``line0_n``, ``line1_p``, ``line1_n``
     - analog
     -
     - Line pair of each AFE
   * - ``ref0_hi``, ``ref0_lo``, ``ref0_cm`` and pair 1
     - analog
     -
     - Converter references of each AFE
   * - ``sample_clk``
     - analog
     -
     - Converter sample clock, one symbol per period, to both AFEs

Host stream timing
------------------

Both streams are timed at the pads against the rising edge of ``host_clk``.
Input pins must be stable from 10 ns before to 2 ns after each edge, that is an
input delay of at most 10 ns and at least 2 ns. Outputs are valid at most 12 ns
after the edge into a 10 pF load and change no earlier than the edge.

The input stream has no ready signal, so the chip must take one byte in every
``host_clk`` cycle. A byte is taken when ``host_in_valid`` is high. The byte with
``host_in_sop`` high starts a packet, and the packet's first byte is its type,
which sets its length. Gaps (``host_in_valid`` low) may appear anywhere. The
output stream follows the same rules. The chip writes the bytes of an output
packet in order, but gaps can appear inside a packet, so the host must take a
byte in every cycle in which ``host_out_valid`` is high.

The host must pace its requests. The packet engine holds each read until its
reply is written, replies are longer than requests, and while passes run,
coefficient accesses are made only in the few cycles between passes, so at the
full rate about one ``COEF_READ`` is answered per tick. Bytes sent ahead of what
the engine has taken must fit in the 128-byte input FIFO, or the rest are lost
and counted in ``IN_OVERFLOWS``.

Input packets
-------------

All multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Type
     - Name
     - Bytes
     - Layout
   * - 0x01
     - ``SYMBOLS``
     - 3
     - type, ``code0``, ``code1``. One TC-PAM32 code for each pair in bits 4:0. Bits 7:5 are ignored.
   * - 0x02
     - ``REG_WRITE``
     - 4
     - type, address, data bits 15:8, data bits 7:0
   * - 0x03
     - ``REG_READ``
     - 2
     - type, address. Answered by ``REG_DATA``.
   * - 0x04
     - ``COEF_WRITE``
     - 7
     - type, word, lane, coefficient bits 31:24, 23:16, 15:8, 7:0
   * - 0x05
     - ``COEF_READ``
     - 3
     - type, word, lane. Answered by ``COEF_DATA``.

A packet is dropped and counted in ``PKT_ERRORS`` when its type is unknown, when
a new start of packet comes before its last byte, or when its lane is not below
the lane count. Bytes after a packet's last byte, up to the next start of packet, are dropped
and count once. Every drop sets
``IRQ_STATUS.PACKET``. A packet of unknown type runs to the next start of packet
and counts once. A start of packet that cuts the previous packet short and has an
unknown type itself counts twice. A lane error is counted at the packet's last
byte.

Output packets
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Type
     - Name
     - Bytes
     - Layout
   * - 0x81
     - ``RESIDUAL``
     - 7
     - type, sequence, flags, ``e0`` bits 15:8, 7:0, ``e1`` bits 15:8, 7:0
   * - 0x82
     - ``REG_DATA``
     - 4
     - type, address, data bits 15:8, data bits 7:0
   * - 0x83
     - ``COEF_DATA``
     - 7
     - type, word, lane, coefficient bits 31:24, 23:16, 15:8, 7:0

The chip sends one ``RESIDUAL`` packet for every symbol tick, including ticks in
which no pass runs. Each is ready 90 core cycles after its tick, with or without
a pass, so residual packets come at least a tick apart. The host uses these packets to pace its symbols: each packet
allows one more ``SYMBOLS`` packet. The sequence byte counts ticks modulo 256 and
starts at 0 after a chip reset. It is not changed by a canceler reset.

.. list-table:: ``RESIDUAL`` flags
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``PASS``
     - A pass ran at this tick, so ``e0`` and ``e1`` are residuals
   * - 1
     - ``IDLE``
     - The transmit FIFO was empty at this tick and the idle code was sent
   * - 2
     - ``SIGN0``
     - ``e0`` had a positive sign (with ``PASS``)
   * - 3
     - ``SIGN1``
     - ``e1`` had a positive sign (with ``PASS``)
   * - 4
     - ``ZERO0``
     - ``e0`` was exactly zero before truncation (with ``PASS``)
   * - 5
     - ``ZERO1``
     - ``e1`` was exactly zero before truncation (with ``PASS``)
   * - 7:6
     - reserved
     - Always 0

When ``PASS`` is clear, ``e0``, ``e1`` and bits 5:2 are zero.

Replies come in the order of their requests. A ``REG_READ`` takes its
register's value in the core cycle after its decode, and a ``RESIDUAL`` packet
made while a reply waits for the output is written before that reply. A reply is written to the output
only when the output FIFO has room for the reply and one ``RESIDUAL`` packet, so
residual packets are never lost to replies. Packets never interleave in the
output stream.

Symbols and ticks
-----------------

Each AFE converts at the symbol rate set by ``sample_clk`` and pulses its
``rx_strobe`` for one ``core_clk`` cycle with a new sample. The two AFEs share
``sample_clk`` and strobe in the same core cycle. AFE 0's strobe is the symbol
tick. At the full rate of 1.424 Mbaud strobes come 93 or 94 cycles apart.

At each tick the chip takes one entry from the transmit FIFO and sends its two
codes, one to each AFE, with ``tx_strobe``. The code ``c`` stands for the level
``2c - 31``, so levels run from -31 to +31 in steps of 2. When the transmit FIFO
is empty, the chip sends the idle code 16 (level +1) to both AFEs, uses that
level as the transmitted symbol, sets ``IDLE`` in the residual packet and counts
an underrun. The transmit FIFO holds 16 symbol pairs. A ``SYMBOLS`` packet that
finds it full is dropped and counted as an overflow, and the packet engine does
not stall.

A strobe that comes less than 93 cycles after the previous tick is not a tick. It
is counted in ``GAP_ERRORS``, sets ``IRQ_STATUS.GAP`` and is otherwise ignored:
no symbol is taken, no pass runs and no packet is sent.

Residual
--------

For each tick ``n`` with a pass, and each pair ``p`` (the other pair is ``q``),
the chip computes

.. math::

   A_p(n) = \sum_{k=0}^{255} c^E_{p,k}(n)\,x_p(n-k) + \sum_{k=0}^{63} c^X_{p,k}(n)\,x_q(n-k)

   w_p(n) = 2^{16}\,y_p(n) - A_p(n) - d_p(n)

where ``x`` are transmitted levels, ``y_p(n)`` is pair ``p``'s sample taken at the
tick, ``c`` are the coefficients after this pass's update and ``d_p`` is the DC
offset. ``A`` and ``w`` are exact (48-bit) two's complement values. The residual
``e_p(n)`` in the packet is ``w_p(n)`` shifted right by 16 bits (rounding toward
minus infinity) and saturated to the signed 16-bit range. Its sign ``s_p(n)`` is
+1, -1 or 0 for ``w`` positive, negative or zero.

Each pair's sign starts at 0 after every reset, so no step is applied until that
pair's first residual. The history starts at level 0 for every past symbol.

Coefficient update
------------------

Coefficients are signed 32-bit values, in units of 2^-16 sample steps per level
step. Each pass first completes the previous pass's update and then uses the
result. For tap ``k`` of a segment that belongs to pair ``p`` and reads the
history of pair ``h``

.. math::

   c(n) = \mathrm{sat}_{32}\bigl(c(n-1) + s_p(n-1)\, x_h(n-1-k)\, 2^{\mathrm{STEP}_p}\bigr)

when ``CONTROL.ADAPT`` is set, and ``c(n) = c(n-1)`` otherwise. ``sat32``
saturates to the signed 32-bit range. The pass writes ``c(n)`` back to the bank.

The DC offset is a signed 32-bit value in the same units as ``w``. After each
residual, when ``CONTROL.DC`` is set

.. math::

   d_p(n+1) = \mathrm{sat}_{32}\bigl(d_p(n) + s_p(n)\, 2^{\mathrm{DCSTEP}_p}\bigr)

Each pair's offset takes its new value when that pair's residual is computed,
during the pass (pair 0 about halfway), before the pass's ``RESIDUAL`` packet is
written, so a read during a pass returns ``d_p(n)`` or ``d_p(n+1)``.
``CONTROL.ADAPT``, ``CONTROL.DC`` and ``STEP`` are taken at each tick and hold
for that pass and its DC step.

Coefficient addressing
----------------------

Taps are numbered in the order of the pass, in four segments:

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Segment
     - Taps
     - Words
     - Estimate of
     - Symbols from
   * - 0
     - 0 to 255
     - 0 to 31
     - pair 0 (echo)
     - pair 0
   * - 1
     - 256 to 319
     - 32 to 39
     - pair 0 (crosstalk)
     - pair 1
   * - 2
     - 320 to 383
     - 40 to 47
     - pair 1 (crosstalk)
     - pair 0
   * - 3
     - 384 to 639
     - 48 to 79
     - pair 1 (echo)
     - pair 1

Tap ``t`` sits in word ``t / 8``, lane ``t mod 8``, and is tap ``k = t - (first
tap of its segment)`` of its segment. ``COEF_WRITE`` and ``COEF_READ`` address a
word (0 to 255) and a lane (0 to 7). Words 80 to 255 are not used by the pass and
can be used as scratch storage. They keep their values through both resets.

Host coefficient access
-----------------------

The coefficient banks are single resources shared by the pass, the clear and the
host. A host access is made only in a cycle in which no pass and no clear uses
the banks and no tick is seen. A pass uses the banks from its tick until its last
write-back. So a host access made before a tick is seen by that tick's pass, and
one that has to wait is made after the pass has written back all its words. A
host write that waits therefore overwrites the value that the pass adapted, and a
host read that waits returns the adapted value. When no ticks arrive (no
``sample_clk``), the banks are free and host accesses are made at once.

``COEF_WRITE`` packets are decoded into a queue of eight writes, which drains one
write per free cycle. The packet engine stalls only when the queue is full. A
``COEF_READ`` waits until the queue is empty, so it returns the last value
written. One read is outstanding at a time, and the packet engine decodes no
further packet until the read's reply is written.

Registers
---------

Registers are 16 bits wide. Unlisted addresses, and bits that no field names,
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xEC08
     - Chip code 0xEC in bits 15:8, lane count in bits 7:0
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - Bit 0 ``ADAPT`` (coefficient update on), bit 1 ``DC`` (DC update on), bit 8 ``CANCEL_RESET`` (write 1 to reset the canceler, reads 1 until the reset and clear are done)
   * - 0x02
     - ``STEP``
     - RW
     - 0x0000
     - ``STEP0`` bits 3:0, ``STEP1`` bits 7:4, ``DCSTEP0`` bits 11:8, ``DCSTEP1`` bits 15:12
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0001
     - Bit 0 ``CLEAR`` (memory clear running), bit 1 ``PASS`` (a pass is running, from the cycle after its tick until the canceler is ready for the next tick, as counted in ``PASS_CYCLES``), bits 12:8 transmit FIFO level (0 to 16)
   * - 0x04
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - Bit 0 ``GAP``, bit 1 ``TX_OVERFLOW``, bit 2 ``TX_UNDERRUN``, bit 3 ``IN_OVERFLOW``, bit 4 ``OUT_OVERFLOW``, bit 5 ``PACKET``
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - Same bits as ``IRQ_STATUS``
   * - 0x06
     - ``PASS_CYCLES``
     - RO
     - 0x0000
     - Largest count since a chip reset from a tick to the cycle in which the canceler is ready for the next tick
   * - 0x07
     - ``LOOP_CYCLES``
     - RO
     - 0x0000
     - Largest count since a chip reset from a pass's last coefficient read to the cycle in which the residual's sign is at every lane's update
   * - 0x08
     - ``GAP_ERRORS``
     - RO
     - 0x0000
     - Strobes that came too early
   * - 0x09
     - ``TX_OVERFLOWS``
     - RO
     - 0x0000
     - ``SYMBOLS`` packets dropped for a full transmit FIFO
   * - 0x0A
     - ``TX_UNDERRUNS``
     - RO
     - 0x0000
     - Ticks that found the transmit FIFO empty
   * - 0x0B
     - ``IN_OVERFLOWS``
     - RO
     - 0x0000
     - Runs of input bytes lost to a full input FIFO, one count for each run. A run ends at the next byte that the input FIFO stores, and is counted when that byte reaches the packet engine
   * - 0x0C
     - ``OUT_OVERFLOWS``
     - RO
     - 0x0000
     - ``RESIDUAL`` packets lost to a full output FIFO
   * - 0x0D
     - ``PKT_ERRORS``
     - RO
     - 0x0000
     - Packets and bytes dropped by the packet checks
   * - 0x10
     - ``DC0_HI``
     - RO
     - 0x0000
     - Bits 31:16 of the DC offset of pair 0. The read also captures bits 15:0 of the same value
   * - 0x11
     - ``DC0_LO``
     - RO
     - 0x0000
     - Bits 15:0 captured by the last ``DC0_HI`` read
   * - 0x12
     - ``DC1_HI``
     - RO
     - 0x0000
     - As ``DC0_HI``, for pair 1
   * - 0x13
     - ``DC1_LO``
     - RO
     - 0x0000
     - As ``DC0_LO``, for pair 1

Counters saturate at 0xFFFF and are cleared by a chip reset only. An event sets
its ``IRQ_STATUS`` bit even when its counter is saturated. ``irq`` is high
while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows them
through a synchronizer, so it changes two to three ``host_clk`` cycles later.

Each event sets its ``IRQ_STATUS`` bit in the cycle in which it is counted. A
write of 1 clears a bit. When a write of 1 and a new event meet in one cycle on
the same bit, the bit stays set.

Reading a DC offset
-------------------

A DC offset is 32 bits wide and is read in two ``REG_READ`` packets, ``_HI``
first. With ``CONTROL.DC`` set the offset changes at every tick, about every
700 ns, which is less than two read packets and their replies take on the
streams. The chip therefore captures the low half when the high half is read:

- A read of ``DC0_HI`` or ``DC1_HI`` returns bits 31:16 of that pair's offset
  and, in the core cycle in which the reply takes them, stores bits 15:0 of the
  same offset in a 16-bit register of that pair.
- A read of ``DC0_LO`` or ``DC1_LO`` returns that pair's captured bits. An
  ``_HI`` read followed by an ``_LO`` read of the same pair gives one value that
  the offset held, however many ticks come between the two reads.
- An ``_LO`` read with no ``_HI`` read of its pair before it returns the bits
  captured last. Reads of other registers, of the other pair and of ``_LO``
  itself leave the captured bits as they are.
- The captured bits are 0 after a chip reset. A canceler reset leaves them as
  they are, like the rest of the register file, so an ``_HI`` read made before
  the command and an ``_LO`` read made after it still give one offset value.
  An ``_HI`` read made after the reset has started and before the first pass
  after the clear captures the cleared offset, 0.

Resets
------

``rst_n`` resets the whole chip. It asserts at once and is released through a
synchronizer in each clock domain, two cycles of that domain's clock after the
pin rises. It must be held low for at least 200 ns with both clocks running.
The canceler leaves reset one core cycle after the rest of the core domain, at
the third ``core_clk`` edge after the pin rises, and a strobe up to that edge is
not seen. After its release the canceler clears its memories, which takes 80
core cycles: every history word and words 0 to 79 of every bank are written with
zero. The first input byte taken is the one at the third rising ``host_clk``
edge after ``rst_n`` rises. The packet engine keeps decoding during the clear, and
coefficient accesses wait for the clear to end.

Ticks that come during the clear start no pass. Such a tick takes a symbol from
the transmit FIFO and sends its codes like any other tick, or sends the idle code
and counts an underrun when the FIFO is empty, and its ``RESIDUAL`` packet has
``PASS`` clear. Its symbol does not enter the history, which holds level 0 for
it.

Writing 1 to ``CONTROL.CANCEL_RESET`` resets the canceler alone: the history, the
lanes, the adder tree, the residual unit and the pass sequencer, which then clear
their memories as above. In the cycles below, D is the core cycle in which the
packet engine decodes the command's last byte. The command takes effect in D+2:
from then on ticks start no pass, and the packet engine decodes no further packet
(the next packet's bytes are taken up to its last one, which waits). The reset
starts in the first cycle S, from D+2 on, in which no pass is running, the
coefficient write queue is empty and no queued write is still on its way to its
bank. Writes queued before the command are therefore made first, and words 0 to
79 are cleared after them. S is at most D+102, with a pass started at D+1 and
eight writes queued, whatever the strobe spacing. The canceler is in reset in
S+1 and S+2, the clear runs until S+82, and a tick in S+84 or later starts a pass
again. Whether a tick within a few cycles of D starts a pass is free, since D
cannot be seen at the pins.

The packet engine decodes again from S+1. Packets decoded from then on act on
the cleared canceler, because coefficient accesses wait for the clear, and
``STATUS.CLEAR`` reads 1 from S+1. The longest stall is a ``COEF_READ`` right
behind the command that waits for the clear and then for the pass of a tick in
S+84, about 280 core cycles (105 bytes at the full input rate). The 128-byte
input FIFO holds that if no more than 23 bytes wait ahead of the command, so no
bytes are lost and none are replayed. Symbols sent behind the command wait with
it, so keep four symbols in the transmit FIFO before a command to avoid
underruns.

The tick logic is not reset by the command. Strobes go on through the reset and
the clear, every strobe 93 or more core cycles after the last tick, including
the last tick before the command, is a tick as described above, and an earlier
strobe is a gap. The register file, the packet engine, the FIFOs, the transmit
FIFO and the output framing are not reset by the command either, and the residual
sequence number runs on. A command decoded during the reset or the clear of an
earlier one, or during the clear after a chip reset, starts the reset and the
clear again. ``CONTROL.CANCEL_RESET`` reads 1 from D+2 until the cycle after the
last clear has ended. In ``test_mode`` the command is ignored.

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` acts on every
register at once. The release in each domain is then the rise of ``rst_n``
itself, the first input byte taken is the one at the first rising ``host_clk``
edge after the pin rises, and a strobe is seen from the first ``core_clk`` edge.
