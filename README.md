# Valongo-EDE

Valongo-EDE is the full-duplex DOCSIS echo delay estimator of the cable node SoC, one instance
per RF port. At a programmed timestamp it captures 1,024 complex samples of the transmit
reference and of the receive signal, transforms both with a radix-4 FFT engine, accumulates the
cross-spectrum over 1 to 8 captures, transforms the normalized sum back and reports the bulk
delay, the fractional delay and the phase of the correlation peak on a 64-bit result bus. It is
hardened as one flat ASAP7 block, `valongo_ede`, with nine SRAM macros, at 1.125 GHz.

<img src="doc/valongo_ede_eco.png" alt="routed layout of the leakage-recovery ECO database" height="480">

The picture shows the released database, the leakage-recovery ECO of run eco-5 (make picture),
with the macros highlighted over the routing on M4 to M7. The receive frame banks stand on the
west edge of the 70.3 x 351.5 um die, the transmit frame banks on the east edge and the
accumulator above them. The receive stream and result pins are on the north edge, the transmit
stream pins on the south edge, and the AXI4-Lite, clock, reset, timestamp and scan pins on the
west edge.

## Release 1.2

Release 1.2 adds the SLIP warning, result bit 60 and bit 28 of RESULT_HI, which reports that
the time alignment of the two streams changed within an estimate (doc/interface.rst, Stream
alignment). It closes DR-4. The change is carried into release 1.1's layout in metal alone, on
22 of its spare cells, with every base layer, M6 to M9 and the fill unchanged. rtl/, tb/ and
model/ still build release 1.1, and the change stands in eco/slip.patch, which make applies to a
copy. Three databases give SIGNOFF PASS: `valongo_ede` (run full-8) and `valongo_ede_eco` (run
eco-5) against the RTL and locked testbench of release 1.1, with eco-5 rebuilt as released, and
`valongo_ede_meco` (run meco-1), the metal-only change, against the patched RTL and testbench.
The hand-off views come from meco-1. Release 1.2 is commit f654062, tagged v1.2. Its release run gave SIGNOFF PASS for valongo_ede and valongo_ede_meco; that of valongo_ede_eco had not ended when this was written.
[runs/meco-1.rst](runs/meco-1.rst) records the change,
[runs/release-1.2.rst](runs/release-1.2.rst) the release run, and
[doc/valongo_ede_meco.png](doc/valongo_ede_meco.png) shows the spare cells used and the new
wiring (`make meco-picture`).

Release 1.1 against 1.2. Release 1.1's figures are from sign-off of eco-5 (layout inputs at
commit c87367b), release 1.2's from sign-off of meco-1 (layout inputs at commit 88f454f,
sign-off at commit d6c2fc9, and the same in the release run of runs/release-1.2.rst).

| Figure | Target for 1.2 | Release 1.1 (eco-5) | Release 1.2 (meco-1) |
| --- | --- | --- | --- |
| Spare cells used | on the spares that are there | none | 22 in groups 5, 15, 18, 21 and 24: 5 SDFHx1, 16 gates, 1 BUFx4 |
| Spare cells left | | 507 and 39 tie cells | 485 and 39 tie cells |
| Cells added, removed, moved or resized | none | | none (sign-off frozen check) |
| Nets routed again | only those of the change | | 39: 22 new, 8 tapped, 4 clock leaves, 5 tie nets |
| Layers changed | base layers, M8 and M9 unchanged | | M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged |
| Setup at SS, func | at least +10 ps | +16.5 ps | +16.5 ps |
| Hold at FF, func | at least +10 ps | +11.9 ps | +11.9 ps |
| Setup at SS, shift (the rst_n recovery check) | >= 0 | +890.6 ps | +890.6 ps |
| Hold at FF, shift | at least +10 ps | +11.9 ps | +11.9 ps |
| Clock arrival at the sinks of the touched leaves | | | -0.1 to +3.4 ps at SS, -0.1 to +2.1 ps at FF |
| Power at TT on the workload | at most 1% over 30.916 mW | 30.916 mW | 30.927 mW (+0.04%) |
| Cell leakage at TT, sum of Liberty leakage, and timer | | 18.05 uW, 11.52 uW | 18.05 uW, 11.52 uW |
| Vt mix (RVT, LVT, SLVT) | | 89.3%, 10.7%, 0% | 89.3%, 10.7%, 0% |
| Wire length | | 387,269 um | 388,106 um |
| Testbench runs | | 11 | 12 (the `slip` run: 13 cases, and SLIP beside ABORT, resets, dropped STARTs and back-to-back estimates) |
| Model tests | | 35 | 49 |
| Coverage, lines and branches | 90% | 99.6%, 97.6% | 99.6%, 97.6%; every new line and branch reached |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| Faults of the new logic caught | every one | | 5 of 5 |
| Equivalence of the layout with the synthesized RTL | pass | pass | pass, against the patched RTL's netlist |
| Outline, pins, LEF | unchanged | 70.308 x 351.540 um | unchanged, LEF equal but for its first line |
| Estimate time, four captures | 16,000 cycles, unchanged | 14,638 cycles | 14,638 cycles |
| DR-4 | closed | partly open | closed, DR-22 to DR-26 closed |

Worth knowing in release 1.2:

- Release 1.1's databases lack SLIP, and bit 60 is always 0 there.
- The five new registers stay off the scan chains, so the chains and their patterns are those of
  release 1.1, and stuck-at faults in the new logic are not covered by scan test
  (doc/integration.rst, Metal-only change of release 1.2).
- In a one-capture estimate a lost receive sample 0 can't be told from a receive stream that
  lags by one cycle, and gives no SLIP.
- The capture unit's synthesized netlist is the reference for equivalence only. The layout
  keeps release 1.1's netlist with the change added in spare cells.
- The new registers and taps were found and mapped by hand (eco/slip_map.tcl), checked
  exhaustively against the RTL's next-state functions, then proved by sign-off's equivalence.

## Release 1.1

Release 1.1 is a respin of the base layers of release 1.0, with the same RTL, outline, pins and
synthesized netlist. It recovers area and power where release 1.0 paid for hold with buffers:
the scan chains are stitched by clock branch after the clock tree, with lock-up latches where a
chain changes branch; the memories' clock gates stand at the clock pin and the register tree
starts two buffers later, so the macros' clock leads the registers by about 50 ps; hold repair
keeps off paths with under 50 ps of setup slack; and 39 groups of spare cells stand over the
core for later metal-only changes. Leakage recovery tries every remaining low-Vt cell alone
after its bulk swap. Both databases give SIGNOFF PASS: the frozen layout (`valongo_ede`, run
full-8) and the leakage-recovery ECO (`valongo_ede_eco`, run eco-5) from which the views are
handed off. Release 1.1 is commit fe0932b, tagged v1.1.
[runs/release-1.1.rst](runs/release-1.1.rst) records `make signoff` from a clean checkout of
it with `signoff run --release` on both configurations (27 minutes), and
[runs/respin-1.1.rst](runs/respin-1.1.rst) the trials behind the changes.

Release 1.0 against 1.1, for each figure of the baseline
([runs/baseline-1.0.rst](runs/baseline-1.0.rst)) and each target of the respin. Release 1.0's
figures are from runs full-7 and eco-3 at commit 8db13d0 (the databases of full-5 and eco-2),
release 1.1's from runs full-8 (layout inputs at commit a74ecc4) and eco-5 (commit c87367b).
`make figures` prints the 1.1 column from the build.

| Figure | Target for 1.1 | Release 1.0 | Release 1.1 |
| --- | --- | --- | --- |
| Hold buffers, total | at most 1,200 | 2,991 | 689 |
| Hold buffers on scan inputs | at most 200 | 1,650 | 5 |
| Hold buffers on the memories' inputs | at most 150 | 714 | 0 |
| Hold buffers on the port registers | kept | 321 | 375 |
| Hold buffers on other registers (clk, cfg_clk) | | 213, 93 | 142, 167 |
| Hold buffers on paths under 50 ps of setup slack at SS | none where the clock or sizing can meet hold | not counted; the worst setup path (+34.8 ps) ran through two | 0 |
| Macro clock lead over the mean register arrival at FF | about 50 ps | 5.8 to 19.3 ps | 53.2 to 59.0 ps |
| Placed cells | about 50,000 | 51,985 | 50,518 (546 spare cells included) |
| Cell area | below 1.0's without the spares | 7,472.45 um2 | 7,380.50 um2; 7,314.54 um2 without the spares |
| Spare cells | about 1% of the placed cells | none | 546 cells (1.1%) in 39 groups, 65.96 um2 |
| Utilization | | 55.11% | 54.71% |
| Wire length | | 385,875 um | 387,269 um |
| Power at TT on the workload, frozen | below 1.0's | 30.978 mW | 30.961 mW |
| Power at TT on the workload, after recovery | below 1.0's | 30.960 mW | 30.916 mW |
| Clock network power (share) | | 1.103 mW (3.6%) | 1.098 mW (3.5%) |
| Cell leakage at TT after recovery, sum of Liberty leakage | at most 21.9 uW | 21.9 uW | 18.1 uW |
| Cell leakage at TT after recovery, timer | | 13.4 uW | 11.5 uW |
| Setup at SS, frozen, func | at least +30 ps | +34.8 ps | +42.1 ps |
| Setup at SS, after recovery, func | at least +10 ps | +13.8 ps | +16.5 ps |
| Hold at FF, frozen, func and shift | at least +10 ps | +14.4 ps | +11.9 ps |
| Hold at FF, after recovery, func and shift | at least +10 ps | +13.5 ps | +11.9 ps |
| Setup at SS, shift (the rst_n recovery check) | >= 0 | +890.2 ps | +890.6 ps |
| Outline, pins | unchanged | 70.308 x 351.540 um, 309 signal pins | unchanged (LEF identical) |
| Estimate time, four captures | 16,000 cycles, unchanged | 14,638 cycles | 14,638 cycles |

The other targets of the specification, from the same runs:

| Target | Limit | Release 1.1 | Run |
| --- | --- | --- | --- |
| Hold slack at SS and FF | >= 0, 10 ps in hand | +27.2 ps SS, +11.9 ps FF | full-8 |
| Port register skew from the mean at SS | 5% of the period | 12.9 ps clk (44.5 allowed), 6.5 ps cfg_clk (88.9 allowed) | full-8 |
| cfg_clk mean arrival after clk | within the 30 ps pin skew | 8.0 ps at SS | full-8 |
| Clock-pin slew at TT | 60 ps | 39.6 ps | full-8 |
| Static IR drop per rail at TT | 3% | 0.97% VDD, 0.97% VSS | full-8 |
| Synthesized cells | at most 100,000 | 46,064 | full-8 |
| SLVT share | at most 32% | 0% | eco-5, own check |
| RVT share after leakage recovery | at least 30% | 89.3% (67.4% before) | eco-5, own check |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | full-8, eco-5 |
| Testbench, coverage, mutants | pass, 90% | pass, 99.6% lines, 97.6% branches, 28 of 30 and 17 of 20 mutants | full-8 |
| Equivalence and RTL comparison of the final netlist | pass | pass | full-8, eco-5 |

The runs are listed with the others in [runs/](runs/README.rst). The own checks are the
project's scripts run by `make signoff`.

### Closed

- Function, throughput, timing in both modes at SS and FF, power grid, IR drop, DRC, LVS,
  equivalence and the Vt mix, on both databases.
- Every target of the respin: hold buffers in total, on scan inputs and on the memories'
  inputs; cell area without the spares and power below release 1.0's; leakage after recovery;
  setup and hold on both databases; outline, pins and estimate cycles unchanged.
- The testbench with its cell and macro models is the locked one.
- The 21 faults found in the review of the plan (doc/design_review.rst) are fixed and covered,
  except DR-4, below, which release 1.2 closes with DR-22 to DR-26.
- The hand-off package (`make handoff`), whose text views are committed under
  [handoff/](handoff/) and compared by sign-off with the ones it rebuilds.

### Open

- DR-4 was partly open in release 1.1 and is closed in release 1.2. The misalignment rule
  tolerates one sample of jitter between the two streams, so in release 1.1 a single lost
  receive sample shifts the rest of the receive frame by one sample without a flag.
- Hold at FF is +11.9 ps on both databases, 2.5 ps less than release 1.0 kept, though above the
  10 ps left for the SoC.
- The static drop on VSS rose from 0.78% to 0.97%, at the cluster of clock cells at the root of
  clk (doc/integration.rst, Power).
- The clock insertion grew by about 66 ps at SS and 33 ps at FF, which the SoC's clock tree
  must allow for (doc/integration.rst, Clocks).
- The buffers between the clocks (375 on port registers, 167 on other cfg_clk registers) were
  not reduced. A trial that clocked the register file's outputs later did worse and was not
  kept (runs/respin-1.1.rst).
- The macros' timing and power views are typical-corner only, so macro timing, power and
  leakage are estimates. The macros are empty cells in the GDS.
- Sign-off's DRC deck samples 58 of the die's 288 windows.
- Coverage misses one line, the phase of a 0 + 0j peak, which no case reaches.

`signoff/pending` is empty. The locked size figure of 100,000 cells is a ceiling on the
synthesized count, set at twice the plan because synthesis settings alone move the count by
about half. The placed count is compared with the specification's estimate in the table.

## Release 1.0

Release 1.0 is commit d787d73; [runs/release-1.0.rst](runs/release-1.0.rst) records it and its
figures are those of the table above.

## Documents

- [doc/plan.rst](doc/plan.rst): the block plan, with its floorplan, clocking, budgets and the
  RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, result, resets and timing at the ports
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): the abstract, clocks, resets, port budgets, scan,
  power and hand-off files for the two instances in the SoC
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools,
  their versions and which runs each step

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout's
Python module, Verilator, Python 3 and the tools listed in tools/README.rst. Sign-off is the
machine's `signoff` command, which the project needs and does not contain: only its SIGNOFF
PASS counts as signed off.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, checks that the generated test cases are current, runs
sign-off's lock, design, bench, coverage and mutant checks, applies the patch of release 1.2 to
a copy and runs its model tests, the check of its cases and sign-off's design and bench checks
on it, builds the layout through placement,
checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
sign-off's early checks on the placed DEF. The last line reads `N passed, N failed`.

`make signoff` rebuilds everything from the RTL to the GDS, the leakage-recovery ECO, the
metal-only change of release 1.2 and the hand-off package, runs the project's own checks and
then sign-off of the three databases (`make signoff SIGNOFF_FLAGS=--release` for a release). Other targets: `synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`, `views`, `leakage`, `eco-gds`, `eco-views`, `handoff`,
`picture`, `eco-src` (the patched copy), `eco-synth`, `meco`, `meco-gds`, `meco-views`,
`meco-report`, `meco-picture`, `base-manifest`, `reports` (hold buffers, clock tree and closure), `macro-lead`, `figures` (the release figures,
after `make signoff`) and `own-checks`. Build results go
to `build/`.

`make handoff` writes the hand-off views of the metal-only database (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC, the Vt-mix report and a manifest) into `build/handoff/` and checks them.
`make handoff-update` copies the text views into `handoff/`.
