Interface
=========

Valongo-EDE is seen by the SoC through two sample streams, a result bus, a timestamp input,
an AXI4-Lite slave with an interrupt, two clocks with their resets, and the scan ports. This
document gives what is visible at those ports and in the registers, fully enough to verify
the block from. Numbers that the design must meet are given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 889 ps
   * - rst_n
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - cfg_clk
     - in
     - 1
     -
     - Configuration clock, 1,778 ps, clk divided by two in the SoC clock generator
   * - cfg_rst_n
     - in
     - 1
     -
     - Configuration reset, active low, asserted asynchronously
   * - tx_tdata
     - in
     - 32
     - clk
     - Transmit reference sample. I in bits 15:0, Q in bits 31:16, each two's complement Q1.15
   * - tx_tvalid
     - in
     - 1
     - clk
     - Transmit sample valid
   * - tx_tready
     - out
     - 1
     - clk
     - High whenever the core is out of reset
   * - rx_tdata, rx_tvalid, rx_tready
     - 
     - 32, 1, 1
     - clk
     - Receive stream, as the transmit stream
   * - est_valid
     - out
     - 1
     - clk
     - High for one cycle with a new result
   * - est_data
     - out
     - 64
     - clk
     - Result, held until the next est_valid
   * - timestamp
     - in
     - 32
     - clk
     - Time base of the SoC
   * - s_axil_*
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, with awaddr, awvalid, awready, wdata,
       wstrb, wvalid, wready, bresp, bvalid, bready, araddr, arvalid, arready, rdata, rresp,
       rvalid and rready
   * - irq
     - out
     - 1
     - cfg_clk
     - Interrupt, active-high level
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs

Both streams are taps. Their tready is high whenever the core is out of reset, and samples
outside a capture are discarded. The result bus has no ready.

Clocks
------

All datapath, memory and control logic runs on clk. The AXI4-Lite slave and the register
file run on cfg_clk. Every rising edge of cfg_clk coincides with a rising edge of clk at the
block's pins, and the paths between the two clocks are timed as synchronous paths without
synchronizers.

The skew between clk and cfg_clk at the block's pins must not exceed 30 ps in either
direction at any corner. This is an integration requirement. The block's constraints
apply it as additional setup and hold uncertainty between the two clocks.

Commands from the register file to the core are levels that last one cfg_clk cycle, which the
core turns into one clk pulse. Events from the core to the register file are levels, or pulses
that last two clk cycles, so that exactly one cfg_clk edge samples each of them.

Resets
------

Each clock has an active-low reset of its own. A reset is asserted asynchronously and
released through two synchronizing flip-flops followed by two plain flip-flops in its own
domain. The logic of a domain leaves reset on the fourth or fifth rising edge of its clock
after the reset input rises.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Reset
     - Minimum length
     - Effect
   * - rst_n alone
     - 16 clk cycles
     - Any capture or estimate stops without a result. The core returns to idle.
       tx_tready and rx_tready fall within three clk cycles of the assertion and stay low until
       the core leaves reset. The register file keeps its contents and STATUS.CORE_RESET reads
       1. An estimate that was pending is lost, so BUSY clears and IRQ_STATUS.LOST is set.
       A START written during the reset is dropped and sets LOST. A WIN_DATA read during the
       reset, or outstanding when it is asserted, completes with SLVERR and data 0.
   * - cfg_rst_n alone
     - 8 cfg_clk cycles
     - Every register returns to its reset value. The AXI4-Lite ready and valid outputs are
       low from the second rising cfg_clk edge after cfg_rst_n falls until the register file
       leaves reset, so no transfer is accepted at the edge that resets it, and irq is low
       from the third edge. The core treats the reset as an abort, so a running estimate
       ends at once with the ABORT flag on the result bus, before the register file leaves
       reset. The register file, being in reset, does not record that result.
   * - both
     - both lengths
     - Both of the above. No result is produced.

Every clock gate is open while its domain's reset is asserted, so that the gated flip-flops
see the edges that clear them. Neither reset clears the frame memories or the accumulator, so
the read window returns the last estimate's contents after a reset.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - DELAY
     - Bulk delay, the lag of the correlation peak, 0 to 1,023 samples
   * - 24:16
     - FRACTION
     - Fractional delay, signed, -128 to +128 in 1/256 sample
   * - 47:32
     - PHASE
     - Phase of the correlation peak, signed, 32,768 = pi (so -32,768 stands for pi)
   * - 53:48
     - EXPONENT
     - Block exponent of the normalization, signed
   * - 56
     - NO_SIGNAL
     - The accumulated cross-spectrum was zero
   * - 57
     - MISALIGN
     - The sample counts of the two streams left the allowed range
   * - 58
     - TIMEOUT
     - A stream delivered no sample for TIMEOUT cycles
   * - 59
     - ABORT
     - The estimate was aborted
   * - 60
     - SLIP
     - Warning: the time alignment of the two streams changed within the estimate
   * - 15:10, 31:25, 55:54, 63:61
     - 
     - 0

With an error flag (MISALIGN, TIMEOUT, ABORT) or NO_SIGNAL, every other field is 0, SLIP
included. SLIP is a field like DELAY: it is set only on an estimate that ran to its end, and
the other fields keep their values. Each estimate ends with exactly one est_valid, unless a
core reset cuts it short.

SLIP comes with release 1.2. The databases of release 1.1 (valongo_ede and
valongo_ede_eco) lack it, and bit 60 is always 0 there.

Registers
---------

The slave takes one write and one read at a time. A write's address and data are accepted in
the same cycle, when both valids are high and no write response is pending. Bits 1:0 of the
address are ignored. An address that is not listed reads 0 and ignores writes, both with
OKAY. Write strobes apply byte by byte to read-write fields. START, ABORT and the W1C bits act
whatever the strobes are. Bits that the table does not list read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 14 10 8 45

   * - Address
     - Register
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 0 START
     - W1
     - 0
     - Writing 1 starts an estimate. Reads 0.
   * - 
     - 
     - 1 ABORT
     - W1
     - 0
     - Writing 1 ends a running estimate with the ABORT flag. Reads 0.
   * - 
     - 
     - 2 IRQ_EN
     - RW
     - 0
     - Interrupt enable
   * - 0x004
     - STATUS
     - 0 BUSY
     - RO
     - 0
     - An estimate is pending, from its START write to its result or its loss
   * - 
     - 
     - 1 CORE_RESET
     - RO
     - 
     - The core is in reset
   * - 0x008
     - IRQ_STATUS
     - 0 DONE
     - W1C
     - 0
     - A result has arrived
   * - 
     - 
     - 1 LOST
     - W1C
     - 0
     - An estimate was lost to a core reset, or a START was dropped
   * - 0x00C
     - START_TIME
     - 31:0
     - RW
     - 0
     - Target timestamp of capture 0
   * - 0x010
     - INTERVAL
     - 31:0
     - RW
     - 0
     - Distance between the targets of successive captures
   * - 0x014
     - CAPTURES
     - 2:0
     - RW
     - 0
     - Number of captures minus one (1 to 8 captures)
   * - 0x018
     - TIMEOUT
     - 15:0
     - RW
     - 0
     - Stream timeout in clk cycles. 0 disables it.
   * - 0x020
     - RESULT_LO
     - 31:0
     - RO
     - 0
     - est_data[31:0] of the last result. A read latches RESULT_HI.
   * - 0x024
     - RESULT_HI
     - 31:0
     - RO
     - 0
     - est_data[63:32], as latched by the last RESULT_LO read. Bit 28 is SLIP.
   * - 0x030
     - WIN_ADDR
     - 9:0 INDEX, 13:12 SEL
     - RW
     - 0
     - Read-window address. SEL 0 is the transmit frame, 1 the receive frame, 2 the
       accumulator I sums and 3 the accumulator Q sums.
   * - 0x034
     - WIN_DATA
     - 31:0
     - RO
     - 0
     - Reads the memory word at WIN_ADDR. After an OKAY read, INDEX increments modulo 1,024.

irq is IRQ_EN and any bit of IRQ_STATUS, registered on cfg_clk.

The core copies START_TIME, INTERVAL, CAPTURES and TIMEOUT when it takes a start, so a write
to them during an estimate applies to the next one.

Read window
-----------

The window reads the memories in their own order. INDEX is the memory position. A frame
word is {Q, I} of the sample at that position. An accumulator word is the 32-bit I or Q sum
at that position. After a forward transform, position p holds frequency bin
digit_reverse(p), the five base-4 digits of p in reverse order. After the inverse transform,
position p of the receive frame holds lag digit_reverse(p).

After an estimate the transmit frame holds the spectrum of the last capture's transmit
samples, the accumulator holds the cross-spectrum sums, and the receive frame holds the
correlation.

The window serves reads only while the core is idle. A WIN_DATA read while an estimate is
starting or running, or while the core is in reset, completes with SLVERR and data 0, reads
no memory and leaves INDEX unchanged.

Operation
---------

Software writes START_TIME, INTERVAL, CAPTURES and TIMEOUT, then writes CTRL.START. Capture
k (k from 0 to CAPTURES) has the target START_TIME + k x INTERVAL modulo 2^32, and the
target is reached when (timestamp - target) modulo 2^32 is below 2^31. So a target up to
2^31 - 1 ticks behind starts at once, and a target beyond the wrap of the timestamp is
handled.

Cycle 0 is the clk cycle that begins at the rising edge of s_axil_bvalid for the START
write. Capture 0 is armed from cycle 6. Capture k, for k of 1 and more, is armed 3,136
cycles after the cycle in which capture k - 1 took its last sample. A capture starts in the
first cycle s at or after its arming in which the timestamp at the pins has reached its
target. Timestamps and samples count in the cycle in which they are present at the pins.

From cycle s the transmit frame takes the first 1,024 transmit samples accepted. The receive
frame takes the first 1,024 receive samples accepted in or after the cycle of transmit
sample 0. Receive samples before that cycle are discarded. Sample n of a stream goes to
position n of its frame.

Two checks run during a capture:

- Misalignment. From transmit sample 0 on, at the end of every cycle, the number of
  transmit samples taken minus the number of receive samples taken must be 0 or 1. The
  transmit count stops at 1,024.
- Timeout. When TIMEOUT is not 0, each stream that has fewer than 1,024 samples counts the
  consecutive cycles from s on in which it delivered no sample that the capture took. A
  sample taken clears the count. When a count reaches TIMEOUT, at the end of that cycle,
  the estimate ends, so TIMEOUT = 1 ends it in the first cycle without a sample. The
  receive stream counts every cycle before transmit sample 0 as a cycle without a sample.
  Waiting for a target and the time between captures never count.

Note that the misalignment check tolerates a slip of one sample. A receive stream that
misses one sample slot in a capture, while the transmit stream does not, shifts the rest
of its frame by one position without an error. A second slip, or any transmit slip after
transmit sample 0 that leaves the receive stream ahead, is flagged. The alignment check
below reports the tolerated slip.

Stream alignment
~~~~~~~~~~~~~~~~

The alignment of receive sample n is the number of clk cycles from the cycle in which
transmit sample n is taken to the cycle in which receive sample n is taken. It is 0 when
both are taken in the same cycle, 1 when the receive sample comes one cycle later, and 2
for two cycles or more, which are not told apart. The reference is the alignment of receive
sample 0 of capture 0. SLIP is set in the result when any later receive sample of any
capture of the estimate has another alignment. The check looks at every receive sample that
a capture takes, up to receive sample 1,023 of the last capture.

With both streams valid in every cycle, a receive slot lost at sample 1, 512 or 1,023 gives
SLIP, because the samples from there on have alignment 1 against a reference of 0. A
transmit slot lost while the receive stream lags by one cycle gives SLIP, since the
alignment falls from 1 to 0. A receive slot lost at sample 0 of capture 1 or a later one
gives SLIP too, because capture 0 set the reference. Streams with a constant alignment do
not give SLIP. Examples are a receive stream that is one cycle behind throughout, and
transmit samples in even cycles with receive samples in odd ones.

Note that in a one-capture estimate a lost receive sample 0 can't be told apart from a
receive stream that lags by one cycle, so it gives no SLIP.

The alignment state is cleared in every clk cycle in which the core is idle, and START
leaves it cleared until receive sample 0 of capture 0. So every estimate is judged on its
own samples alone, also when its START comes in the first cycle after the previous
est_valid. A core reset clears the state with the rest of the core, and the estimate it cuts
short gives no result. A configuration reset or CTRL.ABORT ends a running estimate with
ABORT, and SLIP 0. A START that is dropped, while an estimate is pending or during a core
reset, leaves the state of the pending estimate as it is. SLIP is 0 whenever MISALIGN,
TIMEOUT, ABORT or NO_SIGNAL is set, even after a slip.

An estimate that fails a check ends with its flag on the result bus. If both checks fail in
the same cycle, both flags are set. A CTRL.ABORT write, or a configuration reset, ends a
running estimate with the ABORT flag.

The estimate time is the number of clk cycles from cycle 0 to est_valid, less 1,024 for
each capture. With four captures, both streams valid in every cycle and every target already
reached, it is at most 16,000.

Number formats
--------------

The reference model (model/ede_model.py) fixes every width and order of operation, and the
RTL matches it bit for bit. Every rounding is to nearest with ties away from zero, and every
narrowing saturates.

- Transform: radix-4 decimation in frequency, in place, five passes. Each pass divides the
  radix-4 sums by four, rounds and saturates to 16 bits, then multiplies outputs 1 to 3 of
  every butterfly by Q1.15 twiddles, rounds away 15 bits and saturates to 16 bits. Twiddle
  index 0 is (32767, 0) and is applied like any other, so it is not an exact identity.
  Twiddles are cos and -sin of 2 pi t / 1,024
  scaled by 32,768, rounded and saturated.
- Inverse transform: I and Q are swapped before the forward transform and after it.
- Cross-spectrum: receive times the conjugate of transmit, each 33-bit component rounded
  to 29 bits and added into 32-bit sums. The first capture writes its products without
  adding.
- Normalization: with M the largest magnitude of any I or Q sum, the exponent is
  e = bitlength(M) - 15. Every sum is shifted right by e with rounding and saturation, or
  left by -e when e is negative. The normalized bin of position p is written to receive
  position digit_reverse(p), so that the inverse transform reads natural order.
- Peak: the largest squared magnitude I^2 + Q^2 of the correlation. On a tie the lowest lag
  wins.
- Fraction: with a, b and c the squared magnitudes at lags d - 1, d and d + 1 modulo 1,024,
  FRACTION = 128 (a - c) / (a - 2b + c), rounded, and 0 when a - 2b + c is 0.
- Phase: a 16-iteration CORDIC on the peak value with two guard bits and a pre-rotation by
  pi when I is negative. The phase of 0 + 0j is 0.
- No signal: when M is 0 the estimate ends with NO_SIGNAL.

Memories
--------

Each frame is held in four banks of 128 words of 64 bits, two samples a word. Sample n is in
bank (sum of the five base-4 digits of n) modulo 4, at word n[9:3], in the low half when
n[2] is 0 and in the high half otherwise. The accumulator is one single-port memory of 256
words of 256 bits. Word w holds positions 4w to 4w + 3, position 4w + j in bits
64j + 63 to 64j, with I in the low 32 bits and Q in the high 32 bits.

A bank read of a word in the cycle that writes it returns the old data in the half that is
not written. The engine never reads the half that is being written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register write during an estimate
     - Takes effect at the next estimate.
   * - START while an estimate is pending
     - Dropped, sets LOST.
   * - START during a core reset
     - Dropped, sets LOST.
   * - START and ABORT in one write
     - The estimate starts. The abort is ignored.
   * - START in the cfg_clk cycle in which the pending estimate's result arrives
     - The result is recorded. The START is dropped and sets LOST.
   * - START and a WIN_DATA read in the same cfg_clk cycle
     - The start is taken. The read completes with SLVERR and data 0.
   * - WIN_DATA read while busy or in core reset
     - SLVERR and data 0, INDEX unchanged.
   * - Core reset while a WIN_DATA read is outstanding
     - SLVERR and data 0, unless rvalid rises before the second clk edge after rst_n falls,
       in which case the read completes normally.
   * - Core reset while an estimate is pending
     - The estimate is lost. BUSY clears, LOST is set.
   * - IRQ_STATUS clear in the cycle of a new event
     - The event wins and its bit stays set.
   * - Result arriving between reads of RESULT_LO and RESULT_HI
     - RESULT_HI returns the word latched by the RESULT_LO read, so both halves belong to
       one result.
   * - Bank read and write of one word in the same cycle
     - The read returns the old data in the half that is not written. The design never
       reads the half that is written.
   * - Equal peak magnitudes
     - The lowest lag wins.
   * - Simultaneous misalignment and timeout
     - Both flags are set.
   * - ABORT while idle
     - No effect.
