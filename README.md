# Valongo-EDE

Valongo-EDE is the full-duplex DOCSIS echo delay estimator of the cable node SoC, one instance
per RF port. At a programmed timestamp it captures 1,024 complex samples of the transmit
reference and of the receive signal, transforms both with a radix-4 FFT engine, accumulates the
cross-spectrum over 1 to 8 captures, transforms the normalized sum back and reports the bulk
delay, the fractional delay and the phase of the correlation peak on a 64-bit result bus. It is
hardened as one flat ASAP7 block, `valongo_ede`, with nine SRAM macros, at 1.125 GHz.

<img src="doc/valongo_ede_eco.png" alt="routed layout of the leakage-recovery ECO database" height="480">

The picture shows the released database, the leakage-recovery ECO of run eco-2 (make picture),
with the macros highlighted over the routing on M4 to M7. The receive frame banks stand on the
west edge of the 70.3 x 351.5 um die, the transmit frame banks on the east edge and the
accumulator above them. The receive stream and result pins are on the north edge, the transmit
stream pins on the south edge, and the AXI4-Lite, clock, reset, timestamp and scan pins on the
west edge.

## Release 1.0

This is release 1.0 of the block. Both databases give SIGNOFF PASS: the frozen layout
(`valongo_ede`) and the leakage-recovery ECO (`valongo_ede_eco`) from which the views are
handed off. The figures below come from the sign-off runs full-7 and eco-3 at commit 8db13d0,
whose databases are the same, byte for byte in DEF and views, as those of runs full-5 and
eco-2 at commit 73ec733. [runs/release-1.0.rst](runs/release-1.0.rst) records `make signoff`
from a clean checkout of the release commit, with `signoff run --release` on both
configurations.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, clk 889 ps at SS, func | >= 0 | +34.8 ps | full-7 |
| Hold slack at SS and FF | >= 0, 10 ps in hand | +37.7 ps SS, +14.4 ps FF | full-7 |
| Shift mode at 200 MHz | >= 0 | +890 ps setup at SS (the rst_n recovery check), +14.4 ps hold at FF | full-7 |
| Port register skew from the mean at SS | 5% of the period | 12.4 ps clk (44.5 allowed), 15.4 ps cfg_clk (88.9 allowed) | full-7 |
| cfg_clk mean arrival after clk | within the 30 ps pin skew | 12.2 ps at SS | full-7 |
| Clock-pin slew at TT | 60 ps | 37.7 ps | full-7 |
| Static IR drop per rail at TT | 3% | 0.97% VDD, 0.78% VSS | full-7 |
| Power at TT on the workload | | 30.98 mW (25.93 mW in the macros, estimate) | full-7 |
| Estimate time, four captures | 16,000 cycles | 14,638 cycles | full-7, bench workload run |
| Outline, fixed at RTL freeze | 5:1, 52% utilization at start | 70.308 x 351.540 um, 52.52% at start | full-7 |
| Placed cells | about 50,000 | 51,985 | full-7 |
| Synthesized cells | at most 100,000 | 46,064 | full-7 |
| SLVT share | at most 32% | 0% | eco-3, own check |
| RVT share after leakage recovery | at least 30% | 83.3% (73.0% before) | eco-3, own check |
| Cell leakage at TT, sum of the cells' Liberty leakage | | 21.9 uW after recovery (29.1 uW before) | eco-3, own check |
| Setup and hold after recovery | >= 0, 10 ps in hand | +13.8 ps setup at SS, +13.5 ps hold at FF | eco-3 |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | full-7, eco-3 |
| Testbench, coverage, mutants | pass, 90% | pass, 99.6% lines, 97.6% branches, 28 of 30 and 17 of 20 mutants | full-7 |
| Equivalence and RTL comparison of the final netlist | pass | pass | full-7, eco-3 |

Runs full-7 and eco-3 ran at commit 8db13d0 and are listed with the others in
[runs/](runs/README.rst). The own checks are the project's scripts run by `make signoff`.

### Closed

- Function, throughput, timing in both modes at SS and FF, power grid, IR drop, DRC, LVS,
  equivalence and the Vt mix, on both databases.
- The 21 faults found in the review of the plan (doc/design_review.rst) are fixed and covered,
  except DR-4, below.
- The hand-off package (`make handoff`), whose text views are committed under
  [handoff/](handoff/) and compared by sign-off with the ones it rebuilds.

### Open

- DR-4 is partly open. The misalignment rule tolerates one sample of jitter between the two
  streams, so a single lost receive sample shifts the rest of the receive frame by one sample
  without a flag (Interface, section Operation).
- The memories' clock pins lead the registers by 6 to 25 ps instead of the planned 50 ps, and
  hold repair adds 714 buffers at their inputs and 1,650 on the scan chains
  ([runs/hold-buffers.rst](runs/hold-buffers.rst)).
- The macros' timing and power views are typical-corner only, so macro timing, power and
  leakage are estimates. The macros are empty cells in the GDS.
- Sign-off's DRC deck samples 58 of the die's 288 windows.
- Coverage misses one line, the phase of a 0 + 0j peak, which no case reaches.

`signoff/pending` is empty. The locked size figure of 100,000 cells is a ceiling on the
synthesized count, set at twice the plan because synthesis settings alone move the count by
about half. The placed count is compared with the specification's estimate in the table.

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
sign-off's lock, design, bench, coverage and mutant checks, builds the layout through placement,
checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
sign-off's early checks on the placed DEF. The last line reads `N passed, N failed`.

`make signoff` rebuilds everything from the RTL to the GDS, the leakage-recovery ECO and the
hand-off package, runs the project's own checks and then sign-off of both databases
(`make signoff SIGNOFF_FLAGS=--release` for a release). It takes about 25 minutes on 15 cores. Other targets: `synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`, `views`, `leakage`, `eco-gds`, `eco-views`, `handoff`,
`picture`, `reports` (hold buffers, clock tree and closure) and `own-checks`. Build results go
to `build/`.

`make handoff` writes the hand-off views of the ECO database (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC, the Vt-mix report and a manifest) into `build/handoff/` and checks them.
`make handoff-update` copies the text views into `handoff/`.
