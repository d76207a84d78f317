Design review
=============

The plan was reviewed before design work by reading it against the specification, working
concrete cases through it: ordinary operation, limits, errors and mode changes, and the
budgets. Rows DR-1 to DR-16 come from that review. Rows DR-17 to DR-21 come from a second
reading of the plan. Rows DR-22 to DR-26 come from a review of the plan of release 1.2, the
SLIP flag carried into release 1.1's layout as a metal-only change. Each row gives the failing case, its severity, the fix that is now part
of the design, and the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``) and cases under ``tests/cases``. The ``slip`` run and the cases
under ``eco/cases`` belong to the patched testbench of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Start 0x0000_0100 written while the timestamp reads 0xFFFF_FF00 passes an unsigned
       compare at once, 512 ticks early. Captures whose targets wrap start up to 28,600
       ticks early.
     - serious
     - Target k is start + k x interval modulo 2^32 and is reached when
       (timestamp - target) modulo 2^32 is below 2^31.
     - ``wrap`` run (case ``wrap``), model tests of the wrap rule
   * - DR-2
     - Gated stream transports miss the sample of the cycle after the start compare fires.
     - serious
     - Port registers and stream transports run on the ungated clock.
     - ``workload`` run compared bit for bit with clock gating active, ``captures`` run
       (a second estimate after idle time)
   * - DR-3
     - Receive transport one stage longer than transmit, so a loopback at delay 0 reports 1.
     - serious
     - One pin-to-bank latency for both streams. The start decision is delayed to match.
     - ``loopback`` run (cases ``loopback0`` and ``loopback37``)
   * - DR-4
     - A stall on one stream misaligns the frames or hangs the estimate.
     - serious
     - Misalignment and stream timeout end the estimate with an error flag. Software can
       abort. A slip of one sample stays within the misalignment rule, and from release 1.2
       sets the SLIP warning: any receive sample whose alignment differs from that of
       receive sample 0 of capture 0 sets it. Closed in release 1.2. Release 1.1's
       databases lack SLIP.
     - ``streams`` run (cases ``gaps``, ``stuck``), ``abort`` run, ``slip`` run (cases
       ``rx512``, ``rx1``, ``rx1023``, ``txhole``, ``capture4``)
   * - DR-5
     - Flip-flops behind closed clock gates keep a random state through reset and a
       random write enable overwrites a frame.
     - serious
     - Every clock gate is open while its domain's reset is asserted. The minimum reset
       length covers synchronizer, gate latch and pipelines.
     - ``random_start`` run, gate-level runs from random and all-ones starts in sign-off,
       the four-state simulation after reset
   * - DR-6
     - A read-window access taken just before a core reset never completes, or completes
       with OKAY and stale data.
     - serious
     - Window reads during a core reset, or outstanding when it starts, complete with
       SLVERR and zero data.
     - ``core_reset`` and ``reset_sweep`` runs
   * - DR-7
     - Zero signal leaves the exponent, peak, fraction and phase undefined. A neighbor equal
       to the peak gives +128, which needs 9 signed bits.
     - serious
     - Exponent, delay, fraction and phase 0 with the no-signal flag. A zero denominator
       gives fraction 0. The fraction field is 9 bits signed.
     - ``edges`` run (cases ``zero``, ``plateau``), model tests
   * - DR-8
     - The macros' own clock power (1.345 pJ a clock edge on each clock pin) was left out
       of the IR budget, which was then a quarter of the real 67 mW.
     - serious
     - M7 straps, multi-cut vias, denser straps over the macros, a clock gate for each
       memory, a grid sized for 67 mW of macro power.
     - Grid analysis at floorplan, sign-off power and IR checks
   * - DR-9
     - Port registers behind clock gates break the port skew limit.
     - serious
     - Port registers stay on ungated leaves. Gated and ungated branches are tapped at one
       trunk level.
     - Sign-off clocks check (port skew at SS and FF)
   * - DR-10
     - With scan_en held at 1 the timer passes no edge through the clock gates, so shift
       hold is never repaired in the flow.
     - serious
     - The flow repairs with scan_en free. Only sign-off's shift mode holds it at 1.
     - Flow timing reports (no unclocked register), sign-off shift hold at FF
   * - DR-11
     - One lane totals about 16,800 cycles, over the two-lane limit of 16,000.
     - minor
     - Two lanes are built. The one-lane limit of 18,000 applies only if one lane is chosen.
     - ``workload`` run, FIGURE estimate_cycles
   * - DR-12
     - The fine unit's two neighbors can share a bank (d = 16).
     - minor
     - The neighbors are read in separate cycles.
     - ``edges`` run (cases ``peak15``, ``peak16``, ``peak96``)
   * - DR-13
     - A start written as the core reset is asserted is neither executed nor flagged.
     - minor
     - A start is pending until the result. A core reset while it is pending, or a start
       during the reset, sets the LOST flag and the interrupt.
     - ``core_reset`` and ``reset_sweep`` runs
   * - DR-14
     - An interrupt clear in the cycle of a new result loses the interrupt, and a 64-bit
       result read as two words can mix two estimates.
     - minor
     - The new result wins over the clear. Reading RESULT_LO latches RESULT_HI.
     - ``reset_sweep`` run
   * - DR-15
     - The accumulator band is overfull at 51 to 75% while the south band holds 11%.
     - minor
     - Band heights are set from the cell area of each unit at the first synthesis.
     - Cell area per band in the plan, placement density map
   * - DR-16
     - No hold margin for the flat timing of two instances at the SoC level.
     - minor
     - Hold keeps 10 ps at sign-off. The flow repairs it to 12 ps, because sign-off's own
       extraction reads about 2 ps less.
     - Final hold slack at FF in the run record (Hold margin)
   * - DR-17
     - The reset synchronizers are cleared asynchronously, so their outputs fall at an
       untimed moment. A flip-flop that reads them directly can see the reset one cycle
       before its neighbor, and the AXI4-Lite slave can leave its wait state without sending
       its response.
     - serious
     - Each synchronizer is followed by two plain flip-flops in its own domain. Every
       synchronous reset, ready output, clock-gate enable and cross-domain reset status is
       taken from the last one.
     - ``reset_sweep`` and ``core_reset`` runs, sign-off crossings check
   * - DR-18
     - With the transmit stream valid in even cycles and the receive stream in odd cycles,
       a start in an odd cycle puts the frames one sample apart without an error, and four
       captures report D + 0.5.
     - serious
     - The receive frame starts with the first receive sample taken in or after the cycle
       of transmit sample 0. Misalignment is flagged when the transmit count minus the
       receive count leaves 0 to 1.
     - ``streams`` run (case ``evenodd``)
   * - DR-19
     - Skew between clk and cfg_clk at the pins in the SoC is not allowed for, so a
       short path between the domains can miss hold in the SoC only.
     - serious
     - The maximum skew between the two clocks at the pins is an integration requirement,
       and is applied as inter-clock setup and hold uncertainty in the flow and at sign-off.
     - Sign-off slack in func mode at SS and FF
   * - DR-20
     - A window read that meets a start, or a running estimate, has no defined outcome. It
       either hangs the bus or takes an accumulator cycle from the lanes.
     - serious
     - A start has priority. A window read while the core is starting or busy completes with
       SLVERR and zero data, and touches no memory.
     - ``reset_sweep`` run (window read against a start)
   * - DR-21
     - A core reset during an estimate loses it without a result, flag or interrupt.
     - serious
     - The register file keeps a pending bit from the start to the result. A core reset
       while it is set clears it and sets the LOST flag, which raises the interrupt.
     - ``core_reset`` run
   * - DR-22
     - A rule that takes alignment 0 as right flags streams whose alignment is constant but
       not 0: a receive stream one cycle behind throughout, and transmit samples in even
       cycles with receive samples in odd ones (DR-18).
     - serious
     - SLIP compares every receive sample with the alignment of receive sample 0 of capture
       0, and alignments of 2 cycles and more count as one.
     - ``slip`` run (cases ``lag1``, ``lag3``, ``evenodd``), model tests
   * - DR-23
     - A reference taken again in every capture misses a receive slot lost at sample 0 of
       capture 1 or later, which shifts that capture against the others.
     - serious
     - The reference is kept from capture 0 until the core is idle again. In a one-capture
       estimate a lost sample 0 can't be told from a lagging stream, as the interface
       states.
     - ``slip`` run (cases ``capture2``, ``rx0``), fault ``reference_every_capture``
   * - DR-24
     - SLIP kept beside an error flag would give software a warning on a result whose other
       fields are 0.
     - minor
     - SLIP is a field like DELAY, 0 whenever MISALIGN, TIMEOUT, ABORT or NO_SIGNAL is set.
     - ``slip`` run (cases ``twoslips``, ``stall``, ``quiet``, ABORT and reset sequences),
       fault ``slip_beside_errors``
   * - DR-25
     - Incremental routing of the change also moves neighbouring wires and clock trunks,
       and release 1.1's hold at FF has 11.9 ps against a margin of 10 ps.
     - serious
     - Only the nets of the change are routed, in a session in which every other net is
       special wiring, and spliced back. The new registers hang on clk leaves whose sinks
       have 20 ps of hold or more. Sign-off's frozen check holds the base layers and M6 to
       M9.
     - Sign-off frozen and slack checks of ``valongo_ede_meco``, clock arrival and hold on
       the touched leaves before and after (``9_meco.leaves_*.rpt``)
   * - DR-26
     - Sign-off's mutant draw covers the whole RTL and seldom lands on the few new lines, so
       a broken SLIP could pass.
     - minor
     - Five faults of the new logic stand in ``valongo_ede_meco`` as patches on the patched
       copy, each of which must fail the testbench.
     - Sign-off faults check of ``valongo_ede_meco``, coverage of the new lines
